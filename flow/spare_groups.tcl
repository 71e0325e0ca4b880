# Spare cells: small groups of gates across the standard-cell area for a later metal-only change. Inputs are
# tied, outputs open, and each cell is dont_touch. No spare is a flip-flop.

namespace eval spares {}

# One group: its cells by name suffix, and the tie cell that each cell's inputs hang on. The low tie takes
# seven inputs and the high tie three, under the kit's fanout limit of 8.
set spares::group {
    nand2 sg13g2_nand2_1 lo
    nor2  sg13g2_nor2_1  lo
    mux2  sg13g2_mux2_1  lo
    inv_a sg13g2_inv_1   hi
    inv_b sg13g2_inv_1   hi
    buf   sg13g2_buf_2   hi
}
set spares::ties {lo {sg13g2_tielo L_LO} hi {sg13g2_tiehi L_HI}}
# Every standard cell within this distance of a group, in um (straight line). The sites are planned for
# 95 um, since legalization moves the groups by a few um.
set spares::reach 100.0
set spares::plan_reach 95.0
# Largest share of the standard cell area that the groups may take, in percent
set spares::area_share 1.0

# Group sites from where the logic sits. Squares of pitch P put every cell of a square within P/sqrt(2) of
# its centre, so P = reach * sqrt(2) = 134 um for the planned reach of 95 um. A square with cells gets a site at its centre, moved into the
# box of its cells where the centre lies outside them (over a macro or an empty corner). A cell still beyond
# REACH of every site then gets a site of its own, the farthest first.
proc spares::sites {cells core} {
    lassign $core x0 y0 x1 y1
    set pitch [expr {floor($::spares::plan_reach * sqrt(2.0))}]
    set buckets {}
    foreach cell $cells {
        lassign $cell x y
        dict lappend buckets [expr {int(($x - $x0) / $pitch)}],[expr {int(($y - $y0) / $pitch)}] $cell
    }
    set sites {}
    dict for {key near} $buckets {
        lassign [split $key ,] column row
        set xs [lmap cell $near { lindex $cell 0 }]
        set ys [lmap cell $near { lindex $cell 1 }]
        set cx [expr {$x0 + ($column + 0.5) * $pitch}]
        set cy [expr {$y0 + ($row + 0.5) * $pitch}]
        set cx [expr {min(max($cx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
        set cy [expr {min(max($cy, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
        lappend sites [list $cx $cy]
    }
    set added 0
    while 1 {
        lassign [spares::coverage $cells $sites $core $pitch $::spares::plan_reach] worst far farthest
        if {$far == 0} break
        lappend sites $farthest
        incr added
        if {$added > 100} { stop "spare cells: more than 100 sites added for far cells" }
    }
    return [list $pitch $sites $added]
}

# Place one group at X Y (um): its ties and cells, dont_touch, placed for legalization
proc spares::place_group {index x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_nets {}
    set made {}
    dict for {kind tie} $::spares::ties {
        lassign $tie master pin
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_tie$kind]
        set net [odb::dbNet_create $block spare_${index}_$kind]
        [$inst findITerm $pin] connect $net
        dict set tie_nets $kind $net
        lappend made $inst
    }
    foreach {suffix master kind} $::spares::group {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$suffix]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $kind] }
        }
        lappend made $inst
    }
    # Side by side in one row, from the site's left
    set dbu [$block getDefUnits]
    set left [expr {round($x * $dbu)}]
    foreach inst $made {
        $inst setLocation $left [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    return $made
}

# Straight-line distance from each standard cell to the nearest site: the largest, how many cells lie
# farther than REACH, and the farthest cell. Sites are looked up in the squares around each cell.
proc spares::coverage {cells sites core pitch reach} {
    lassign $core x0 y0
    set buckets {}
    foreach site $sites {
        lassign $site x y
        dict lappend buckets [expr {int(floor(($x - $x0) / $pitch))}],[expr {int(floor(($y - $y0) / $pitch))}] $site
    }
    set worst 0.0
    set far 0
    set farthest {}
    foreach cell $cells {
        lassign $cell x y
        set column [expr {int(floor(($x - $x0) / $pitch))}]
        set row [expr {int(floor(($y - $y0) / $pitch))}]
        set best 1e9
        foreach dc {-1 0 1} {
            foreach dr {-1 0 1} {
                set key [expr {$column + $dc}],[expr {$row + $dr}]
                if {![dict exists $buckets $key]} continue
                foreach site [dict get $buckets $key] {
                    lassign $site sx sy
                    set d [expr {hypot($x - $sx, $y - $sy)}]
                    if {$d < $best} { set best $d }
                }
            }
        }
        if {$best > $worst} { set worst $best; set farthest $cell }
        if {$best > $reach} { incr far }
    }
    return [list $worst $far $farthest]
}
