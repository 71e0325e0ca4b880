# Setup margin on the routed design, against the capacitance of the metal fill: repair trees rebuilt, cells
# sized by load and buffers at long wires, each change printed with its reason and its gain

source flow/common.tcl
source flow/routed_timing.tcl
source flow/capacitance_margin.tcl
source flow/routed_changes.tcl
source flow/setup_margin_rules.tcl

set rules::report [open $build/11_setup_margin_changes.txt w]
set window 0.5
set margin 0.25

# Routed design
# Scan enable is held low, as in the sign-off's functional mode.
set ::clock_tree_built 1
read_corner_views
read_db $build/10_eco.odb
set ::flow_scan_enable_free 0
read_sdc_checked $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach corner {slow fast} { read_spef -corner $corner $build/10_eco.$corner.spef }
set before_states [cell_states]

# Rounds
# Each round reads the setup paths within the window of the worst, once with the routed parasitics and once
# with the capacitance margin, changes the cells on them, and routes and extracts the changes, so that the
# next round reads the paths that the last one left worst.
set rounds 2
set slow_spef $build/10_eco.slow.spef
for {set round 1} {$round <= $rounds} {incr round} {
    set rules::round $round
    rules::say [expr {$round == 1 ? "Before the changes" : "\nRound $round"}]
    set routed_ends [rules::window_paths "routed parasitics" $window]
    set rules::routed_slacks {}
    foreach end $routed_ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                dict set rules::routed_slacks [get_full_name $pin] [rules::pin_slack $pin]
            }
        }
    }
    scale_capacitance $slow_spef [expr {1.0 + $margin}] $build/11_round$round.slow_margin.spef
    read_spef -corner slow $build/11_round$round.slow_margin.spef
    set margin_ends [rules::window_paths [format "capacitance +%.0f%%" [expr {100 * $margin}]] $window]
    set stages [rules::path_stages [list {*}$routed_ends {*}$margin_ends]]
    rules::say [format "hold: worst %.3f ns at the fast corner" [rules::worst_hold]]
    rules::say "[dict size $stages] cells lie on these paths"
    set states [cell_states]
    global_route -start_incremental

    # Buffer trees of timing repair on these paths
    # Decisions are taken with the margin's parasitics, where the targets are tightest.
    set roots {}
    dict for {name pin} $stages {
        set inst [rules::inst $name]
        if {![rules::is_repair_buffer $inst]} continue
        if {[rules::master $inst] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        set root [rules::tree_root $inst]
        dict set roots [$root getName] $root
    }
    set tree_roots {}
    set tree_cells {}
    dict for {name root} $roots {
        lassign [rules::tree_below $root] buffers leaves
        if {[llength $leaves] < $rules::min_tree_loads} continue
        lappend tree_roots $root
        foreach buffer $buffers { lappend tree_cells [$buffer getName] }
        set driver [rules::driver_iterm $root]
        if {$driver ne "NULL"} { lappend tree_cells [[$driver getInst] getName] }
    }
    rules::say "\nBuffer trees: [llength $tree_roots] to rebuild"

    # Sizes along the paths
    # This comes first, while every net still has its routed parasitics.
    rules::say "\nSizes along the paths"
    rules::size_along $stages $tree_cells

    set index 0
    foreach root $tree_roots {
        rules::rebuild_tree $root r${round}_t$index
        incr index
    }

    # Long wires on cells without a larger size
    rules::say "\nBuffers at long wires"
    rules::buffer_long_wires $stages $tree_cells r$round

    # Sizes again, ahead of larger tree drivers and new buffers
    rules::say "\nSizes along the paths, second pass"
    rules::size_along $stages {}

    set touched [place_changed $states]
    global_route -end_incremental
    set violations [route_changed $build/11_round${round}_drc.rpt]
    rules::say "round $round: [dict size $touched] nets routed again, $violations router violations"
    if {$violations} { stop "$violations router violations left in round $round, see $build/11_round${round}_drc.rpt" }

    # Extraction drops the router's patches, so the last round's database is written first
    if {$round == $rounds} { save_stage 11_setup_margin }
    extract_corners $build/11_round$round
    set slow_spef $build/11_round$round.slow.spef
}
foreach corner {slow fast} { file rename -force $build/11_round$rounds.$corner.spef $build/11_setup_margin.$corner.spef }

# Power recovery
# Where the rounds leave more setup slack than the targets need, cells on paths with slack to spare are made
# smaller, judged with the capacitance margin's parasitics, so that the fill margin keeps its target.
if {$power_recovery_margin ne ""} {
    scale_capacitance $build/11_setup_margin.slow.spef [expr {1.0 + $margin}] $build/11_recovery.slow_margin.spef
    read_spef -corner slow $build/11_recovery.slow_margin.spef
    read_spef -corner fast $build/11_setup_margin.fast.spef
    set states [cell_states]
    global_route -start_incremental
    repair_timing -recover_power 100 -setup_margin $power_recovery_margin
    set touched [place_changed $states]
    global_route -end_incremental
    set violations [route_changed $build/11_recovery_drc.rpt]
    rules::say [format "\npower recovery above %.2f ns with capacitance +%.0f%%: %d nets routed again, %d router violations" \
        $power_recovery_margin [expr {100 * $margin}] [dict size $touched] $violations]
    if {$violations} { stop "$violations router violations left after power recovery, see $build/11_recovery_drc.rpt" }
    save_stage 11_setup_margin
    extract_corners $build/11_recovery
    foreach corner {slow fast} { file rename -force $build/11_recovery.$corner.spef $build/11_setup_margin.$corner.spef }
}
set changes [count_changes $before_states]
rules::say [format "\nCells: %d added, %d resized, %d moved, %d removed" {*}[dict values $changes]]

# Paths after the rounds
rules::say "\nAfter the rounds"
rules::window_paths "routed parasitics" $window
proc changed_net_slacks {} {
    set slacks {}
    dict for {net figures} $::rules::changed_nets {
        lassign $figures pin
        set pin_object [get_pins -quiet $pin]
        dict set slacks $net [expr {$pin_object eq "" ? "gone" : [format %.3f [rules::pin_slack $pin_object]]}]
    }
    return $slacks
}
set after_routed [changed_net_slacks]
rules::say [format "hold: worst %.3f ns at the fast corner" [rules::worst_hold]]
report_routed_timing $build/11_setup_margin_timing.txt
scale_capacitance $build/11_setup_margin.slow.spef [expr {1.0 + $margin}] $build/11_setup_margin.slow_margin.spef
read_spef -corner slow $build/11_setup_margin.slow_margin.spef
rules::window_paths [format "capacitance +%.0f%%" [expr {100 * $margin}]] $window
set after_margin [changed_net_slacks]

rules::say "\nChanged nets: worst setup slack through the driver pin at the slow corner, in ns, before the round"
rules::say "that changed the net and after the last round, with the routed parasitics and with capacitance +25 %"
rules::say [format "    %-5s %-32s %-44s %8s %8s %8s %8s" round net driver before after "before+" "after+"]
dict for {net figures} $rules::changed_nets {
    lassign $figures pin before routed round
    rules::say [format "    %-5s %-32s %-44s %8s %8s %8.3f %8s" $round $net $pin $routed [dict get $after_routed $net] $before \
        [dict get $after_margin $net]]
}
close $rules::report
