module erc_apb_bridge (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_sync_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  logic [1:0]  pclk_settle;
  logic        core_ready;
  logic        acknowledge_sync;
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        ready;
  logic        error;
  logic        access;
  logic        begin_transfer;
  logic        refuse;
  logic        finish;

  logic [1:0]  clk_settle;
  logic        request_sync;
  logic        armed;
  logic        start;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        error_hold;

  // pclk side: crossings in
  erc_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (rst_sync_n),
    .q     (core_ready)
  );

  erc_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // pclk side: transfer control
  // a new access waits until both synchronizers hold live values after presetn,
  // and a request dropped when the core enters reset is refused on the next cycle
  assign access = apb_psel & apb_penable & !ready & !request & pclk_settle[1];
  assign begin_transfer = access & core_ready & !acknowledge_sync;
  assign refuse = access & !core_ready;
  assign finish = request & core_ready & acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pclk_settle <= 2'b00;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      pclk_settle <= {pclk_settle[0], 1'b1};
      request <= begin_transfer | (request & core_ready & !acknowledge_sync);
      ready <= refuse | finish;
      error <= refuse | (finish & error_hold);
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      apb_prdata <= '0;
    end else if (finish) begin
      apb_prdata <= read_hold;
    end else begin
      apb_prdata <= '0;
    end
  end

  // pclk side: transfer held for the core
  // no reset here, because the core may be capturing these words when presetn asserts
  always_ff @(posedge pclk) begin
    if (begin_transfer) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr;
      held_write_data <= apb_pwdata;
    end
  end

  // response ports are forced low at once when presetn asserts
  assign apb_pready = ready & presetn_sync;
  assign apb_pslverr = error & presetn_sync;

  // core side: request crossing
  erc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (request),
    .q     (request_sync)
  );

  // core side: handshake
  // armed only once the synchronizer shows a live low request after the core reset,
  // so a request already high at the release is never performed
  assign start = request_sync & armed;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clk_settle <= 2'b00;
      armed <= 1'b0;
      reg_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      clk_settle <= {clk_settle[0], 1'b1};
      reg_valid <= start;
      if (start) begin
        armed <= 1'b0;
      end else if (!request_sync && clk_settle[1]) begin
        armed <= 1'b1;
      end
      if (reg_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // core side: transfer capture
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
    end else if (start) begin
      reg_write <= held_write;
      reg_address <= held_address;
      reg_write_data <= held_write_data;
    end
  end

  // core side: response hold
  // no reset here, because the pclk side may be capturing these words when rst_n asserts
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      read_hold <= reg_read_data;
      error_hold <= reg_error;
    end
  end

endmodule
