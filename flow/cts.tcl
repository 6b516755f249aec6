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

# Drive each clock port net from a root buffer at its pin
# The tree builder can start a tree from buffers far inside the core. The chip's clock driver then
# sees the whole port net, and the views can't give its delay (run 26: 1.4 mm from the clk pin to
# clkbuf_0_clk, 238 ps with the sign-off port driver at the slow corner). Loads farther from the root
# buffer than one step get repeaters toward them, one step apart, since one buf_16 over 1.2 mm gave a
# slew of 0.44 ns at the far end.
set clock_port_reach 200
set clock_repeater_step 400
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set driver_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set driver_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set net [$bterm getNet]
  set limit [ord::microns_to_dbu $clock_port_reach]
  set stage 0
  while {1} {
    # Find the loads beyond the limit from the net's driver
    set far {}
    set far_x 0
    set far_y 0
    set farthest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getBBox]
      set x [expr {([$load xMin] + [$load xMax]) / 2}]
      set y [expr {([$load yMin] + [$load yMax]) / 2}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $limit} {
        lappend far $iterm
        incr far_x $x
        incr far_y $y
      }
    }
    puts [format "%s port net %s: farthest load %.1f um from its driver" $port [$net getName] \
      [ord::dbu_to_microns $farthest]]
    if {![llength $far]} {
      break
    }

    # Buffer every load at the pin, then the far loads one step toward them
    if {$stage} {
      set step [ord::microns_to_dbu $clock_repeater_step]
      set far_x [expr {$far_x / [llength $far]}]
      set far_y [expr {$far_y / [llength $far]}]
      set span [expr {double(abs($far_x - $driver_x) + abs($far_y - $driver_y))}]
      set driver_x [expr {round($driver_x + ($far_x - $driver_x) * $step / $span)}]
      set driver_y [expr {round($driver_y + ($far_y - $driver_y) * $step / $span)}]
      set loads [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name clkbuf_port_${port}_$stage -net_name ${port}_port_$stage
    } else {
      set far [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name clkbuf_port_${port}_$stage -net_name ${port}_port_$stage
      set limit [ord::microns_to_dbu $clock_repeater_step]
    }
    set net [[lindex $far 0] getNet]
    $net setSigType CLOCK
    set buffer [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    puts "$port port: [$buffer getName] ([[$buffer getMaster] getName]) drives [$net getName]"
    incr stage
  }
}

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
