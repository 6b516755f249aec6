// Lane reduction and record assembly

module ftrg_reduce #(
  parameter int  LANES       = 4,
  localparam int PAIRS       = LANES / 2,
  localparam int COUNT_WIDTH = (LANES == 2) ? 10 : 9
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              enable,
  input  logic                              scan_enable,
  input  logic                              search_end,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0] lane_match_count,
  input  logic [LANES-1:0]                  lane_best_valid,
  input  logic [LANES-1:0][23:0]            lane_best_area,
  input  logic [LANES-1:0][23:0]            lane_best_drift,
  input  logic [LANES-1:0][9:0]             lane_best_age,
  input  logic [LANES-1:0]                  lane_best_area_high,
  input  logic [LANES-1:0]                  lane_best_width_sat,
  input  logic [60:0]                       s2_record,
  input  logic                              s2_stale,
  input  logic                              previous_valid,
  input  logic [23:0]                       pileup_distance,
  input  logic                              ring_full,
  input  logic [10:0]                       mult_max,
  input  logic [23:0]                       pileup_window,
  input  logic                              overflow,
  output logic                              overflow_clear,
  output logic                              record_valid,
  output logic [127:0]                      record
);

  // Candidate layout: valid, width_sat, area_high, age[9:0], drift[23:0], area[23:0]
  localparam int VALID = 60;
  localparam int WIDTH_SAT = 59;
  localparam int AREA_HIGH = 58;

  logic gated_clk;

  logic [LANES-1:0][60:0]            lane_best;
  logic [60:0]                       search_s2;
  logic                              search_stale;
  logic                              search_ring_full;
  logic [10:0]                       search_mult_max;
  logic                              search_previous_valid;
  logic [23:0]                       search_distance;
  logic [23:0]                       search_window;

  logic                            pairs_valid;
  logic [PAIRS-1:0][COUNT_WIDTH:0] pair_count;
  logic [PAIRS-1:0][60:0]          pair_best;
  logic                            pileup_veto;

  logic        total_valid;
  logic [10:0] total_count;
  logic [60:0] total_best;

  logic        selected;
  logic [10:0] multiplicity;
  logic        mult_veto;
  logic        accept;

  // Prefer the larger area, then the younger entry
  function automatic logic [60:0] better(input logic [60:0] first, input logic [60:0] second);
    logic take_second;
    take_second = second[VALID] && (!first[VALID] || second[23:0] > first[23:0]
      || (second[23:0] == first[23:0] && second[57:48] < first[57:48]));
    return take_second ? second : first;
  endfunction

  ftrg_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Gather the lane results. They hold until the next search starts, several
  // enabled cycles after the search end.
  for (genvar lane = 0; lane < LANES; lane++) begin : gather
    assign lane_best[lane] = {lane_best_valid[lane], lane_best_width_sat[lane], lane_best_area_high[lane],
                              lane_best_age[lane], lane_best_drift[lane], lane_best_area[lane]};
  end

  // Take the S2, its flags and the pile-up operands
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_s2 <= '0;
      search_stale <= 1'b0;
      search_ring_full <= 1'b0;
      search_mult_max <= '0;
      search_previous_valid <= 1'b0;
      search_distance <= '0;
      search_window <= '0;
    end else if (search_end) begin
      search_s2 <= s2_record;
      search_stale <= s2_stale;
      search_ring_full <= ring_full;
      search_mult_max <= mult_max;
      search_previous_valid <= previous_valid;
      search_distance <= pileup_distance;
      search_window <= pileup_window;
    end
  end

  // Combine lane pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : combine
    logic [COUNT_WIDTH:0] count;
    logic [60:0]          best;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        best <= '0;
      end else begin
        count <= (COUNT_WIDTH + 1)'(lane_match_count[2 * pair])
          + (COUNT_WIDTH + 1)'(lane_match_count[2 * pair + 1]);
        best <= better(lane_best[2 * pair], lane_best[2 * pair + 1]);
      end
    end

    assign pair_count[pair] = count;
    assign pair_best[pair] = best;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_valid <= 1'b0;
    end else begin
      pairs_valid <= search_end;
    end
  end

  // Combine the two pairs
  if (PAIRS == 2) begin : two_pairs
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        total_valid <= 1'b0;
        total_count <= '0;
        total_best <= '0;
      end else begin
        total_valid <= pairs_valid;
        total_count <= 11'(pair_count[0]) + 11'(pair_count[1]);
        total_best <= better(pair_best[0], pair_best[1]);
      end
    end
  end else begin : one_pair
    assign total_valid = pairs_valid;
    assign total_count = pair_count[0];
    assign total_best = pair_best[0];
  end

  // Assemble the record
  assign pileup_veto = search_window != 24'd0 && search_previous_valid && search_distance < search_window;
  assign multiplicity = search_stale ? 11'd0 : total_count;
  assign selected = total_best[VALID] && !search_stale;
  assign mult_veto = multiplicity > search_mult_max;
  assign accept = multiplicity != 11'd0 && !mult_veto && !pileup_veto && !search_stale;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record <= '0;
    end else begin
      record_valid <= total_valid;
      if (total_valid) begin
        record[57:0] <= search_s2[57:0];
        record[81:58] <= selected ? total_best[47:24] : 24'd0;
        record[105:82] <= selected ? total_best[23:0] : 24'd0;
        record[116:106] <= multiplicity;
        record[117] <= accept;
        record[118] <= mult_veto;
        record[119] <= pileup_veto;
        record[120] <= search_stale;
        record[121] <= overflow;
        record[122] <= search_ring_full;
        record[125:123] <= search_s2[60:58];
        record[126] <= selected && total_best[AREA_HIGH];
        record[127] <= selected && total_best[WIDTH_SAT];
      end
    end
  end

  // Clear the overflow flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_clear <= 1'b0;
    end else begin
      overflow_clear <= enable && total_valid;
    end
  end

endmodule
