// Search lane

module ftrg_lane #(
  parameter int  BANKS       = 1,
  parameter int  FIRST_BANK  = 0,
  localparam int COUNT_WIDTH = (BANKS == 2) ? 10 : 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   scan_enable,
  input  logic                   start,
  input  logic [23:0]            s2_ts,
  input  logic [23:0]            s2_area,
  input  logic [23:0]            drift_min,
  input  logic [22:0]            drift_max,
  input  logic [9:0]             s1_width_min,
  input  logic [9:0]             s1_width_max,
  input  logic [23:0]            s1_area_min,
  input  logic [23:0]            s1_area_max,
  input  logic [7:0]             ratio_lo,
  input  logic [7:0]             ratio_hi,
  input  logic [9:0]             write_pointer,
  input  logic [10:0]            fill_count,
  input  logic                   phase,
  input  logic [BANKS-1:0]       port_busy,
  output logic [BANKS-1:0]       read_request,
  output logic [BANKS-1:0]       read_strobe,
  output logic [BANKS-1:0][7:0]  read_row,
  input  logic [BANKS-1:0][63:0] read_data,
  output logic                   read_taken,
  output logic                   finished,
  output logic [COUNT_WIDTH-1:0] match_count,
  output logic                   best_valid,
  output logic [23:0]            best_area,
  output logic [23:0]            best_drift,
  output logic [9:0]             best_age,
  output logic                   best_area_high,
  output logic                   best_width_sat
);

  logic gated_clk;

  logic                  running;
  logic [BANKS-1:0][9:0] bank_age;
  logic [BANKS-1:0]      turn;
  logic [BANKS-1:0]      taken;
  logic [BANKS-1:0]      bank_done;
  logic                  counts_done;
  logic                  finishing;
  logic [9:0]            current_age;

  logic       read_valid;
  logic [9:0] read_age;

  logic [BANKS-1:0][63:0] capture;
  logic                   capture_valid;
  logic [9:0]             capture_age;
  logic [63:0]            entry;

  logic        test_valid;
  logic [23:0] test_drift;
  logic [23:0] test_area;
  logic [9:0]  test_age;
  logic        test_area_high;
  logic        test_width_sat;
  logic        test_width_ok;
  logic        test_area_ok;
  logic [27:0] lo_low_part;
  logic [27:0] lo_high_part;
  logic [27:0] hi_low_part;
  logic [27:0] hi_high_part;
  logic [31:0] lo_product;
  logic [31:0] hi_product;

  logic        match_valid;
  logic [23:0] match_drift;
  logic [23:0] match_area;
  logic [9:0]  match_age;
  logic        match_area_high;
  logic        match_width_sat;
  logic        replace;

  // Multiply an area by four ratio bits
  function automatic logic [27:0] partial_product(input logic [23:0] area, input logic [3:0] ratio);
    logic [27:0] term0;
    logic [27:0] term1;
    logic [27:0] term2;
    logic [27:0] term3;
    term0 = ratio[0] ? {4'd0, area} : 28'd0;
    term1 = ratio[1] ? {3'd0, area, 1'b0} : 28'd0;
    term2 = ratio[2] ? {2'd0, area, 2'b0} : 28'd0;
    term3 = ratio[3] ? {1'd0, area, 3'b0} : 28'd0;
    return (term0 + term1) + (term2 + term3);
  endfunction

  ftrg_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Select the bank of this cycle
  if (BANKS == 2) begin : two_banks
    logic read_bank;
    logic capture_bank;

    assign turn = {phase, ~phase};
    assign current_age = phase ? bank_age[1] : bank_age[0];
    assign entry = capture_bank ? capture[1] : capture[0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_bank <= 1'b0;
        capture_bank <= 1'b0;
      end else begin
        read_bank <= phase;
        capture_bank <= read_bank;
      end
    end
  end else begin : one_bank
    assign turn = 1'b1;
    assign current_age = bank_age[0];
    assign entry = capture[0];
  end

  // Request reads
  assign read_request = turn & ~bank_done & {BANKS{running}};
  assign read_strobe = read_request & {BANKS{enable}};
  assign taken = read_request & ~port_busy;
  assign read_taken = |(read_strobe & ~port_busy);

  // Finish after the pipeline drains
  assign counts_done = &bank_done;
  assign finishing = running && counts_done && !read_valid && !capture_valid && !test_valid;

  // Step through each bank from its newest row. A ring write on the bank
  // counts as a port cycle, so the lane skips the oldest row, which the write
  // has replaced. A write in a held cycle is not counted.
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_state
    logic [7:0] row;
    logic [9:0] age;
    logic [8:0] port_count;
    logic [9:0] first_offset;

    assign first_offset = write_pointer - 10'(FIRST_BANK + bank + 1);
    assign bank_done[bank] = port_count[8];
    assign bank_age[bank] = age;
    assign read_row[bank] = row;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
        age <= '0;
        port_count <= '0;
      end else if (start) begin
        row <= first_offset[9:2];
        age <= {8'd0, first_offset[1:0]};
        port_count <= '0;
      end else begin
        if (read_request[bank]) begin
          port_count <= port_count + 9'd1;
        end
        if (taken[bank]) begin
          row <= row - 8'd1;
          age <= age + 10'd4;
        end
      end
    end
  end

  // Track the running search
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finishing) begin
      running <= 1'b0;
    end
  end

  // Mark reads of valid entries
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_age <= '0;
    end else begin
      read_valid <= |taken && {1'b0, current_age} < fill_count;
      read_age <= current_age;
    end
  end

  // Capture DOUT at the pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      capture_valid <= 1'b0;
      capture_age <= '0;
    end else begin
      capture <= read_data;
      capture_valid <= read_valid;
      capture_age <= read_age;
    end
  end

  // Test drift, width and area
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_drift <= '0;
      test_area <= '0;
      test_age <= '0;
      test_area_high <= 1'b0;
      test_width_sat <= 1'b0;
      test_width_ok <= 1'b0;
      test_area_ok <= 1'b0;
      lo_low_part <= '0;
      lo_high_part <= '0;
      hi_low_part <= '0;
      hi_high_part <= '0;
    end else begin
      test_valid <= capture_valid;
      test_drift <= s2_ts - entry[23:0];
      test_area <= entry[47:24];
      test_age <= capture_age;
      test_area_high <= entry[58];
      test_width_sat <= entry[60];
      test_width_ok <= entry[57:48] >= s1_width_min && entry[57:48] <= s1_width_max;
      test_area_ok <= entry[47:24] >= s1_area_min && entry[47:24] <= s1_area_max;
      lo_low_part <= partial_product(entry[47:24], ratio_lo[3:0]);
      lo_high_part <= partial_product(entry[47:24], ratio_lo[7:4]);
      hi_low_part <= partial_product(entry[47:24], ratio_hi[3:0]);
      hi_high_part <= partial_product(entry[47:24], ratio_hi[7:4]);
    end
  end

  // Apply window and ratio tests
  assign lo_product = {lo_high_part, 4'd0} + {4'd0, lo_low_part};
  assign hi_product = {hi_high_part, 4'd0} + {4'd0, hi_low_part};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_drift <= '0;
      match_area <= '0;
      match_age <= '0;
      match_area_high <= 1'b0;
      match_width_sat <= 1'b0;
    end else begin
      match_valid <= test_valid && test_width_ok && test_area_ok
        && test_drift >= drift_min && test_drift <= {1'b0, drift_max}
        && lo_product <= {8'd0, s2_area} && {8'd0, s2_area} <= hi_product;
      match_drift <= test_drift;
      match_area <= test_area;
      match_age <= test_age;
      match_area_high <= test_area_high;
      match_width_sat <= test_width_sat;
    end
  end

  // Count matches and keep the best
  assign replace = !best_valid || match_area > best_area
    || (match_area == best_area && match_age < best_age);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      match_count <= '0;
      best_valid <= 1'b0;
      best_area <= '0;
      best_drift <= '0;
      best_age <= '0;
      best_area_high <= 1'b0;
      best_width_sat <= 1'b0;
    end else if (start) begin
      finished <= 1'b0;
      match_count <= '0;
      best_valid <= 1'b0;
    end else begin
      if (finishing) begin
        finished <= 1'b1;
      end
      if (match_valid) begin
        match_count <= match_count + 1'b1;
      end
      if (match_valid && replace) begin
        best_valid <= 1'b1;
        best_area <= match_area;
        best_drift <= match_drift;
        best_age <= match_age;
        best_area_high <= match_area_high;
        best_width_sat <= match_width_sat;
      end
    end
  end

endmodule
