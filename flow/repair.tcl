# Timing repair
source flow/common.tcl

open_kit
read_stage 5_global_place
set_dont_use $placed_dont_use
read_constraints flow/ftrg_func.sdc

# Keep slews short in repair
# The Liberty limit of 2.5 ns lets long nets hang on small buffers, so repair works to a tighter slew.
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -placement
report_timing_summary "before repair"

# Buffer ports
# buffer_ports leaves out inputs under case analysis, so the test controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set location [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns [$location xMin]] [ord::dbu_to_microns [$location yMin]]] \
    -buffer_name ${port}_input
}

# Repair slew, capacitance and fanout
# Case analysis holds scan_en and test_mode in both modes, so repair would leave their nets, which reach
# every scan flop and clock gate, on one buffer. The two ports are released for this repair alone.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
report_timing_summary "after design repair"

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin
report_timing_summary "after setup repair"
repair_timing -hold -hold_margin $hold_margin
report_timing_summary "after hold repair"

connect_supplies
check_supplies
check_constraints
write_stage 6_repair
