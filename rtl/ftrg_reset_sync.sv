// Reset synchronizer

module ftrg_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // Register assertion and release
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // Take the port in test mode
  assign rst_early_n = test_mode ? reset_in_n : second_stage;
  assign rst_n = test_mode ? reset_in_n : third_stage;

endmodule
