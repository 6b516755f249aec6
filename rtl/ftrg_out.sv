// Event-builder port

module ftrg_out #(
  parameter int  LANES = 4,
  localparam int PAIRS = LANES / 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_early_n,
  input  logic             eb_ready,
  input  logic             record_valid,
  input  logic [127:0]     record,
  output logic [PAIRS-1:0] lane_enable,
  output logic             search_enable,
  output logic             reduce_enable,
  output logic             eb_valid,
  output logic [127:0]     eb_record
);

  (* keep *) logic search_ready_q;
  (* keep *) logic reduce_ready_q;
  (* keep *) logic out_ready_q;

  logic send;

  // Register a copy per lane pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : lane_copy
    (* keep *) logic ready_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= eb_ready;
      end
    end

    assign lane_enable[pair] = ready_q;
  end

  // Register the unit copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_ready_q <= 1'b0;
      reduce_ready_q <= 1'b0;
      out_ready_q <= 1'b0;
    end else begin
      search_ready_q <= eb_ready;
      reduce_ready_q <= eb_ready;
      out_ready_q <= eb_ready;
    end
  end

  assign search_enable = search_ready_q;
  assign reduce_enable = reduce_ready_q;

  // Send each waiting record once. These flops take the early reset as a
  // synchronous clear, so the port never changes between edges.
  assign send = out_ready_q & record_valid;

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      eb_valid <= 1'b0;
      eb_record <= '0;
    end else begin
      eb_valid <= send;
      eb_record <= send ? record : 128'd0;
    end
  end

endmodule
