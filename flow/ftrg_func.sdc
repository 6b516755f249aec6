# Filefish-TRG functional mode

set core_period 7.14
set apb_period 25.0

# Bridge register names
set sync_first_stages {*_sync.first_stage*}
set core_reset_first_stage {u_core_reset.first_stage*}
set apb_held_registers {u_apb.request_address* u_apb.request_write*}
set core_read_registers {u_regs.response_read_data*}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls are held inactive in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads (pF)
# The timing models leave the port drivers out, since the chip's own drivers come with their use.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Outside timing counts from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Sample stream
set sample_inputs [get_ports {smp_data[*] smp_strobe}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Event builder
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports eb_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports eb_ready]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports {eb_record[*] eb_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {eb_record[*] eb_valid}]

# APB
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports, chain 7 on pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] -add_delay $test_controls
set_input_delay {*}$apb_outside -min 0.0 -add_delay $test_controls

# Core reset
# The reset enters only its synchronizer. Its zero delay keeps check_setup clean, and the bound below
# replaces the clock relation, so that the wire to the first stage stays within one core period.
set_input_delay {*}$core_outside -max 0.0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_pins $core_reset_first_stage/D]

# Toggles and reset levels cross into synchronizers. Bound each to one core period, so that the first
# stage sees the change within one core cycle.
set sync_inputs [get_pins $sync_first_stages/D]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to $sync_inputs
set_false_path -hold -from [get_clocks pclk] -to $sync_inputs
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $sync_inputs
set_false_path -hold -from [get_clocks clk] -to $sync_inputs

# The held address and write data leave no later than the request toggle, which then spends at least
# two core cycles in its synchronizer, so one core period keeps every bit ahead of it.
set_max_delay -ignore_clock_latency $core_period -from [get_cells $apb_held_registers] -to [get_clocks clk]
set_false_path -hold -from [get_cells $apb_held_registers] -to [get_clocks clk]

# The read data leaves no later than the acknowledge toggle, which then spends at least two APB cycles
# in its synchronizer, so one core period keeps every bit ahead of it.
set_max_delay -ignore_clock_latency $core_period -from [get_cells $core_read_registers] -to [get_clocks pclk]
set_false_path -hold -from [get_cells $core_read_registers] -to [get_clocks pclk]
