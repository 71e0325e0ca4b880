# Slack of the paths from s_axil_araddr into the read-data registers of the changed bits, at each corner,
# written to ECO2_PATH_REPORT. Sourced after the layout and its parasitics are read.

set path_report $::env(ECO2_PATH_REPORT)
set lines {}
foreach bit $::env(ECO2_BITS) {
    set flop [get_cells -quiet "u_axil_regs.s_axil_rdata\\\[$bit\\\]*"]
    if {[llength $flop] != 1} { stop "read data bit $bit: [llength $flop] registers" }
    set data_pin [get_pins -of_objects $flop -filter "name == D"]
    foreach corner {slow fast} {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -from [get_ports {s_axil_araddr[*]}] -through $data_pin \
                -path_delay $delay -scene $corner -group_path_count 1]
            if {![llength $paths]} { stop "bit $bit: no $kind path from s_axil_araddr at the $corner corner" }
            set path [lindex $paths 0]
            set start [get_full_name [get_property $path startpoint]]
            set slack [get_property $path slack]
            lappend lines [format "bit %d %s %s slack %.3f ns from %s" $bit $corner $kind $slack $start]
        }
    }

    # The new path alone, through the spare gates' decode, where the layout has it
    set decode [get_nets -quiet eco2_decode_n]
    foreach corner {slow fast} {
        foreach {kind delay} {setup max hold min} {
            if {![llength $decode]} { lappend lines "bit $bit $corner $kind through the spare decode: none"; continue }
            set paths [find_timing_paths -from [get_ports {s_axil_araddr[*]}] -through $decode -through $data_pin \
                -path_delay $delay -scene $corner -group_path_count 1]
            if {![llength $paths]} { stop "bit $bit: no $kind path through the spare decode at the $corner corner" }
            set path [lindex $paths 0]
            lappend lines [format "bit %d %s %s through the spare decode slack %.3f ns from %s" $bit $corner $kind \
                [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        }
    }
    set through [expr {[llength $decode] ? [list -through $decode] : {}}]
    report_checks -from [get_ports {s_axil_araddr[*]}] {*}$through -through $data_pin -path_delay max -scene slow \
        -fields {capacitance slew fanout} -digits 3 > $path_report.bit$bit
}
set handle [open $path_report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
