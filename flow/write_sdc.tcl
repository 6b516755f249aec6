# Constraints of one mode on the built tree
source flow/common.tcl

set mode $::env(FTRG_MODE)
set views_dir $flow_dir/views
file mkdir $views_dir

open_kit
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_constraints flow/ftrg_$mode.sdc
write_sdc -no_timestamp $views_dir/ftrg_top_$mode.sdc
puts "wrote $views_dir/ftrg_top_$mode.sdc"
