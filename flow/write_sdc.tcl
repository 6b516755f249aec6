# Constraints of one mode on the built tree
source flow/common.tcl

set mode $::env(FTRG_MODE)
set views_dir $flow_dir/views
file mkdir $views_dir

open_kit
read_db $flow_dir/final.odb

# Load the views' parasitics first: the SDC picks the port budgets' reference pin, which the written
# constraints name, from the clock arrivals that it finds when it is read.
foreach corner $corners {
  set spef $views_dir/ftrg_top_$corner.spef
  if {![file exists $spef]} {
    error "$spef is missing: the views of each corner come first"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints flow/ftrg_$mode.sdc
write_sdc -no_timestamp $views_dir/ftrg_top_$mode.sdc
puts "wrote $views_dir/ftrg_top_$mode.sdc"
