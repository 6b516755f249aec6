// APB slave and bridge request side

module ftrg_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        rst_n_port,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request_toggle,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  output logic        apb_reset_level,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_read_data,
  input  logic        core_reset_level
);

  logic core_level_synced;
  logic core_level_seen;
  logic acknowledge_synced;
  logic pending;
  logic toggles_agree;
  logic start;
  logic reject;
  logic launch;
  logic abort;
  logic done;

  // Synchronize the core reset level and the acknowledge
  ftrg_sync #(
    .STAGES (2)
  ) u_core_level_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_level),
    .q     (core_level_synced)
  );

  assign core_level_seen = test_mode ? ~rst_n_port : core_level_synced;

  ftrg_sync #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  // Report the APB reset to the core
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_reset_level <= 1'b1;
    end else begin
      apb_reset_level <= 1'b0;
    end
  end

  // Decide on the access phase. A new access waits for the reset level to
  // clear, so the core sees the release before the first request.
  assign toggles_agree = request_toggle == acknowledge_synced;
  assign start = psel && penable && !pending && !pready && !apb_reset_level;
  assign reject = start && core_level_seen;
  assign launch = start && !core_level_seen && toggles_agree;
  assign abort = pending && core_level_seen;
  assign done = pending && !core_level_seen && toggles_agree;

  // Hand the access to the core
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (launch) begin
        request_toggle <= !request_toggle;
      end
      pending <= launch || (pending && !abort && !done);
    end
  end

  // Hold the request while the toggles differ. These flops carry no reset
  // because the core samples them only after the toggle has crossed.
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_write_data <= pwdata;
    end
  end

  // Drive the response
  always_ff @(posedge pclk) begin
    if (!rst_early_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= reject || abort || done;
      pslverr <= reject || abort;
      prdata <= done ? response_read_data : '0;
    end
  end

endmodule
