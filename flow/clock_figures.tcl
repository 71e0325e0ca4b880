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
if {[llength [dict get $figures problems]]} {
    puts "clock figures: [join [dict get $figures problems] {, }]"
    exit 1
}
puts "clock figures: fanout, slew and port registers within their limits"
