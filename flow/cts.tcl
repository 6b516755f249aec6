# Clock trees
source flow/common.tcl

open_kit
read_stage 8_scan_stitch
set_dont_use $placed_dont_use
read_constraints flow/ftrg_func.sdc
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -placement

# Build both trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
report_clock_skew

# Split the root nets that the tree builder left over the fanout limit
split_clock_fanout $clock_split_buffer $clock_cluster_size

# Legalize the tree buffers
join_regions
detailed_placement

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -placement
report_clock_latency -clock [all_clocks]
report_timing_summary "after the tree"

# Bring the SRAM clocks ahead of the registers
advance_macro_clocks $macro_clock_advance $clock_cluster_size
report_timing_summary "after the SRAM clock advance"

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
report_timing_summary "after setup repair"
repair_timing -hold -hold_margin $tree_hold_margin
report_timing_summary "after hold repair"

# Legalize, then repair what it moved
join_regions
detailed_placement
estimate_parasitics -placement
report_timing_summary "after legalization"
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $tree_hold_margin
remove_rebuffer_chains
join_regions
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_timing_summary "after the tree and repair"
report_design_area
connect_supplies
check_supplies
check_constraints
write_stage 9_cts
