// S1 ring control

module ftrg_ring #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            s1_valid,
  input  logic [63:0]     s1_record,
  input  logic [1:0]      s1_age,
  input  logic            age_tick,
  input  logic            timestamp_write,
  input  logic            lane_enable,
  input  logic [3:0]      read_strobe,
  input  logic [3:0][7:0] read_row,
  output logic [3:0]      bank_enable,
  output logic [3:0]      bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [63:0]     bank_write_data,
  output logic [9:0]      write_pointer,
  output logic [10:0]     fill_count
);

  logic        pending;
  logic        offered;
  logic        write_go;
  logic        overrun;
  logic [3:0]  write_bank;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic [1:0]  pending_age;
  logic [1:0]  offered_age;
  logic        counted;
  logic        expired;
  logic [10:0] written_since_tick;
  logic [10:0] fill_next;
  logic [10:0] since_next;

  assign offered = (s1_valid || pending) && !timestamp_write;

  // Schedule the write
  if (LANES == 2) begin : alternate
    // Each lane reads bank b in its enabled cycles while the phase equals
    // b[0], and the phase steps only in enabled cycles, so a hold pattern can
    // never starve one bank. This copy follows the lanes' phase from the same
    // enable. The registered write lands in the turn after the decision, whose
    // phase is already known, so it goes to the bank that is not read then.
    (* keep *) logic phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else if (lane_enable) begin
        phase <= ~phase;
      end
    end

    // Write at the latest one cycle late. Through a long hold the phase stays
    // on the bank's turn, and ring writes must not wait for ready_q. If the
    // hold ends in that cycle the write takes the port and the lane waits, as
    // with four lanes.
    assign write_go = offered && ((phase ^ lane_enable) != write_pointer[0] || pending);
  end else begin : direct
    // The write takes the bank in the next cycle and its lane waits
    assign write_go = offered;
  end

  // Hold one S1 until its bank is free. A timestamp write empties the ring,
  // so an S1 of the old numbering is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= offered && !write_go;
    end
  end

  // Age the held S1 with the toggles that pass while it waits
  assign offered_age = pending ? pending_age : s1_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_age <= '0;
    end else begin
      pending_age <= (age_tick && offered_age != 2'd2) ? offered_age + 2'd1 : offered_age;
    end
  end

  // Check that the buffer never overflows. Regions are at least two samples
  // apart and the buffer waits at most one cycle.
  assign overrun = s1_valid && pending;

  always @(posedge clk) begin
    assert (overrun !== 1'b1)
      else $error("ring write buffer overrun");
  end

  // Register the write for the bank ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_row <= '0;
      write_data <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_bank[bank] <= write_go && write_pointer[1:0] == 2'(bank);
      end
      if (write_go) begin
        write_row <= write_pointer[9:2];
      end
      if (s1_valid) begin
        write_data <= s1_record;
      end
    end
  end

  // Drive the bank ports
  for (genvar bank = 0; bank < 4; bank++) begin : port
    assign bank_write[bank] = write_bank[bank];
    assign bank_enable[bank] = write_bank[bank] || read_strobe[bank];
    assign bank_address[bank] = write_bank[bank] ? write_row : read_row[bank];
  end

  assign bank_write_data = write_data;

  // Count writes and age the entries. An S1 counts on the side of a toggle that
  // its first sample is on, so one whose region spans a toggle counts before it
  // and one that spans two is never valid, nor is any older entry.
  assign counted = write_go && offered_age == 2'd0;
  assign expired = write_go && offered_age == 2'd2;
  assign fill_next = (fill_count[10] || !write_go) ? fill_count : fill_count + 11'd1;
  assign since_next = (written_since_tick[10] || !counted) ? written_since_tick : written_since_tick + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fill_count <= '0;
      written_since_tick <= '0;
    end else begin
      if (write_go) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (timestamp_write || expired) begin
        fill_count <= '0;
        written_since_tick <= '0;
      end else if (age_tick) begin
        fill_count <= since_next;
        written_since_tick <= '0;
      end else begin
        fill_count <= fill_next;
        written_since_tick <= since_next;
      end
    end
  end

endmodule
