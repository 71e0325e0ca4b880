# Worst setup path of each class at the slow corner, functional mode with scan enable held low, on one stage's
# database: the classes of the 122.88 MHz grade's budget table (the combiner, each macro's read capture with its
# clock offset, the FFT input ports, the register clock, the recursions) and the rest of the block's paths by
# class and by the unit that they end in, so that every run of the grade reports the same figures.
#
# Environment: CLASS_STAGE names the database ($build/CLASS_STAGE.odb); CLASS_SPEF, where given, is the slow
# corner's SPEF of that database, else the placement's estimate is used; CLASS_OUT is the report, written as
# tab-separated rows "class NAME SLACK START END" and "offset MACRO ..." (see the lines below). A class that
# finds no path fails the script, so a renamed register never reads as a met class.

source flow/common.tcl
source flow/clock_report.tcl
set stage $::env(CLASS_STAGE)
set out $::env(CLASS_OUT)
set clocked [expr {![regexp {^[1-6]_} $stage]}]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $macro_cells { read_liberty $sram_views/lib/${cell}_slow_1p08V_125C.lib }
if {$stage eq "final"} {
    source flow/layout_views.tcl
    read_db $layout_db
} else {
    read_db $build/$stage.odb
}
set ::clock_tree_built $clocked
set ::flow_scan_enable_free 0
read_sdc_checked $func_sdc
source $platform/setRC.tcl

# Bad cases for the test of the read offset change the layout here
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set parasitics "extracted ($::env(CLASS_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set handle [open $out w]
set missing {}
puts "path classes of $stage, slow corner, func mode with scan enable low, [expr {$clocked ? {propagated} : {ideal}}] clocks, $parasitics"

proc worst {name args} {
    global handle missing
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        lappend missing $name
        puts [format "class %-34s no path" $name]
        return {}
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "class %-34s %+.3f ns  %s -> %s" $name $slack $start $end]
    puts $handle [join [list class $name [format %.3f $slack] $start $end] \t]
    return $path
}

set block [ord::get_db_block]
# Macro names as the database escapes them, which get_cells takes as patterns, and as the timer prints them
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set macro_names [lmap macro $macros { string map {\\ {}} $macro }]
set clk_registers [all_registers -clock [get_clocks clk]]
set axil_registers [all_registers -clock [get_clocks axil_clk]]
set clk_data_registers [lmap cell $clk_registers {
    expr {[get_full_name $cell] in $macro_names ? [continue] : $cell}
}]

# The worst path of all, as the budget table's first row
worst "all" -to [all_registers -data_pins]

# Budget classes
worst "combiner" -from $clk_data_registers -to [get_cells u_combiner.*]
worst "FFT input ports" -from [get_ports s_axis_*]
worst "LLR output ports" -to [get_ports m_axis_*]
worst "register inputs" -from [get_ports s_axil_*]
worst "register outputs" -to [get_ports s_axil_*]
worst "register clock" -from $axil_registers -to $axil_registers
worst "clk to axil_clk" -from $clk_data_registers -to $axil_registers
worst "axil_clk to clk" -from $axil_registers -to $clk_data_registers
worst "other ports" -from [get_ports {bist_* rst_n axil_rst_n}]
worst "SRAM inputs" -to [get_cells $macros]

set offsets {}
# Each macro's read capture, and the clock offset of its worst read path: the capture register's clock
# latency (early, with the reconvergence credit) less the late arrival at the macro's A_CLK
foreach macro $macros name $macro_names {
    set path [worst "read $name" -from [get_cells $macro]]
    if {$path eq ""} continue
    # The late arrival of the rising clk edge at A_CLK, as the timer reports it: early:late
    with_output_to_variable text { report_arrival -digits 4 [get_pins $macro/A_CLK] }
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early launch] != 2} {
        lappend missing "A_CLK arrival of $name"
        continue
    }
    set capture [expr {1e9 * [$path target_clk_delay]}]
    set crpr [expr {1e9 * [$path check_crpr]}]
    set offset [expr {$capture + $crpr - $launch}]
    dict set offsets $name $offset
    puts [format "offset %-33s %+.3f ns  A_CLK %.3f, capture clock %.3f, reconvergence %.3f" $name $offset $launch \
        $capture $crpr]
    puts $handle [join [list offset $name [format %.3f $offset] [format %.3f $launch] [format %.3f $capture] \
        [format %.3f $crpr]] \t]
}
# The stage after the capture registers: from them into the sample registers and the interpolators
set captures [lsort -unique [lmap pin [get_fanout -from [get_pins -of_objects [get_cells $macros] -filter "direction == output"] \
    -endpoints_only -trace_arcs enabled] { get_full_name [$pin instance] }]]
worst "after read capture" -from [get_cells $captures] -to [all_registers -data_pins]

# The eight smoother recursions, each state register back to itself
set recursion Inf
foreach link {0 1 2 3} {
    foreach part {i q} {
        set registers [lmap cell [get_cells -quiet u_smoother.u_link_${link}_$part.state*] {
            expr {[regexp {\.state\[[0-9]+\]} [get_full_name $cell]] ? $cell : [continue]}
        }]
        if {![llength $registers]} { lappend missing "recursion $link $part"; continue }
        set path [worst "recursion u_link_${link}_$part" -from $registers -to $registers]
        if {$path ne ""} { set recursion [expr {min($recursion, [get_property $path slack])}] }
    }
}

# Register to register by the unit of the endpoint
set units {}
foreach cell $clk_data_registers {
    set name [get_full_name $cell]
    if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} { dict lappend units $unit $cell }
}
foreach unit [lsort [dict keys $units]] {
    worst "unit $unit" -from $clk_data_registers -to [dict get $units $unit]
}
close $handle

# R15-1: with CLASS_MIN_OFFSET set, every macro's offset must reach it
set low {}
if {[info exists ::env(CLASS_MIN_OFFSET)] && $::env(CLASS_MIN_OFFSET) ne ""} {
    set least $::env(CLASS_MIN_OFFSET)
    if {[dict size $offsets] != [llength $macros]} {
        lappend missing "the offsets of [expr {[llength $macros] - [dict size $offsets]}] macros"
    }
    dict for {name offset} $offsets {
        if {$offset < $least} { lappend low [format "%s %+.3f ns" $name $offset] }
    }
    if {[llength $low]} {
        puts "read offset: FAIL, under $least ns: [join $low {, }]"
    } elseif {![llength $missing]} {
        puts [format "read offset: PASS, all %d macros' capture registers clocked %+.3f ns or more after A_CLK (at least %s)" \
            [dict size $offsets] [tcl::mathfunc::min {*}[dict values $offsets]] $least]
    }
}
if {[llength $missing]} {
    puts "path classes: FAIL, no path for [join $missing {, }]"
    exit 1
}
if {[llength $low]} { exit 1 }
puts "path classes: [format %+.3f $recursion] ns for the worst recursion; rows in $out"
