# The same address paths on the base layout, for the slack before the ECO

source flow/common.tcl
set ::clock_tree_built 1
read_corner_views
read_db $::env(ECO2_BASE_DB)
read_constraints
foreach corner {slow fast} { read_spef -corner $corner [file rootname $::env(ECO2_BASE_DB)].$corner.spef }
source flow/eco2_path.tcl
