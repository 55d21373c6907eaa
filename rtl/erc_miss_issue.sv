module erc_miss_issue #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [5:0]  push_id,
  output logic [5:0]  head_id,
  input  logic [31:0] head_key,
  output logic        sent,
  output logic [5:0]  sent_id,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [31:0] miss_key,
  output logic [5:0]  miss_id
);

  localparam int INDEX_BITS = $clog2(MISS_ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(MISS_ENTRIES - 1);

  logic [MISS_ENTRIES-1:0][5:0] slot_id;
  logic [MISS_ENTRIES-1:0]      read_select;
  logic [INDEX_BITS-1:0]        write_index;
  logic                         write_phase;
  logic                         write_last;
  logic [INDEX_BITS-1:0]        read_index;
  logic                         read_phase;
  logic                         read_last;
  logic [INDEX_BITS-1:0]        read_index_next;
  logic                         read_phase_next;
  logic                         head_valid;
  logic                         request_valid;
  logic                         load;

  // issue fifo storage
  for (genvar slot = 0; slot < MISS_ENTRIES; slot++) begin : g_slot
    logic       enable;
    logic       slot_clk;
    logic [5:0] id;

    assign enable = push & (write_index == INDEX_BITS'(slot));

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id <= push_id;
    end

    assign slot_id[slot] = id;
    assign read_select[slot] = (read_index == INDEX_BITS'(slot));
  end

  // write pointer
  assign write_last = (write_index == LAST_INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_phase <= 1'b0;
    end else if (push) begin
      write_index <= write_last ? '0 : write_index + 1'b1;
      write_phase <= write_phase ^ write_last;
    end
  end

  // read pointer, advanced by the output register load
  assign read_last = (read_index == LAST_INDEX);
  assign read_index_next = read_last ? '0 : read_index + 1'b1;
  assign read_phase_next = read_phase ^ read_last;

  assign head_valid = (write_index != read_index) | (write_phase != read_phase);

  always_comb begin
    head_id = '0;
    for (int slot = 0; slot < MISS_ENTRIES; slot++) begin
      head_id = head_id | ({6{read_select[slot]}} & slot_id[slot]);
    end
  end

  // output register, the only logic on the live miss_ready
  assign load = head_valid & (!request_valid | miss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_index <= '0;
      read_phase <= 1'b0;
      miss_key <= '0;
      miss_id <= '0;
      sent <= 1'b0;
    end else begin
      request_valid <= head_valid | (request_valid & !miss_ready);
      if (load) begin
        read_index <= read_index_next;
        read_phase <= read_phase_next;
        miss_key <= head_key;
        miss_id <= head_id;
      end
      sent <= request_valid & miss_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_id <= miss_id;
  end

  assign miss_valid = request_valid & rst_n;

endmodule
