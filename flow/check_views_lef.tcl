# Abstract LEF of the block against the routed DEF, the pin plan and the pin-order file

set build $::env(FLOW_BUILD)
set design sfbc_decoder
source flow/layout_views.tcl
set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$final/$design.lef"}]
set def_file $final/$design.def
set pin_order_files [list flow/north_pin_order.txt $final/${design}_north_pins.txt]

# Pin plan of the floorplan document (sections Pins and Compact outline): edge, layers and count of each
# group of ports
set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "requirement"}]
set south_layers [expr {$outline eq "compact" ? {Metal2 Metal4} : {Metal2}}]
set plan [list \
    north Metal4 140 {^[sm]_axis_} \
    west  Metal3 102 {^(s_axil_.*|clk|axil_clk|rst_n|axil_rst_n)$} \
    south $south_layers 227 {^(scan_.*|test_mode|bist_.*)$}]
set supply_layer TopMetal1

set failures {}
proc report {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { lappend ::failures $name }
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL macro: no macro $design in $lef"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Die and pins of the DEF: the header and the PINS section only
set handle [open $def_file]
set def_pins {}
set section ""
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} continue
    if {[regexp {^PINS } $line]} { set section pins; continue }
    if {$section ne "pins"} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) } $line -> name]} { dict set def_pins $name {} }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer bx0 by0 bx1 by1]} {
        set shape [list $layer $bx0 $by0 $bx1 $by1]
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status px py orient]} {
        if {$orient ne "N"} {
            puts "FAIL DEF: pin $name has orientation $orient"
            exit 1
        }
        lassign $shape layer bx0 by0 bx1 by1
        dict set def_pins $name [list $layer [expr {$px + $bx0 - $x0}] [expr {$py + $by0 - $y0}] \
            [expr {$px + $bx1 - $x0}] [expr {$py + $by1 - $y0}]]
    }
}
close $handle
if {![info exists x1] || ![dict size $def_pins] || $def_dbu != $dbu} {
    puts "FAIL DEF: no die, no pins or units other than $dbu per micron in $def_file"
    exit 1
}

report [expr {$width == $x1 - $x0 && $height == $y1 - $y0}] "size" \
    [format "LEF %.3f x %.3f um, DEF die %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]

# Pins: edge and layer by the plan, and the same box as in the DEF
set found {}
set lef_names {}
set wrong {}
set moved {}
set supply {}
set north {}
set shapes [$master getObstructions]
foreach term [$master getMTerms] {
    set name [$term getName]
    lappend lef_names $name
    set boxes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
    lappend shapes {*}$boxes
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply "$name [$term getSigType] on [join $layers ,]"
        if {$layers ne $supply_layer} { lappend wrong "$name on $layers" }
        continue
    }
    set edges {}
    foreach box $boxes {
        if {[$box yMax] == $height} { lappend edges north }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == $width} { lappend edges east }
    }
    set edges [lsort -unique $edges]
    set group ""
    foreach {edge layer count pattern} $plan {
        if {[regexp $pattern $name]} {
            set group $edge
            break
        }
    }
    if {$group eq ""} {
        lappend wrong "$name is in no group of the pin plan"
        continue
    }
    dict lappend found $group $name
    if {$edges ne $group || [llength $layers] != 1 || $layers ni $layer} {
        lappend wrong "$name on the [join [expr {[llength $edges] ? $edges : {inside}}] ,] edge in [join $layers ,],\
            $group in [join $layer { or }] wanted"
    }
    if {$group eq "north"} {
        set box [lindex $boxes 0]
        lappend north [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    }
    if {[llength $boxes] != 1} {
        lappend moved "$name has [llength $boxes] shapes"
    } elseif {![dict exists $def_pins $name]} {
        lappend moved "$name is not in the DEF"
    } else {
        set box [lindex $boxes 0]
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ne [dict get $def_pins $name]} { lappend moved "$name at $shape in the LEF, [dict get $def_pins $name] in the DEF" }
    }
}
set counts [lmap {edge layer count pattern} $plan { expr {[dict exists $found $edge] ? [llength [dict get $found $edge]] : 0} }]
set wanted [lmap {edge layer count pattern} $plan { set count }]
set missing [lmap name [dict keys $def_pins] { expr {$name in $lef_names ? [continue] : $name} }]
set detail "north, west, south: [join $counts {, }] pins ([join $wanted {, }] wanted); [join $supply {; }]"
if {[llength $wrong]} { append detail "; [join [lrange $wrong 0 4] {; }]" }
report [expr {![llength $wrong] && $counts eq $wanted}] "pin edges and layers" $detail
set detail "[llength $lef_names] LEF pins, [dict size $def_pins] DEF pins"
if {[llength $missing]} { append detail "; not in the LEF: [lrange $missing 0 4]" }
if {[llength $moved]} { append detail "; [join [lrange $moved 0 4] {; }]" }
report [expr {![llength $missing] && ![llength $moved] && [llength $lef_names] == [dict size $def_pins]}] "pins against the DEF" $detail

# North order, west to east, against the pin-order file and its hand-off copy
set layout_order [lmap pair [lsort -integer -index 0 $north] { lindex $pair 1 }]
foreach file $pin_order_files {
    set handle [open $file]
    set order [lmap line [split [read $handle] \n] { expr {[regexp {^\s*(#|$)} $line] ? [continue] : [string trim $line]} }]
    close $handle
    set first [lsearch -exact [lmap a $layout_order b $order { expr {$a eq $b} }] 0]
    report [expr {$first < 0}] "north pin order" [expr {$first < 0 ? "[llength $layout_order] pins equal to $file, bit for bit" :
        "position $first: [lindex $layout_order $first] in the LEF, [lindex $order $first] in $file"}]
}

# Nothing of the block on TopMetal2, which belongs to the chip
set top_metal_2 [llength [lmap box $shapes { expr {[[$box getTechLayer] getName] eq "TopMetal2" ? $box : [continue]} }]]
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
report [expr {!$top_metal_2}] "TopMetal2" "$top_metal_2 of [llength $shapes] pin and obstruction shapes on TopMetal2;\
    obstructions on [join $obstructed {, }]"

if {[llength $failures]} {
    puts "abstract LEF check: [llength $failures] failed ([join $failures {, }])"
    exit 1
}
puts "abstract LEF check: all pass"
