# Rules of the setup margin stage: rebuilt repair trees, sizes by load, buffers at long wires

namespace eval rules {}

# The largest buffer that the rules put in: a buf_16 is 8 um wide and found no free place near its driver
set rules::largest_buffer 8
# Load that one unit of drive takes at most, in pF: sizes are picked by it. An inv_1 or buf_1 then drives
# 10 fF, a buf_8 80 fF; the Liberty limit of a buf_1 at the slow corner is about 0.1 pF, so the rule keeps
# the slope of every new net well inside it.
set rules::load_per_drive 0.010
# Wire capacitance per um for the load of a new net before it is routed, in pF: the routed nets of the
# repair's chains on the worst path came to 0.2 to 0.3 fF per um of their span
set rules::wire_cap_per_um 0.00025
# Loads per buffer of a rebuilt tree; the kit's fanout limit is 8
set rules::max_fanout 8
# Trees with fewer leaf loads than this are not rebuilt
set rules::min_tree_loads 8

proc rules::say {args} {
    puts $::rules::report [join $args]
    puts [join $args]
}

# Worst setup slack of the slow corner and worst hold slack of the fast corner, in ns
proc rules::worst {delay scene} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    if {$worst == 1e9} { stop "no $delay path at the $scene corner" }
    return $worst
}
proc rules::worst_setup {} { return [rules::worst max slow] }
proc rules::worst_hold {} { return [rules::worst min fast] }

# Setup paths of the slow corner within WINDOW ns of the worst, one per endpoint; printed with TITLE as
# groups of start and end registers. Returns the path ends.
proc rules::window_paths {title window} {
    set worst [rules::worst_setup]
    set ends [find_timing_paths -path_delay max -scene slow -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max [expr {$worst + $window}] -sort_by_slack]
    rules::say [format "%s: worst setup %.3f ns, %d endpoints within %.1f ns of it" $title $worst [llength $ends] $window]
    set groups {}
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        set key "[regsub -all {\[\d+\]} $start {[]}] -> [regsub -all {\[\d+\]} $stop {[]}]"
        if {![dict exists $groups $key]} { dict set groups $key [list [get_property $end slack] 0 $stop] }
        dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
    dict for {key figures} $groups {
        rules::say [format "    %7.3f %4d  %s" [lindex $figures 0] [lindex $figures 1] $key]
    }
    return $ends
}

# Instances on the given paths, in path order, with the pin through which each path leaves them
proc rules::path_stages {ends} {
    set stages {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            if {[get_property $pin direction] ne "output"} continue
            dict set stages [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
        }
    }
    return $stages
}

proc rules::inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name" }
    return $inst
}

proc rules::master {inst} { return [[$inst getMaster] getName] }

proc rules::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc rules::input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# A buffer that timing repair may have strung: a plain buffer that is neither on a clock nor at a port
proc rules::is_repair_buffer {inst} {
    if {![string match sg13g2_buf_* [rules::master $inst]]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    set input [lindex [rules::input_iterms $inst] 0]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { return 0 }
    # The buffer at an input port stays: the sign-off wants one at each port that switches
    if {[llength [$net getBTerms]]} { return 0 }
    set output [rules::output_iterm $inst]
    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} { return 0 }
    if {[string match clk* [$inst getName]]} { return 0 }
    return 1
}

proc rules::driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The net above a repair buffer's tree: walk up through repair buffers to the first other driver
proc rules::tree_root {inst} {
    set net [[lindex [rules::input_iterms $inst] 0] getNet]
    while 1 {
        set driver [rules::driver_iterm $net]
        if {$driver eq "NULL" || ![rules::is_repair_buffer [$driver getInst]]} { return $net }
        set net [[lindex [rules::input_iterms [$driver getInst]] 0] getNet]
    }
}

# The repair buffers below a net and the other pins that they and the net feed (the tree's leaves)
proc rules::tree_below {net} {
    set buffers {}
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[rules::is_repair_buffer $inst]} {
            lappend buffers $inst
            lassign [rules::tree_below [[rules::output_iterm $inst] getNet]] more_buffers more_leaves
            lappend buffers {*}$more_buffers
            lappend leaves {*}$more_leaves
        } else {
            lappend leaves $iterm
        }
    }
    return [list $buffers $leaves]
}

