source eco/common.tcl
source eco/unwired.tcl
report_state "extracted timing before round 2"

# The resizer crashes on a cell swap in a routed database unless the global router is in
# incremental mode.
set before [record_design]
global_route -start_incremental

# every move of the resizer, buffering included, on what sizing left
set_dont_use $eco_dont_use
repair_timing -setup -setup_margin 10
report_state "after buffering, changed nets without parasitics"

route_changes $before eco_2
route_unwired eco_2
write_db $::env(ECO_DB_OUT)
