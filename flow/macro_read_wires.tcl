# Macro read wires of the final layout: the routed length and the extracted capacitance at the slow corner
# of every A_DOUT net, from the macro pin to its capture register. Each must be routed and within the
# macros' own capacitance limit; the floorplan check holds the placed distance to about 60 um.

source flow/common.tcl
source flow/layout_views.tcl
set ::clock_tree_built 1
read_corner_views
read_db $layout_db
read_constraints
read_spef -corner slow $final/${design}_slow.spef

# The macros' limit on their A_DOUT pins, from their slow Liberty views, in fF
set read_wire_cap_max Inf
foreach cell $macro_cells {
    set handle [open $sram_views/lib/${cell}_slow_1p08V_125C.lib]
    set text [read $handle]
    close $handle
    if {![regexp {bus\s*\(\s*A_DOUT\s*\)[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $text -> limit]} {
        stop "no max_capacitance of A_DOUT in the Liberty view of $cell"
    }
    set read_wire_cap_max [expr {min($read_wire_cap_max, 1000.0 * $limit)}]
}

# Bad cases for the test of this check change the layout or the limit here
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set corner [sta::find_corner slow]
set report [open $build/macro_read_wires.txt w]
puts $report [format "%-60s %-12s %10s %10s %s" macro pin "wire um" "cap fF" load]
set count 0
set longest {0 {}}
set largest {0 {}}
set problems {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match A_DOUT* $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend problems "[$inst getName]/$pin is not routed"
            continue
        }
        set length [expr {double([$wire getLength]) / $dbu}]
        set capacitance [expr {1e15 * [[sta::find_net [$net getName]] capacitance $corner max]}]
        set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? [[$other getInst] getName] : [continue]} }]
        puts $report [format "%-60s %-12s %10.1f %10.2f %s" [$inst getName] $pin $length $capacitance [join $loads]]
        incr count
        if {$length > [lindex $longest 0]} { set longest [list $length "[$inst getName]/$pin"] }
        if {$capacitance > [lindex $largest 0]} { set largest [list $capacitance "[$inst getName]/$pin"] }
        if {$capacitance > $read_wire_cap_max} {
            lappend problems [format "%s/%s %.2f fF" [$inst getName] $pin $capacitance]
        }
    }
}
close $report
puts [format "macro read wires: %d A_DOUT nets, the longest %.1f um (%s), the largest %.2f fF at the slow corner (%s)" \
    $count {*}$longest {*}$largest]
if {$count == 0 || [llength $problems]} {
    puts "macro read wires: FAIL, over $read_wire_cap_max fF or unrouted: [join [lrange $problems 0 4] {, }]"
    exit 1
}
puts "macro read wires: PASS, every one within the macros' $read_wire_cap_max fF; each net in $build/macro_read_wires.txt"
