// Sample capture and pedestal subtract

module ftrg_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [511:0] smp_data,
  input  logic         smp_strobe,
  input  logic         bus_write,
  input  logic         bus_read,
  input  logic [11:2]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic [31:0]  read_data,
  output logic [543:0] difference,
  output logic         sample_tick
);

  localparam logic [11:2] MASK_ADDRESS = 10'h00A;
  localparam logic [11:7] PEDESTAL_PAGE = 5'b00010;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = 32 / GROUPS;

  logic [511:0] data_captured;
  (* keep *) logic strobe_copy;
  logic [31:0] channel_mask;
  logic [15:0] pedestal [32];
  logic        strobe_clk;
  logic        local_write;
  logic        local_read;
  logic [31:0] local_write_data;
  logic        mask_select;
  logic [31:0] pedestal_select;
  logic [GROUPS-1:0][15:0] group_value;
  logic [GROUPS-1:0][15:0] group_data;
  logic                    group_read;
  logic [15:0]             pedestal_value;

  // Capture the sample bus in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_captured <= '0;
      strobe_copy <= 1'b0;
      sample_tick <= 1'b0;
    end else begin
      data_captured <= smp_data;
      strobe_copy <= smp_strobe;
      sample_tick <= strobe_copy;
    end
  end

  // Register the bus, one select per register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_write <= 1'b0;
      local_read <= 1'b0;
      local_write_data <= '0;
      mask_select <= 1'b0;
      pedestal_select <= '0;
    end else begin
      local_write <= bus_write;
      local_read <= bus_read;
      local_write_data <= bus_write_data;
      mask_select <= bus_address == MASK_ADDRESS;
      for (int stream = 0; stream < 32; stream++) begin
        pedestal_select[stream] <= bus_address == {PEDESTAL_PAGE, 5'(stream)};
      end
    end
  end

  // Mask and pedestal registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_mask <= '0;
      for (int stream = 0; stream < 32; stream++) begin
        pedestal[stream] <= '0;
      end
    end else if (local_write) begin
      if (mask_select) begin
        channel_mask <= local_write_data;
      end
      for (int stream = 0; stream < 32; stream++) begin
        if (pedestal_select[stream]) begin
          pedestal[stream] <= local_write_data[15:0];
        end
      end
    end
  end

  // Gather each group of eight streams first. The pedestals span the whole
  // column, so one OR across all 32 would not fit in a cycle. The selects
  // hold for the whole access, because the bus address does.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_value[group] = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        group_value[group] = group_value[group]
          | (pedestal[group * GROUP_SIZE + member] & {16{pedestal_select[group * GROUP_SIZE + member]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_data <= '0;
      group_read <= 1'b0;
    end else begin
      group_data <= group_value;
      group_read <= local_read;
    end
  end

  // Return read data
  always_comb begin
    pedestal_value = '0;
    for (int group = 0; group < GROUPS; group++) begin
      pedestal_value = pedestal_value | group_data[group];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (group_read) begin
      read_data <= {16'd0, pedestal_value} | (mask_select ? channel_mask : 32'd0);
    end else begin
      read_data <= '0;
    end
  end

  // Subtract pedestals, then apply the mask
  ftrg_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (strobe_copy),
    .scan_enable (scan_enable),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      for (int stream = 0; stream < 32; stream++) begin
        if (channel_mask[stream]) begin
          difference[17*stream +: 17] <= '0;
        end else begin
          difference[17*stream +: 17] <= {1'b0, data_captured[16*stream +: 16]} - {1'b0, pedestal[stream]};
        end
      end
    end
  end

endmodule
