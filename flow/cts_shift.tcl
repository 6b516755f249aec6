# Shift mode hold repair on the built tree
source flow/common.tcl

open_kit
read_stage 9_cts
set_dont_use $placed_dont_use
set ::clock_tree_built 1
read_constraints flow/ftrg_shift.sdc
check_constraints
estimate_parasitics -placement

# Repair hold on the restitched chains at both corners
report_timing_summary "shift mode before hold repair"
repair_timing -hold -hold_margin $tree_hold_margin
report_timing_summary "shift mode after hold repair"

# Legalize the new cells
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary "shift mode after legalization"
connect_supplies
check_supplies
write_stage 9_cts_shift
