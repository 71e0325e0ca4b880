# Liberty view of one corner in a boundary run, port by port against the flat timing of that corner

set design sfbc_decoder
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
source flow/layout_views.tcl
set view [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$final/${design}_$corner.lib"}]
set netlist $final/$design.v

# Largest difference allowed between the two slacks of a port: half the hold uncertainty of the constraints,
# so that an error of the view can take at most half of the margin that the chip keeps for hold
set tolerance 0.025

# Wrapper: the block as one cell, with the ports of the hand-off netlist
set handle [open $netlist]
set header {}
while {[gets $handle line] >= 0 && ![regexp {^\s*(wire|sg13g2_|RM_|assign)} $line]} {
    if {[regexp {^\s*(input|output)\s} $line]} { lappend header $line }
}
close $handle
if {![llength $header]} { error "no port declarations in $netlist" }
set names [lmap line $header { string trimright [lindex $line end] ";" }]
set handle [open $out/wrapper.v w]
puts $handle "module ${design}_boundary ([join $names {, }]);"
puts $handle [join $header \n]
puts $handle "  $design u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $handle "endmodule"
close $handle

# The view, and the kit's cells of the same corner for the port drivers
set cells [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $view
read_verilog $out/wrapper.v
link_design ${design}_boundary

# The flat run's constraints, derates included. The view's clock-to-output arcs hold no derate (their early
# and late tables are alike) while its setup and hold arcs already do, so the output slacks match only with
# the derate applied to the block's cell arcs, as a chip's timing run does. A check arc takes no derate.
read_sdc $out/base_$corner.sdc
read_sdc $out/ports_$corner.sdc

# Flat slacks by port
set handle [open $out/flat_$corner.txt]
set flat {}
foreach line [split [string trim [read $handle]] \n] {
    lassign $line port direction setup hold
    if {$direction in {input output}} { dict set flat $port [list $direction $setup $hold] }
}
close $handle

proc unconstrained {slack} { expr {![string is double -strict $slack] || abs($slack) > 1e6} }

# Compare port by port; a slack that one side has and the other lacks is a mismatch too
set worst {}
set failed {}
set compared 0
set unconstrained 0
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port in {clk axil_clk}} continue
    if {![dict exists $flat $port]} {
        lappend failed "$port has no flat timing"
        continue
    }
    lassign [dict get $flat $port] direction flat_setup flat_hold
    foreach check {setup hold} delay {max min} flat_slack [list $flat_setup $flat_hold] {
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
        set class "$direction $check"
        if {[unconstrained $slack] || [unconstrained $flat_slack]} {
            if {[unconstrained $slack] != [unconstrained $flat_slack]} {
                lappend failed "$port $check: boundary $slack, flat $flat_slack"
            }
            incr unconstrained
            continue
        }
        incr compared
        set difference [expr {$slack - $flat_slack}]
        if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
            dict set worst $class [list $difference $port $slack $flat_slack]
        }
        if {abs($difference) > $tolerance} {
            lappend failed [format "%s %s: boundary %.3f, flat %.3f ns" $port $check $slack $flat_slack]
        }
    }
    dict unset flat $port
}
foreach port [dict keys $flat] { lappend failed "$port is in the flat timing only" }

puts [format "%-14s %10s %-24s %10s %10s" class difference port boundary flat]
foreach class {{input setup} {input hold} {output setup} {output hold}} {
    if {![dict exists $worst $class]} {
        lappend failed "no $class slack compared"
        continue
    }
    lassign [dict get $worst $class] difference port slack flat_slack
    puts [format "%-14s %+10.3f %-24s %10.3f %10.3f" $class $difference $port $slack $flat_slack]
}
if {[llength $failed]} {
    puts "FAIL timing view $corner: [llength $failed] differences over [expr {$tolerance * 1000}] ps or unmatched"
    foreach line [lrange $failed 0 9] { puts "  $line" }
    exit 1
}
puts "PASS timing view $corner: $compared port slacks within [expr {$tolerance * 1000}] ps of the flat timing,\
    $unconstrained unconstrained in both runs"
