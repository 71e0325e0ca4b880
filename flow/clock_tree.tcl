# Clock trees of clk and axil_clk, balanced to one insertion delay, then setup and hold repair

source flow/common.tcl
source flow/clock_report.tcl
set ::clock_tree_built 0
read_corner_views
read_db $build/6_detail_place.odb
read_constraints
set_dont_use $dont_use_cells
pnr_hook before_clock_tree
set block [ord::get_db_block]

# Read capture registers held where placement put them, where the layout's settings ask for it: every register
# that an SRAM's A_DOUT drives is FIRM, so that the legalizations from here on move other cells
if {$capture_registers_firm_from_clock_tree} {
    set held 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                [$load getInst] setPlacementStatus FIRM
                incr held
            }
        }
    }
    puts "read capture registers held in place: $held"
}

# Port buffers
# Every port that switches meets a buffer first, so that the outside sees one known load and drive
buffer_ports -inputs -outputs

# SRAM clocks off the tree
# The builder balances the SRAMs on a branch of their own and clocked one of them 60 ps after its read
# data registers. Their clock pins are taken off before the tree and hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams [$inst getName]
    [$inst findITerm A_CLK] disconnect
}

# Trees
# Leaves of at most 8 sinks, the kit's fanout limit. The builder buffers the long way from the west clock
# ports itself; a fixed buffer distance of 100 um gave chains of 27 cells and a later tree.
# Buffers only: the SRAM clock pins are hung on the tree below, which needs every net of a path to carry the
# clock's own polarity
clock_tree_synthesis -sink_clustering_size $clock_fanout_limit -no_inverters
set ::clock_tree_built 1

# SRAM clocks on the tree
# Each SRAM takes its clock from the first ungated net above the leaf of its read data registers that has
# room under the fanout limit, so that it is clocked at least one buffer ahead of them and its 6.6 ns read
# keeps the time it has. The capture registers sit behind one or two clock gates (a region gate near the
# root, a bank gate below it), and the SRAM must sit above the topmost of them.
proc net_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}
# The nets from a clock leaf up to the port, the index of the first of them above every clock gate on the
# way, and the number of gates passed
proc clock_path_up {leaf} {
    set nets [list $leaf]
    set ungated 0
    set gates 0
    set net $leaf
    while {![llength [$net getBTerms]]} {
        set driver {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return {} }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$driver findITerm CLK] getNet]
            set ungated [llength $nets]
            incr gates
        } else {
            return {}
        }
        if {$net eq "NULL"} { return {} }
        lappend nets $net
    }
    list $nets $ungated $gates
}
foreach name $srams {
    set leaves {}
    foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -trace_arcs enabled] {
        set register [$block findInst [get_full_name [$end instance]]]
        if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} continue
        dict incr leaves [[[$register findITerm CLK] getNet] getName]
    }
    if {![dict size $leaves]} { stop "no read data registers found for $name" }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    lassign [clock_path_up $leaf] nets ungated gates
    if {![llength $nets]} { stop "the clock leaf of $name does not lead back to a clock port through buffers and gates" }
    set chosen {}
    for {set level [expr {max(1, $ungated)}]} {$level < [llength $nets]} {incr level} {
        set net [lindex $nets $level]
        if {[net_loads $net] < $clock_fanout_limit} { set chosen $net; break }
    }
    if {$chosen eq ""} { stop "no net above the $gates clock gates over the leaf of $name has room for its clock pin" }
    [[$block findInst $name] findITerm A_CLK] connect $chosen
    puts "sram clock: $name on [$chosen getName], $level levels above the leaf of its read data registers,\
        above $gates clock gates"
}

