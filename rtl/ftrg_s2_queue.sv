// S2 queue

module ftrg_s2_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        offer_valid,
  input  logic [63:0] offer_record,
  input  logic [1:0]  offer_age,
  input  logic        pop_read,
  output logic        pop_grant,
  input  logic [23:0] timestamp,
  input  logic        age_tick,
  input  logic        timestamp_write,
  input  logic        overflow_clear,
  output logic        s2_ready,
  output logic [63:0] s2_record,
  output logic        s2_stale,
  output logic        previous_valid,
  output logic [23:0] pileup_distance,
  output logic [6:0]  level,
  output logic        s2_dropped,
  output logic        overflow
);

  logic [5:0]  head;
  logic [5:0]  tail;
  logic        write_now;
  logic        drop_now;
  logic        pop_now;
  logic [6:0]  level_up;
  logic [6:0]  level_down;
  logic [6:0]  level_next;
  logic        ram_enable;
  logic [5:0]  ram_address;
  logic [63:0] read_word;
  logic        read_done;
  logic        bad_pop;

  logic [6:0]  stale_count;
  logic [6:0]  queued_since_tick;
  logic [6:0]  since_next;
  logic        fresh_write;
  logic        aged_write;
  logic [7:0]  older;
  logic [7:0]  older_after_pop;
  logic [6:0]  stale_at_tick;
  logic        head_stale;
  logic [23:0] s2_age;
  logic        dequeued_since_write;
  logic [23:0] previous_ts;

  // Write before read
  assign write_now = offer_valid && !level[6];
  assign drop_now = offer_valid && level[6];
  assign pop_grant = !write_now;
  assign pop_now = pop_read && !write_now;
  assign level_up = level + 7'd1;
  assign level_down = level - 7'd1;
  assign level_next = write_now ? level_up : (pop_now ? level_down : level);
  assign ram_enable = write_now || pop_read;
  assign ram_address = write_now ? tail : head;

  ftrg_sram_queue u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (offer_record),
    .read_data  (read_word)
  );

  // Check that a pop finds an entry and a captured record. The case
  // comparison lets unknown values pass before the reset has settled.
  assign bad_pop = pop_now && (level == 7'd0 || read_done);

  always @(posedge clk) begin
    assert (bad_pop !== 1'b1)
      else $error("queue pop without an entry");
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      level <= '0;
    end else begin
      if (write_now) begin
        tail <= tail + 6'd1;
      end
      if (pop_now) begin
        head <= head + 6'd1;
      end
      level <= level_next;
    end
  end

  // Capture the dequeued record at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_record <= '0;
      read_done <= 1'b0;
      s2_ready <= 1'b0;
    end else begin
      s2_record <= read_word;
      read_done <= pop_now;
      if (pop_now) begin
        s2_ready <= 1'b0;
      end else if (read_done) begin
        s2_ready <= 1'b1;
      end
    end
  end

  // Count stale entries at the head. An S2 counts on the side of a toggle that
  // its first sample is on, and offer_age gives the toggles between that
  // sample and the queue write. Regions never overlap, so the first samples
  // rise along the queue and the stale entries stay at its head.
  //
  // At a toggle the entries queued before the previous one are the level less
  // the recent ones. A write and a pop never meet in one cycle and a write
  // adds to both counts, so only the pop is taken into account, and late, as a
  // choice between two differences.
  assign fresh_write = write_now && offer_age == 2'd0;
  assign aged_write = write_now && (offer_age[1] || (offer_age[0] && age_tick));
  assign since_next = (queued_since_tick[6] || !fresh_write) ? queued_since_tick : queued_since_tick + 7'd1;
  assign older = {1'b0, level} - {1'b0, queued_since_tick};
  assign older_after_pop = older - 8'd1;

  always_comb begin
    if (pop_now) begin
      stale_at_tick = older_after_pop[7] ? 7'd0 : older_after_pop[6:0];
    end else begin
      stale_at_tick = older[7] ? 7'd0 : older[6:0];
    end
  end

  // An S2 written with its first sample before the previous toggle is stale at
  // once, and so is every entry ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_count <= '0;
      queued_since_tick <= '0;
    end else if (timestamp_write || aged_write) begin
      stale_count <= level_next;
      queued_since_tick <= '0;
    end else if (age_tick) begin
      stale_count <= stale_at_tick;
      queued_since_tick <= '0;
    end else begin
      queued_since_tick <= since_next;
      if (pop_now && stale_count != 7'd0) begin
        stale_count <= stale_count - 7'd1;
      end
    end
  end

  // Update the stale flag of the dequeued S2 in every cycle, held or not,
  // until the next pop
  assign head_stale = stale_count != 7'd0 || timestamp_write || (age_tick && level > queued_since_tick);
  assign s2_age = timestamp - s2_record[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_stale <= 1'b0;
    end else if (pop_now) begin
      s2_stale <= head_stale;
    end else if (timestamp_write || (s2_ready && s2_age[23])) begin
      s2_stale <= 1'b1;
    end
  end

  // Keep the previous dequeued S2 for the pile-up test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeued_since_write <= 1'b0;
      previous_valid <= 1'b0;
      previous_ts <= '0;
    end else begin
      if (timestamp_write) begin
        dequeued_since_write <= 1'b0;
      end else if (pop_now) begin
        dequeued_since_write <= 1'b1;
      end
      if (pop_now) begin
        previous_valid <= dequeued_since_write && !timestamp_write;
        previous_ts <= s2_record[23:0];
      end else if (timestamp_write) begin
        previous_valid <= 1'b0;
      end
    end
  end

  // Subtract here, so that the reduction at the east edge takes a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pileup_distance <= '0;
    end else begin
      pileup_distance <= s2_record[23:0] - previous_ts;
    end
  end

  // Flag drops. The clear comes one cycle after the record took the flag, so
  // a drop in that cycle or the one before stays for the next record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_dropped <= 1'b0;
      overflow <= 1'b0;
    end else begin
      s2_dropped <= drop_now;
      if (overflow_clear) begin
        overflow <= drop_now || s2_dropped;
      end else if (drop_now) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
