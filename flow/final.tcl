# Hand-off views of the routed block: DEF, netlist, abstract LEF, constraints and pin order

source flow/common.tcl
set ::clock_tree_built 1
read_corner_views
source flow/layout_views.tcl
read_db $layout_db
file mkdir $final

write_def $final/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$design.v
write_abstract_lef -bloat_occupied_layers $final/$design.lef

# Functional constraints as the layout meets them: propagated clocks, port delays from the mean arrival, scan
# enable held low
read_sdc_checked $func_sdc
write_sdc -no_timestamp $final/$design.sdc

file copy -force $pin_order_file $final/${design}_north_pins.txt

# Cells and area
set cells 0
set area 0.0
set counts {}
set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [$master isBlock]} continue
    # Decoupling cells are counted apart: they hold no logic
    if {[string match sg13g2_decap_* $name]} { dict incr decaps $name; continue }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    foreach {kind pattern} {delay sg13g2_dlygate* diode sg13g2_antennanp buffer sg13g2_buf_* inverter sg13g2_inv_*} {
        if {[string match $pattern $name]} { dict incr counts $kind }
    }
}
puts [format "final: %d standard cells, %.0f um2 (%s)" $cells $area $counts]
if {[dict size $decaps]} { puts "final: decoupling cells $decaps" }
