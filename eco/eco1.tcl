# Release 1.1: ECO on the routed release 1.0 layout for setup margin, with decoupling and spare cells
#
# The changes are made by rule, not by a repair pass, and each is printed with its reason and its gain. The
# clock trees, registers, macros and ports are left as they are.

source flow/common.tcl
source flow/routed_timing.tcl
source flow/capacitance_margin.tcl
source eco/eco1_timing.tcl
source eco/eco1_spares.tcl

set eco_build $::env(ECO_BUILD)
file mkdir $eco_build
set eco::report [open $eco_build/eco1_changes.txt w]
set window 0.5
set margin 0.25

# Routed release 1.0 layout
# Scan enable is held low, as in the sign-off's functional mode.
set ::clock_tree_built 1
read_corner_views
read_db $build/10_eco.odb
set ::flow_scan_enable_free 0
read_sdc_checked constraints/${design}_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach corner {slow fast} { read_spef -corner $corner $build/10_eco.$corner.spef }
set block [ord::get_db_block]

# Cells before the changes
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
remove_fillers
set before_states [cell_states]

# Legal places for the cells that are new or changed since STATES, with the others locked; the nets of
# those cells lose their wires. Returns the nets.
proc place_changed {states} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] && [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name]
            && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return $touched
}

proc route_changed {report} {
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set handle [open $report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    return $violations
}

# Timing rounds
# Each round reads the paths within the window of the worst, changes them, and routes and extracts the
# changes, so that the next round reads the paths that the last one left worst.
set rounds 2
set slow_spef $build/10_eco.slow.spef
for {set round 1} {$round <= $rounds} {incr round} {
    set eco::round $round
    eco::say [expr {$round == 1 ? "Before the ECO" : "\nRound $round"}]
    set routed_ends [eco::window_paths "routed parasitics" $window]
    set eco::routed_slacks {}
    foreach end $routed_ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                dict set eco::routed_slacks [get_full_name $pin] [eco::pin_slack $pin]
            }
        }
    }
    scale_capacitance $slow_spef [expr {1.0 + $margin}] $eco_build/round${round}.slow_margin.spef
    read_spef -corner slow $eco_build/round${round}.slow_margin.spef
    set margin_ends [eco::window_paths [format "capacitance +%.0f%%" [expr {100 * $margin}]] $window]
    set stages [eco::path_stages [list {*}$routed_ends {*}$margin_ends]]
    eco::say [format "hold: worst %.3f ns at the fast corner" [eco::worst_hold]]
    eco::say "[dict size $stages] cells lie on these paths"
    set states [cell_states]
    global_route -start_incremental

    # Buffer trees of timing repair on these paths
    # Decisions are taken with the margin's parasitics, where the targets are tightest.
    set roots {}
    dict for {name pin} $stages {
        set inst [eco::inst $name]
        if {![eco::is_repair_buffer $inst]} continue
        if {[eco::master $inst] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        set root [eco::tree_root $inst]
        dict set roots [$root getName] $root
    }
    set tree_roots {}
    set tree_cells {}
    dict for {name root} $roots {
        lassign [eco::tree_below $root] buffers leaves
        if {[llength $leaves] < $eco::min_tree_loads} continue
        lappend tree_roots $root
        foreach buffer $buffers { lappend tree_cells [$buffer getName] }
        set driver [eco::driver_iterm $root]
        if {$driver ne "NULL"} { lappend tree_cells [[$driver getInst] getName] }
    }
    eco::say "\nBuffer trees: [llength $tree_roots] to rebuild"

    # Sizes along the paths
    # This comes first, while every net still has its routed parasitics.
    eco::say "\nSizes along the paths"
    eco::size_along $stages $tree_cells

    set index 0
    foreach root $tree_roots {
        eco::rebuild_tree $root r${round}_t$index
        incr index
    }

    # Long wires on cells without a larger size
    eco::say "\nBuffers at long wires"
    eco::buffer_long_wires $stages $tree_cells r$round

    # Sizes again, ahead of larger tree drivers and new buffers
    eco::say "\nSizes along the paths, second pass"
    eco::size_along $stages {}

    set touched [place_changed $states]
    set violations [route_changed $eco_build/round${round}_drc.rpt]
    eco::say "round $round: [dict size $touched] nets routed again, $violations router violations"
    if {$violations} { stop "$violations router violations left in round $round, see $eco_build/round${round}_drc.rpt" }
    extract_corners $eco_build/round$round
    set slow_spef $eco_build/round$round.slow.spef
}

