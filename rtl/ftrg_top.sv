// Filefish-TRG trigger core

module ftrg_top #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] smp_data,
  input  logic         smp_strobe,
  output logic [127:0] eb_record,
  output logic         eb_valid,
  input  logic         eb_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PAIRS = LANES / 2;
  localparam int CHANNELS = 2;
  localparam int BANKS = 4 / LANES;
  localparam int COUNT_WIDTH = (LANES == 2) ? 10 : 9;

  // Resets
  logic core_rst_early_n;
  logic core_rst_n;
  logic core_reset_level;
  logic apb_rst_early_n;
  logic apb_rst_n;

  // Bridge and register bus
  logic        request_toggle;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        apb_reset_level;
  logic        acknowledge_toggle;
  logic [31:0] response_read_data;
  logic        bus_write;
  logic        bus_read;
  logic [11:2] bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] input_read_data;

  // Configuration
  logic        run_enable;
  logic [3:0]  narrow_width_m1;
  logic [7:0]  wide_width_m1;
  logic        filter_restart;
  logic [7:0]  ratio;
  logic [25:0] s1_threshold;
  logic [29:0] s2_threshold;
  logic [23:0] s2_area_min;
  logic        timestamp_write;
  logic [23:0] timestamp_value;
  logic [23:0] drift_min;
  logic [22:0] drift_max;
  logic [9:0]  s1_width_min;
  logic [9:0]  s1_width_max;
  logic [23:0] s1_area_min;
  logic [23:0] s1_area_max;
  logic [7:0]  ratio_lo;
  logic [7:0]  ratio_hi;
  logic [10:0] mult_max;
  logic [23:0] pileup_window;

  // Sample path
  logic [543:0] difference;
  logic         sample_tick;
  logic [21:0]  sum;
  logic         s1_like;
  logic         s2_like;
  logic [21:0]  sample;
  logic [23:0]  timestamp;
  logic [23:0]  renumbered_timestamp;
  logic         age_tick;
  logic         s1_valid;
  logic [63:0]  s1_record;
  logic [1:0]   s1_age;
  logic         s2_valid;
  logic [63:0]  s2_offer;
  logic [1:0]   s2_offer_age;

  // Ring and banks
  logic [3:0]       read_strobe;
  logic [3:0][7:0]  read_row;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [63:0]      bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [9:0]       write_pointer;
  logic [10:0]      fill_count;

  // Queue
  logic        pop_read;
  logic        pop_grant;
  logic        s2_ready;
  logic [63:0] s2_record;
  logic        s2_stale;
  logic        previous_valid;
  logic [23:0] pileup_distance;
  logic [6:0]  queue_level;
  logic        s2_dropped;
  logic        overflow;
  logic        overflow_clear;

  // Search and lanes
  logic [PAIRS-1:0]                  lane_enable;
  logic                              search_enable;
  logic                              reduce_enable;
  logic [CHANNELS-1:0]               channel_start;
  logic [CHANNELS-1:0][23:0]         channel_s2_ts;
  logic [CHANNELS-1:0][23:0]         channel_s2_area;
  logic [CHANNELS-1:0][23:0]         channel_drift_min;
  logic [CHANNELS-1:0][22:0]         channel_drift_max;
  logic [CHANNELS-1:0][9:0]          channel_s1_width_min;
  logic [CHANNELS-1:0][9:0]          channel_s1_width_max;
  logic [CHANNELS-1:0][23:0]         channel_s1_area_min;
  logic [CHANNELS-1:0][23:0]         channel_s1_area_max;
  logic [CHANNELS-1:0][7:0]          channel_ratio_lo;
  logic [CHANNELS-1:0][7:0]          channel_ratio_hi;
  logic [CHANNELS-1:0][9:0]          channel_write_pointer;
  logic [CHANNELS-1:0][10:0]         channel_fill_count;
  logic                              search_end;
  logic                              ring_full;
  logic [10:0]                       search_mult_max;
  logic [23:0]                       search_pileup_window;
  logic [15:0]                       search_cycles_max;
  logic [LANES-1:0]                  lane_finished;
  logic [LANES-1:0]                  lane_read_taken;
  logic [LANES-1:0][COUNT_WIDTH-1:0] lane_match_count;
  logic [LANES-1:0]                  lane_best_valid;
  logic [LANES-1:0][23:0]            lane_best_area;
  logic [LANES-1:0][23:0]            lane_best_drift;
  logic [LANES-1:0][9:0]             lane_best_age;
  logic [LANES-1:0]                  lane_best_area_high;
  logic [LANES-1:0]                  lane_best_width_sat;

  // Record
  logic         record_valid;
  logic [127:0] record;

  // Synchronize the resets
  ftrg_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  ftrg_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .rst_early_n (apb_rst_early_n),
    .rst_n       (apb_rst_n)
  );

  assign core_reset_level = ~core_rst_n;

  // Sample path
  ftrg_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_en),
    .smp_data       (smp_data),
    .smp_strobe     (smp_strobe),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .read_data      (input_read_data),
    .difference     (difference),
    .sample_tick    (sample_tick)
  );

  ftrg_sum u_sum (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_en),
    .smp_strobe  (smp_strobe),
    .difference  (difference),
    .sum         (sum)
  );

  ftrg_filter u_filter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_en),
    .smp_strobe      (smp_strobe),
    .sum             (sum),
    .narrow_width_m1 (narrow_width_m1),
    .wide_width_m1   (wide_width_m1),
    .restart         (filter_restart),
    .ratio           (ratio),
    .s1_threshold    (s1_threshold),
    .s2_threshold    (s2_threshold),
    .timestamp_write (timestamp_write),
    .timestamp_value (timestamp_value),
    .s1_like         (s1_like),
    .s2_like         (s2_like),
    .sample          (sample),
    .timestamp       (timestamp),
    .renumbered_timestamp (renumbered_timestamp),
    .age_tick        (age_tick)
  );

  ftrg_peak u_s1_peak (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_en),
    .smp_strobe   (smp_strobe),
    .flag         (s1_like),
    .sample       (sample),
    .timestamp    (timestamp),
    .renumbered_timestamp (renumbered_timestamp),
    .age_tick     (age_tick),
    .run_enable   (run_enable),
    .discard      (timestamp_write),
    .area_min     (24'd0),
    .record_valid (s1_valid),
    .record       (s1_record),
    .record_age   (s1_age)
  );

  ftrg_peak u_s2_peak (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_en),
    .smp_strobe   (smp_strobe),
    .flag         (s2_like),
    .sample       (sample),
    .timestamp    (timestamp),
    .renumbered_timestamp (renumbered_timestamp),
    .age_tick     (age_tick),
    .run_enable   (run_enable),
    .discard      (timestamp_write),
    .area_min     (s2_area_min),
    .record_valid (s2_valid),
    .record       (s2_offer),
    .record_age   (s2_offer_age)
  );

  // S1 ring
  ftrg_ring #(
    .LANES (LANES)
  ) u_ring (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s1_valid        (s1_valid),
    .s1_record       (s1_record),
    .s1_age          (s1_age),
    .age_tick        (age_tick),
    .timestamp_write (timestamp_write),
    .lane_enable     (lane_enable[0]),
    .read_strobe     (read_strobe),
    .read_row        (read_row),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .write_pointer   (write_pointer),
    .fill_count      (fill_count)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : u_bank
    ftrg_sram_bank u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // S2 queue
  ftrg_s2_queue u_s2_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .offer_valid     (s2_valid),
    .offer_record    (s2_offer),
    .offer_age       (s2_offer_age),
    .pop_read        (pop_read),
    .pop_grant       (pop_grant),
    .timestamp       (timestamp),
    .age_tick        (age_tick),
    .timestamp_write (timestamp_write),
    .overflow_clear  (overflow_clear),
    .s2_ready        (s2_ready),
    .s2_record       (s2_record),
    .s2_stale        (s2_stale),
    .previous_valid  (previous_valid),
    .pileup_distance (pileup_distance),
    .level           (queue_level),
    .s2_dropped      (s2_dropped),
    .overflow        (overflow)
  );

  // Search
  ftrg_search #(
    .LANES (LANES)
  ) u_search (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .enable                (search_enable),
    .scan_enable           (scan_en),
    .queue_level           (queue_level),
    .pop_grant             (pop_grant),
    .pop_read              (pop_read),
    .s2_ready              (s2_ready),
    .s2_operand            (s2_record[47:0]),
    .write_pointer         (write_pointer),
    .fill_count            (fill_count),
    .drift_min             (drift_min),
    .drift_max             (drift_max),
    .s1_width_min          (s1_width_min),
    .s1_width_max          (s1_width_max),
    .s1_area_min           (s1_area_min),
    .s1_area_max           (s1_area_max),
    .ratio_lo              (ratio_lo),
    .ratio_hi              (ratio_hi),
    .mult_max              (mult_max),
    .pileup_window         (pileup_window),
    .lane_finished         (lane_finished),
    .lane_read_taken       (lane_read_taken),
    .channel_start         (channel_start),
    .channel_s2_ts         (channel_s2_ts),
    .channel_s2_area       (channel_s2_area),
    .channel_drift_min     (channel_drift_min),
    .channel_drift_max     (channel_drift_max),
    .channel_s1_width_min  (channel_s1_width_min),
    .channel_s1_width_max  (channel_s1_width_max),
    .channel_s1_area_min   (channel_s1_area_min),
    .channel_s1_area_max   (channel_s1_area_max),
    .channel_ratio_lo      (channel_ratio_lo),
    .channel_ratio_hi      (channel_ratio_hi),
    .channel_write_pointer (channel_write_pointer),
    .channel_fill_count    (channel_fill_count),
    .search_end            (search_end),
    .ring_full             (ring_full),
    .search_mult_max       (search_mult_max),
    .search_pileup_window  (search_pileup_window),
    .search_cycles_max     (search_cycles_max)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    ftrg_lane #(
      .BANKS      (BANKS),
      .FIRST_BANK (lane * BANKS)
    ) u_unit (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .enable         (lane_enable[lane / 2]),
      .scan_enable    (scan_en),
      .start          (channel_start[lane / (LANES / 2)]),
      .s2_ts          (channel_s2_ts[lane / (LANES / 2)]),
      .s2_area        (channel_s2_area[lane / (LANES / 2)]),
      .drift_min      (channel_drift_min[lane / (LANES / 2)]),
      .drift_max      (channel_drift_max[lane / (LANES / 2)]),
      .s1_width_min   (channel_s1_width_min[lane / (LANES / 2)]),
      .s1_width_max   (channel_s1_width_max[lane / (LANES / 2)]),
      .s1_area_min    (channel_s1_area_min[lane / (LANES / 2)]),
      .s1_area_max    (channel_s1_area_max[lane / (LANES / 2)]),
      .ratio_lo       (channel_ratio_lo[lane / (LANES / 2)]),
      .ratio_hi       (channel_ratio_hi[lane / (LANES / 2)]),
      .write_pointer  (channel_write_pointer[lane / (LANES / 2)]),
      .fill_count     (channel_fill_count[lane / (LANES / 2)]),
      .port_busy      (bank_write[lane * BANKS +: BANKS]),
      .read_strobe    (read_strobe[lane * BANKS +: BANKS]),
      .read_row       (read_row[lane * BANKS +: BANKS]),
      .read_data      (bank_read_data[lane * BANKS +: BANKS]),
      .read_taken     (lane_read_taken[lane]),
      .finished       (lane_finished[lane]),
      .match_count    (lane_match_count[lane]),
      .best_valid     (lane_best_valid[lane]),
      .best_area      (lane_best_area[lane]),
      .best_drift     (lane_best_drift[lane]),
      .best_age       (lane_best_age[lane]),
      .best_area_high (lane_best_area_high[lane]),
      .best_width_sat (lane_best_width_sat[lane])
    );
  end

  // Reduction and output
  ftrg_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .enable              (reduce_enable),
    .scan_enable         (scan_en),
    .search_end          (search_end),
    .lane_match_count    (lane_match_count),
    .lane_best_valid     (lane_best_valid),
    .lane_best_area      (lane_best_area),
    .lane_best_drift     (lane_best_drift),
    .lane_best_age       (lane_best_age),
    .lane_best_area_high (lane_best_area_high),
    .lane_best_width_sat (lane_best_width_sat),
    .s2_record           (s2_record[60:0]),
    .s2_stale            (s2_stale),
    .previous_valid      (previous_valid),
    .pileup_distance     (pileup_distance),
    .ring_full           (ring_full),
    .mult_max            (search_mult_max),
    .pileup_window       (search_pileup_window),
    .overflow            (overflow),
    .overflow_clear      (overflow_clear),
    .record_valid        (record_valid),
    .record              (record)
  );

  ftrg_out #(
    .LANES (LANES)
  ) u_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_early_n   (core_rst_early_n),
    .eb_ready      (eb_ready),
    .record_valid  (record_valid),
    .record        (record),
    .lane_enable   (lane_enable),
    .search_enable (search_enable),
    .reduce_enable (reduce_enable),
    .eb_valid      (eb_valid),
    .eb_record     (eb_record)
  );

  // APB slave and core registers
  ftrg_apb u_apb (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .rst_early_n        (apb_rst_early_n),
    .rst_n_port         (rst_n),
    .test_mode          (test_mode),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .apb_reset_level    (apb_reset_level),
    .acknowledge_toggle (acknowledge_toggle),
    .response_read_data (response_read_data),
    .core_reset_level   (core_reset_level)
  );

  ftrg_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .presetn            (presetn),
    .test_mode          (test_mode),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .apb_reset_level    (apb_reset_level),
    .acknowledge_toggle (acknowledge_toggle),
    .response_read_data (response_read_data),
    .bus_write          (bus_write),
    .bus_read           (bus_read),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .input_read_data    (input_read_data),
    .run_enable         (run_enable),
    .narrow_width_m1    (narrow_width_m1),
    .wide_width_m1      (wide_width_m1),
    .filter_restart     (filter_restart),
    .ratio              (ratio),
    .s1_threshold       (s1_threshold),
    .s2_threshold       (s2_threshold),
    .s2_area_min        (s2_area_min),
    .timestamp_write    (timestamp_write),
    .timestamp_value    (timestamp_value),
    .timestamp          (timestamp),
    .drift_min          (drift_min),
    .drift_max          (drift_max),
    .s1_width_min       (s1_width_min),
    .s1_width_max       (s1_width_max),
    .s1_area_min        (s1_area_min),
    .s1_area_max        (s1_area_max),
    .ratio_lo           (ratio_lo),
    .ratio_hi           (ratio_hi),
    .mult_max           (mult_max),
    .pileup_window      (pileup_window),
    .sample_tick        (sample_tick),
    .s1_written         (s1_valid),
    .s2_offered         (s2_valid),
    .s2_dropped         (s2_dropped),
    .record_sent        (eb_valid),
    .fill_count         (fill_count),
    .queue_level        (queue_level),
    .search_cycles_max  (search_cycles_max)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
