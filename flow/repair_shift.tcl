# Shift mode hold repair
source flow/common.tcl

open_kit
read_stage 6_repair
set_dont_use $placed_dont_use
read_constraints flow/ftrg_shift.sdc
check_constraints
estimate_parasitics -placement

# Repair hold on the chains at both corners
report_timing_summary "shift mode before hold repair"
repair_timing -hold -hold_margin $hold_margin
report_timing_summary "shift mode after hold repair"

connect_supplies
check_supplies
write_stage 6_repair_shift
