# Filefish-TRG scan shift mode

set shift_period 40.0

# Bridge register names
set sync_first_stages {*_sync.first_stage*}
set apb_held_registers {u_apb.request_address* u_apb.request_write*}
set core_read_registers {u_regs.response_read_data*}

# Core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks pclk]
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

# Shift: every scan flop takes SCD, clock gates are open and resets come from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set outside_delay [expr {0.45 * $shift_period}]

# Core side ports, scan chains 0 to 6
set core_inputs [get_ports {rst_n smp_data[*] smp_strobe eb_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {eb_record[*] eb_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $outside_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $outside_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB side ports, scan chain 7
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max $outside_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $outside_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test controls reach both clock domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $outside_delay $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$apb_outside -max $outside_delay -add_delay $test_controls
set_input_delay {*}$apb_outside -min 0.0 -add_delay $test_controls

# The clocks stay asynchronous while shifting, and each chain stays in its own domain. The functional
# crossings keep a bound of one shift period, so that no path between the clocks is timed as
# synchronous.
set sync_inputs [get_pins $sync_first_stages/D]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pclk] -to $sync_inputs
set_false_path -hold -from [get_clocks pclk] -to $sync_inputs
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to $sync_inputs
set_false_path -hold -from [get_clocks clk] -to $sync_inputs

# Held address and write data, qualified by the request toggle
set_max_delay -ignore_clock_latency $shift_period -from [get_cells $apb_held_registers] -to [get_clocks clk]
set_false_path -hold -from [get_cells $apb_held_registers] -to [get_clocks clk]

# Held read data, qualified by the acknowledge toggle
set_max_delay -ignore_clock_latency $shift_period -from [get_cells $core_read_registers] -to [get_clocks pclk]
set_false_path -hold -from [get_cells $core_read_registers] -to [get_clocks pclk]
