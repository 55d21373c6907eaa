`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_EDGES = 16384;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  wire          lkp_ready, resp_valid, resp_hit, fill_ready, miss_valid, apb_pready, apb_pslverr;
  wire  [7:0]   resp_tag;
  wire  [511:0] resp_data;
  wire  [31:0]  miss_key;
  wire  [5:0]   miss_id;
  wire  [31:0]  apb_prdata;

  erc_slice dut (
    .lkp_valid   (1'b0),
    .lkp_ready   (lkp_ready),
    .lkp_key     (32'd0),
    .lkp_tag     (8'd0),
    .resp_valid  (resp_valid),
    .resp_ready  (1'b0),
    .resp_hit    (resp_hit),
    .resp_tag    (resp_tag),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_id     (6'd0),
    .resp_data   (resp_data),
    .fill_data   (512'd0),
    .miss_valid  (miss_valid),
    .miss_ready  (1'b0),
    .miss_key    (miss_key),
    .miss_id     (miss_id),
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift clocks, both 10 ns, pclk 2 ns behind
  always #5 clk = ~clk;
  initial begin
    #2;
    forever #5 pclk = ~pclk;
  end

  int edges;
  int finished = 0;

  initial begin
    if (!$value$plusargs("edges=%d", edges) || edges >= MAX_EDGES) begin
      $display("scan_shift_tb: +edges missing or above %0d", MAX_EDGES);
      $finish;
    end
    #(20.0 * edges + 1000.0);
    $display("scan_shift_tb: timed out");
    $finish;
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = (chain == 8) ? pclk : clk;
    int length;
    int parity;
    int count = 0;
    int known = -1;
    int checked = 0;
    int wrong = 0;
    logic [31:0] lfsr;
    logic [15:0] prefix;
    logic value;
    int run;
    logic history [MAX_EDGES];
    logic expected;

    // A short prefix with every transition, then runs of 8 to 64 equal bits. Each flop toggles only
    // where the pattern does, which keeps the gate-level run short.
    initial begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) length = 0;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), parity)) parity = 0;
      lfsr = 32'h1d87_2b41 ^ (32'h0101_0101 * (chain + 1));
      prefix = 16'b0101_0011_1010_1100;
      value = 1'b0;
      run = 0;
      for (int bit_index = 0; bit_index < MAX_EDGES; bit_index++) begin
        if (bit_index < 16) begin
          history[bit_index] = prefix[bit_index];
        end else begin
          if (run == 0) begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            run = 8 + lfsr[31:26];
            value = ~value;
          end
          history[bit_index] = value;
          run--;
        end
      end
      scan_in[chain] = history[0];
    end

    always @(posedge shift_clock) count <= count + 1;

    always @(negedge shift_clock) begin
      if (count <= edges) begin
        if (known < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) known = count;
        if (length > 0 && count >= length) begin
          expected = history[count - length] ^ parity[0];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (wrong < 4) $display("chain %0d: edge %0d scan_out %b, expected %b", chain, count, scan_out[chain], expected);
            wrong++;
          end
        end
        scan_in[chain] = history[count];
        if (count == edges) begin
          $display("chain %0d: known after %0d edges, %0d bits checked, %0d wrong", chain, known, checked, wrong);
          finished++;
          if (finished == CHAINS) begin
            $display("SHIFT DONE");
            $finish;
          end
        end
      end
    end
  end

endmodule
