# Clock tree figures of the final layout with its extracted parasitics: insertion delay and skew of each clock,
# port registers against the sign-off window, SRAM clock pins, fanout and slew

source flow/common.tcl
source flow/clock_report.tcl
source flow/layout_views.tcl
set ::clock_tree_built 1
read_corner_views
read_db $layout_db
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $final/${design}_$corner.spef }

# Bad cases for the test of this check change the layout or the limits here
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set figures [report_clock_trees {slow fast}]
set failed 0
foreach clock {clk axil_clk} {
    foreach corner {slow fast} {
        if {abs([dict get $figures $clock $corner port_offset]) > [dict get $figures $clock $corner port_window]} {
            puts "clock figures: port registers of $clock outside the window at the $corner corner"
            incr failed
        }
    }
}
if {[llength [dict get $figures problems]]} {
    puts "clock figures: [join [dict get $figures problems] {, }]"
    incr failed
}
if {$failed} { exit 1 }
puts "clock figures: fanout, slew and port registers within their limits"
