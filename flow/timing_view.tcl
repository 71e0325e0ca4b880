# Liberty view and SPEF of the routed block at one corner, in a session that loads that corner alone

source flow/common.tcl
source flow/routed_timing.tcl
set corner $::env(VIEW_CORNER)
source flow/layout_views.tcl

# Corner: standard cells, SRAMs and the extraction's scale
set views {
    slow    {slow_1p08V_125C slow_1p08V_125C 1.12}
    typical {typ_1p20V_25C typ_1p20V_25C 1.0}
    fast    {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $views $corner] cells macros scale
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach cell $macro_cells { read_liberty $sram_views/lib/${cell}_$macros.lib }
read_db $layout_db

# The written constraints without their driving cells, which would count a slow-corner buffer into every arc
set handle [open $final/$design.sdc]
set lines [lmap line [split [read $handle] \n] { expr {[string match set_driving_cell* $line] ? [continue] : $line} }]
close $handle
set view_sdc $final/${design}_$corner.view.sdc
set handle [open $view_sdc w]
puts $handle [join $lines \n]
close $handle
read_sdc $view_sdc

extract_parasitics -ext_model_file $extraction_rules
write_spef $final/${design}_nominal_$corner.spef
exec python3 flow/scale_spef.py $final/${design}_nominal_$corner.spef $scale $final/${design}_$corner.spef
file delete $final/${design}_nominal_$corner.spef
read_spef $final/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $final/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
