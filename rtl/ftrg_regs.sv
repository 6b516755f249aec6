// Core registers and bridge response side

module ftrg_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        request_toggle,
  input  logic [11:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  input  logic        apb_reset_level,
  output logic        acknowledge_toggle,
  output logic [31:0] response_read_data,
  output logic        bus_write,
  output logic        bus_read,
  output logic [11:2] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] input_read_data,
  output logic        run_enable,
  output logic [3:0]  narrow_width_m1,
  output logic [7:0]  wide_width_m1,
  output logic        filter_restart,
  output logic [7:0]  ratio,
  output logic [25:0] s1_threshold,
  output logic [29:0] s2_threshold,
  output logic [23:0] s2_area_min,
  output logic        timestamp_write,
  output logic [23:0] timestamp_value,
  input  logic [23:0] timestamp,
  output logic [23:0] drift_min,
  output logic [22:0] drift_max,
  output logic [9:0]  s1_width_min,
  output logic [9:0]  s1_width_max,
  output logic [23:0] s1_area_min,
  output logic [23:0] s1_area_max,
  output logic [7:0]  ratio_lo,
  output logic [7:0]  ratio_hi,
  output logic [10:0] mult_max,
  output logic [23:0] pileup_window,
  input  logic        sample_tick,
  input  logic        s1_written,
  input  logic        s2_offered,
  input  logic        s2_dropped,
  input  logic        record_sent,
  input  logic [10:0] fill_count,
  input  logic [6:0]  queue_level,
  input  logic [15:0] search_cycles_max
);

  // Strobe-held stages between the input capture and the filter outputs,
  // as counted in ftrg_filter
  localparam logic [23:0] PIPELINE_DEPTH = 24'd11;

  localparam logic [11:2] ID_ADDRESS            = 10'h000;
  localparam logic [11:2] CTRL_ADDRESS          = 10'h001;
  localparam logic [11:2] STATUS_ADDRESS        = 10'h002;
  localparam logic [11:2] TIMESTAMP_ADDRESS     = 10'h003;
  localparam logic [11:2] NARROW_WIDTH_ADDRESS  = 10'h004;
  localparam logic [11:2] WIDE_WIDTH_ADDRESS    = 10'h005;
  localparam logic [11:2] RATIO_ADDRESS         = 10'h006;
  localparam logic [11:2] S1_THRESHOLD_ADDRESS  = 10'h007;
  localparam logic [11:2] S2_THRESHOLD_ADDRESS  = 10'h008;
  localparam logic [11:2] S2_AREA_MIN_ADDRESS   = 10'h009;
  localparam logic [11:2] DRIFT_MIN_ADDRESS     = 10'h010;
  localparam logic [11:2] DRIFT_MAX_ADDRESS     = 10'h011;
  localparam logic [11:2] S1_WIDTH_ADDRESS      = 10'h012;
  localparam logic [11:2] S1_AREA_MIN_ADDRESS   = 10'h013;
  localparam logic [11:2] S1_AREA_MAX_ADDRESS   = 10'h014;
  localparam logic [11:2] AREA_RATIO_ADDRESS    = 10'h015;
  localparam logic [11:2] MULT_MAX_ADDRESS      = 10'h016;
  localparam logic [11:2] PILEUP_WINDOW_ADDRESS = 10'h017;
  localparam logic [11:2] APPLY_ADDRESS         = 10'h018;
  localparam logic [11:2] SAMPLES_ADDRESS       = 10'h020;
  localparam logic [11:2] S1_COUNT_ADDRESS      = 10'h021;
  localparam logic [11:2] S2_COUNT_ADDRESS      = 10'h022;
  localparam logic [11:2] S2_DROPPED_ADDRESS    = 10'h023;
  localparam logic [11:2] RECORDS_ADDRESS       = 10'h024;
  localparam logic [11:2] SEARCH_CYCLES_ADDRESS = 10'h025;

  logic        request_synced;
  logic        apb_level_synced;
  logic        apb_level_seen;
  logic        bridge_started;
  logic        copy_request;
  logic [1:0]  settle;
  logic        reading;
  logic [11:2] read_address;
  logic        respond;
  logic        apply;
  logic        busy;
  logic        perform;
  logic [31:0] register_read_data;
  logic [31:0] read_value;

  logic [23:0] shadow_drift_min;
  logic [22:0] shadow_drift_max;
  logic [9:0]  shadow_s1_width_min;
  logic [9:0]  shadow_s1_width_max;
  logic [23:0] shadow_s1_area_min;
  logic [23:0] shadow_s1_area_max;
  logic [7:0]  shadow_ratio_lo;
  logic [7:0]  shadow_ratio_hi;
  logic [10:0] shadow_mult_max;
  logic [23:0] shadow_pileup_window;

  logic [31:0] samples_count;
  logic [31:0] s1_count;
  logic [31:0] s2_count;
  logic [31:0] s2_dropped_count;
  logic [31:0] records_count;

  logic sample_seen;
  logic s1_seen;
  logic s2_offer_seen;
  logic s2_drop_seen;
  logic record_seen;

  // Synchronize the request and the APB reset level
  ftrg_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_synced)
  );

  ftrg_sync #(
    .STAGES (2)
  ) u_apb_level_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_reset_level),
    .q     (apb_level_synced)
  );

  assign apb_level_seen = test_mode ? ~presetn : apb_level_synced;

  // Copy the request without an access on leaving reset and while the APB
  // side is in reset, so a request cleared by that reset is never performed
  assign copy_request = !bridge_started || apb_level_seen;
  assign busy = bus_write || bus_read || |settle || respond;
  assign perform = !copy_request && !busy && request_synced != acknowledge_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_started <= 1'b0;
      acknowledge_toggle <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      settle <= '0;
      respond <= 1'b0;
    end else begin
      bridge_started <= 1'b1;
      if (copy_request) begin
        acknowledge_toggle <= request_synced;
      end else if (respond) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
      bus_write <= perform && request_write;
      bus_read <= perform && !request_write;
      // Wait two cycles for the read data of the input stage
      settle[0] <= (bus_write || bus_read) && !copy_request;
      settle[1] <= settle[0] && !copy_request;
      respond <= settle[1] && !copy_request;
    end
  end

  // Drive the register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_address <= '0;
      bus_write_data <= '0;
    end else if (perform) begin
      bus_address <= request_address;
      bus_write_data <= request_write_data;
    end
  end

  // Hold the response for the APB side. No reset, because the APB side may
  // sample it while the core reset is asserted.
  always_ff @(posedge clk) begin
    if (respond) begin
      response_read_data <= register_read_data | input_read_data;
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      narrow_width_m1 <= '0;
      wide_width_m1 <= '0;
      ratio <= '0;
      s1_threshold <= '0;
      s2_threshold <= '0;
      s2_area_min <= '0;
    end else if (bus_write) begin
      case (bus_address)
        CTRL_ADDRESS:         run_enable <= bus_write_data[0];
        NARROW_WIDTH_ADDRESS: narrow_width_m1 <= bus_write_data[3:0];
        WIDE_WIDTH_ADDRESS:   wide_width_m1 <= bus_write_data[7:0];
        RATIO_ADDRESS:        ratio <= bus_write_data[7:0];
        S1_THRESHOLD_ADDRESS: s1_threshold <= bus_write_data[25:0];
        S2_THRESHOLD_ADDRESS: s2_threshold <= bus_write_data[29:0];
        S2_AREA_MIN_ADDRESS:  s2_area_min <= bus_write_data[23:0];
        default: ;
      endcase
    end
  end

  // Pulse restart and renumbering with the new values in place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_restart <= 1'b0;
      timestamp_write <= 1'b0;
    end else begin
      filter_restart <= bus_write && (bus_address == NARROW_WIDTH_ADDRESS || bus_address == WIDE_WIDTH_ADDRESS);
      timestamp_write <= bus_write && bus_address == TIMESTAMP_ADDRESS;
    end
  end

  // Take the value from the bus data, which holds until the next access
  assign timestamp_value = bus_write_data[23:0];

  // Register the apply pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= bus_write && bus_address == APPLY_ADDRESS;
    end
  end

  // Lane limit shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_drift_min <= '0;
      shadow_drift_max <= '0;
      shadow_s1_width_min <= '0;
      shadow_s1_width_max <= '0;
      shadow_s1_area_min <= '0;
      shadow_s1_area_max <= '0;
      shadow_ratio_lo <= '0;
      shadow_ratio_hi <= '0;
      shadow_mult_max <= '0;
      shadow_pileup_window <= '0;
    end else if (bus_write) begin
      case (bus_address)
        DRIFT_MIN_ADDRESS: shadow_drift_min <= bus_write_data[23:0];
        DRIFT_MAX_ADDRESS: shadow_drift_max <= bus_write_data[22:0];
        S1_WIDTH_ADDRESS: begin
          shadow_s1_width_min <= bus_write_data[9:0];
          shadow_s1_width_max <= bus_write_data[25:16];
        end
        S1_AREA_MIN_ADDRESS: shadow_s1_area_min <= bus_write_data[23:0];
        S1_AREA_MAX_ADDRESS: shadow_s1_area_max <= bus_write_data[23:0];
        AREA_RATIO_ADDRESS: begin
          shadow_ratio_lo <= bus_write_data[7:0];
          shadow_ratio_hi <= bus_write_data[15:8];
        end
        MULT_MAX_ADDRESS:      shadow_mult_max <= bus_write_data[10:0];
        PILEUP_WINDOW_ADDRESS: shadow_pileup_window <= bus_write_data[23:0];
        default: ;
      endcase
    end
  end

  // Apply the shadows together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_min <= '0;
      drift_max <= '0;
      s1_width_min <= '0;
      s1_width_max <= '0;
      s1_area_min <= '0;
      s1_area_max <= '0;
      ratio_lo <= '0;
      ratio_hi <= '0;
      mult_max <= '0;
      pileup_window <= '0;
    end else if (apply) begin
      drift_min <= shadow_drift_min;
      drift_max <= shadow_drift_max;
      s1_width_min <= shadow_s1_width_min;
      s1_width_max <= shadow_s1_width_max;
      s1_area_min <= shadow_s1_area_min;
      s1_area_max <= shadow_s1_area_max;
      ratio_lo <= shadow_ratio_lo;
      ratio_hi <= shadow_ratio_hi;
      mult_max <= shadow_mult_max;
      pileup_window <= shadow_pileup_window;
    end
  end

  // Register the far event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_seen <= 1'b0;
      s1_seen <= 1'b0;
      s2_offer_seen <= 1'b0;
      s2_drop_seen <= 1'b0;
      record_seen <= 1'b0;
    end else begin
      sample_seen <= sample_tick;
      s1_seen <= s1_written;
      s2_offer_seen <= s2_offered;
      s2_drop_seen <= s2_dropped;
      record_seen <= record_sent;
    end
  end

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_count <= '0;
      s1_count <= '0;
      s2_count <= '0;
      s2_dropped_count <= '0;
      records_count <= '0;
    end else begin
      if (sample_seen) begin
        samples_count <= samples_count + 32'd1;
      end
      if (s1_seen) begin
        s1_count <= s1_count + 32'd1;
      end
      if (s2_offer_seen) begin
        s2_count <= s2_count + 32'd1;
      end
      if (s2_drop_seen) begin
        s2_dropped_count <= s2_dropped_count + 32'd1;
      end
      if (record_seen) begin
        records_count <= records_count + 32'd1;
      end
    end
  end

  // Select read data from a local address copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_address <= '0;
    end else begin
      reading <= bus_read;
      read_address <= bus_address;
    end
  end

  always_comb begin
    case (read_address)
      ID_ADDRESS:            read_value = {16'h4654, 8'h01, 8'(LANES)};
      CTRL_ADDRESS:          read_value = {31'd0, run_enable};
      STATUS_ADDRESS:        read_value = {9'd0, queue_level, 5'd0, fill_count};
      TIMESTAMP_ADDRESS:     read_value = {8'd0, timestamp + PIPELINE_DEPTH};
      NARROW_WIDTH_ADDRESS:  read_value = {28'd0, narrow_width_m1};
      WIDE_WIDTH_ADDRESS:    read_value = {24'd0, wide_width_m1};
      RATIO_ADDRESS:         read_value = {24'd0, ratio};
      S1_THRESHOLD_ADDRESS:  read_value = {6'd0, s1_threshold};
      S2_THRESHOLD_ADDRESS:  read_value = {2'd0, s2_threshold};
      S2_AREA_MIN_ADDRESS:   read_value = {8'd0, s2_area_min};
      DRIFT_MIN_ADDRESS:     read_value = {8'd0, shadow_drift_min};
      DRIFT_MAX_ADDRESS:     read_value = {9'd0, shadow_drift_max};
      S1_WIDTH_ADDRESS:      read_value = {6'd0, shadow_s1_width_max, 6'd0, shadow_s1_width_min};
      S1_AREA_MIN_ADDRESS:   read_value = {8'd0, shadow_s1_area_min};
      S1_AREA_MAX_ADDRESS:   read_value = {8'd0, shadow_s1_area_max};
      AREA_RATIO_ADDRESS:    read_value = {16'd0, shadow_ratio_hi, shadow_ratio_lo};
      MULT_MAX_ADDRESS:      read_value = {21'd0, shadow_mult_max};
      PILEUP_WINDOW_ADDRESS: read_value = {8'd0, shadow_pileup_window};
      SAMPLES_ADDRESS:       read_value = samples_count;
      S1_COUNT_ADDRESS:      read_value = s1_count;
      S2_COUNT_ADDRESS:      read_value = s2_count;
      S2_DROPPED_ADDRESS:    read_value = s2_dropped_count;
      RECORDS_ADDRESS:       read_value = records_count;
      SEARCH_CYCLES_ADDRESS: read_value = {16'd0, search_cycles_max};
      default:               read_value = '0;
    endcase
  end

  // Hold the read value through the settle cycles, and zero for a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_read_data <= '0;
    end else if (reading) begin
      register_read_data <= read_value;
    end else if (bus_write) begin
      register_read_data <= '0;
    end
  end

endmodule
