# Setup slack of the eight smoother recursions, each state register back to itself, on the final layout at the
# slow corner with its extracted parasitics. Every loop must be found and must have positive slack.

source flow/common.tcl
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $macro_cells { read_liberty $sram_views/lib/${cell}_slow_1p08V_125C.lib }
source flow/layout_views.tcl
read_db $layout_db
set ::clock_tree_built 1
read_sdc_checked $func_sdc
read_spef $final/${design}_slow.spef

# Bad cases for the test of this check damage the timing here
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set failed 0
foreach link {0 1 2 3} {
    foreach part {i q} {
        set loop u_smoother.u_link_${link}_$part
        set registers [lmap cell [get_cells -quiet $loop.state*] {
            expr {[regexp {\.state\[[0-9]+\]} [get_full_name $cell]] ? $cell : [continue]}
        }]
        set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
        if {[llength $registers] != 14 || [llength $paths] != 1} {
            puts "loop $loop: [llength $registers] state registers, [llength $paths] paths found (14 and 1 wanted)"
            incr failed
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "loop %-24s setup slack %+.3f ns  %s -> %s" $loop $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack <= 0} { incr failed }
    }
}

if {$failed} {
    puts "recursion slack: $failed of 8 loops failed"
    exit 1
}
puts "recursion slack: all 8 loops positive at the slow corner"
