# Release 1.4: the REVISION decode put onto spare gates of the routed release 1.3 layout, and routed with
# every other net held as it is. Runs in a scratch session read from the base layout's DEF; the routes of
# the changed nets are spliced into that DEF afterwards (flow/eco2_splice.py).

source flow/common.tcl

set base_def $::env(ECO2_BASE_DEF)
set out $::env(ECO2_OUT)
# The change that the two syntheses differ by (flow/eco2_cones.py): changed bits and the word's address
set changes [exec python3 -c {import json, sys; c = json.load(open(sys.argv[1])); print("bits", "{" + " ".join(str(b) for b in c["bits"]) + "}", "word_address", c["word_address"])} $::env(ECO2_CONES)]
file mkdir $out

# The patch routes on Metal1 to Metal3. Via3 and Metal4 still change where a net that the patch touches had
# wires there, since its old routes go; Via4 and every layer above keep their masks.
set eco2_routing_layers Metal1-Metal3
set eco2_top_layer Metal3

read_views
read_def $base_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Net lookups; instance names carry the escapes of the netlist, which plain_name drops
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc only_load {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { stop "net [$net getName]: [llength $loads] loads, expected one" }
    return [lindex $loads 0]
}

proc location_um {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# The net back through buffers and inverters: the first other driver and the number of inversions
proc trace_back {net} {
    set inversions 0
    while 1 {
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} { return [list $net NULL $inversions] }
        set master [master_of $iterm]
        if {[string match sg13g2_buf_* $master]} {
            set net [[[$iterm getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[[$iterm getInst] findITerm A] getNet]
            incr inversions
        } else {
            return [list $net $iterm $inversions]
        }
    }
}

# Address bits after their input buffers
foreach bit {2 3 4 5 6 7} {
    set port [$block findBTerm "s_axil_araddr\[$bit\]"]
    if {$port eq "NULL"} { stop "no port s_axil_araddr\[$bit\]" }
    set buffer [only_load [$port getNet]]
    if {![string match sg13g2_buf_* [master_of $buffer]]} { stop "s_axil_araddr\[$bit\] has no input buffer" }
    dict set address $bit [[[$buffer getInst] findITerm X] getNet]
}

# The read-accepted term: a NAND2 of the arvalid port, through buffers, and the arready register
set arvalid_net [[$block findBTerm s_axil_arvalid] getNet]
set arready_flop {}
foreach inst [$block getInsts] {
    if {[string match {u_axil_regs.s_axil_arready*} [plain_name $inst]] && [[$inst getMaster] isSequential]} {
        lappend arready_flop $inst
    }
}
if {[llength $arready_flop] != 1} { stop "[llength $arready_flop] arready registers" }
set arready_net [[[lindex $arready_flop 0] findITerm Q] getNet]

proc is_not_accepted {net} {
    lassign [trace_back $net] root iterm inversions
    if {$iterm eq "NULL" || ![string match sg13g2_nand2_* [master_of $iterm]] || $inversions % 2} { return 0 }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin {A B} { lappend inputs [lindex [trace_back [[$inst findITerm $pin] getNet]] 0] }
    return [expr {$::arvalid_net in $inputs && $::arready_net in $inputs}]
}

# Patch points: each changed bit's flop is loaded by an O21AI, Y = !((A1 | A2) & B1), whose A1 or A2 is
# !(read accepted). The other of the two is the load side of the merged hold mux: forcing it to 0 while
# the decode is true reads 1 on an accepted read and leaves a held response alone.
set patch_points {}
foreach bit [dict get $changes bits] {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "u_axil_regs.s_axil_rdata\\\[$bit\\\]*" [plain_name $inst]]} { lappend flops $inst }
    }
    if {[llength $flops] != 1} { stop "read data bit $bit: [llength $flops] registers" }
    set flop [lindex $flops 0]
    set driver [driver_of [[$flop findITerm D] getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_o21ai_* [master_of $driver]]} {
        stop "read data bit $bit: its D input is not driven by an O21AI; the patch needs another mapping"
    }
    set gate [$driver getInst]
    set load_pin {}
    foreach {pin other} {A1 A2 A2 A1} {
        if {[is_not_accepted [[$gate findITerm $pin] getNet]]} { set load_pin $other; break }
    }
    if {$load_pin eq ""} { stop "read data bit $bit: neither A1 nor A2 of [$gate getName] is the read-accepted term" }
    dict set patch_points $bit [list $flop $gate $load_pin [[$gate findITerm $load_pin] getNet]]
    puts "patch point: bit $bit, [$flop getName], [$gate getName] [[$gate getMaster] getName] pin $load_pin\
        (net [[[$gate findITerm $load_pin] getNet] getName]) at [location_um $gate] um"
}