# Spare cells
set states [cell_states]
global_route -start_incremental
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend logic [list [expr {($x + [$master getWidth] / 2) / double($dbu)}] [expr {($y + [$master getHeight] / 2) / double($dbu)}]]
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lassign [spares::sites $logic $core_box] pitch sites added
set spare_area 0.0
set spare_count 0
set index 0
foreach site $sites {
    foreach inst [spares::place_group $index {*}$site] {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr spare_count
    }
    incr index
}
eco::say [format "\nSpare cells: %d groups of %d cells (%d cells, %.0f um2, %.2f %% of the %.0f um2 of standard cells), pitch %.0f um, %d sites added for far cells" \
    [llength $sites] [expr {[llength $spares::group] / 3 + [dict size $spares::ties]}] $spare_count $spare_area \
    [expr {100 * $spare_area / $logic_area}] $logic_area $pitch $added]

# Legal placement of the spare cells
set touched [place_changed $states]

# Reach of the placed groups
set placed_sites {}
for {set index 0} {$index < [llength $sites]} {incr index} {
    set inst [$block findInst spare_${index}_nand2]
    lassign [$inst getLocation] x y
    lappend placed_sites [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
lassign [spares::coverage $logic $placed_sites $core_box $pitch $spares::reach] worst far
eco::say [format "spare cells placed: every standard cell within %.0f um of a group; %d farther than %.0f um" $worst $far $spares::reach]

# What changed against the release 1.0 layout
set added_cells 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_states $name]} { incr added_cells; continue }
    set old [dict get $before_states $name]
    if {[lindex $old 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lrange $old 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
dict for {name state} $before_states {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
eco::say "\nCells against release 1.0: $added_cells new, $resized resized, $moved moved, $removed removed"

# Decoupling cells, then fill
# The filler takes the widest cell that fits a gap first, so fill cells only close gaps of one to three sites.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
filler_placement -prefix eco1_fill_ [list {*}$decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
set decaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $decap_cells} { dict incr decaps $master }
}
# Decoupling area and leakage at the typical corner, where the workload's power is taken
set handle [open $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set typical [read $handle]
close $handle
if {![regexp {leakage_power_unit\s*:\s*"1pW"} $typical]} { stop "the typical Liberty view's leakage is not in pW" }
set leakage 0.0
set decap_area 0.0
dict for {master count} $decaps {
    set start [string first "cell ($master)" $typical]
    set text [string range $typical $start [expr {$start + 400}]]
    if {$start < 0 || ![regexp {area : ([0-9.]+);} $text -> area] || ![regexp {cell_leakage_power : ([0-9.]+);} $text -> cell_leakage]} {
        stop "no area or leakage of $master in the typical Liberty view"
    }
    set decap_area [expr {$decap_area + $count * $area}]
    set leakage [expr {$leakage + $count * $cell_leakage * 1e-12}]
}
eco::say [format "decoupling cells: %s, %.0f um2, leakage %.1f uW at the typical corner" $decaps $decap_area [expr {1e6 * $leakage}]]
check_placement

set violations [route_changed $eco_build/11_eco1_drc.rpt]
check_antennas -report_file $eco_build/11_eco1_antennas.rpt
eco::say "spare cells and decoupling: [dict size $touched] nets routed again, $violations router violations"

write_db $eco_build/11_eco1.odb
write_def $eco_build/11_eco1.def

# Paths after the ECO
extract_corners $eco_build/11_eco1
eco::say "\nAfter the ECO"
eco::window_paths "routed parasitics" $window
proc changed_net_slacks {} {
    set slacks {}
    dict for {net figures} $::eco::changed_nets {
        lassign $figures pin
        set pin_object [get_pins -quiet $pin]
        dict set slacks $net [expr {$pin_object eq "" ? "gone" : [format %.3f [eco::pin_slack $pin_object]]}]
    }
    return $slacks
}
set after_routed [changed_net_slacks]
eco::say [format "hold: worst %.3f ns at the fast corner" [eco::worst_hold]]
scale_capacitance $eco_build/11_eco1.slow.spef [expr {1.0 + $margin}] $eco_build/11_eco1.slow_margin.spef
read_spef -corner slow $eco_build/11_eco1.slow_margin.spef
eco::window_paths [format "capacitance +%.0f%%" [expr {100 * $margin}]] $window
set after_margin [changed_net_slacks]
eco::say "\nChanged nets: worst setup slack through the driver pin at the slow corner, in ns, before the round"
eco::say "that changed the net and after the ECO, with the routed parasitics and with capacitance +25 %"
eco::say [format "    %-5s %-32s %-44s %8s %8s %8s %8s" round net driver before after "before+" "after+"]
dict for {net figures} $eco::changed_nets {
    lassign $figures pin before routed round
    eco::say [format "    %-5s %-32s %-44s %8s %8s %8.3f %8s" $round $net $pin $routed [dict get $after_routed $net] $before \
        [dict get $after_margin $net]]
}
close $eco::report
if {$violations} { stop "$violations router violations left, see $eco_build/11_eco1_drc.rpt" }
