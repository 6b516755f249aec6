// Stream adder tree

module ftrg_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         smp_strobe,
  input  logic [543:0] difference,
  output logic [21:0]  sum
);

  (* keep *) logic strobe_copy;
  logic              strobe_clk;
  logic signed [16:0] stream_value [32];
  logic signed [18:0] quad_sum [8];
  logic signed [20:0] half_sum [2];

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

  // Split the streams
  always_comb begin
    for (int stream = 0; stream < 32; stream++) begin
      stream_value[stream] = difference[17*stream +: 17];
    end
  end

  // Add streams in fours
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 8; group++) begin
        quad_sum[group] <= '0;
      end
    end else begin
      for (int group = 0; group < 8; group++) begin
        quad_sum[group] <= (19'(stream_value[4*group]) + 19'(stream_value[4*group+1]))
                         + (19'(stream_value[4*group+2]) + 19'(stream_value[4*group+3]));
      end
    end
  end

  // Add groups in fours
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum[0] <= '0;
      half_sum[1] <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        half_sum[half] <= (21'(quad_sum[4*half]) + 21'(quad_sum[4*half+1]))
                        + (21'(quad_sum[4*half+2]) + 21'(quad_sum[4*half+3]));
      end
    end
  end

  // Add the halves
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= 22'(half_sum[0]) + 22'(half_sum[1]);
    end
  end

endmodule
