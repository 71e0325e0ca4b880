# Flat timing of the hand-off DEF and SPEF at one corner, port by port, for the Liberty view check

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
source flow/layout_views.tcl
file mkdir $out

# Corner: standard cells and SRAMs
set views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells { read_lef $sram_views/lef/$cell.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach cell $macro_cells { read_liberty $sram_views/lib/${cell}_$macros.lib }
read_def $final/$design.def

# Hand-off constraints in two parts: the port delays, and the rest with the drivers taken from this corner's
# library, since the written file names the slow one
set handle [open $final/$design.sdc]
set text [read $handle]
close $handle
set base {}
set delays {}
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        lappend delays $line
    } elseif {![regexp {^(#|current_design|$)} $line]} {
        lappend base [string map [list sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_$cells] $line]
    }
}
if {![llength $delays]} { stop "no port delays in $final/$design.sdc" }
set handle [open $out/base_$corner.sdc w]
puts $handle [join $base \n]
close $handle
read_sdc $out/base_$corner.sdc
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$final/${design}_$corner.spef"}]
read_spef $spef
# Every driver with a net has its parasitics. An output pin with no net at all (a spare cell's) has no wire
# to annotate and is only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    stop "no parasitic annotation report: $annotation"
}
set open_outputs 0
set missing {}
foreach name [regexp -all -inline {\S+} $listed] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "output" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr open_outputs
    } else {
        lappend missing $name
    }
}
if {$open_outputs + [llength $missing] != $count} { stop "the annotation report lists [llength $missing] + $open_outputs of $count drivers" }
if {[llength $missing] || $partial} {
    puts "FAIL parasitics: $spef leaves [llength $missing] drivers without parasitics and $partial in part: [lrange $missing 0 9]"
    exit 1
}
puts "parasitics: every driver on a net annotated; $open_outputs output pins without a net"

# The budgets count from a register clock pin inside the block (the mean arrival). A chip sees only the
# block's clock pin, so each delay is moved onto the clock edge there by that pin's latency: late for the
# launch of an input and the capture of an output hold check, early for the other two, as the flat timer
# takes them. Output checks then lose the credit for the clock path that the reference pin shares with the
# launching register, as they do in a chip.
set ports {}
set latencies {}
foreach line $delays {
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay (?:-reference_pin \[get_pins \{(.+)\}\] )?\[get_ports \{(.+)\}\]$} \
            $line -> kind value clock check reference port]} {
        stop "unparsed port delay: $line"
    }
    set edge [expr {($kind eq "input") == ($check eq "max") ? "late" : "early"}]
    set latency 0.0
    if {$reference ne ""} {
        set latency [get_property [get_pins $reference] [dict get {late arrival_max_rise early arrival_min_rise} $edge]]
    }
    set value [expr {$kind eq "input" ? $value + $latency : $value - $latency}]
    lappend ports [format "set_%s_delay %.4f -clock %s -%s -add_delay \[get_ports {%s}\]" $kind $value $clock $check $port]
    dict set latencies $clock $edge $latency
}
set handle [open $out/ports_$corner.sdc w]
puts $handle [join $ports \n]
close $handle
read_sdc $out/ports_$corner.sdc
dict for {clock checks} $latencies {
    puts [format "reference latency %s: early %.3f ns, late %.3f ns" $clock [dict get $checks early] [dict get $checks late]]
}

# Worst setup and hold slack of the paths from each input and to each output
set handle [open $out/flat_$corner.txt w]
foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {$port in {clk axil_clk} || $direction ni {input output}} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks [lmap delay {max min} {
        set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
        expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}
    }]
    puts $handle [list $port $direction {*}$slacks]
}
close $handle

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "flat timing $corner: [llength [get_ports *]] ports"
