module erc_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [6:0]  clear_address,
  input  logic [5:1]  stage_lookup,
  input  logic [5:1]  stage_fill_second,
  input  logic [31:0] l1_key,
  input  logic [7:0]  l1_set,
  input  logic [43:0] l5_index,
  input  logic        l4_mt_match,
  input  logic        admit,
  input  logic [5:0]  mt_free_id,
  input  logic        fill_served,
  input  logic        fill_admitted,
  input  logic [1:0]  fill_way,
  input  logic [5:0]  fill_entry,
  output logic [7:0]  l3_set,
  output logic [1:0]  l4_way,
  output logic [43:0] l3_victim_index,
  output logic        l3_victim_read,
  output logic        l3_fallback_capture,
  output logic [1:0]  l4_victim_source,
  output logic        l5_hit,
  output logic        l5_victim_invalid,
  output logic [1:0]  l5_victim_way,
  output logic        l5_victim_pending,
  output logic [5:0]  l5_victim_id
);

  localparam logic [1:0] STATE_PENDING = 2'b01;
  localparam logic [1:0] STATE_VALID = 2'b10;

  typedef struct packed {
    logic       hit;
    logic       pending_match;
    logic [1:0] match_way;
    logic       victim_invalid;
    logic [1:0] victim_way;
    logic       victim_pending;
    logic [5:0] victim_id;
  } result_t;

  function automatic logic [2:0] make_recent(logic [2:0] bits, logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  function automatic logic [1:0] least_recent(logic [2:0] bits);
    return bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  function automatic logic [1:0] lowest(logic [3:0] ways);
    return ways[0] ? 2'd0 : ways[1] ? 2'd1 : ways[2] ? 2'd2 : 2'd3;
  endfunction

  function automatic logic [3:0] empty_ways(logic [3:0][31:0] words);
    logic [3:0] result;
    for (int way = 0; way < 4; way++) begin
      result[way] = !(words[way][7:6] == STATE_PENDING || words[way][7:6] == STATE_VALID);
    end
    return result;
  endfunction

  function automatic logic [3:0][31:0] overlay(logic [3:0][31:0] words, logic enable, logic [1:0] way,
                                               logic [31:0] word);
    logic [3:0][31:0] result;
    result = words;
    if (enable) begin
      result[way] = word;
    end
    return result;
  endfunction

  function automatic logic [3:0] overlay_equal(logic [3:0] equal, logic enable, logic [1:0] way, logic value);
    logic [3:0] result;
    result = equal;
    if (enable) begin
      result[way] = value;
    end
    return result;
  endfunction

  function automatic logic [3:0][43:0] overlay_index(logic [3:0][43:0] indices, logic enable, logic [1:0] way,
                                                     logic [43:0] index);
    logic [3:0][43:0] result;
    result = indices;
    if (enable) begin
      result[way] = index;
    end
    return result;
  endfunction

  function automatic result_t decide(logic [3:0][31:0] words, logic [3:0] equal, logic [2:0] bits);
    result_t    result;
    logic [3:0] hit_ways;
    logic [3:0] pending_ways;
    logic [3:0] free_ways;
    for (int way = 0; way < 4; way++) begin
      hit_ways[way] = equal[way] && words[way][7:6] == STATE_VALID;
      pending_ways[way] = equal[way] && words[way][7:6] == STATE_PENDING;
    end
    free_ways = empty_ways(words);
    result.hit = |hit_ways;
    result.pending_match = |pending_ways;
    result.match_way = lowest(hit_ways | pending_ways);
    result.victim_invalid = |free_ways;
    result.victim_way = result.victim_invalid ? lowest(free_ways) : least_recent(bits);
    result.victim_pending = words[result.victim_way][7:6] == STATE_PENDING;
    result.victim_id = words[result.victim_way][5:0];
    return result;
  endfunction

  logic [7:0]       set2;
  logic [7:0]       set3;
  logic [7:0]       set4;
  logic [7:0]       set5;
  logic [23:0]      tag2;
  logic [23:0]      tag3;
  logic [23:0]      tag4;
  logic [23:0]      tag5;
  logic             same_last2;
  logic             same_52;
  logic             same_53;
  logic             same_43;
  logic             same_54;
  logic             tag_same_52;
  logic             tag_same_53;
  logic             tag_same_54;

  logic [3:0][63:0] way_read;
  logic [3:0][31:0] memory_word;
  logic [3:0][31:0] view2;
  logic [3:0][31:0] view3;
  logic [3:0][31:0] view4;
  logic [3:0][43:0] memory_index;
  logic [3:0][43:0] index_view2;
  logic [3:0][43:0] index_view3;
  logic [2:0]       recent [256];
  logic [2:0]       recent2;
  logic [2:0]       recent3;
  logic [2:0]       recent4;

  logic             last_valid;
  logic [1:0]       last_way;
  logic [31:0]      last_word;
  logic [43:0]      last_index;

  logic             lookup_unmatched5;
  logic             recent5;
  logic             fill_free5;
  logic             l5_miss;
  logic             fill_write;
  logic             commit_enable;
  logic [1:0]       commit_way;
  logic [31:0]      commit_word;
  logic             recent_commit;
  logic [1:0]       l5_match_way;

  logic [3:0]       equal2;
  logic [3:0]       equal3;
  logic [3:0]       match3;
  logic [3:0]       free3;
  logic [2:0]       guess_recent;
  logic [1:0]       guess_way;

  logic [3:0]       equal4;
  logic [3:0]       equal_written;
  logic [3:0][31:0] written4;
  logic [2:0]       recent4_final;
  result_t          result_plain;
  result_t          result_written;
  result_t          result_early;
  logic             decision_known;
  logic             decision_open;
  logic             same_key_45;
  logic             match4_final;
  logic             match4_next;
  logic             update_early;
  logic             update_written;

  logic             fallback_valid;
  logic [1:0]       fallback_way;

  // set and tag by stage
  always_ff @(posedge clk) begin
    set2 <= l1_set;
    set3 <= set2;
    set4 <= set3;
    set5 <= set4;
    tag2 <= l1_key[31:8];
    tag3 <= tag2;
    tag4 <= tag3;
    tag5 <= tag4;
  end

  assign l3_set = set3;

  // set and tag compares, registered one stage ahead of their use
  always_ff @(posedge clk) begin
    same_last2 <= set5 == l1_set;
    same_52 <= set4 == l1_set;
    same_53 <= set4 == set2;
    same_43 <= set3 == set2;
    same_54 <= same_43;
    tag_same_52 <= tag4 == l1_key[31:8];
    tag_same_53 <= tag4 == tag2;
    tag_same_54 <= tag4 == tag3;
  end

  // commit of the L5 operation, only its enable waits for D
  assign l5_miss = lookup_unmatched5 & !l5_hit;
  assign fill_write = fill_free5 & fill_admitted;
  assign commit_enable = fill_write | admit;
  assign commit_way = fill_free5 ? fill_way : l5_victim_way;
  assign commit_word = fill_free5 ? {tag5, STATE_VALID, fill_entry} : {tag5, STATE_PENDING, mt_free_id};
  assign recent_commit = recent5;

  // tag memories, one a way, sets 2k and 2k+1 in the halves of word k
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write_enable = clearing | (commit_enable & (commit_way == 2'(way)));
    assign write_address = clearing ? clear_address : set5[7:1];
    assign write_data = clearing ? 64'd0 : {commit_word, commit_word};
    assign write_mask = clearing ? {64{1'b1}} : {{32{set5[0]}}, {32{!set5[0]}}};

    erc_pair_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (stage_lookup[1]),
      .read_address  (l1_set[7:1]),
      .read_data     (way_read[way]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    assign memory_word[way] = set2[0] ? way_read[way][63:32] : way_read[way][31:0];

    // sketch indices of the key rebuilt from the word and the set, for the victim read
    erc_key_hash u_hash (
      .key   ({memory_word[way][31:8], set2 ^ memory_word[way][31:24] ^ memory_word[way][23:16] ^ memory_word[way][15:8]}),
      .set   (),
      .index (memory_index[way])
    );
  end

  // last tag write, missed by the read at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= commit_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_way <= commit_way;
    last_word <= commit_word;
    last_index <= l5_index;
  end

  // pseudo-LRU bits
  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (!rst_n) begin
        recent[set] <= 3'd0;
      end else if (recent_commit && set5 == 8'(set)) begin
        recent[set] <= make_recent(recent[set], l5_match_way);
      end
    end
  end

  // L2 view: memory word, the write of edge 1, then the live commit; a written word's key is the
  // committing operation's own, so its indices come from the pipeline
  assign view2 = overlay(memory_word, last_valid && same_last2, last_way, last_word);
  assign index_view2 = overlay_index(memory_index, last_valid && same_last2, last_way, last_index);
  assign recent2 = recent[set2];

  // tag compares of the view, kept with it through L4
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      equal2[way] = view2[way][31:8] == tag2;
    end
  end

  always_ff @(posedge clk) begin
    view3 <= commit_enable ? overlay(view2, same_52, commit_way, commit_word) : view2;
    index_view3 <= commit_enable ? overlay_index(index_view2, same_52, commit_way, l5_index) : index_view2;
    equal3 <= commit_enable ? overlay_equal(equal2, same_52, commit_way, tag_same_52) : equal2;
    recent3 <= (recent_commit && same_52) ? make_recent(recent2, l5_match_way) : recent2;
  end

  // L3 match way for the data banks
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match3[way] = equal3[way] && (view3[way][7:6] == STATE_PENDING || view3[way][7:6] == STATE_VALID);
    end
  end

  always_ff @(posedge clk) begin
    l4_way <= lowest(match3);
    view4 <= commit_enable ? overlay(view3, same_53, commit_way, commit_word) : view3;
    equal4 <= commit_enable ? overlay_equal(equal3, same_53, commit_way, tag_same_53) : equal3;
    recent4 <= (recent_commit && same_53) ? make_recent(recent3, l5_match_way) : recent3;
  end

  // L4 outcomes with the L5 commit left out or made
  assign same_key_45 = same_54 && tag_same_54;
  assign written4 = overlay(view4, same_54, commit_way, commit_word);
  assign equal_written = overlay_equal(equal4, same_54, commit_way, tag_same_54);
  assign recent4_final = (recent_commit && same_54) ? make_recent(recent4, l5_match_way) : recent4;
  assign result_plain = decide(view4, equal4, recent4_final);
  assign result_written = decide(written4, equal_written, recent4_final);

  // a served fill and an invalid victim are written regardless of D
  assign decision_known = fill_write | (l5_miss & l5_victim_invalid);
  assign decision_open = l5_miss & !l5_victim_invalid;
  assign result_early = decision_known ? result_written : result_plain;

  always_ff @(posedge clk) begin
    if (commit_enable) begin
      l5_hit <= result_written.hit;
      l5_match_way <= result_written.match_way;
      l5_victim_invalid <= result_written.victim_invalid;
      l5_victim_way <= result_written.victim_way;
      l5_victim_pending <= result_written.victim_pending;
      l5_victim_id <= result_written.victim_id;
    end else begin
      l5_hit <= result_plain.hit;
      l5_match_way <= result_plain.match_way;
      l5_victim_invalid <= result_plain.victim_invalid;
      l5_victim_way <= result_plain.victim_way;
      l5_victim_pending <= result_plain.victim_pending;
      l5_victim_id <= result_plain.victim_id;
    end
  end

  // L4 lookup's miss-table match after the L5 free; an L5 allocation of the same key only
  // takes an invalid way from the guess, which needs no counters, so it is left out
  assign match4_final = l4_mt_match & !(fill_free5 & same_key_45);

  // The L5 qualifiers are registered here from the L4 outcome rather than taken from the stage flops, which
  // sit far away with a large load. A key that equals the L5 key has its entry allocated or freed by the
  // L5 commit, so the L4 match after the commit is known from the key compare.
  assign match4_next = (l5_miss & same_key_45) | match4_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_unmatched5 <= 1'b0;
      recent5 <= 1'b0;
      fill_free5 <= 1'b0;
    end else begin
      lookup_unmatched5 <= stage_lookup[4] & !match4_next;
      recent5 <= stage_lookup[4] & (commit_enable ? (result_written.hit | result_written.pending_match)
                                                  : (result_plain.hit | result_plain.pending_match));
      fill_free5 <= stage_fill_second[4] & fill_served;
    end
  end

  // the way the L4 lookup makes most recent under either outcome of D
  assign update_early = result_early.hit | result_early.pending_match;
  assign update_written = result_written.hit | result_written.pending_match;

  // L3 victim guess with the known effects of the L5 and L4 operations in the same set
  always_comb begin
    free3 = empty_ways(view3);
    guess_recent = recent3;
    if (same_53) begin
      if (recent_commit) begin
        guess_recent = make_recent(guess_recent, l5_match_way);
      end
      if (l5_miss && l5_victim_invalid) begin
        free3[l5_victim_way] = 1'b0;
      end
    end
    if (same_43 && stage_lookup[4]) begin
      if (update_early || (decision_open && update_written)) begin
        guess_recent = make_recent(guess_recent, update_early ? result_early.match_way : result_written.match_way);
      end
      if (!result_early.hit && !match4_final && result_early.victim_invalid) begin
        free3[result_early.victim_way] = 1'b0;
      end
    end
    guess_way = (|free3) ? lowest(free3) : least_recent(guess_recent);
  end

  assign l3_victim_index = index_view3[guess_way];
  assign l3_victim_read = stage_lookup[3] & !(|free3);
  assign l3_fallback_capture = stage_lookup[3] & l5_miss & same_53;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback_valid <= 1'b0;
    end else begin
      fallback_valid <= l3_fallback_capture;
    end
  end

  always_ff @(posedge clk) begin
    fallback_way <= l5_victim_way;
  end

  // L4 victim counter source from the final victim way
  always_comb begin
    if (l5_miss && same_54 && l5_victim_way == result_early.victim_way) begin
      l4_victim_source = 2'd1;
    end else if (fallback_valid && fallback_way == result_early.victim_way) begin
      l4_victim_source = 2'd2;
    end else begin
      l4_victim_source = 2'd0;
    end
  end

endmodule
