module erc_sketch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [6:0]  clear_address,
  input  logic [5:1]  stage_lookup,
  input  logic [5:1]  stage_halve,
  input  logic [43:0] l1_index,
  input  logic [43:0] l3_victim_index,
  input  logic        l3_victim_read,
  input  logic        l3_fallback_capture,
  input  logic [1:0]  l4_victim_source,
  input  logic        admit,
  output logic [43:0] l5_index,
  output logic [3:0]  l5_candidate_estimate,
  output logic [15:0] l5_victim_counts
);

  localparam logic [1:0] SOURCE_PATH = 2'd1;
  localparam logic [1:0] SOURCE_FALLBACK = 2'd2;

  // a counter shifted by its owed halvings, four or more clear it
  function automatic logic [3:0] settle(logic [3:0] count, logic [2:0] owed);
    return owed[2] ? 4'd0 : count >> owed[1:0];
  endfunction

  function automatic logic [3:0] bump(logic [3:0] count);
    return (count == 4'd15) ? count : count + 4'd1;
  endfunction

  // Owed counts saturate at 7 rather than 4, so that one halving can be taken back, because the victim read
  // in L4 sees the owed counts after its own lookup's halving at edge 3.
  function automatic logic [2:0] owe_more(logic [2:0] owed);
    return (owed == 3'd7) ? owed : owed + 3'd1;
  endfunction

  // older halving, then the L4 lookup's increment, then the L4 halving, then the L3 increment
  function automatic logic [3:0][3:0] advance_two(
    logic [3:0][3:0]  counts,
    logic [3:0][10:0] index,
    logic             halve_first,
    logic             count_second,
    logic [3:0][10:0] index_second,
    logic             halve_second,
    logic [3:0][10:0] index_third
  );
    logic [3:0][3:0] result;
    for (int row = 0; row < 4; row++) begin
      result[row] = counts[row];
      if (halve_first) begin
        result[row] = result[row] >> 1;
      end
      if (count_second && index[row] == index_second[row]) begin
        result[row] = bump(result[row]);
      end
      if (halve_second) begin
        result[row] = result[row] >> 1;
      end
      if (index[row] == index_third[row]) begin
        result[row] = bump(result[row]);
      end
    end
    return result;
  endfunction

  // older halving, then the L4 lookup's increment
  function automatic logic [3:0][3:0] advance_one(
    logic [3:0][3:0]  counts,
    logic [3:0][10:0] index,
    logic             halve_first,
    logic [3:0][10:0] index_second
  );
    logic [3:0][3:0] result;
    for (int row = 0; row < 4; row++) begin
      result[row] = counts[row];
      if (halve_first) begin
        result[row] = result[row] >> 1;
      end
      if (index[row] == index_second[row]) begin
        result[row] = bump(result[row]);
      end
    end
    return result;
  endfunction

  logic [3:0][10:0] index1;
  logic [3:0][10:0] index2;
  logic [3:0][10:0] index3;
  logic [3:0][10:0] index4;
  logic [3:0][10:0] index5;

  logic [3:0][63:0] candidate_read;
  logic [3:0][63:0] victim_read;
  logic [2:0]       owed [4][128];
  logic [3:0][2:0]  candidate_owed;
  logic [3:0][2:0]  victim_owed;
  logic [3:0][2:0]  victim_shift;

  logic             last_valid;
  logic [3:0][6:0]  last_address;
  logic [3:0][63:0] last_word;

  logic [3:0][63:0] candidate_word2;
  logic [3:0][2:0]  candidate_owed2;
  logic [3:0][63:0] candidate_word3;
  logic [3:0][2:0]  candidate_owed3;
  logic [3:0][63:0] write_word;
  logic [2:0]       write_owed;
  logic [3:0][3:0]  candidate_count3;
  logic [3:0][3:0]  candidate_count4;
  logic [3:0][3:0]  candidate_count5;
  logic [3:0]       candidate_minimum;

  logic [3:0][10:0] victim_index3;
  logic [3:0][10:0] victim_index4;
  logic [3:0][3:0]  own_count;
  logic [3:0][3:0]  fallback_count;
  logic [3:0][10:0] fallback_index;
  logic [3:0][3:0]  victim_count5;
  logic [3:0][10:0] victim_index5;

  logic [3:0][3:0]  fallback_from_candidate;
  logic [3:0][3:0]  fallback_from_victim;
  logic [3:0][3:0]  path_from_candidate;
  logic [3:0][3:0]  path_from_victim;

  assign index1 = l1_index;

  // indices by stage
  always_ff @(posedge clk) begin
    index2 <= index1;
    index3 <= index2;
    index4 <= index3;
    index5 <= index4;
  end

  assign l5_index = index5;
  assign victim_index3 = l3_victim_index;

  // candidate and victim copies of each row, every increment writes both
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    assign write_enable = clearing | stage_lookup[3];
    assign write_address = clearing ? clear_address : index3[row][10:4];
    assign write_data = clearing ? 64'd0 : write_word[row];

    erc_pair_ram u_candidate (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (stage_lookup[1]),
      .read_address  (index1[row][10:4]),
      .read_data     (candidate_read[row]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    ({64{1'b1}})
    );

    erc_pair_ram u_victim (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (l3_victim_read),
      .read_address  (victim_index3[row][10:4]),
      .read_data     (victim_read[row]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    ({64{1'b1}})
    );

    assign candidate_owed[row] = owed[row][index2[row][10:4]];
    assign victim_owed[row] = owed[row][victim_index4[row][10:4]];
  end

  // owed halvings, raised by a halving lookup and cleared by the words it writes
  assign write_owed = {2'b00, stage_halve[3]};

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int address = 0; address < 128; address++) begin
        if (!rst_n) begin
          owed[row][address] <= 3'd0;
        end else if (stage_lookup[3] && index3[row][10:4] == 7'(address)) begin
          owed[row][address] <= write_owed;
        end else if (stage_halve[3]) begin
          owed[row][address] <= owe_more(owed[row][address]);
        end
      end
    end
  end

  // last write, for the reads that missed it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= stage_lookup[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      last_address[row] <= index3[row][10:4];
    end
    last_word <= write_word;
  end

  // L2 candidate forwarding: the write of edge 1, then the write or halving of edge 2
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      candidate_word2[row] = candidate_read[row];
      candidate_owed2[row] = candidate_owed[row];
      if (last_valid && last_address[row] == index2[row][10:4]) begin
        candidate_word2[row] = last_word[row];
      end
      if (stage_lookup[3] && index3[row][10:4] == index2[row][10:4]) begin
        candidate_word2[row] = write_word[row];
        candidate_owed2[row] = write_owed;
      end else if (stage_halve[3]) begin
        candidate_owed2[row] = owe_more(candidate_owed[row]);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_word3 <= candidate_word2;
    candidate_owed3 <= candidate_owed2;
  end

  // L3 normalize and increment
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int counter = 0; counter < 16; counter++) begin
        write_word[row][4*counter +: 4] = settle(candidate_word3[row][4*counter +: 4], candidate_owed3[row]);
      end
      candidate_count3[row] = bump(write_word[row][4*index3[row][3:0] +: 4]);

      // the bumped counter goes in through constant slices, because Yosys writes out a variable slice write
      // as a select that starts below bit 0, which Verilator reads as zero
      for (int counter = 0; counter < 16; counter++) begin
        if (index3[row][3:0] == 4'(counter)) begin
          write_word[row][4*counter +: 4] = candidate_count3[row];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_count4 <= candidate_count3;
    candidate_count5 <= candidate_count4;
  end

  // candidate estimate
  always_comb begin
    candidate_minimum = candidate_count4[0];
    for (int row = 1; row < 4; row++) begin
      if (candidate_count4[row] < candidate_minimum) begin
        candidate_minimum = candidate_count4[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    l5_candidate_estimate <= candidate_minimum;
  end

  always_ff @(posedge clk) begin
    victim_index4 <= victim_index3;
  end

  // L4 own read; the memory returns the word before this lookup's write, so a shared word is taken from it.
  // Every other word's owed count is read after this lookup's halving, which is taken back.
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      victim_shift[row] = victim_owed[row] - 3'(stage_halve[4]);
      own_count[row] = settle(victim_read[row][4*victim_index4[row][3:0] +: 4], victim_shift[row]);
      if (last_valid && last_address[row] == victim_index4[row][10:4]) begin
        own_count[row] = last_word[row][4*victim_index4[row][3:0] +: 4];
      end
    end
  end

  // fall-back from the L5 decision, captured for the L3 lookup
  assign fallback_from_candidate = advance_two(candidate_count5, index5, stage_halve[5], stage_lookup[4], index4,
                                               stage_halve[4], index3);
  assign fallback_from_victim = advance_two(victim_count5, victim_index5, stage_halve[5], stage_lookup[4], index4,
                                            stage_halve[4], index3);

  always_ff @(posedge clk) begin
    if (l3_fallback_capture) begin
      fallback_count <= admit ? fallback_from_candidate : fallback_from_victim;
      fallback_index <= admit ? index5 : victim_index5;
    end
  end

  // D path from the L5 decision for the L4 lookup
  assign path_from_candidate = advance_one(candidate_count5, index5, stage_halve[5], index4);
  assign path_from_victim = advance_one(victim_count5, victim_index5, stage_halve[5], index4);

  always_ff @(posedge clk) begin
    if (l4_victim_source == SOURCE_PATH) begin
      victim_count5 <= admit ? path_from_candidate : path_from_victim;
      victim_index5 <= admit ? index5 : victim_index5;
    end else if (l4_victim_source == SOURCE_FALLBACK) begin
      victim_count5 <= fallback_count;
      victim_index5 <= fallback_index;
    end else begin
      victim_count5 <= own_count;
      victim_index5 <= victim_index4;
    end
  end

  assign l5_victim_counts = victim_count5;

endmodule
