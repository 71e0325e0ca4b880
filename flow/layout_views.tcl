# The routed database that the hand-off views and the own checks read, and the folder of the views: the base
# layout's by default, another (the ECO's) where LAYOUT_DB and FINAL_DIR name it (make LAYOUT=...)

set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::env(FLOW_BUILD)/10_eco.odb"}]
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$::env(FLOW_BUILD)/final"}]
