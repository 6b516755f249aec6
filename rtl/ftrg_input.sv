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

  logic [511:0] data_captured;
  (* keep *) logic strobe_copy;
  logic [31:0] channel_mask;
  logic [15:0] pedestal [32];
  logic        strobe_clk;
  logic        mask_hit;
  logic        pedestal_hit;
  logic [31:0] read_value;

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

  // Decode the register bus
  assign mask_hit = bus_address == MASK_ADDRESS;
  assign pedestal_hit = bus_address[11:7] == PEDESTAL_PAGE;

  // Mask and pedestal registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_mask <= '0;
      for (int stream = 0; stream < 32; stream++) begin
        pedestal[stream] <= '0;
      end
    end else if (bus_write) begin
      if (mask_hit) begin
        channel_mask <= bus_write_data;
      end
      if (pedestal_hit) begin
        pedestal[bus_address[6:2]] <= bus_write_data[15:0];
      end
    end
  end

  // Return read data
  always_comb begin
    read_value = '0;
    if (mask_hit) begin
      read_value = channel_mask;
    end
    if (pedestal_hit) begin
      read_value = {16'd0, pedestal[bus_address[6:2]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= bus_read ? read_value : '0;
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
