# The ECO layout from its spliced DEF: the database that the views are made from, its parasitics and timing,
# and the slack of the address path into the read-data bits that the patch changed

source flow/common.tcl
source flow/routed_timing.tcl
set ::clock_tree_built 1
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells { read_lef $sram_views/lef/$cell.lef }
read_corner_views
read_def $::env(ECO2_SPLICED_DEF)
read_constraints

save_stage 13_final_route 1
extract_corners $build/13_final_route
report_routed_timing $build/13_final_route_timing.txt
source flow/eco2_path.tcl