proc rules::xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc rules::span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of points by place: k-means from a start that splits the points evenly along their longer side
proc rules::cluster {points count} {
    set n [llength $points]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
    set groups [lrepeat $n 0]
    for {set rank 0} {$rank < $n} {incr rank} {
        lset groups [lindex $order $rank] [expr {$rank * $count / $n}]
    }
    for {set round 0} {$round < 20} {incr round} {
        set centres {}
        for {set group 0} {$group < $count} {incr group} {
            set members [lsearch -all -exact $groups $group]
            if {![llength $members]} { lappend centres {} ; continue }
            set sx 0.0; set sy 0.0
            foreach member $members { lassign [lindex $points $member] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
            lappend centres [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        }
        # Each point to its nearest centre, as long as that centre has room under the fanout limit
        set sizes [lrepeat $count 0]
        set new_groups [lrepeat $n -1]
        set candidates {}
        for {set index 0} {$index < $n} {incr index} {
            lassign [lindex $points $index] x y
            for {set group 0} {$group < $count} {incr group} {
                if {[lindex $centres $group] eq {}} continue
                lassign [lindex $centres $group] cx cy
                lappend candidates [list [expr {abs($x - $cx) + abs($y - $cy)}] $index $group]
            }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance index group
            if {[lindex $new_groups $index] >= 0 || [lindex $sizes $group] >= $::rules::max_fanout} continue
            lset new_groups $index $group
            lset sizes $group [expr {[lindex $sizes $group] + 1}]
        }
        if {$new_groups eq $groups} break
        set groups $new_groups
    }
    return $groups
}

# Smallest cell of the same function as MASTER (same name but for the drive number) whose drive takes LOAD pF
proc rules::size_for {master load {largest 1000} {smallest 0}} {
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} { return $master }
    set sizes {}
    foreach cell [get_lib_cells ${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\\d+)\$" $name -> size] && ![rules::dont_use $name] && $size <= $largest && $size >= $smallest} { lappend sizes $size }
    }
    set sizes [lsort -integer $sizes]
    foreach size $sizes {
        if {$size * $::rules::load_per_drive >= $load} { return ${family}_$size }
    }
    return ${family}_[lindex $sizes end]
}

proc rules::dont_use {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Input capacitance of a pin from its cell's Liberty view, in pF
proc rules::pin_cap {iterm} {
    # One view a corner is loaded: the first is the slow corner's
    set lib_pins [get_lib_pins -quiet "[rules::master [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    if {![llength $lib_pins]} { return 0.0 }
    return [get_property [lindex $lib_pins 0] capacitance]
}

proc rules::sta_pin {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }

# Worst setup slack through a pin, in ns (a large number where no constrained path passes)
proc rules::pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1e9 }
    return $slack
}

# The names of the changes and what each gained, for the record
# Each net keeps the figures of the round that first changed it
set rules::changed_nets {}
set rules::routed_slacks {}
set rules::round 1
proc rules::note_net {net_name driver_pin before} {
    if {[dict exists $::rules::changed_nets $net_name]} return
    set routed [expr {[dict exists $::rules::routed_slacks $driver_pin] ? [format %.3f [dict get $::rules::routed_slacks $driver_pin]] : "-"}]
    dict set ::rules::changed_nets $net_name [list $driver_pin $before $routed $::rules::round]
}

# Rebuild the repair's buffer tree under ROOT: remove its buffers, split the leaf loads into groups of at
# most eight by where they sit, give each group a buffer sized for its load at its centre, and size the
# root's driver for the buffers and the wire that joins them
proc rules::rebuild_tree {root index} {
    set driver [rules::driver_iterm $root]
    if {$driver eq "NULL"} { rules::say "    tree $index: [$root getName] has no cell driver, left"; return }
    set driver_inst [$driver getInst]
    set driver_pin [rules::sta_pin $driver]
    lassign [rules::tree_below $root] buffers leaves
    set before [rules::pin_slack $driver_pin]
    set chain [lmap buffer $buffers { rules::master $buffer }]
    set counts {}
    foreach master $chain { dict incr counts $master }
    rules::say [format "    tree %s: %s (%s) drives %d loads through %d buffers (%s); span %.0f um; slack at the driver %.3f ns" \
        $index [$driver_inst getName] [rules::master $driver_inst] [llength $leaves] [llength $buffers] $counts \
        [rules::span [lmap leaf $leaves { rules::xy $leaf }]] $before]
    remove_buffers [lmap buffer $buffers { $buffer getName }]
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != [llength $leaves]} { stop "tree $index: [llength $loads] loads after the removal, [llength $leaves] before" }

    # Groups of at most eight loads, each under a buffer at its centre; a level of buffers more where the
    # root would drive more than eight
    set level 0
    while 1 {
        set loads {}
        foreach iterm [[$driver getNet] getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        set points [lmap load $loads { rules::xy $load }]
        set count [expr {([llength $loads] + $::rules::max_fanout - 1) / $::rules::max_fanout}]
        if {$count <= 1} break
        set groups [rules::cluster $points $count]
        for {set group 0} {$group < $count} {incr group} {
            set members [lsearch -all -exact $groups $group]
            if {![llength $members]} continue
            set pins [lmap member $members { rules::sta_pin [lindex $loads $member] }]
            set group_points [lmap member $members { lindex $points $member }]
            set xs [lmap p $group_points { lindex $p 0 }]
            set ys [lmap p $group_points { lindex $p 1 }]
            set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
            set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
            set load [expr {$::rules::wire_cap_per_um * [rules::span [list {*}$group_points [list $cx $cy]]]}]
            foreach member $members { set load [expr {$load + [rules::pin_cap [lindex $loads $member]]}] }
            set cell [rules::size_for sg13g2_buf_2 $load $::rules::largest_buffer 2]
            insert_buffer -load_pins $pins -buffer_cell $cell -location [list $cx $cy] \
                -buffer_name margin_${index}_l${level}_$group -net_name margin_${index}_l${level}_$group
            rules::say [format "        level %d group %d: %d loads over %.0f um, %.1f fF, %s at (%.0f, %.0f)" $level $group \
                [llength $members] [rules::span $group_points] [expr {1000 * $load}] $cell $cx $cy]
        }
        incr level
    }
    set sinks $points
    # The driver, for what is left on its net
    set net [$driver getNet]
    set load [expr {$::rules::wire_cap_per_um * [rules::span [list {*}$sinks [rules::xy $driver]]]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { set load [expr {$load + [rules::pin_cap $iterm]}] }
    }
    set old [rules::master $driver_inst]
    set new [rules::size_for $old $load]
    if {[string match *df* $old]} {
        rules::say [format "        driver %s is a register and keeps its size (%.1f fF)" [$driver_inst getName] [expr {1000 * $load}]]
    } elseif {$new ne $old && [scan [lindex [split $new _] end] %d] > [scan [lindex [split $old _] end] %d]} {
        replace_cell [$driver_inst getName] $new
        rules::say [format "        driver %s: %s to %s for %.1f fF" [$driver_inst getName] $old $new [expr {1000 * $load}]]
    }
    rules::note_net [$net getName] [get_full_name $driver_pin] $before
}

# Size the cells along the paths: a cell whose load exceeds what its drive takes by the rule is given the
# smallest larger size that takes it, and keeps it only where the worst slack through it and through the
# cells that drive it gains. Registers, macros, clock cells and the cells of rebuilt trees are left.
proc rules::size_along {stages skip} {
    set tried 0
    set kept 0
    dict for {name pin_name} $stages {
        if {$name in $skip} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set old [rules::master $inst]
        if {[string match *df* $old] || [string match *dl* $old] || [[$inst getMaster] isBlock]
            || [string match clk* $name] || [string match *lgcp* $old] || [$inst isDoNotTouch]} continue
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        set load [get_property $net capacitance]
        set new [rules::size_for $old $load]
        if {$new eq $old} continue
        if {[scan [lindex [split $new _] end] %d] <= [scan [lindex [split $old _] end] %d]} continue
        # Slack through the cell and through each cell that drives it, before and after
        set watched [list $pin]
        foreach iterm [rules::input_iterms $inst] {
            set in_net [$iterm getNet]
            if {$in_net eq "NULL"} continue
            set in_driver [rules::driver_iterm $in_net]
            if {$in_driver ne "NULL"} { lappend watched [rules::sta_pin $in_driver] }
        }
        set before [tcl::mathfunc::min {*}[lmap p $watched { rules::pin_slack $p }]]
        set own_before [rules::pin_slack $pin]
        replace_cell $name $new
        set after [tcl::mathfunc::min {*}[lmap p $watched { rules::pin_slack $p }]]
        incr tried
        if {$after > $before + 0.003} {
            incr kept
            rules::note_net [get_full_name $net] $pin_name $own_before
            rules::say [format "    size %s: %s to %s for %.1f fF, worst slack through it %.3f to %.3f ns" \
                $name $old $new [expr {1000 * $load}] $before $after]
        } else {
            replace_cell $name $old
        }
    }
    rules::say "    sizing: $kept of $tried larger sizes kept"
}

# A stage whose load is over three times what even the largest size of its cell takes by the rule gets a buffer beside
# it, sized for the load, which then drives the wire
proc rules::buffer_long_wires {stages skip round} {
    set index 0
    dict for {name pin_name} $stages {
        if {$name in $skip} continue
        set inst [rules::inst $name]
        set master [rules::master $inst]
        if {[string match *df* $master] || [[$inst getMaster] isBlock] || [string match clk* $name]} continue
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        set load [get_property $net capacitance]
        set largest [rules::size_for $master 1e9]
        if {![regexp {_(\d+)$} $largest -> drive]} continue
        if {$load <= $drive * $::rules::load_per_drive * 3.0} continue
        set before [rules::pin_slack $pin]
        set cell [rules::size_for sg13g2_buf_2 $load $::rules::largest_buffer]
        lassign [rules::xy [rules::output_iterm $inst]] x y
        set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $cell -location [list $x $y] \
            -buffer_name margin_${round}_wire$index -net_name margin_${round}_wire$index]
        rules::say [format "    wire %d: %s (%s) drives %.1f fF, over %.1f fF that its largest size takes; %s beside it" \
            $index $name $master [expr {1000 * $load}] [expr {1000 * $drive * $::rules::load_per_drive}] $cell]
        rules::note_net [get_full_name $net] $pin_name $before
        incr index
    }
}
