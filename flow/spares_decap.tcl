# Spare cell groups, then decoupling cells and fill in the free sites, with global routes for the new nets

source flow/common.tcl
source flow/routed_changes.tcl
source flow/spare_groups.tcl
load_clocked_stage 11_setup_margin
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set states [cell_states]
global_route -start_incremental

# Where the logic sits
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend logic [list [expr {($x + [$master getWidth] / 2) / double($dbu)}] [expr {($y + [$master getHeight] / 2) / double($dbu)}]]
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Spare groups
lassign [spares::sites $logic $core_box] pitch sites added
set spare_area 0.0
set spare_count 0
set index 0
foreach site $sites {
    foreach inst [spares::place_group $index {*}$site] {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr spare_count
    }
    incr index
}
set touched [place_changed $states]

# Reach of the placed groups
# Legalization moves a group by a few um, so a cell that ends up beyond the reach gets a group of its own at
# its place, legalized with every other cell held, until no cell is left beyond it
set placed_added 0
while 1 {
    set placed_sites {}
    for {set index 0} {$index < [llength $sites]} {incr index} {
        lassign [[$block findInst spare_${index}_nand2] getLocation] x y
        lappend placed_sites [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lassign [spares::coverage $logic $placed_sites $core_box $pitch $spares::reach] worst far farthest
    if {!$far} break
    if {$placed_added == 10} { stop "$far standard cells lie farther than $spares::reach um from every spare group" }
    set before [cell_states]
    foreach inst [spares::place_group [llength $sites] {*}$farthest] {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr spare_count
    }
    lappend sites $farthest
    set touched [dict merge $touched [place_changed $before]]
    incr placed_added
}
set spare_share [expr {100 * $spare_area / $logic_area}]
puts [format "spare cells: %d groups of %d cells (%d cells, %.0f um2, %.2f %% of the %.0f um2 of standard cells), pitch %.0f um, %d sites added for far cells, %d after legalization" \
    [llength $sites] [expr {[llength $spares::group] / 3 + [dict size $spares::ties]}] $spare_count $spare_area \
    $spare_share $logic_area $pitch $added $placed_added]
puts [format "spare cells placed: every standard cell within %.0f um of a group" $worst]
if {$spare_share > $spares::area_share} {
    stop [format "spare cells take %.2f %% of the standard cell area, more than %.1f %%" $spare_share $spares::area_share]
}

# Decoupling cells, then fill
# The filler takes the widest cell that fits a gap first, so fill cells only close gaps of one to three sites.
# Placed before the detailed routes of the next stage, their Metal1 is checked against every wire.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
filler_placement [list {*}$decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
check_placement
set decaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $decap_cells} { dict incr decaps $master }
}

# Decoupling area and leakage at the typical corner, where the workload's power is taken
set handle [open $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set typical [read $handle]
close $handle
if {![regexp {leakage_power_unit\s*:\s*"1pW"} $typical]} { stop "the typical Liberty view's leakage is not in pW" }
set leakage 0.0
set decap_area 0.0
dict for {master count} $decaps {
    set start [string first "cell ($master)" $typical]
    set text [string range $typical $start [expr {$start + 400}]]
    if {$start < 0 || ![regexp {area : ([0-9.]+);} $text -> area] || ![regexp {cell_leakage_power : ([0-9.]+);} $text -> cell_leakage]} {
        stop "no area or leakage of $master in the typical Liberty view"
    }
    set decap_area [expr {$decap_area + $count * $area}]
    set leakage [expr {$leakage + $count * $cell_leakage * 1e-12}]
}
puts [format "decoupling cells: %s, %.0f um2, leakage %.1f uW at the typical corner" $decaps $decap_area [expr {1e6 * $leakage}]]

global_route -end_incremental
puts "spare and decoupling cells: [dict size $touched] nets to route again"

save_stage 12_spares_decap
