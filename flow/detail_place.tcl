# Detailed placement
source flow/common.tcl

open_kit
read_stage 6_repair_shift
set_dont_use $placed_dont_use
read_constraints flow/ftrg_func.sdc

# Keep slews short in repair
# The Liberty limit of 2.5 ns lets long nets hang on small buffers, so repair works to a tighter slew.
set_max_transition $repair_max_slew [current_design]

# Legalize
join_regions
detailed_placement
estimate_parasitics -placement
report_timing_summary "after legalization"

# Repair what legalization moved, then legalize the new cells
# No optimize_mirroring: it walks nets in the order of their addresses, so two builds of one commit
# mirrored 19,240 and 19,241 cells, and every later stage differed. It gained 1.3% of wire length.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_timing_summary "after detailed placement"
report_design_area
connect_supplies
check_supplies
check_constraints
write_stage 7_detail_place
