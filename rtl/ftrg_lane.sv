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
  input  logic [BANKS-1:0]       port_busy,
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
  logic [BANKS-1:0]      port_wait;
  logic [BANKS-1:0]      read_request;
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

  logic        entry_valid;
  logic [63:0] entry;
  logic [9:0]  entry_age;

  logic        test_valid;
  logic [23:0] test_drift;
  logic [23:0] test_area;
  logic [9:0]  test_age;
  logic        test_area_high;
  logic        test_width_sat;
  logic        test_limits_ok;
  logic [31:0] lo_sum;
  logic [31:0] lo_carry;
  logic [31:0] hi_sum;
  logic [31:0] hi_carry;
  logic [63:0] lo_terms;
  logic [63:0] hi_terms;
  logic [33:0] lo_margin;
  logic [33:0] hi_margin;

  logic        match_valid;
  logic [23:0] match_drift;
  logic [23:0] match_area;
  logic [9:0]  match_age;
  logic        match_area_high;
  logic        match_width_sat;
  logic        replace;

  // Reduce area x ratio to a sum and a carry word, {carry, sum}. Every term is
  // positive and the product is below 2^32, so neither word loses a bit.
  function automatic logic [63:0] carry_save_product(input logic [23:0] area, input logic [7:0] ratio);
    logic [31:0] term [8];
    logic [31:0] sum_a;
    logic [31:0] carry_a;
    logic [31:0] sum_b;
    logic [31:0] carry_b;
    logic [31:0] sum_c;
    logic [31:0] carry_c;
    logic [31:0] sum_d;
    logic [31:0] carry_d;
    logic [31:0] sum_e;
    logic [31:0] carry_e;
    logic [31:0] sum_f;
    logic [31:0] carry_f;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      term[bit_index] = ratio[bit_index] ? 32'(area) << bit_index : 32'd0;
    end
    sum_a = term[0] ^ term[1] ^ term[2];
    carry_a = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    sum_b = term[3] ^ term[4] ^ term[5];
    carry_b = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d = carry_b ^ term[6] ^ term[7];
    carry_d = ((carry_b & term[6]) | (carry_b & term[7]) | (term[6] & term[7])) << 1;
    sum_e = sum_c ^ carry_c ^ sum_d;
    carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;
    sum_f = sum_e ^ carry_e ^ carry_d;
    carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;
    return {carry_f, sum_f};
  endfunction

  ftrg_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Select the bank of this cycle
  if (BANKS == 2) begin : two_banks
    // Bank b is read while the phase equals b[0]. The phase steps only in
    // enabled cycles, so the two banks share the enabled cycles whatever the
    // hold pattern. The ring keeps a copy of the phase and writes a bank in
    // its other turn. Only a write that ends a long hold can meet a read, and
    // then the lane waits.
    (* keep *) logic phase;
    logic read_bank;
    logic capture_bank;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else if (enable) begin
        phase <= ~phase;
      end
    end

    assign turn = {phase, ~phase};
    assign port_wait = port_busy;
    assign current_age = phase ? bank_age[1] : bank_age[0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_bank <= 1'b0;
        capture_bank <= 1'b0;
      end else begin
        read_bank <= phase;
        capture_bank <= read_bank;
      end
    end

    // Pick the captured word in a stage of its own, because the select drives
    // 64 multiplexers
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
        entry <= '0;
        entry_age <= '0;
      end else begin
        entry_valid <= capture_valid;
        entry <= capture_bank ? capture[1] : capture[0];
        entry_age <= capture_age;
      end
    end
  end else begin : one_bank
    assign turn = 1'b1;
    assign port_wait = port_busy;
    assign current_age = bank_age[0];
    assign entry_valid = capture_valid;
    assign entry = capture[0];
    assign entry_age = capture_age;
  end

  // Request reads
  assign read_request = turn & ~bank_done & {BANKS{running}};
  assign read_strobe = read_request & {BANKS{enable}};
  assign taken = read_request & ~port_wait;

  // Report each taken read to the search timer. This flop is not behind the
  // gate, so that it clears in a held cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= |(read_strobe & ~port_wait);
    end
  end

  // Finish after the pipeline drains
  assign counts_done = &bank_done;
  assign finishing = running && counts_done && !read_valid && !capture_valid && !entry_valid && !test_valid;

  // Step through each bank from its newest row. With four lanes a ring write
  // on the bank counts as a port cycle, so the lane skips the oldest row,
  // which the write has replaced. A write in a held cycle is not counted.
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

  // Test drift, width and area, and start both ratio products
  assign lo_terms = carry_save_product(entry[47:24], ratio_lo);
  assign hi_terms = carry_save_product(entry[47:24], ratio_hi);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_drift <= '0;
      test_area <= '0;
      test_age <= '0;
      test_area_high <= 1'b0;
      test_width_sat <= 1'b0;
      test_limits_ok <= 1'b0;
      lo_sum <= '0;
      lo_carry <= '0;
      hi_sum <= '0;
      hi_carry <= '0;
    end else begin
      test_valid <= entry_valid;
      test_drift <= s2_ts - entry[23:0];
      test_area <= entry[47:24];
      test_age <= entry_age;
      test_area_high <= entry[58];
      test_width_sat <= entry[60];
      test_limits_ok <= entry[57:48] >= s1_width_min && entry[57:48] <= s1_width_max
        && entry[47:24] >= s1_area_min && entry[47:24] <= s1_area_max;
      lo_sum <= lo_terms[31:0];
      lo_carry <= lo_terms[63:32];
      hi_sum <= hi_terms[31:0];
      hi_carry <= hi_terms[63:32];
    end
  end

  // Compare each product with the S2 area in one carry chain. The sign of the
  // 34-bit difference decides.
  assign lo_margin = {10'd0, s2_area} - {2'd0, lo_sum} - {2'd0, lo_carry};
  assign hi_margin = {2'd0, hi_sum} + {2'd0, hi_carry} - {10'd0, s2_area};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_drift <= '0;
      match_area <= '0;
      match_age <= '0;
      match_area_high <= 1'b0;
      match_width_sat <= 1'b0;
    end else begin
      match_valid <= test_valid && test_limits_ok
        && test_drift >= drift_min && test_drift <= {1'b0, drift_max}
        && !lo_margin[33] && !hi_margin[33];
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
