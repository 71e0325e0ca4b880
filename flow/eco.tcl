# Repair on the routed design: what is left of setup, hold, slew, load and fanout, with the nets that it
# touched routed again. With nothing to repair the design passes on unchanged.

source flow/common.tcl
source flow/routed_timing.tcl
source flow/routed_changes.tcl
load_clocked_stage 9_detail_route
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach corner {slow fast} { read_spef -corner $corner $build/9_detail_route.$corner.spef }

# What is left
# Hold is held to 70 ps on the extracted routes. The release's target is 50 ps at sign-off, whose timer read
# 20 ps less than ours on the SRAM data and BIST port inputs at the fast corner (0.063 against 0.083 ns), and
# routing took up to 0.1 ns from the SRAM inputs. ECO_HOLD_MARGIN sets another margin.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.07}]
proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 4 }
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} { stop "no worst slack in '$text'" }
    return $slack
}
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses [regexp -all -line {\(VIOLATED\)|VIOLATED$} $limits]
puts [format "before the repair: setup %.3f ns, hold %.3f ns, %d slew, load or fanout misses" $setup_slack $hold_slack $limit_misses]

if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $limit_misses == 0} {
    puts "repair: nothing to do, the routed design passes on unchanged"
    save_stage 10_eco 1
    foreach corner {slow fast} { file copy -force $build/9_detail_route.$corner.spef $build/10_eco.$corner.spef }
    file copy -force $build/9_detail_route_timing.txt $build/10_eco_timing.txt
    exit 0
}

# Repair, with only new and resized cells moving
set before [cell_states]
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
set touched [place_changed $before]
puts [format "repair: %d cells added, %d resized, %d moved, %d removed; %d nets routed again" \
    {*}[dict values [count_changes $before]] [dict size $touched]]
global_route -end_incremental

set violations [route_changed $build/10_eco_drc.rpt]
global_connect
check_placement
check_antennas -report_file $build/10_eco_antennas.rpt
puts "router violations: $violations"

save_stage 10_eco 1
extract_corners $build/10_eco
report_routed_timing $build/10_eco_timing.txt
if {$violations} { stop "$violations router violations left, see $build/10_eco_drc.rpt" }
