// Search control

module ftrg_search #(
  parameter int  LANES    = 4,
  localparam int CHANNELS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic                      scan_enable,
  input  logic [6:0]                queue_level,
  input  logic                      pop_grant,
  output logic                      pop_read,
  input  logic                      s2_ready,
  input  logic [47:0]               s2_operand,
  input  logic [9:0]                write_pointer,
  input  logic [10:0]               fill_count,
  input  logic [23:0]               drift_min,
  input  logic [22:0]               drift_max,
  input  logic [9:0]                s1_width_min,
  input  logic [9:0]                s1_width_max,
  input  logic [23:0]               s1_area_min,
  input  logic [23:0]               s1_area_max,
  input  logic [7:0]                ratio_lo,
  input  logic [7:0]                ratio_hi,
  input  logic [10:0]               mult_max,
  input  logic [23:0]               pileup_window,
  input  logic [LANES-1:0]          lane_finished,
  input  logic [LANES-1:0]          lane_read_taken,
  output logic [CHANNELS-1:0]       channel_start,
  output logic [CHANNELS-1:0][23:0] channel_s2_ts,
  output logic [CHANNELS-1:0][23:0] channel_s2_area,
  output logic [CHANNELS-1:0][23:0] channel_drift_min,
  output logic [CHANNELS-1:0][22:0] channel_drift_max,
  output logic [CHANNELS-1:0][9:0]  channel_s1_width_min,
  output logic [CHANNELS-1:0][9:0]  channel_s1_width_max,
  output logic [CHANNELS-1:0][23:0] channel_s1_area_min,
  output logic [CHANNELS-1:0][23:0] channel_s1_area_max,
  output logic [CHANNELS-1:0][7:0]  channel_ratio_lo,
  output logic [CHANNELS-1:0][7:0]  channel_ratio_hi,
  output logic [CHANNELS-1:0][9:0]  channel_write_pointer,
  output logic [CHANNELS-1:0][10:0] channel_fill_count,
  output logic                      search_end,
  output logic                      ring_full,
  output logic [10:0]               search_mult_max,
  output logic [23:0]               search_pileup_window,
  output logic [15:0]               search_cycles_max
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] POP = 2'd1;
  localparam logic [1:0] LOAD = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  logic gated_clk;

  logic [1:0]          state;
  logic                pop_request;
  logic                load;
  logic [CHANNELS-1:0] channel_take;

  logic        any_read;
  logic        counting;
  logic [15:0] elapsed;
  logic [15:0] elapsed_next;
  logic [15:0] span;

  ftrg_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Pop only in an enabled cycle, so that a held request is taken once
  assign pop_read = pop_request & enable;
  assign load = state == LOAD && s2_ready;

  // Sequence dequeue, load, run and end
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pop_request <= 1'b0;
      search_end <= 1'b0;
    end else begin
      search_end <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_level != 7'd0) begin
            pop_request <= 1'b1;
            state <= POP;
          end
        end
        POP: begin
          if (pop_grant) begin
            pop_request <= 1'b0;
            state <= LOAD;
          end
        end
        LOAD: begin
          if (s2_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!channel_take[0] && !channel_start[0] && &lane_finished) begin
            search_end <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Load one operand register for each channel (banks 0 and 1, banks 2 and
  // 3), which holds a lane pair with four lanes and one lane with two. The
  // copies are kept apart in synthesis, so that each sits beside its lanes.
  // Each copy registers the load first, because the load enables some two
  // hundred flops.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : operand
    (* keep *) logic        take;
    (* keep *) logic        start;
    (* keep *) logic [23:0] s2_ts;
    (* keep *) logic [23:0] s2_area;
    (* keep *) logic [23:0] window_min;
    (* keep *) logic [22:0] window_max;
    (* keep *) logic [9:0]  width_min;
    (* keep *) logic [9:0]  width_max;
    (* keep *) logic [23:0] area_min;
    (* keep *) logic [23:0] area_max;
    (* keep *) logic [7:0]  low_ratio;
    (* keep *) logic [7:0]  high_ratio;
    (* keep *) logic [9:0]  pointer;
    (* keep *) logic [10:0] fill;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        take <= 1'b0;
        start <= 1'b0;
        s2_ts <= '0;
        s2_area <= '0;
        window_min <= '0;
        window_max <= '0;
        width_min <= '0;
        width_max <= '0;
        area_min <= '0;
        area_max <= '0;
        low_ratio <= '0;
        high_ratio <= '0;
        pointer <= '0;
        fill <= '0;
      end else begin
        take <= load;
        start <= take;
        if (take) begin
          s2_ts <= s2_operand[23:0];
          s2_area <= s2_operand[47:24];
          window_min <= drift_min;
          window_max <= drift_max;
          width_min <= s1_width_min;
          width_max <= s1_width_max;
          area_min <= s1_area_min;
          area_max <= s1_area_max;
          low_ratio <= ratio_lo;
          high_ratio <= ratio_hi;
          pointer <= write_pointer;
          fill <= fill_count;
        end
      end
    end

    assign channel_take[channel] = take;
    assign channel_start[channel] = start;
    assign channel_s2_ts[channel] = s2_ts;
    assign channel_s2_area[channel] = s2_area;
    assign channel_drift_min[channel] = window_min;
    assign channel_drift_max[channel] = window_max;
    assign channel_s1_width_min[channel] = width_min;
    assign channel_s1_width_max[channel] = width_max;
    assign channel_s1_area_min[channel] = area_min;
    assign channel_s1_area_max[channel] = area_max;
    assign channel_ratio_lo[channel] = low_ratio;
    assign channel_ratio_hi[channel] = high_ratio;
    assign channel_write_pointer[channel] = pointer;
    assign channel_fill_count[channel] = fill;
  end

  // Take the limits of the reduction
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_full <= 1'b0;
      search_mult_max <= '0;
      search_pileup_window <= '0;
    end else if (channel_take[0]) begin
      ring_full <= fill_count[10];
      search_mult_max <= mult_max;
      search_pileup_window <= pileup_window;
    end
  end

  // Measure from the first bank read to the last. These flops are not behind
  // the gate, because held cycles count.
  assign elapsed_next = &elapsed ? elapsed : elapsed + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_read <= 1'b0;
      counting <= 1'b0;
      elapsed <= '0;
      span <= '0;
      search_cycles_max <= '0;
    end else begin
      any_read <= |lane_read_taken;
      if (channel_start[0]) begin
        counting <= 1'b0;
        elapsed <= '0;
        span <= '0;
      end else begin
        if (any_read || counting) begin
          elapsed <= elapsed_next;
        end
        if (any_read) begin
          counting <= 1'b1;
          span <= elapsed_next;
        end
      end
      if (span > search_cycles_max) begin
        search_cycles_max <= span;
      end
    end
  end

endmodule
