module erc_key_hash (
  input  logic [31:0] key,
  output logic [7:0]  set,
  output logic [43:0] index
);

  // top 11 bits of the golden-ratio product for row r, key bit i
  function automatic logic [10:0] row_constant(int row, int bit_index);
    logic [31:0] product;
    product = 32'h9E37_79B1 * 32'(32 * row + bit_index + 1);
    return 11'(product >> 21);
  endfunction

  assign set = key[31:24] ^ key[23:16] ^ key[15:8] ^ key[7:0];

  always_comb begin
    index = '0;
    for (int row = 0; row < 4; row++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (key[bit_index]) begin
          index[11*row +: 11] = index[11*row +: 11] ^ row_constant(row, bit_index);
        end
      end
    end
  end

endmodule
