# Scan-inserted netlist: its link, and its scan chains against those that the scan shift simulation walks

set design sfbc_decoder
set build $::env(FLOW_BUILD)
source flow/layout_views.tcl
set netlist [expr {[info exists ::env(VIEW_NETLIST)] ? $::env(VIEW_NETLIST) : "$final/$design.v"}]
set chain_list [expr {[info exists ::env(VIEW_CHAINS)] ? $::env(VIEW_CHAINS) : "$build/scan_chains.txt"}]
set bench tests/scan/sfbc_decoder_scan_tb.sv
set log $::env(VIEW_OUT)/netlist_link.log

set failures {}
proc report {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { lappend ::failures $name }
}

# Link: every warning of the reader or the linker counts, since a missing master or pin is only a warning
foreach file $::env(VIEW_LIBERTY) { read_liberty $file }
log_begin $log
read_verilog $netlist
set linked [link_design $design]
log_end
set handle [open $log]
set warnings [lsearch -all -inline -regexp [split [read $handle] \n] {^(Warning|Error)}]
close $handle
set known {}
foreach cell [get_lib_cells */*] { dict set known [get_name $cell] 1 }
set masters {}
set unresolved {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    dict incr masters $master
    if {![dict exists $known $master]} { lappend unresolved "[get_full_name $instance] ($master)" }
}
set detail "[llength [get_cells *]] instances of [dict size $masters] masters"
if {[llength $unresolved]} { append detail "; unresolved: [join [lrange $unresolved 0 4] {, }]" }
if {[llength $warnings]} { append detail "; warnings: [llength $warnings], the first: [lindex $warnings 0]" }
report [expr {$linked == 1 && ![llength $unresolved] && ![llength $warnings]}] "link" $detail
if {$linked != 1} { exit 1 }

# Chains from the list that the simulation reads its lengths from, and the bench's chain count
set listed {}
set handle [open $chain_list]
foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) +(\w+) +(\d+) flops} $line -> index clock length]} { dict set listed $index [list $clock $length] }
}
close $handle
set handle [open $bench]
set bench_chains [expr {[regexp {localparam int Chains = (\d+);} [read $handle] -> count] ? $count : "none"}]
close $handle

# Walk each chain from scan_in[i]: through buffers, delay cells and inverters to the next flop's scan input,
# until the net reaches scan_out[i]
proc reached {net} {
    set found {}
    if {[regexp {^scan_out\[\d+\]$} [get_full_name $net]]} { lappend found [list port [get_full_name $net] 0] }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set name [get_property $pin lib_pin_name]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] && $name eq "A"} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            foreach item [reached [get_nets -of_objects $output]] {
                lassign $item type object inversions
                lappend found [list $type $object [expr {$inversions + ($kind eq "inv")}]]
            }
        } elseif {[string match sg13g2_sdf* $master] && $name eq "SCD"} {
            lappend found [list flop [get_full_name $cell] 0]
        }
    }
    return $found
}

create_clock -name clk -period 40 [get_ports clk]
create_clock -name axil_clk -period 40 [get_ports axil_clk]
set walked {}
set on_chain {}
set problems {}
for {set index 0} {[llength [get_ports -quiet "scan_in\[$index\]"]]} {incr index} {
    set net [get_nets "scan_in\[$index\]"]
    set flops {}
    set inversions 0
    set clocks {}
    set end ""
    while {$end eq ""} {
        set next [reached $net]
        if {[llength $next] != 1} {
            lappend problems "chain $index branches or breaks after [llength $flops] flops ([llength $next] scan loads)"
            break
        }
        lassign [lindex $next 0] type object count
        incr inversions $count
        if {$type eq "port"} {
            set end $object
            break
        }
        if {[dict exists $on_chain $object]} {
            lappend problems "chain $index meets $object a second time"
            break
        }
        dict set on_chain $object $index
        lappend flops $object
        foreach clock [get_property [get_pins $object/CLK] clocks] { dict set clocks [get_name $clock] 1 }
        set net [get_nets -of_objects [get_pins $object/Q]]
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} { lappend problems "chain $index ends at $end" }
    if {$inversions % 2} { lappend problems "chain $index inverts the data ($inversions inverters)" }
    if {[dict size $clocks] != 1} { lappend problems "chain $index has the clocks [dict keys $clocks]" }
    dict set walked $index [list [lindex [dict keys $clocks] 0] [llength $flops]]
}

set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*" *]]
set summary [join [lmap {index chain} $walked { format "%d %s %d" $index {*}$chain }] {, }]
set differ [lmap index [lsort -unique -integer [concat [dict keys $walked] [dict keys $listed]]] {
    expr {[dict exists $walked $index] && [dict exists $listed $index]
          && [dict get $walked $index] eq [dict get $listed $index] ? [continue] : $index}
}]
set detail "[dict size $walked] chains in the netlist ($summary), [dict size $listed] in $chain_list"
if {[llength $differ]} { append detail "; chains [join $differ {, }] differ" }
if {[llength $problems]} { append detail "; [join [lrange $problems 0 4] {; }]" }
report [expr {[dict size $walked] && ![llength $differ] && ![llength $problems]}] "scan chains" $detail
report [expr {$bench_chains == [dict size $walked]}] "scan bench" "the simulation walks $bench_chains chains, the netlist has [dict size $walked]"
report [expr {[dict size $on_chain] == $scan_flops}] "scan coverage" "[dict size $on_chain] of $scan_flops scan flops on a chain"

if {[llength $failures]} {
    puts "netlist check: [llength $failures] failed ([join $failures {, }])"
    exit 1
}
puts "netlist check: all pass"
