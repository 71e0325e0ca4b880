# Global placement

source flow/common.tcl
load_stage 3_power_grid
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_width 0.48
set row_height 3.78

# Read capture registers at their macro pins
# Each A_DOUT bit is captured by a register with no logic before it, and the read leaves about 1 ns for
# the wire at the slow corner. Where the placer pulls these registers towards the bank mux and the
# interpolators that they feed, they are fixed in the first rows (or columns) past the pin-side halo, in
# front of their pins, before the rest is placed.
set taken {}
foreach box [concat [lmap blockage [$block getBlockages] { $blockage getBBox }] \
        [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]] {
    lappend taken [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc free {x0 y0 x1 y1} {
    if {$x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} { return 0 }
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 - 1e-6 && $x1 > $bx0 + 1e-6 && $y0 < $by1 - 1e-6 && $y1 > $by0 + 1e-6} { return 0 }
    }
    return 1
}
proc snap {value step origin} { expr {$origin + round(($value - $origin) / $step) * $step} }
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [expr {round(([um [[$row getBBox] yMin]] - $core_y0) / $row_height)}] [$row getOrient]
}

set fixed 0
foreach macro [$block getInsts] {
    if {!$capture_registers_at_pins || ![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
        if {[llength $loads] != 1} { stop "[$macro getName]/[[$iterm getMTerm] getName] has [llength $loads] loads" }
        set register [[lindex $loads 0] getInst]
        if {![string match *sdfrbp* [[$register getMaster] getName]]} {
            stop "[$macro getName]/[[$iterm getMTerm] getName] drives [$register getName], not a register"
        }
        lassign [$iterm getAvgXY] found x y
        lappend pins [list [um $x] [um $y] $register]
    }
    # Pin rows face the logic: south for the north banks, north for the grids, west for the turned bank
    set transform [$macro getTransform]
    set first [lindex $pins 0]
    set edge [expr {
        abs([lindex $first 1] - [um [$box yMin]]) < 1 ? "south" :
        abs([lindex $first 1] - [um [$box yMax]]) < 1 ? "north" :
        abs([lindex $first 0] - [um [$box xMin]]) < 1 ? "west" : "east"}]
    set vertical [expr {$edge in {south north}}]
    foreach pin [lsort -real -index [expr {$vertical ? 0 : 1}] $pins] {
        lassign $pin x y register
        set width [um [[$register getMaster] getWidth]]
        set placed 0
        for {set depth 0} {$depth < 6 && !$placed} {incr depth} {
            switch $edge {
                south {
                    set row [expr {int(floor(([um [$box yMin]] - $macro_halo_pin_side - $core_y0) / $row_height)) - 1 - $depth}]
                    set left [snap [expr {$x - $width / 2}] $site_width $core_x0]
                }
                north {
                    set row [expr {int(ceil(([um [$box yMax]] + $macro_halo_pin_side - $core_y0) / $row_height)) + $depth}]
                    set left [snap [expr {$x - $width / 2}] $site_width $core_x0]
                }
                west {
                    set row [expr {int(floor(($y - $core_y0) / $row_height))}]
                    set left [snap [expr {[um [$box xMin]] - $macro_halo_pin_side - $width - $depth * ($width + 2 * $site_width)}] \
                        $site_width $core_x0]
                    set left [expr {$left > [um [$box xMin]] - $macro_halo_pin_side - $width ? $left - $site_width : $left}]
                }
                east {
                    set row [expr {int(floor(($y - $core_y0) / $row_height))}]
                    set left [snap [expr {[um [$box xMax]] + $macro_halo_pin_side + $depth * ($width + 2 * $site_width)}] \
                        $site_width $core_x0]
                }
            }
            set bottom [expr {$core_y0 + $row * $row_height}]
            if {[dict exists $row_orient $row] && [free $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]} {
                $register setOrient [dict get $row_orient $row]
                $register setLocation [dbu $left] [dbu $bottom]
                $register setPlacementStatus FIRM
                lappend taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]
                set placed 1
                incr fixed
            }
        }
        if {!$placed} { stop "no free site in front of the pin that drives [$register getName]" }
    }
}
if {$capture_registers_at_pins} { puts "read capture registers fixed at their pins: $fixed" }

global_placement -density $place_density -timing_driven -routability_driven
global_connect

save_stage 4_global_place
