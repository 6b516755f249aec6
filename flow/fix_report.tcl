# Timing of the fixed routes at one corner and mode
source flow/common.tcl

set corner $::env(FTRG_CORNER)
set mode $::env(FTRG_MODE)
set stage $::env(FTRG_STAGE)

# Load this corner alone, as sign-off does
set_thread_count $thread_count
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_stage $stage
read_spef $flow_dir/${stage}_$corner.spef
set ::clock_tree_built 1
read_constraints flow/ftrg_$mode.sdc

# Worst slack and misses of each check
puts "setup and recovery"
report_check_types -max_delay -recovery -format slack_only
puts "hold and removal"
report_check_types -min_delay -removal -format slack_only
set misses [llength [sta::find_timing_paths -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0 -path_delay min_max]]
set summary [format "%-6s %-5s %-5s setup and recovery %7.3f ns  hold and removal %7.3f ns  %d failing endpoints" \
  $stage $corner $mode [sta::worst_slack -max] [sta::worst_slack -min] $misses]
puts $summary
file mkdir $flow_dir/reports
set channel [open $flow_dir/reports/${stage}_timing_${corner}_$mode.txt w]
puts $channel $summary
close $channel
report_checks -path_delay min_max -slack_max 0.0 -group_path_count 20 -format end
