# Outline, macros, blockages and pins

source flow/common.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# Cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core from the starting utilization, unless the outline is frozen
set site_width 0.48
set row_height 3.78
if {$core_width eq "" || $core_height eq ""} {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set height [expr {sqrt($core_area / $core_aspect)}]
    set core_width [expr {ceil($core_aspect * $height / $site_width) * $site_width}]
    set core_height [expr {ceil($height / $row_height) * $row_height}]
    set outline_source "computed from the netlist"
} else {
    set outline_source "$outline, frozen in flow/settings.tcl"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $routing_layers

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Macros by cell, in the dictionary order of their names: bank 0 to 2, and the grids by transmit port, then
# receive antenna (links 0 to 3)
proc macros_of {cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set banks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set grids [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $banks] != 3 || [llength $grids] != 4} {
    stop "expected 3 buffer banks and 4 channel grids, found [llength $banks] and [llength $grids]"
}

# The edge of the instance that its signal pins lie on, in its present orientation
proc pin_edge {inst} {
    set box [$inst getBBox]
    set transform [$inst getTransform]
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin [$mterm getBBox]
        $transform apply $pin
        set x0 [expr {min($x0, [$pin xMin])}]; set x1 [expr {max($x1, [$pin xMax])}]
        set y0 [expr {min($y0, [$pin yMin])}]; set y1 [expr {max($y1, [$pin yMax])}]
    }
    set distance [dict create \
        south [expr {$y1 - [$box yMin]}] north [expr {[$box yMax] - $y0}] \
        west [expr {$x1 - [$box xMin]}] east [expr {[$box xMax] - $x0}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# The first orientation that turns the pin row towards the logic
proc orientation_facing {inst edge} {
    foreach orient {R0 MX R90 R270 R180 MY MXR90 MYR90} {
        $inst setOrient $orient
        if {[pin_edge $inst] eq $edge} { return $orient }
    }
    stop "no orientation of [$inst getName] puts its pins on the $edge edge"
}

proc place {inst x y edge} {
    set orient [orientation_facing $inst $edge]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-6s at (%9.3f %9.3f), pins facing %s" [$inst getName] $orient $x $y $edge]
}

set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set grid_width [um [[[lindex $grids 0] getMaster] getWidth]]
set grid_height [um [[[lindex $grids 0] getMaster] getHeight]]

# Buffer banks 0 and 1 at the ends of the north edge, bank 2 upright at the east edge
lassign $banks bank_0 bank_1 bank_2
place $bank_0 $core_x0 [expr {$core_y1 - $bank_height}] south
place $bank_1 [expr {$core_x1 - $bank_width}] [expr {$core_y1 - $bank_height}] south
set free_bottom [expr {$core_y0 + $grid_height + $macro_halo_pin_side}]
set free_top [expr {$core_y1 - $bank_height - $macro_halo_pin_side}]
if {$free_top - $free_bottom < $bank_width} {
    stop [format "core height %.2f um leaves %.2f um for bank 2 (%.2f um)" $core_height [expr {$free_top - $free_bottom}] $bank_width]
}
set bank_2_y [expr {$core_y0 + round((($free_bottom + $free_top - $bank_width) / 2 - $core_y0) / $row_height) * $row_height}]
place $bank_2 [expr {$core_x1 - $bank_height}] $bank_2_y west

# Channel grids as the south row, with the scan and BIST window between the two pairs or west of all four
lassign $grids grid_0 grid_1 grid_2 grid_3
switch $south_window {
    middle {
        set grid_x [list $core_x0 [expr {$core_x0 + $grid_width}] [expr {$core_x1 - 2 * $grid_width}] [expr {$core_x1 - $grid_width}]]
        set south_x0 [expr {$core_x0 + 2 * $grid_width + $macro_halo_other_sides}]
        set south_x1 [expr {$core_x1 - 2 * $grid_width - $macro_halo_other_sides}]
    }
    west {
        set grid_x [lmap index {4 3 2 1} { expr {$core_x1 - $index * $grid_width} }]
        set south_x0 $core_x0
        set south_x1 [expr {$core_x1 - 4 * $grid_width - $macro_halo_other_sides}]
    }
    default { stop "south_window is middle or west, not '$south_window'" }
}
foreach grid $grids x $grid_x {
    place $grid $x $core_y0 north
}

# Halos as hard placement blockages: wide on the pin side, narrow elsewhere. They are not set on the
# instances, because the grid generator would then keep its rail vias out of the whole halo.
proc halo_of {inst} {
    set edge [pin_edge $inst]
    set halo {}
    foreach side {west south east north} {
        lappend halo [expr {$side eq $edge ? $::macro_halo_pin_side : $::macro_halo_other_sides}]
    }
    return $halo
}
set macro_boxes {}
set pin_edges {}
foreach inst [concat $banks $grids] {
    lassign [halo_of $inst] left bottom right top
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [um [$box xMin]] - $left)}]
    set y0 [expr {max($core_y0, [um [$box yMin]] - $bottom)}]
    set x1 [expr {min($core_x1, [um [$box xMax]] + $right)}]
    set y1 [expr {min($core_y1, [um [$box yMax]] + $top)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    lappend pin_edges [pin_edge $inst]
}
cut_rows -halo_width_x $macro_halo_other_sides -halo_width_y $macro_halo_other_sides

# Channels too narrow for cells and their wires, between halos or between a halo and the core edge
set edges [list \
    [list -Inf -Inf $core_x0 Inf] [list $core_x1 -Inf Inf Inf] \
    [list -Inf -Inf Inf $core_y0] [list -Inf $core_y1 Inf Inf]]
set obstacles [concat $macro_boxes $edges]
set facing [concat $pin_edges {none none none none}]
set count [llength $obstacles]
for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $obstacles $i] ax0 ay0 ax1 ay1
        lassign [lindex $obstacles $j] bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
        if {$overlap_y > 0 && $gap_x > 0 && $gap_x < $channel_min_width} {
            set region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0, $core_y0)}] \
                             [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1, $core_y1)}]]
            set sides [expr {$ax0 < $bx0 ? {east west} : {west east}}]
        } elseif {$overlap_x > 0 && $gap_y > 0 && $gap_y < $channel_min_width} {
            set region [list [expr {max($ax0, $bx0, $core_x0)}] [expr {min($ay1, $by1)}] \
                             [expr {min($ax1, $bx1, $core_x1)}] [expr {max($ay0, $by0)}]]
            set sides [expr {$ay0 < $by0 ? {north south} : {south north}}]
        } else {
            continue
        }
        if {[lindex $facing $i] eq [lindex $sides 0] || [lindex $facing $j] eq [lindex $sides 1]} {
            puts [format "channel (%.2f %.2f) to (%.2f %.2f) left open: a pin row faces it" {*}$region]
            continue
        }
        create_blockage -region $region
        puts [format "channel blockage (%.2f %.2f) to (%.2f %.2f)" {*}$region]
    }
}

