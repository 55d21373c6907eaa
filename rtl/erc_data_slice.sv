module erc_data_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bank_enable,
  input  logic        bank_write,
  input  logic [7:0]  bank_address,
  input  logic [1:0]  fill_way,
  input  logic [1:0]  way_select,
  input  logic        fill_capture,
  input  logic [63:0] fill_data,
  input  logic        response_source,
  input  logic        store_write,
  input  logic [2:0]  store_index,
  input  logic [6:0]  head_select,
  input  logic        output_load,
  input  logic        output_index,
  input  logic        output_source,
  input  logic        resp_valid,
  input  logic        resp_ready,
  output logic [63:0] resp_data
);

  logic [3:0][63:0] bank_read_words;
  logic [3:0][63:0] bank_write_words;
  logic             fill_clk;
  logic [63:0]      fill_buffer;
  logic [63:0]      way_data;
  logic [63:0]      response_data;
  logic [63:0]      store [7];
  logic [63:0]      head_data;
  logic [63:0]      output_data;
  logic [63:0]      output_register [2];
  logic             select;

  // fill buffer
  erc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_capture),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_buffer <= fill_data;
  end

  // data bank with the fill's read-merge-write
  for (genvar way = 0; way < 4; way++) begin : g_merge
    assign bank_write_words[way] = (fill_way == 2'(way)) ? fill_buffer : bank_read_words[way];
  end

  erc_data_ram u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_words),
    .read_data  (bank_read_words)
  );

  // way multiplexer, and-or form because it maps to fewer cells than an indexed select
  always_comb begin
    way_data = '0;
    for (int way = 0; way < 4; way++) begin
      way_data = way_data | (bank_read_words[way] & {64{way_select == 2'(way)}});
    end
  end

  always_ff @(posedge clk) begin
    response_data <= response_source ? fill_buffer : way_data;
  end

  // response storage

  for (genvar entry = 0; entry < 7; entry++) begin : g_store
    logic        enable;
    logic        gated_clk;
    logic [63:0] word;

    assign enable = store_write & (store_index == 3'(entry));

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= response_data;
    end

    assign store[entry] = word;
  end

  // storage head, selected by a one-hot register
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < 7; entry++) begin
      head_data = head_data | (store[entry] & {64{head_select[entry]}});
    end
  end

  // output registers
  assign output_data = output_source ? response_data : head_data;

  for (genvar index = 0; index < 2; index++) begin : g_output
    logic        enable;
    logic        gated_clk;
    logic [63:0] word;

    assign enable = output_load & (output_index == 1'(index));

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= output_data;
    end

    assign output_register[index] = word;
  end

  // one select flop a slice keeps the live ready local, and because each copy
  // toggles its own output, synthesis keeps all eight apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
    end else if (resp_valid & resp_ready) begin
      select <= !select;
    end
  end

  assign resp_data = output_register[select];

endmodule
