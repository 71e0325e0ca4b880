# Clock tree figures: insertion delay and skew of each clock, port registers and SRAM clock pins against the
# mean arrival, fanout of every clock net, slew at the clock pins

set clock_fanout_limit 8
# Sign-off window around the mean clock arrival for registers on port paths, with macros in the block
set port_window_share 0.03
set port_window_floor 0.5
# Ports that no functional path starts or ends at; the scan ports are timed in shift mode, at 40 ns
set port_register_skip {clk axil_clk scan_en test_mode scan_in* scan_out*}

# Arrival of the rising clock edge at a pin, midway between early and late, as the port budgets count it
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# Rising-edge register clock pins of a clock, and the clock pins of the SRAMs that it reaches: {registers macros}
proc clock_sinks {clock} {
    set macros {}
    set macro_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macro_names [string map {\\ {}} [$inst getName]]
        set pin [get_pins -quiet [$inst getName]/A_CLK]
        if {$pin ne "" && ![catch {clock_arrival $pin $clock slow}]} { lappend macros $pin }
    }
    set registers [lmap pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        expr {[get_full_name [$pin instance]] in $macro_names ? [continue] : $pin}
    }]
    list $registers $macros
}

# Registers that start or end a path at a port of the functional interfaces
proc port_registers {} {
    set skipped {}
    foreach pattern $::port_register_skip { lappend skipped {*}[get_ports -quiet $pattern] }
    set inputs [lmap port [all_inputs] { expr {$port in $skipped ? [continue] : $port} }]
    set outputs [lmap port [all_outputs] { expr {$port in $skipped ? [continue] : $port} }]
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs enabled] {
        if {![get_property $pin is_port]} { dict set found [get_full_name [$pin instance]] 1 }
    }
    dict keys $found
}

# Every net of a clock tree keeps within the fanout limit
proc check_clock_fanout {} {
    set block [ord::get_db_block]
    set worst 0
    set over {}
    foreach port {clk axil_clk} {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                    }
                }
            }
            set worst [expr {max($worst, $loads)}]
            if {$loads > $::clock_fanout_limit} { lappend over "[$net getName] ($loads)" }
        }
    }
    list $worst $over
}

# The figures of both trees at each corner, printed and returned as a dict
proc report_clock_trees {corners} {
    set figures {problems {}}
    set port_registers [port_registers]
    foreach clock {clk axil_clk} {
        lassign [clock_sinks $clock] registers macros
        set period [get_property [get_clocks $clock] period]
        set window [expr {max($::port_window_share * $period, $::port_window_floor)}]
        foreach corner $corners {
            set arrivals {}
            foreach pin $registers { dict set arrivals [get_full_name [$pin instance]] [clock_arrival $pin $clock $corner] }
            set values [dict values $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "clock %-8s %-4s %5d registers: insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
                $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
            dict set figures $clock $corner mean $mean
            dict set figures $clock $corner skew [expr {$high - $low}]

            set worst 0.0
            set worst_name none
            set count 0
            foreach name $port_registers {
                if {![dict exists $arrivals $name]} continue
                incr count
                set offset [expr {[dict get $arrivals $name] - $mean}]
                if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
            }
            puts [format "clock %-8s %-4s %5d port registers: widest %+.3f ns from the mean (%s), window %.3f ns" \
                $clock $corner $count $worst $worst_name $window]
            dict set figures $clock $corner port_offset $worst
            dict set figures $clock $corner port_window $window
            if {abs($worst) > $window} {
                dict lappend figures problems "port registers of $clock outside the window at the $corner corner"
            }

            # Each SRAM against the registers that capture its read data: it must not be clocked later
            foreach pin $macros {
                set macro [get_full_name [$pin instance]]
                set arrival [clock_arrival $pin $clock $corner]
                set captures {}
                foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -trace_arcs enabled] {
                    set name [get_full_name [$end instance]]
                    if {[dict exists $arrivals $name]} { dict set captures $name [dict get $arrivals $name] }
                }
                set values [dict values $captures]
                set earliest [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "nan"}]
                puts [format "clock %-8s %-4s macro %-44s %+.3f ns from the mean, %+.3f ns from the earliest of its %d capture registers" \
                    $clock $corner $macro [expr {$arrival - $mean}] [expr {$arrival - $earliest}] [llength $values]]
                if {![llength $values] || $arrival > $earliest} {
                    dict lappend figures problems "$macro clocked after its capture registers at $corner"
                }
            }
        }
    }
    foreach corner $corners {
        set difference [expr {[dict get $figures axil_clk $corner mean] - [dict get $figures clk $corner mean]}]
        puts [format "clocks axil_clk against clk at %-4s: %+.3f ns" $corner $difference]
        dict set figures difference $corner $difference
    }

    lassign [check_clock_fanout] worst over
    puts "clock nets: largest fanout $worst, [llength $over] over $::clock_fanout_limit"
    dict set figures fanout $worst
    foreach net $over { dict lappend figures problems "clock net $net over the fanout limit" }

    # Slew at the clock pins, held to a clock-path limit where the constraints set one
    set limit {}
    foreach file [glob constraints/*.sdc] {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*set_max_transition\s+(\S+).*-clock_path} $line -> value]} { lappend limit $value }
        }
        close $handle
    }
    set slew 0.0
    foreach clock {clk axil_clk} {
        foreach pin [concat {*}[clock_sinks $clock]] { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    }
    if {[llength $limit]} {
        set limit [tcl::mathfunc::min {*}$limit]
        puts [format "clock pins: largest slew %.3f ns over both corners, limit %.3f ns" $slew $limit]
        if {$slew > $limit} { dict lappend figures problems "clock pin slew $slew over $limit" }
    } else {
        puts [format "clock pins: largest slew %.3f ns over both corners; the constraints set no clock-path limit" $slew]
    }
    dict set figures slew $slew
    return $figures
}