# North edge: both streams, west to east in the order of the pin-order file
set north_pins {}
set handle [open $pin_order_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lappend north_pins $line
}
close $handle
set stream_ports [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    expr {[regexp {^[sm]_axis_} $name] ? $name : [continue]}
}]
if {[lsort $stream_ports] ne [lsort $north_pins] || [llength [lsort -unique $north_pins]] != [llength $north_pins]} {
    stop "$pin_order_file does not list each stream port exactly once"
}
set window_x0 [expr {$core_x0 + $bank_width + $macro_halo_other_sides}]
set window_x1 [expr {$core_x1 - $bank_width - $macro_halo_other_sides}]
set pitch [expr {($window_x1 - $window_x0) / [llength $north_pins]}]
if {$pitch < $pin_pitch_min} {
    stop [format "north window of %.1f um is too narrow for %d pins" [expr {$window_x1 - $window_x0}] [llength $north_pins]]
}
set x [expr {$window_x0 + $pitch / 2}]
foreach name $north_pins {
    place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# West edge: register interface, clocks and resets, between the west macros
set west_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^[sm]_axis_} $name]} continue
    if {[regexp {^(s_axil_.*|clk|axil_clk|rst_n|axil_rst_n)$} $name]} {
        lappend west_pins $name
    } else {
        lappend south_pins $name
    }
}
set west_y0 [expr {$core_y0 + $grid_height + $macro_halo_pin_side}]
set west_y1 [expr {$core_y1 - $bank_height - $macro_halo_pin_side}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_y0-$west_y1

# South edge: scan and BIST, in the window beside the grids
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_x0-$south_x1
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south -exclude right:* -exclude top:*

# A layout that must fit another's place in the chip takes every signal pin from that layout's pin plan
# (flow/write_pin_plan.tcl): the same layer and rectangle, whatever the pin placer chose for its own netlist
if {[info exists ::env(FLOW_PIN_PLAN)] && $::env(FLOW_PIN_PLAN) ne ""} {
    set tech [[ord::get_db] getTech]
    set planned {}
    set handle [open $::env(FLOW_PIN_PLAN)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {[llength $line] != 6} { stop "pin plan: unparsed line '$line'" }
        lassign $line name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { stop "pin plan: no port $name in the netlist" }
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} { stop "pin plan: no layer $layer" }
        set old [$bterm getBPins]
        if {[llength $old] != 1} { stop "pin plan: port $name has [llength $old] placed pins, not one" }
        set status [[lindex $old 0] getPlacementStatus]
        odb::dbBPin_destroy [lindex $old 0]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $tech_layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus $status
        dict set planned $name 1
    }
    close $handle
    set unplanned [lmap bterm [$block getBTerms] {
        expr {[[$bterm getNet] isSpecial] || [dict exists $planned [$bterm getName]] ? [continue] : [$bterm getName]}
    }]
    if {[llength $unplanned]} { stop "pin plan: no place for [join [lrange $unplanned 0 9] {, }]" }
    puts "pin plan: [dict size $planned] pins at the places of $::env(FLOW_PIN_PLAN)"
}

puts [format "outline %s: core %.2f x %.2f um, die %.2f x %.2f um" $outline_source $core_width $core_height $die_width $die_height]
puts [format "cells %.0f um2, macros %.0f um2, utilization %.1f %%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "pins: north %d at %.2f um, west %d, south %d" [llength $north_pins] $pitch [llength $west_pins] [llength $south_pins]]

save_stage 1_floorplan
