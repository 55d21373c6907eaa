module erc_resp_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [7:0] push_tag,
  input  logic       push_hit,
  output logic       store_write,
  output logic [2:0] store_index,
  output logic [6:0] head_select,
  output logic       output_load,
  output logic       output_index,
  output logic       output_source,
  output logic       resp_valid,
  input  logic       resp_ready,
  output logic       resp_hit,
  output logic [7:0] resp_tag,
  output logic       credit_return
);

  logic [1:0] write_count;
  logic [1:0] read_count;
  logic       read_previous;
  logic [6:0] head;
  logic [2:0] tail;
  logic [2:0] stored;
  logic [2:0] stored_next;
  logic       outputs_full;
  logic       storage_empty;
  logic       head_advance;
  logic [8:0] push_sideband;
  logic [8:0] store [7];
  logic [8:0] head_sideband;
  logic [8:0] output_sideband;
  logic [8:0] output_register [2];

  // output stage state
  assign outputs_full = (write_count[0] == read_count[0]) & (write_count[1] != read_count[1]);

  assign output_load = !outputs_full & (!storage_empty | push);
  assign output_source = storage_empty;
  assign output_index = write_count[0];
  assign store_write = push & (outputs_full | !storage_empty);
  assign store_index = tail;
  assign head_select = head;
  assign head_advance = output_load & !storage_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 2'd0;
    end else if (output_load) begin
      write_count <= write_count + 2'd1;
    end
  end

  // storage pointers, seven entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 3'd0;
    end else if (store_write) begin
      tail <= (tail == 3'd6) ? 3'd0 : tail + 3'd1;
    end
  end

  // the head is one-hot, so that the slices select it without a decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 7'd1;
    end else if (head_advance) begin
      head <= {head[5:0], head[6]};
    end
  end

  // stored count, with its empty flag registered because it selects every output register's input
  always_comb begin
    stored_next = stored;
    if (store_write & !head_advance) begin
      stored_next = stored + 3'd1;
    end else if (head_advance & !store_write) begin
      stored_next = stored - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 3'd0;
      storage_empty <= 1'b1;
    end else begin
      stored <= stored_next;
      storage_empty <= stored_next == 3'd0;
    end
  end

  // the storage never overflows because every response holds a credit
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_write & !head_advance & (stored == 3'd7)));
    end
  end

  // read count, the only flops here that see the live ready
  assign resp_valid = (write_count != read_count) & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 2'd0;
    end else if (resp_valid & resp_ready) begin
      read_count <= read_count + 2'd1;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_previous <= 1'b0;
    end else begin
      read_previous <= read_count[0];
    end
  end

  assign credit_return = read_count[0] ^ read_previous;

  // tag and hit storage
  assign push_sideband = {push_hit, push_tag};

  for (genvar entry = 0; entry < 7; entry++) begin : g_store
    logic       enable;
    logic       gated_clk;
    logic [8:0] word;

    assign enable = store_write & (tail == 3'(entry));

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_sideband;
    end

    assign store[entry] = word;
  end

  always_comb begin
    head_sideband = '0;
    for (int entry = 0; entry < 7; entry++) begin
      head_sideband = head_sideband | (store[entry] & {9{head[entry]}});
    end
  end

  // tag and hit output registers
  assign output_sideband = storage_empty ? push_sideband : head_sideband;

  for (genvar index = 0; index < 2; index++) begin : g_output
    logic       enable;
    logic       gated_clk;
    logic [8:0] word;

    assign enable = output_load & (write_count[0] == 1'(index));

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= output_sideband;
    end

    assign output_register[index] = word;
  end

  assign {resp_hit, resp_tag} = output_register[read_count[0]];

endmodule