# SRAM clock buffers
# Hung straight on a net near the root, the seven clock pins put long wires on it, and the farthest pins saw
# slews of 0.75 ns at the slow corner. Each pin gets a buffer of its own beside it, and the way there is
# buffered as a long clock wire.
set dbu [$block getDefUnits]
foreach name $srams {
    set box [[[$block findInst $name] findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -load_pins [get_pins $name/A_CLK] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name sram_clock -net_name sram_clock
}
repair_clock_nets
estimate_parasitics -placement

# Balance
# The register tree is some 1.3 ns later than the small axil_clk tree. Buffers after the axil_clk port delay
# that tree until both means meet at the slow corner, so that paths between the domains see no more skew
# than paths inside one.
set root_net [get_net -of_objects [get_ports axil_clk]]
set delay_cell sg13g2_buf_2
set added 0
while {1} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
    if {$gap < 0.05 || $added >= 40} break
    insert_buffer -net [get_full_name $root_net] -buffer_cell $delay_cell \
        -buffer_name axil_clk_delay -net_name axil_clk_delay
    incr added
    estimate_parasitics -placement
}
puts [format "axil_clk root: %d buffers added, %.3f ns left between the means at the slow corner" $added $gap]

# Port registers near the mean
# The port registers sit on free leaves, while most registers lie behind one or two gates, which the builder
# balances only coarsely. A free leaf whose port registers come more than a quarter of the sign-off's window
# ahead of the mean at the slow corner gets a buffer of its driver's size after that driver, a pass at a time,
# so that the port budgets keep their margin at both corners.
set port_names [port_registers]
foreach clock {clk axil_clk} {
    set window [expr {max($port_window_share * [get_property [get_clocks $clock] period], $port_window_floor)}]
    set delayed 0
    for {set pass 0} {$pass < 8} {incr pass} {
        lassign [clock_sinks $clock] registers
        set arrivals {}
        foreach pin $registers { dict set arrivals [get_full_name [$pin instance]] [list $pin [clock_arrival $pin $clock slow]] }
        set mean [expr {[tcl::mathop::+ {*}[lmap item [dict values $arrivals] { lindex $item 1 }]] / [dict size $arrivals]}]
        set early {}
        set earliest 0.0
        foreach name $port_names {
            if {![dict exists $arrivals $name]} continue
            lassign [dict get $arrivals $name] pin arrival
            set earliest [expr {min($earliest, $arrival - $mean)}]
            if {$arrival - $mean < -$window / 4} { dict set early [get_full_name [get_nets -of_objects $pin]] 1 }
        }
        if {![dict size $early]} break
        foreach leaf [dict keys $early] {
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
            set cell [get_property $driver ref_name]
            if {![string match sg13g2_buf_* $cell]} { set cell sg13g2_buf_2 }
            insert_buffer -net $leaf -buffer_cell $cell -buffer_name clk_port_delay -net_name clk_port_delay
            incr delayed
        }
        estimate_parasitics -placement
    }
    puts [format "port registers of %s: %d leaves delayed, earliest %+.3f ns from the mean at the slow corner, window %.3f ns" \
        $clock $delayed $earliest $window]
}
detailed_placement
estimate_parasitics -placement

# Port delays from the new mean arrival
read_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Cells of the block by kind
proc count_cells {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}
proc report_added {before after label} {
    set total 0
    dict for {master count} $after {
        set old [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
        if {$count != $old} {
            puts [format "%s: %-24s %+d" $label $master [expr {$count - $old}]]
            incr total [expr {$count - $old}]
        }
    }
    puts "$label: $total cells in all"
}

# Setup, then hold with the delay cells allowed. The SRAM inputs need 0.5 to 1.02 ns of hold at the slow
# corner, and a margin of 0.1 ns on the placement's estimate carries them through routing.
set before [count_cells]
repair_timing -setup
set after_setup [count_cells]
report_added $before $after_setup "setup repair"
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.1
set_dont_use $dont_use_cells
set after_hold [count_cells]
report_added $after_setup $after_hold "hold repair"

# Ties
# Synthesis and repair lead some constants (RESET_B of registers without reset) from a few tie cells through
# buffers and inverters to loads across the die. The sign-off's timer gives those nets slew like any other,
# and some reached 3 ns, so every such load gets a tie cell of its own beside it, and the cells behind the
# old ties go.
proc constant_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return {} }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_tiehi { return [expr {!$inverted}] }
            sg13g2_tielo { return $inverted }
            sg13g2_buf_* {}
            sg13g2_inv_* { set inverted [expr {!$inverted}] }
            default { return {} }
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}
set db [ord::get_db]
set tie_cells [dict create 0 [list [$db findMaster sg13g2_tielo] L_LO] 1 [list [$db findMaster sg13g2_tiehi] L_HI]]
# Loads of each value by square of 30 um, at most 8 to a tie cell, the kit's fanout limit
set tie_bin [expr {30 * [$block getDefUnits]}]
set groups {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set value [constant_of $net]
    if {$value eq ""} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} continue
        lassign [$load getLocation] x y
        dict lappend groups [list $value [expr {$x / $tie_bin}] [expr {$y / $tie_bin}]] $iterm
    }
}
set tied 0
set ties 0
dict for {key iterms} $groups {
    lassign [dict get $tie_cells [lindex $key 0]] master pin
    for {set first 0} {$first < [llength $iterms]} {incr first $clock_fanout_limit} {
        set group [lrange $iterms $first [expr {$first + $clock_fanout_limit - 1}]]
        incr ties
        set tie [odb::dbInst_create $block $master tie_load_$ties]
        lassign [[[lindex $group 0] getInst] getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block tie_load_net_$ties]
        [$tie findITerm $pin] connect $tie_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $tie_net
            incr tied
        }
    }
}
set removed 0
set more 1
while {$more} {
    set more 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} [[$inst getMaster] getName]]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set net [[lindex $outputs 0] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
        incr removed
        set more 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
global_connect
puts "ties: $tied loads on $ties tie cells near them, $removed cells behind the old ties removed"

detailed_placement
check_placement
estimate_parasitics -placement

# Figures
set figures [report_clock_trees {slow fast}]
set report $build/7_clock_tree_timing.txt
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scene $corner -format end -group_path_count 1 -digits 3
}
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

if {[llength [dict get $figures problems]]} {
    stop "clock trees: [join [dict get $figures problems] {, }]"
}
save_stage 7_clock_tree 1
