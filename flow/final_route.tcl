# Detailed routes of the spare and decoupling cells' changes, then timing with extracted parasitics

source flow/common.tcl
source flow/routed_timing.tcl
source flow/routed_changes.tcl
load_clocked_stage 12_spares_decap
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

set violations [route_changed $build/13_route_drc.rpt]
check_antennas -report_file $build/13_antennas.rpt
puts "router violations: $violations"

# Extraction drops the router's patches, so the database is written first
save_stage 13_final_route 1

extract_corners $build/13_final_route
report_routed_timing $build/13_final_route_timing.txt
if {$violations} { stop "$violations router violations left, see $build/13_route_drc.rpt" }
