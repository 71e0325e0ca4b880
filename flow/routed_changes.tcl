# Changes to a routed design: only new and changed cells move, and only their nets are routed again

# Master and place of every cell
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Legal places for the cells that are new or changed since STATES, with the others locked; the nets of those
# cells lose their wires. Returns the nets by name.
proc place_changed {states} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] && [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name]
            && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return $touched
}

# Cells added, resized, moved and removed since STATES
proc count_changes {states} {
    set counts {added 0 resized 0 moved 0 removed 0}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name]} { dict incr counts added; continue }
        set old [dict get $states $name]
        if {[lindex $old 0] ne [[$inst getMaster] getName]} {
            dict incr counts resized
        } elseif {[lrange $old 1 2] ne [$inst getLocation]} {
            dict incr counts moved
        }
    }
    dict for {name state} $states {
        if {[$block findInst $name] eq "NULL"} { dict incr counts removed }
    }
    return $counts
}

# Detailed routes of what the incremental global routes took up, with the violations left counted
proc route_changed {report} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set handle [open $report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    return $violations
}