# Word decode literals: one address bit reads 1 at the word, five read 0
set word [dict get $changes word_address]
set ones {}
set zeros {}
foreach bit {2 3 4 5 6 7} {
    if {($word >> ($bit - 2)) & 1} { lappend ones $bit } else { lappend zeros $bit }
}
if {[llength $ones] != 1} { stop "word $word: the decode mapping takes exactly one address bit at 1" }

# Free spare groups: every input on the group's tie nets and every output without a net
set group_cells {nand2 nor2 mux2 inv_a inv_b buf}
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_mux2$} [$inst getName] -> index]} continue
    set free 1
    foreach suffix $group_cells {
        set cell [$block findInst spare_${index}_$suffix]
        if {$cell eq "NULL"} { set free 0; break }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${index}_* [$net getName]])} { set free 0 }
        }
    }
    if {$free} { dict set groups $index [location_um $inst] }
}
puts "spare groups: [dict size $groups] free"

proc nearest_group {x y exclude} {
    set best {}
    set distance 1e9
    dict for {index place} $::groups {
        if {$index in $exclude} continue
        lassign $place gx gy
        set d [expr {hypot($gx - $x, $gy - $y)}]
        if {$d < $distance} { set distance $d; set best $index }
    }
    if {$best eq ""} { stop "no free spare group left" }
    return [list $best $distance]
}

