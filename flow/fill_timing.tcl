# Timing of the routed block with its metal fill, one corner and one mode a session

source flow/common.tcl
source flow/routed_timing.tcl
source flow/capacitance_margin.tcl
set corner [expr {[info exists ::env(FILL_CORNER)] ? $::env(FILL_CORNER) : "slow"}]
set mode [expr {[info exists ::env(FILL_MODE)] ? $::env(FILL_MODE) : "func"}]
set out [expr {[info exists ::env(FILL_TIMING_OUT)] ? $::env(FILL_TIMING_OUT) : "$build/fill_timing"}]
file mkdir $out

# The fill is drawn into the GDS only, so the routed design's extraction never sees it. The margin raises
# every capacitance of the corner's SPEF. Extraction with the fill drawn as grounded metal raised the wire
# capacitance of 95% of the nets by up to 22%, so the margin is 25%.
set margin [expr {[info exists ::env(FILL_CAP_MARGIN)] ? $::env(FILL_CAP_MARGIN) : 0.25}]

# A layout may have targets of its own for the slow corner's functional setup slack, in ns: with the
# capacitance margin (FILL_MARGIN_TARGET) and with the fill extracted as grounded metal (FILL_GROUNDED_TARGET).
# A slack below its target fails the check, as a negative one does.
set targets {}
foreach {parasitics variable} {margin FILL_MARGIN_TARGET grounded FILL_GROUNDED_TARGET} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { dict set targets $parasitics $::env($variable) }
}

# Corner: standard cells and SRAMs alone, as the sign-off times them
lassign [dict get $corners $corner] cells macros
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach cell $macro_cells { read_liberty $sram_views/lib/${cell}_$macros.lib }
source flow/layout_views.tcl
read_db $layout_db
set ::clock_tree_built 1
read_sdc_checked [expr {$mode eq "func" ? $func_sdc : "constraints/${design}_$mode.sdc"}]

# Bad cases for the test of this check damage the timing here
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set misses 0
set setup_slacks {}
proc report_fill_timing {parasitics {kind {}}} {
    global corner mode misses setup_slacks
    set figures {}
    foreach side {max min} {
        with_output_to_variable worst { report_worst_slack -$side -digits 3 }
        with_output_to_variable total { report_tns -$side -digits 3 }
        if {![regexp {worst slack \S+ (\S+)} $worst -> slack] || ![regexp {tns \S+ (\S+)} $total -> tns]} {
            stop "no slack in '$worst' or '$total'"
        }
        lappend figures $slack $tns
        if {$slack < 0} { incr misses }
    }
    if {$kind ne ""} { dict set setup_slacks $kind [lindex $figures 0] }
    puts [format "fill timing %s %s %-22s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns" \
        $corner $mode $parasitics {*}$figures]
}

# Each net's total wire capacitance in a SPEF file
proc net_capacitances {file} {
    set capacitances {}
    set reader [open $file]
    while {[gets $reader line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            lassign $line - net capacitance
            dict set capacitances $net $capacitance
        }
    }
    close $reader
    return $capacitances
}

# The routed design's own parasitics
set spef $final/${design}_$corner.spef
read_spef $spef
report_fill_timing routed

# Every capacitance raised by the margin
scale_capacitance $spef [expr {1.0 + $margin}] $out/${design}_${corner}_margin.spef
read_spef $out/${design}_${corner}_margin.spef
report_fill_timing [format "capacitance +%.0f%%" [expr {100 * $margin}]] margin

# The fill drawn as grounded metal and extracted with the wires, where the fill script listed its shapes
# (FILL_SHAPES). Grounded fill takes more capacitance than the floating fill of the GDS.
if {[info exists ::env(FILL_SHAPES)] && $::env(FILL_SHAPES) ne ""} {
    set block [ord::get_db_block]
    if {[$block getDefUnits] != 1000} { stop "the fill's shapes are in nm, the database has [$block getDefUnits] units per um" }
    set tech [ord::get_db_tech]
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set reader [open $::env(FILL_SHAPES)]
    set count 0
    while {[gets $reader line] >= 0} {
        lassign $line layer left bottom right top
        odb::dbSBox_create $wire [$tech findLayer $layer] $left $bottom $right $top STRIPE
        incr count
    }
    close $reader
    if {$count == 0} { stop "no fill in $::env(FILL_SHAPES)" }
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out/${design}_grounded_fill.spef

    # Each net's wire capacitance against the routed design's, at the same corner scale
    set scale [dict get $rc_scale $corner]
    set before [net_capacitances $spef]
    set rises {}
    set total_before 0.0
    set total_after 0.0
    dict for {net after} [net_capacitances $out/${design}_grounded_fill.spef] {
        if {![dict exists $before $net] || [dict get $before $net] <= 0.0} continue
        set after [expr {$after * $scale}]
        lappend rises [expr {$after / [dict get $before $net] - 1.0}]
        set total_before [expr {$total_before + [dict get $before $net]}]
        set total_after [expr {$total_after + $after}]
    }
    set rises [lsort -real $rises]
    set last [expr {[llength $rises] - 1}]
    puts [format "grounded fill: wire capacitance of %d nets +%.1f%% in all; per net median +%.1f%%, 95%% of nets up to +%.1f%%, 99%% up to +%.1f%%, most +%.1f%%" \
        [llength $rises] [expr {100 * ($total_after / $total_before - 1)}] \
        [expr {100 * [lindex $rises [expr {$last / 2}]]}] [expr {100 * [lindex $rises [expr {int(0.95 * $last)}]]}] \
        [expr {100 * [lindex $rises [expr {int(0.99 * $last)}]]}] [expr {100 * [lindex $rises end]}]]
    exec python3 flow/scale_spef.py $out/${design}_grounded_fill.spef $scale \
        $out/${design}_${corner}_grounded_fill.spef
    read_spef $out/${design}_${corner}_grounded_fill.spef
    report_fill_timing "grounded fill" grounded
}

# The layout's own targets, at the slow corner in functional mode
if {$corner eq "slow" && $mode eq "func"} {
    dict for {kind target} $targets {
        if {![dict exists $setup_slacks $kind]} {
            puts "fill timing target: no $kind slack was found, the target of $target ns cannot be judged"
            incr misses
        } elseif {[dict get $setup_slacks $kind] < $target} {
            puts [format "fill timing target: setup %.3f ns with the %s parasitics, below its target of %.2f ns" \
                [dict get $setup_slacks $kind] $kind $target]
            incr misses
        } else {
            puts [format "fill timing target: setup %.3f ns with the %s parasitics, target %.2f ns met" \
                [dict get $setup_slacks $kind] $kind $target]
        }
    }
}

if {$misses} {
    puts "fill timing $corner $mode: $misses negative worst slacks or missed targets"
    exit 1
}
puts "fill timing $corner $mode: every worst slack positive"
