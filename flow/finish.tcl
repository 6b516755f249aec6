# Final database and netlist
source flow/common.tcl

open_kit
read_stage 14_refix

# Check the routed layout
connect_supplies
check_supplies
check_placement -verbose
check_antennas -report_file $flow_dir/reports/antenna_final.rpt

# Write the database and netlists before any extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $flow_dir/final_power.v
puts "wrote $flow_dir/final.odb, final.def, final.v and final_power.v"

# Report timing on extracted parasitics
# The constraints come after the extraction, since the SDC picks the port budgets' reference pin
# from the clock arrivals that it finds when it is read.
# The extraction reaches the timer only through a SPEF, read at each corner with its scale.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set nominal $flow_dir/reports/final_nominal.spef
write_spef $nominal
foreach corner $corners {
  set scaled $flow_dir/reports/final_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $capacitance_scale($corner) PF/" $nominal > $scaled
  read_spef -corner $corner $scaled
}
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc
report_timing_summary "after routing, extracted"
report_design_area
