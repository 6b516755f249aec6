// Level and toggle synchronizer

module ftrg_sync #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // Resolve the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  // Add a stage for toggles
  if (STAGES == 3) begin : third
    logic third_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        third_stage <= RESET_VALUE;
      end else begin
        third_stage <= second_stage;
      end
    end

    assign q = third_stage;
  end else begin : direct
    assign q = second_stage;
  end

endmodule
