source eco/common.tcl
report_state "extracted timing before round 1"

# The resizer crashes on a cell swap in a routed database unless the global router is in
# incremental mode.
set before [record_design]
global_route -start_incremental

# sizing and threshold swaps on the failing paths, without new cells
set_dont_use $eco_dont_use
repair_timing -setup -setup_margin 10 -sequence "vt_swap,sizeup"
report_state "after sizing, changed nets without parasitics"

route_changes $before eco_1
write_db $::env(ECO_DB_OUT)