proc centroid {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [location_um $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Group choice: the local group nearest the patch points and address buffers takes the nearer bit; the next
# group nearest the address buffers takes the first decode gates; the next nearest the other bit's gate takes
# the last decode gates and that bit. The local group gives its MUX2 alone: in release 1.3's requirement
# layout a clock trunk on Metal2 runs over its NOR2's A pin, and with the NAND2 beside it on another net the
# router left a Metal1 spacing fault between the two pins.
set bits [dict keys $patch_points]
set address_cells [lmap net [dict values $address] { [driver_of $net] getInst }]
set gates [lmap bit $bits { lindex [dict get $patch_points $bit] 1 }]
lassign [nearest_group {*}[centroid [concat $address_cells $gates]] {}] local local_distance
set bits [lsort -command [list apply {{local a b} {
    lassign [dict get $::groups $local] x y
    lassign [location_um [lindex [dict get $::patch_points $a] 1]] ax ay
    lassign [location_um [lindex [dict get $::patch_points $b] 1]] bx by
    expr {hypot($ax - $x, $ay - $y) < hypot($bx - $x, $by - $y) ? -1 : 1}
}} $local] $bits]
lassign [nearest_group {*}[centroid $address_cells] [list $local]] upstream upstream_distance
set second_gate [lindex [dict get $patch_points [lindex $bits 1]] 1]
lassign [nearest_group {*}[location_um $second_gate] [list $local $upstream]] second second_distance
foreach {role index distance} [list local $local $local_distance upstream $upstream $upstream_distance \
        second $second $second_distance] {
    puts [format "spare group %s: spare_%s at %s um, %.1f um from its target" $role $index [dict get $groups $index] $distance]
}

# Netlist changes, each recorded as cell, pin, net before, net after
set edits {}
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { stop "net $name exists already" }
    $net setSigType SIGNAL
    return $net
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set before [$iterm getNet]
    touch $before
    if {$before ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
    lappend ::edits [list [$inst getName] $pin [expr {$before eq "NULL" ? "-" : [$before getName]}] [$net getName]]
}

proc spare {index suffix} {
    set inst [$::block findInst spare_${index}_$suffix]
    $inst setDoNotTouch 0
    return $inst
}

set literal_zero [lrange $zeros 0 end]
lassign $literal_zero z1 z2 z3 z4 z5
set one [lindex $ones 0]

# Decode of the word: high = !z1 & !z2; mixed = !z3 & one; upper = !(high & mixed) in the upstream group
set high [new_net eco2_decode_high]
set mixed [new_net eco2_decode_mixed]
set upper [new_net eco2_decode_upper_n]
rewire [spare $upstream nor2] A [dict get $address $z5]
rewire [spare $upstream nor2] B [dict get $address $z4]
rewire [spare $upstream nor2] Y $high
rewire [spare $upstream mux2] S [dict get $address $z3]
rewire [spare $upstream mux2] A0 [dict get $address $one]
rewire [spare $upstream mux2] X $mixed
rewire [spare $upstream nand2] A $high
rewire [spare $upstream nand2] B $mixed
rewire [spare $upstream nand2] Y $upper

# low = !z4 & !z5 and decode_n = !(!upper & low) in the second group
set low [new_net eco2_decode_low]
set upper_true [new_net eco2_decode_upper]
set decode_n [new_net eco2_decode_n]
rewire [spare $second nor2] A [dict get $address $z1]
rewire [spare $second nor2] B [dict get $address $z2]
rewire [spare $second nor2] Y $low
rewire [spare $second inv_a] A $upper
rewire [spare $second inv_a] Y $upper_true
rewire [spare $second nand2] A $low
rewire [spare $second nand2] B $upper_true
rewire [spare $second nand2] Y $decode_n

# Each bit: its load side ANDed with decode_n by a MUX2, X = S ? A1 : A0 with A0 on the group's low tie
foreach bit $bits group [list $local $second] {
    lassign [dict get $patch_points $bit] flop gate pin load
    set patched [new_net eco2_read_bit$bit]
    set mux [spare $group mux2]
    if {[[[$mux findITerm A0] getNet] getName] ne "spare_${group}_lo"} { stop "spare_${group}_mux2 A0 is not on the low tie" }
    rewire $mux S $decode_n
    rewire $mux A1 $load
    rewire $mux X $patched
    rewire $gate $pin $patched
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Edits and touched nets for the splice and the change list
set handle [open $out/edits.tsv w]
puts $handle "cell\tpin\tnet before\tnet after"
foreach edit $edits { puts $handle [join $edit \t] }
close $handle
set handle [open $out/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $out/groups.txt w]
foreach {role index} [list local $local upstream $upstream second $second] {
    puts $handle "$role spare_$index [dict get $groups $index]"
}
dict for {index place} $groups {
    if {$index ni [list $local $upstream $second]} { puts $handle "free spare_$index $place" }
}
close $handle
puts "eco: [llength $edits] pin changes, [dict size $touched] nets to route"

# Every other net is held: its wires become special wires of the same shapes, so the router keeps them
set held 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { $net setSpecial; continue }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $held nets held as special wires"

# Routes of the changed nets on the lower layers alone, which leaves the masks above them as they were
set_routing_layers -signal $eco2_routing_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2-$eco2_top_layer 0.3
global_route -verbose

# A violation that the router leaves at a pin is often cleared by a second call, which starts from its routes
set rounds 0
while 1 {
    incr rounds
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 -bottom_routing_layer Metal1 \
        -top_routing_layer $eco2_top_layer
    set handle [open $out/route_drc.rpt]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    puts "router round $rounds: $violations violations"
    if {$violations == 0 || $rounds == 2} break
}
check_antennas -report_file $out/antennas.rpt

# Only the changed nets' routes are written: the held nets lose their special wires first
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $out/routed.def
puts "router violations: $violations"
if {$violations} { stop "$violations router violations, see $out/route_drc.rpt" }
