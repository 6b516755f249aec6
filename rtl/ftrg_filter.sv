// Boxcar filters and ratio test

module ftrg_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        smp_strobe,
  input  logic [21:0] sum,
  input  logic [3:0]  narrow_width_m1,
  input  logic [7:0]  wide_width_m1,
  input  logic        restart,
  input  logic [7:0]  ratio,
  input  logic [25:0] s1_threshold,
  input  logic [29:0] s2_threshold,
  input  logic        timestamp_write,
  input  logic [23:0] timestamp_value,
  output logic        s1_like,
  output logic        s2_like,
  output logic [21:0] sample,
  output logic [23:0] timestamp,
  output logic [23:0] renumbered_timestamp,
  output logic        age_tick
);

  // Strobe-held stages from the input capture to these outputs. The register
  // block adds the same figure to the timestamp for its TIMESTAMP read.
  localparam int PIPELINE_DEPTH = 11;

  (* keep *) logic strobe_copy;
  logic strobe_clk;

  logic       local_restart;
  logic [3:0] local_narrow_width_m1;
  logic [7:0] local_wide_width_m1;
  logic       restart_pending;
  logic       restart_now;

  logic signed [21:0] delay_line [16];
  logic [8:0]         restart_count;
  logic [7:0]         write_pointer;
  logic [7:0]         read_pointer;
  logic               read_armed;
  logic [31:0]        delay_read_data;

  logic signed [21:0] narrow_leaving;
  logic               wide_valid_1;
  logic               wide_from_line_1;
  logic               first_1;

  logic signed [22:0] narrow_delta;
  logic signed [21:0] wide_leaving_read;
  logic               wide_valid_2;
  logic               wide_from_line_2;
  logic               first_2;

  logic signed [21:0] wide_leaving;
  logic signed [25:0] narrow_3;
  logic signed [22:0] wide_delta;
  logic               first_3;

  logic signed [29:0] wide_4;
  logic signed [25:0] narrow_4;

  logic signed [37:0] wide_extended;
  logic signed [37:0] partial [8];
  logic signed [37:0] sum_a;
  logic signed [37:0] carry_a;
  logic signed [37:0] sum_b;
  logic signed [37:0] carry_b;
  logic signed [37:0] sum_c;
  logic signed [37:0] carry_c;
  logic signed [37:0] sum_d;
  logic signed [37:0] carry_d;
  logic signed [37:0] sum_e;
  logic signed [37:0] carry_e;
  logic signed [37:0] sum_f;
  logic signed [37:0] carry_f;
  logic signed [37:0] product_sum_5;
  logic signed [37:0] product_carry_5;
  logic signed [25:0] narrow_5;
  logic               narrow_over_5;
  logic               wide_over_5;

  logic signed [29:0] level_6;
  logic signed [25:0] narrow_6;
  logic               narrow_over_6;
  logic               wide_over_6;

  logic [3:0]         strobes_after_reset;
  logic               primed;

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

  // Take the widths locally. Delay the restart request with them, so that a
  // restart sees the widths of its own write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_restart <= 1'b0;
      local_narrow_width_m1 <= '0;
      local_wide_width_m1 <= '0;
    end else begin
      local_restart <= restart;
      local_narrow_width_m1 <= narrow_width_m1;
      local_wide_width_m1 <= wide_width_m1;
    end
  end

  // Hold a restart request until a strobe performs it
  assign restart_now = strobe_copy & (local_restart | restart_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= ~strobe_copy & (local_restart | restart_pending);
    end
  end

  // Take the sample and pick the narrow one leaving. A sample from before the
  // last restart leaves as zero, so the windows start at the restart.
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        delay_line[index] <= '0;
      end
      restart_count <= '0;
      narrow_leaving <= '0;
      wide_valid_1 <= 1'b0;
      wide_from_line_1 <= 1'b0;
      first_1 <= 1'b0;
    end else begin
      delay_line[0] <= sum;
      for (int index = 1; index < 16; index++) begin
        delay_line[index] <= delay_line[index-1];
      end
      if (restart_now) begin
        restart_count <= 9'd1;
      end else if (!restart_count[8]) begin
        restart_count <= restart_count + 9'd1;
      end
      if (!restart_now && restart_count > 9'(local_narrow_width_m1)) begin
        narrow_leaving <= delay_line[local_narrow_width_m1];
      end else begin
        narrow_leaving <= '0;
      end
      wide_valid_1 <= !restart_now && restart_count > 9'(local_wide_width_m1);
      wide_from_line_1 <= local_wide_width_m1 == 8'd0;
      first_1 <= restart_now;
    end
  end

  // Address the wide delay line. The read is one sample ahead of the write,
  // so the ports never share a word, and at a width of one it is skipped.
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_armed <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
      read_pointer <= write_pointer + 8'd1 - local_wide_width_m1;
      read_armed <= local_wide_width_m1 != 8'd0;
    end
  end

  ftrg_sram_delay u_wide_delay (
    .clk           (clk),
    .write_enable  (strobe_copy),
    .write_address (write_pointer),
    .write_data    ({10'd0, delay_line[0]}),
    .read_enable   (strobe_copy & read_armed),
    .read_address  (read_pointer),
    .read_data     (delay_read_data)
  );

  // Capture the delay line output with no logic in front, because DOUT
  // arrives late in the cycle
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_delta <= '0;
      wide_leaving_read <= '0;
      wide_valid_2 <= 1'b0;
      wide_from_line_2 <= 1'b0;
      first_2 <= 1'b0;
    end else begin
      narrow_delta <= 23'(delay_line[0]) - 23'(narrow_leaving);
      wide_leaving_read <= delay_read_data[21:0];
      wide_valid_2 <= wide_valid_1;
      wide_from_line_2 <= wide_from_line_1;
      first_2 <= first_1;
    end
  end

  // Select the wide sample leaving, the previous sample at a width of one
  always_comb begin
    if (!wide_valid_2) begin
      wide_leaving = '0;
    end else if (wide_from_line_2) begin
      wide_leaving = delay_line[2];
    end else begin
      wide_leaving = wide_leaving_read;
    end
  end

  // Add up the narrow window
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_3 <= '0;
      wide_delta <= '0;
      first_3 <= 1'b0;
    end else begin
      narrow_3 <= first_2 ? 26'(narrow_delta) : narrow_3 + 26'(narrow_delta);
      wide_delta <= 23'(delay_line[1]) - 23'(wide_leaving);
      first_3 <= first_2;
    end
  end

  // Add up the wide window
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      wide_4 <= '0;
      narrow_4 <= '0;
    end else begin
      wide_4 <= first_3 ? 30'(wide_delta) : wide_4 + 30'(wide_delta);
      narrow_4 <= narrow_3;
    end
  end

  // Reduce ratio x wide to carry-save form
  assign wide_extended = 38'(wide_4);

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      partial[bit_index] = ratio[bit_index] ? wide_extended <<< bit_index : 38'sd0;
    end
    sum_a = partial[0] ^ partial[1] ^ partial[2];
    carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) <<< 1;
    sum_b = partial[3] ^ partial[4] ^ partial[5];
    carry_b = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) <<< 1;
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) <<< 1;
    sum_d = carry_b ^ partial[6] ^ partial[7];
    carry_d = ((carry_b & partial[6]) | (carry_b & partial[7]) | (partial[6] & partial[7])) <<< 1;
    sum_e = sum_c ^ carry_c ^ sum_d;
    carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) <<< 1;
    sum_f = sum_e ^ carry_e ^ carry_d;
    carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) <<< 1;
  end

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum_5 <= '0;
      product_carry_5 <= '0;
      narrow_5 <= '0;
      narrow_over_5 <= 1'b0;
      wide_over_5 <= 1'b0;
    end else begin
      product_sum_5 <= sum_f;
      product_carry_5 <= carry_f;
      narrow_5 <= narrow_4;
      narrow_over_5 <= narrow_4 > $signed(s1_threshold);
      wide_over_5 <= wide_4 > $signed(s2_threshold);
    end
  end

  // Finish the product and drop the fraction
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_6 <= '0;
      narrow_6 <= '0;
      narrow_over_6 <= 1'b0;
      wide_over_6 <= 1'b0;
    end else begin
      level_6 <= 30'((product_sum_5 + product_carry_5) >>> 8);
      narrow_6 <= narrow_5;
      narrow_over_6 <= narrow_over_5;
      wide_over_6 <= wide_over_5;
    end
  end

  // Count the strobes that flush the stages cleared by the core reset. Those
  // stages hold no captured sample, so their flags are cleared.
  assign primed = strobes_after_reset == 4'(PIPELINE_DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes_after_reset <= '0;
    end else if (strobe_copy && !primed) begin
      strobes_after_reset <= strobes_after_reset + 4'd1;
    end
  end

  // Compare narrow with the level
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_like <= 1'b0;
      s2_like <= 1'b0;
    end else begin
      s1_like <= primed && 30'(narrow_6) >= level_6 && narrow_over_6;
      s2_like <= primed && 30'(narrow_6) < level_6 && wide_over_6;
    end
  end

  // Present the sample that the flags belong to
  assign sample = delay_line[6];

  // Number the samples on the outputs. The count starts PIPELINE_DEPTH below
  // zero, so the first captured sample arrives here as sample 0. The sample
  // that the peak finders take in the cycle of a timestamp write is numbered
  // one below the next, as the first of the new numbering.
  assign renumbered_timestamp = timestamp_value - 24'(PIPELINE_DEPTH + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 24'(-PIPELINE_DEPTH);
    end else if (timestamp_write) begin
      timestamp <= timestamp_value - 24'(PIPELINE_DEPTH);
    end else if (strobe_copy) begin
      timestamp <= timestamp + 24'd1;
    end
  end

  // Flag each toggle of timestamp bit 23 by counting, never by renumbering. A
  // sample taken in the cycle of a timestamp write is the first of the new
  // numbering, so the count goes on from its number.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_tick <= 1'b0;
    end else if (timestamp_write) begin
      age_tick <= strobe_copy && &renumbered_timestamp[22:0];
    end else begin
      age_tick <= strobe_copy && &timestamp[22:0];
    end
  end

endmodule
