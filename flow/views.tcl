# Hand-off views of one corner
source flow/common.tcl

set corner $::env(FTRG_CORNER)
set corners [list $corner]
set views_dir $flow_dir/views
file mkdir $views_dir

# Load this corner alone
# With several corners loaded, every timing model would get the slow corner's clock to output.
set_thread_count $thread_count
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $flow_dir/final.odb

# Extract at this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
write_spef $views_dir/ftrg_top_$corner.spef
if {![file exists $views_dir/ftrg_top_$corner.spef]} {
  error "no parasitics written for the $corner corner"
}
# The extraction does not annotate the timer: the model takes the routes' parasitics only through the
# SPEF. Until run 14 the views were timed with ideal wires.
read_spef $views_dir/ftrg_top_$corner.spef

# Read the constraints without the port drivers
# The model's user adds its own driver, which would otherwise count twice in every input arc. The
# constraints follow the extraction, since the SDC picks the port budgets' reference pin from the
# clock arrivals that it finds when it is read.
set ::timing_model 1
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc
report_timing_summary "$corner corner, extracted"

# Timing model, with the clock source latency left to the user
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ftrg_top_$corner -cell_name ftrg_top $views_dir/ftrg_top_$corner.lib
puts "wrote $views_dir/ftrg_top_$corner.lib and ftrg_top_$corner.spef"

# Layout abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ftrg_top.lef
  puts "wrote $views_dir/ftrg_top.lef"
}
