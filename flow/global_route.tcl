# Global routes, hold and antenna repair

source flow/common.tcl
load_clocked_stage 7_clock_tree
set_dont_use $dont_use_cells

# Layers and capacity
# Crowding Metal2 slows detailed routing most on this kit, so the global routes leave it and Metal3 the
# larger share of their tracks. Metal1 holds the rails and the cell pins and takes few routes.
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/8_congestion.rpt -verbose

# Hold on the global routes
# The routes are longer than the placement's estimate, and some SRAM inputs fall short of the margin again.
# The routes are updated where delay cells go in.
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
global_route -start_incremental
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.1
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental

# Antennas
# Diodes go in on the global routes, so that detailed routing finds them placed
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 10]
puts "antenna repair: $diodes"
detailed_placement
check_antennas -report_file $build/8_antennas.rpt

check_placement

# Timing on the global routes
estimate_parasitics -global_routing
set report $build/8_global_route_timing.txt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scene $corner -format end -group_path_count 1 -digits 3
    report_checks -path_delay min -scene $corner -format end -group_path_count 1 -digits 3
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 8_global_route 1
