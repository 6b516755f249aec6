// Region finder

module ftrg_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        smp_strobe,
  input  logic        flag,
  input  logic [21:0] sample,
  input  logic [23:0] timestamp,
  input  logic [23:0] renumbered_timestamp,
  input  logic        age_tick,
  input  logic        run_enable,
  input  logic        discard,
  input  logic [23:0] area_min,
  output logic        record_valid,
  output logic [63:0] record,
  output logic [1:0]  record_age
);

  localparam logic signed [25:0] ACCUMULATOR_MAX = 26'sh1FF_FFFF;
  localparam logic signed [25:0] ACCUMULATOR_MIN = -26'sh200_0000;

  (* keep *) logic strobe_copy;
  logic strobe_clk;
  logic record_clk;

  logic               in_region;
  logic [23:0]        start_timestamp;
  logic signed [25:0] accumulator;
  logic [10:0]        length;
  logic [1:0]         region_age;
  logic               starting;

  logic               taken;
  logic               drop;
  logic signed [26:0] accumulator_next;
  logic [23:0]        area;
  logic               area_high;
  logic               area_low;
  logic [9:0]         width;
  logic               emit;

  // Register the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_copy <= 1'b0;
    end else begin
      strobe_copy <= smp_strobe;
    end
  end

  ftrg_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (strobe_copy),
    .scan_enable (scan_enable),
    .gated_clk   (strobe_clk)
  );

  // Qualify the flag
  assign taken = flag & run_enable;
  assign drop = discard | ~run_enable;

  // Track the open region. A discard may come in any cycle, so this flop is
  // not behind the strobe gate. The sample taken in the cycle of a timestamp
  // write follows the write, so its flag starts a new region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_region <= 1'b0;
    end else if (strobe_copy) begin
      in_region <= taken;
    end else if (drop) begin
      in_region <= 1'b0;
    end
  end

  assign starting = !in_region || discard;

  // Accumulate with saturation
  assign accumulator_next = 27'(accumulator) + 27'($signed(sample));

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_timestamp <= '0;
      accumulator <= '0;
      length <= '0;
    end else if (starting) begin
      start_timestamp <= discard ? renumbered_timestamp : timestamp;
      accumulator <= 26'($signed(sample));
      length <= 11'd1;
    end else begin
      if (accumulator_next[26] != accumulator_next[25]) begin
        accumulator <= accumulator_next[26] ? ACCUMULATOR_MIN : ACCUMULATOR_MAX;
      end else begin
        accumulator <= accumulator_next[25:0];
      end
      if (!length[10]) begin
        length <= length + 11'd1;
      end
    end
  end

  // Count the toggles of timestamp bit 23 since the region's first sample, up
  // to two. A region that starts on the toggling sample counts none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_age <= '0;
    end else if (strobe_copy && starting) begin
      region_age <= '0;
    end else if (age_tick && region_age != 2'd2) begin
      region_age <= region_age + 2'd1;
    end
  end

  // Clamp area and width
  assign area_low = accumulator[25];
  assign area_high = !accumulator[25] && accumulator[24];
  assign width = length[10] ? 10'd1023 : length[9:0];

  always_comb begin
    if (area_low) begin
      area = '0;
    end else if (area_high) begin
      area = '1;
    end else begin
      area = accumulator[23:0];
    end
  end

  // Emit at the first sample with the flag clear
  assign emit = strobe_copy && in_region && !taken && !drop && area >= area_min;

  ftrg_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit),
    .scan_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
      record_age <= '0;
    end else begin
      record <= {3'd0, length[10], area_low, area_high, width, area, start_timestamp};
      record_age <= (age_tick && region_age != 2'd2) ? region_age + 2'd1 : region_age;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= emit;
    end
  end

endmodule
