module erc_regfile #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_error,
  input  logic        clearing,
  input  logic        event_lookup,
  input  logic        event_hit,
  input  logic        event_merge,
  input  logic        event_miss,
  input  logic        event_admission,
  input  logic        event_fill,
  input  logic        event_fill_error,
  input  logic        event_halving,
  output logic [15:0] halve_period
);

  localparam logic [31:0] SLICE_ID = 32'h4552_4301;

  logic            aligned;
  logic            control_block;
  logic            statistics_block;
  logic [2:0]      word;
  logic            control_word;
  logic            write_strobe;
  logic            write_period;
  logic            write_status;
  logic            period_enable;
  logic            period_clk;
  logic            fill_error;
  logic            fill_error_clear;
  logic            fill_error_enable;
  logic            fill_error_clk;
  logic [7:0]      events;
  logic [7:0]      counter_clear;
  logic [7:0][31:0] counter;

  // address decode
  assign aligned = (reg_address[1:0] == 2'b00);
  assign control_block = aligned & (reg_address[11:5] == 7'd0);
  assign statistics_block = aligned & (reg_address[11:5] == 7'd1);
  assign word = reg_address[4:2];
  assign control_word = (word == 3'd0) | (word == 3'd2) | (word == 3'd3) | (word == 3'd4);
  assign reg_error = !(statistics_block | (control_block & control_word));

  // read data
  always_comb begin
    reg_read_data = '0;
    if (statistics_block) begin
      reg_read_data = counter[word];
    end else if (control_block) begin
      case (word)
        3'd0: reg_read_data = SLICE_ID;
        3'd2: reg_read_data = {16'd0, halve_period};
        3'd3: reg_read_data = {30'd0, fill_error, clearing};
        3'd4: reg_read_data = 32'(MISS_ENTRIES);
        default: reg_read_data = '0;
      endcase
    end
  end

  // write strobes
  assign write_strobe = reg_valid & reg_write;
  assign write_period = write_strobe & control_block & (word == 3'd2);
  assign write_status = write_strobe & control_block & (word == 3'd3);

  // halve period
  assign period_enable = write_period | !rst_n;

  erc_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (period_enable),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (!rst_n) begin
      halve_period <= '0;
    end else begin
      halve_period <= reg_write_data[15:0];
    end
  end

  // sticky fill error, a clearing write wins over a discard in the same cycle
  assign fill_error_clear = write_status & reg_write_data[1];
  assign fill_error_enable = event_fill_error | fill_error_clear | !rst_n;

  erc_clock_gate u_fill_error_gate (
    .clk         (clk),
    .enable      (fill_error_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_error_clk)
  );

  always_ff @(posedge fill_error_clk) begin
    if (!rst_n) begin
      fill_error <= 1'b0;
    end else begin
      fill_error <= !fill_error_clear;
    end
  end

  // statistics counters
  assign events = {event_halving, event_fill_error, event_fill, event_admission,
                   event_miss, event_merge, event_hit, event_lookup};

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic        enable;
    logic        gated_clk;
    logic [31:0] count;

    assign counter_clear[index] = write_strobe & statistics_block & (word == index);
    assign enable = events[index] | counter_clear[index] | !rst_n;

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_clear[index]) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

endmodule
