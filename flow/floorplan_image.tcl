# Floorplan picture of a layout from its DEF: macros, halos, pins and straps over the dimmed cells

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $sram_views/lef/$cell.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# The edits below change only this session's copy of the design, which is never written.
# Signal routes, Metal1 rails and the via stacks under Metal5 would cover the whole core at this scale.
set strap_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] < $strap_level} { odb::dbSBox_destroy $box }
        }
    }
}

# Halos: each placement blockage less its macro, as regions, which are drawn with a solid fill
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set count 0
foreach blockage [$block getBlockages] {
    set outer [$blockage getBBox]
    lassign [list [$outer xMin] [$outer yMin] [$outer xMax] [$outer yMax]] x0 y0 x1 y1
    foreach macro $macros {
        set inner [$macro getBBox]
        lassign [list [$inner xMin] [$inner yMin] [$inner xMax] [$inner yMax]] u0 v0 u1 v1
        if {$u0 < $x0 || $v0 < $y0 || $u1 > $x1 || $v1 > $y1} continue
        set region [odb::dbRegion_create $block halo_[incr count]]
        foreach {left bottom right top} [list $x0 $y0 $u0 $y1  $u1 $y0 $x1 $y1  $u0 $y0 $u1 $v0  $u0 $v1 $u1 $y1] {
            if {$right > $left && $top > $bottom} { odb::dbBox_create $region $left $bottom $right $top }
        }
    }
}

# The supply pins are the TopMetal1 straps themselves, and their markers would only line the core's middle
foreach net {VDD VSS} {
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
}

# Colours need the GUI, which runs here without a window. Cells smaller than a few pixels are not drawn,
# so the picture is drawn large and shrunk afterwards, which also dims the cell outlines.
set picture $::env(IMAGE_PPM)
file delete $picture
gui::show {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Layers/TopMetal1" color "#80c8ff"
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/Placement" visible false
    gui::set_display_controls "Misc/Regions" color "#e05050a0"
    foreach macro $macros { gui::highlight_inst [$macro getName] 2 }
    save_image -width $::env(IMAGE_WIDTH) $picture
    gui::hide
} false
if {![file exists $picture]} {
    puts "floorplan picture: $picture was not written"
    exit 1
}
puts "floorplan picture: [llength $macros] macros, $count halos, $picture"
