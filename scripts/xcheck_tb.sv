`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.625;
  localparam real PCLK_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 1024;
  localparam int APB_RESET_CYCLES = 3;
  localparam int FABRIC_DELAY = 40;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         lkp_valid = 1'b0;
  logic [31:0]  lkp_key = '0;
  logic [7:0]   lkp_tag = '0;
  logic         resp_ready = 1'b1;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_id = '0;
  logic [511:0] fill_data = '0;
  logic         miss_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire          lkp_ready, resp_valid, resp_hit, fill_ready, miss_valid, apb_pready, apb_pslverr;
  wire  [7:0]   resp_tag;
  wire  [511:0] resp_data;
  wire  [31:0]  miss_key;
  wire  [5:0]   miss_id;
  wire  [31:0]  apb_prdata;
  wire  [8:0]   scan_out;

  erc_slice dut (
    .lkp_valid   (lkp_valid),
    .lkp_ready   (lkp_ready),
    .lkp_key     (lkp_key),
    .lkp_tag     (lkp_tag),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_hit    (resp_hit),
    .resp_tag    (resp_tag),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_id     (fill_id),
    .resp_data   (resp_data),
    .fill_data   (fill_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_key    (miss_key),
    .miss_id     (miss_id),
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // unknown control outputs, sampled mid-cycle once each reset has acted
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int unknowns = 0;
  int cycles = 0;

  task automatic report_unknown(string name, logic [8:0] value);
    if (unknowns < 20) $display("xcheck: %s is %b at %.3f ns, cycle %0d", name, value, $realtime, cycles);
    unknowns++;
    if (unknowns == 1000) begin
      $display("xcheck: stopped at 1000 unknown control outputs");
      $display("XCHECK FAIL");
      $finish;
    end
  endtask

  always @(negedge clk) begin
    cycles++;
    if (core_checked) begin
      if ($isunknown(lkp_ready)) report_unknown("lkp_ready", lkp_ready);
      if ($isunknown(resp_valid)) report_unknown("resp_valid", resp_valid);
      if ($isunknown(fill_ready)) report_unknown("fill_ready", fill_ready);
      if ($isunknown(miss_valid)) report_unknown("miss_valid", miss_valid);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
    if (apb_checked) begin
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // Both resets fall just after the start, each for exactly its minimum length. They assert
  // asynchronously, so every control output is checked from then on.
  int core_release_cycle;
  bit core_released = 1'b0;

  initial begin
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1;
    core_checked = 1'b1;
    apb_checked = 1'b1;
  end

  initial begin
    wait (!rst_n);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    core_release_cycle = cycles;
  end

  initial begin
    wait (!presetn);
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // fabric: takes every miss request and answers it FABRIC_DELAY cycles later
  logic [31:0] pending_key [$];
  logic [5:0]  pending_id [$];
  int          pending_cycle [$];
  int misses = 0;
  int fills = 0;
  int responses = 0;
  int hits = 0;
  bit stray_fill = 1'b0;

  always @(posedge clk) begin
    if (core_released && miss_valid === 1'b1 && miss_ready) begin
      pending_key.push_back(miss_key);
      pending_id.push_back(miss_id);
      pending_cycle.push_back(cycles);
      misses++;
    end
    if (core_released && resp_valid === 1'b1 && resp_ready) begin
      responses++;
      if (resp_hit === 1'b1) hits++;
    end
  end

  initial begin
    wait (core_released);
    forever begin
      @(posedge clk);
      if (fill_valid && fill_ready === 1'b1) begin
        fill_valid <= 1'b0;
        fills++;
        if (!stray_fill) begin
          void'(pending_key.pop_front());
          void'(pending_id.pop_front());
          void'(pending_cycle.pop_front());
        end
        stray_fill = 1'b0;
      end else if (!fill_valid && pending_key.size() && cycles - pending_cycle[0] >= FABRIC_DELAY) begin
        fill_valid <= 1'b1;
        fill_id <= pending_id[0];
        fill_data <= {16{pending_key[0]}};
      end
    end
  end

  // tile: a burst of lookups, one at a time until each is taken
  int lookups = 0;

  task automatic lookup(logic [31:0] key);
    @(negedge clk);
    lkp_valid = 1'b1;
    lkp_key = key;
    lkp_tag = 8'(lookups);
    @(posedge clk);
    while (lkp_ready !== 1'b1) @(posedge clk);
    lookups++;
    @(negedge clk);
    lkp_valid = 1'b0;
  endtask

  // APB master on pclk
  int apb_errors = 0;
  int apb_accesses = 0;
  logic [31:0] apb_read;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    apb_read = apb_prdata;
    if (apb_pslverr === 1'b1) apb_errors++;
    apb_accesses++;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] slice_id;
  logic [31:0] lookups_counted;
  int errors_expected;
  logic [31:0] expected_id;

  initial begin
    wait (core_released);
    repeat (8) @(posedge pclk);

    // during the clearing pass
    apb_access(1'b0, 12'h00C, 32'd0);
    apb_access(1'b0, 12'h000, 32'd0);
    slice_id = apb_read;
    apb_access(1'b1, 12'h008, 32'd6);
    apb_access(1'b0, 12'h100, 32'd0);
    errors_expected = 1;
    wait (lookups >= 12);
    apb_access(1'b0, 12'h020, 32'd0);
    lookups_counted = apb_read;
    apb_access(1'b1, 12'h00C, 32'd2);
    apb_access(1'b0, 12'h00D, 32'd0);
    errors_expected++;
  end

  int expected_responses;
  bit planned;

  initial begin
    wait (core_released);
    @(posedge clk);
    wait (lkp_ready === 1'b1);
    $display("xcheck: clearing pass ended %0d cycles after the release", cycles - core_release_cycle);

    // misses, one merge, then hits once the fills are in
    for (int key = 0; key < 6; key++) lookup(32'h0300_1000 + 32'(key * 32'h11));
    lookup(32'h0300_1000);
    wait (fills == 6);
    repeat (20) @(posedge clk);
    for (int key = 0; key < 6; key++) lookup(32'h0300_1000 + 32'(key * 32'h11));

    // a fill that answers nothing, then lookups while the response port stalls
    @(negedge clk);
    wait (fill_valid == 1'b0 && pending_key.size() == 0);
    stray_fill = 1'b1;
    fill_id = 6'd63;
    fill_valid = 1'b1;
    wait (fills == 7);
    fork
      begin
        repeat (3) begin
          @(negedge clk);
          resp_ready = 1'b0;
          repeat (5) @(negedge clk);
          resp_ready = 1'b1;
        end
      end
      begin
        for (int key = 0; key < 4; key++) lookup(32'h0300_1000 + 32'(key * 32'h11));
        lookup(32'h0500_0042);
      end
    join
    expected_responses = lookups;
    wait (responses == expected_responses && fills >= 8 && apb_accesses == 7);
    repeat (50) @(posedge clk);

    $display("xcheck: %0d cycles, %0d lookups, %0d responses (%0d hits), %0d misses, %0d fills, %0d APB accesses (%0d errors)",
             cycles, lookups, responses, hits, misses, fills, apb_accesses, apb_errors);
    $display("xcheck: SLICE_ID 0x%h, LOOKUPS %0d", slice_id, lookups_counted);
    if (!$value$plusargs("slice_id=%h", expected_id)) expected_id = 32'h4552_4301;
    planned = misses == 7 && hits == 10 && slice_id === expected_id && apb_errors == errors_expected;
    if (unknowns) $display("xcheck: %0d unknown control outputs", unknowns);
    if (!planned) $display("xcheck: the traffic did not run as planned");
    if (unknowns || !planned) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("xcheck: timed out with %0d lookups, %0d responses, %0d fills, %0d APB accesses",
             lookups, responses, fills, apb_accesses);
    if (unknowns) $display("xcheck: %0d unknown control outputs", unknowns);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
