# Parasitics with a capacitance margin, for timing with the metal fill that the extraction does not see

# Every capacitance of a SPEF file raised by one factor: the nets' totals and each ground and coupling
# capacitance; resistances stay
proc scale_capacitance {source factor target} {
    set reader [open $source]
    set writer [open $target w]
    set in_cap 0
    while {[gets $reader line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set head [lindex $words 0]
        if {$head eq "*D_NET" && [llength $words] == 3} {
            set line "*D_NET [lindex $words 1] [format %.6g [expr {[lindex $words 2] * $factor}]]"
            set in_cap 0
        } elseif {$head eq "*CAP"} {
            set in_cap 1
        } elseif {[string match {\**} $head]} {
            set in_cap 0
        } elseif {$in_cap && [string is integer -strict $head] && [llength $words] in {3 4}} {
            set line "[join [lrange $words 0 end-1]] [format %.6g [expr {[lindex $words end] * $factor}]]"
        }
        puts $writer $line
    }
    close $reader
    close $writer
}
