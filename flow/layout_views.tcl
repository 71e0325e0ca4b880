# The routed database that the hand-off views and the own checks read, and the folder of the views

set layout_db $::env(FLOW_BUILD)/13_final_route.odb
set final $::env(FLOW_BUILD)/final
