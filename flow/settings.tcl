# Flow settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set delay_line_master RM_IHPSG13_2P_256x32_c2_bm_bist
set queue_master RM_IHPSG13_1P_64x64_c2_bm_bist
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $delay_line_master $queue_master $bank_master]
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
}

# Corners
set corners {slow fast}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_suffix(slow) slow_1p08V_125C
set macro_suffix(fast) fast_1p32V_m55C
foreach corner $corners {
  set corner_libs($corner) [list $cell_lib($corner)]
  foreach master $macro_masters {
    lappend corner_libs($corner) $sram_dir/lib/${master}_$macro_suffix($corner).lib
  }
}
set thread_count 8

# Synthesis
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}
set abc_driver_cell sg13g2_buf_4
set abc_load_pf 0.006

# Outline
# The planned cell area is the standard cell area expected on the routed design. It alone sizes the
# core, so it is the figure to change when the outline is fixed at the target utilization.
set planned_cell_area 840000.0
set target_utilization 0.53
set aspect_ratio 1.6
set site CoreSite

# Core margins
# The margins are whole sites across and whole rows up, so that cells and pins sit on the tracks.
set core_margin_x 10.08
set core_margin_y 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# Macro column from north to south, with the edge that each macro's pins face
set macro_halo 20.0
set west_column_width 250.0
set macro_stack {
  {macro delay_line south}
  {channel c1}
  {macro queue north}
  {macro bank0 south}
  {channel c2}
  {macro bank1 north}
  {macro bank2 south}
  {channel c3}
  {macro bank3 north}
}
set macro_instance(delay_line) u_filter.u_wide_delay.u_macro
set macro_instance(queue) u_s2_queue.u_ram.u_macro
foreach bank {0 1 2 3} {
  set macro_instance(bank$bank) "u_bank\[$bank\].u_sram.u_macro"
}

# Channel heights needed at 60% density
set channel_need {c1 370.0 c2 186.0 c3 186.0}

# Pins by edge
set west_pins {smp_data smp_strobe}
set east_pins {eb_record eb_valid eb_ready}
set north_west_pins {scan_in scan_out scan_en test_mode rst_n clk}
set north_east_pins {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}
set side_pin_layer Metal3
set north_pin_layers {Metal2 Metal4}

# Unit regions
# The SRAMs leave no vertical track over the macro column, so every unit that talks across it stands
# in a side column: the ring, which drives the bank pins, and the operand registers, which take the S2
# record from the queue and the lane configuration from the register bank.
set region_units(west) {u_input u_sum}
set region_units(east_north) {u_ring u_regs u_apb}
set region_units(east_south) {u_reduce u_out u_search.operand[0] u_search.operand[1]}
# Each SRAM's read capture registers stand in four rows beyond the halo on its pin side, at about half
# density for the 61 registers of the queue over its 784 um width.
set capture_depth 15.12

# Power grid
# The SRAM straps repeat every 12 um, so that each VDD!, VDDARRAY! and VSS! section of the 64x64 queue,
# the shortest at 18.9 um, is crossed by its own net.
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 1.6
set macro_strap_pitch 12.0

# Scan
set scan_master sg13g2_sdfrbpq_1
set core_clock clk
set apb_clock pclk
set clock_ports [list $core_clock $apb_clock]
set asynchronous_ports {rst_n presetn}
set core_chains 7
set apb_chain 7
set scan_band_height 15.12

# Placement
set place_density 0.60

# Repair
set placed_dont_use {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_dfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_dfrbp_1}
set port_buffer_cell sg13g2_buf_4
set repair_max_slew 0.5
set setup_margin 0.0
set hold_margin 0.05

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so a leaf buffer takes at most eight sinks.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# A leaf buffer drives at most eight flops over 60 um, which a buf_4 does within the clock slew limit,
# while a buf_16 there cost about 15 mW of the workload's power in internal switching.
set clock_leaf_buffer sg13g2_buf_4
# The SRAM clock pins arrive this much before the mean register clock at the slow corner, so that the
# macros' input hold of about 1 ns is mostly met without delay cells. The write setup at the SRAM
# inputs keeps over 1 ns and the read paths gain the same time.
set macro_clock_advance 0.9
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_split_buffer sg13g2_buf_8
set tree_hold_margin 0.10

# Routing
# A strip along each SRAM's pin edge stays open on Metal2 and Metal4 for pin access.
set macro_pin_strip 1.0
# Metal2 and Metal3 keep about half their tracks free in global routing, so that the detailed router
# finds room for pin access and does not crowd Metal2. At 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
# Metal4, the vertical tracks of the side columns beside the SRAM stacks ran short (230 overflows, in
# the west column at y 650 to 700 um and the east column at y 1,050 to 1,100 um). Metal5 keeps 10%:
# at 15% two Metal5 cells overflowed in the east column at x 1,116 to 1,123 um, under the TopMetal1
# strap at x 1,119.9 um, whose via stacks down to the Metal1 rails take Metal5 tracks there.
set layer_adjustments {Metal2 0.55 Metal3 0.45 Metal4 0.10 Metal5 0.10}
set diode_cell sg13g2_antennanp
set antenna_iterations 5
# The detailed routes differ from the global ones, so repair aims 30% below the limit.
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_congestion_iterations 20
set route_end_iteration 40
set eco_hold_margin 0.05

# Views
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The kit's extraction rules are nominal. The slow and fast views take the spread of its other rule sets.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88

# Floorplan and scan checks
set utilization_limits {0.52 0.54}
set region_share 0.90
set chain_spread 8
