module erc_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lkp_valid,
  output logic        lkp_ready,
  input  logic [31:0] lkp_key,
  input  logic [7:0]  lkp_tag,
  input  logic        fill_valid,
  output logic        fill_ready,
  output logic        fill_capture,
  output logic        fill_new,
  input  logic [15:0] halve_period,
  output logic        clearing,
  output logic [6:0]  clear_address,
  output logic [5:1]  stage_lookup,
  output logic [5:1]  stage_fill_first,
  output logic [5:1]  stage_fill_second,
  output logic [5:1]  stage_replay,
  output logic [5:1]  stage_halve,
  output logic [31:0] l1_key,
  output logic [7:0]  l1_set,
  output logic [43:0] l1_index,
  output logic [31:0] l5_key,
  output logic [7:0]  l5_lkp_tag,
  output logic        l4_mt_match,
  output logic        l5_miss,
  output logic        l5_merge,
  output logic [5:0]  l5_merge_id,
  input  logic        l5_hit,
  input  logic        admit,
  input  logic        mt_match,
  input  logic [5:0]  mt_match_id,
  input  logic [5:0]  mt_free_id,
  input  logic [6:0]  mt_free_count,
  input  logic        fill_served,
  input  logic [31:0] fill_key,
  input  logic [5:0]  fill_entry,
  input  logic        fill_admitted,
  input  logic [7:0]  fill_head_tag,
  input  logic [8:0]  fill_length,
  output logic        fill_complete,
  output logic        replay_advance,
  input  logic [7:0]  replay_tag,
  output logic        bank_enable,
  output logic        bank_write,
  output logic        push,
  output logic [7:0]  push_tag,
  output logic        push_hit,
  output logic        response_source,
  input  logic        credit_return,
  output logic        event_lookup,
  output logic        event_hit,
  output logic        event_merge,
  output logic        event_miss,
  output logic        event_admission,
  output logic        event_fill,
  output logic        event_fill_error,
  output logic        event_halving
);

  localparam logic [3:0] CREDITS = 4'd9;

  typedef struct packed {
    logic       valid;
    logic [5:0] id;
  } match_t;

  // the L5 commit applied to a registered miss-table match
  function automatic match_t forward(match_t match, logic [31:0] key, logic allocate, logic [31:0] allocate_key,
                                     logic [5:0] allocate_id, logic free, logic [5:0] free_id);
    match_t result;
    result = match;
    if (allocate && key == allocate_key) begin
      result.valid = 1'b1;
      result.id = allocate_id;
    end else if (free && match.id == free_id) begin
      result.valid = 1'b0;
    end
    return result;
  endfunction

  logic        lkp_ready_q;
  logic        fill_ready_q;
  logic        lookup_transfer;
  logic        fill_transfer;
  logic        lookup_idle;
  logic        fill_busy;
  logic        fill_done;
  logic        fill_take;

  logic        request_valid;
  logic [31:0] request_key;
  logic [7:0]  request_tag;
  logic        l1_fill_first;
  logic        l1_fill_second;
  logic        l1_replay;
  logic        l1_special;
  logic        lookup_waiting;

  logic        next_replay;
  logic        next_special;
  logic        replay_wanted;
  logic [7:0]  replay_remaining;
  logic        register_free;
  logic        miss_room;
  logic        lkp_ready_next;

  logic [3:0]  credits;
  logic [1:0]  returns;
  logic [3:0]  available;
  logic [3:0]  after_fill;
  logic [3:0]  after_replay;
  logic [3:0]  in_flight;

  logic [15:0] lookup_count;
  logic [15:0] count_next;
  logic        halve_now;

  logic [31:0] key2;
  logic [31:0] key3;
  logic [31:0] key4;
  logic [7:0]  tag2;
  logic [7:0]  tag3;
  logic [7:0]  tag4;
  match_t      match1;
  match_t      match2;
  match_t      match3;
  match_t      match4;
  match_t      match5;

  // handshakes, forced low while the core reset is asserted
  assign lkp_ready = lkp_ready_q & rst_n;
  assign fill_ready = fill_ready_q & rst_n;
  assign fill_capture = fill_ready_q;
  assign lookup_transfer = lkp_valid & lkp_ready_q;
  assign fill_transfer = fill_valid & fill_ready_q;

  // clearing pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
    end else if (clearing) begin
      clearing <= clear_address != 7'd127;
      clear_address <= clear_address + 7'd1;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_transfer | (request_valid & l1_special);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_transfer) begin
      request_key <= lkp_key;
      request_tag <= lkp_tag;
    end
  end

  // L1 slot kind
  assign l1_special = l1_fill_first | l1_fill_second | l1_replay;

  assign stage_lookup[1] = request_valid & !l1_special;
  assign stage_fill_first[1] = l1_fill_first;
  assign stage_fill_second[1] = l1_fill_second;
  assign stage_replay[1] = l1_replay;

  // credits returned this cycle are usable this cycle
  assign returns = 2'(credit_return) + 2'(stage_lookup[5] & !l5_hit) + 2'(stage_fill_second[5] & !fill_served)
                 + 2'(lookup_idle);
  assign available = credits + 4'(returns);

  // fill sequence ends when its last response slot leaves L5
  assign fill_done = (stage_fill_second[5] & (!fill_served | fill_length < 9'd2))
                   | (stage_replay[5] & replay_remaining == 8'd0 & stage_replay[4:1] == 4'd0);
  assign fill_take = !fill_ready_q & !(fill_busy & !fill_done) & !clearing & available != 4'd0;
  assign after_fill = available - 4'(fill_take);

  // replays, first one in the cycle after F2's L5
  // A lookup that waits in the request register goes ahead of the next replay, so that it is
  // performed within two cycles of its transfer and register accesses meet it in transfer order.
  assign lookup_waiting = request_valid & l1_special;
  assign replay_wanted = (fill_complete & fill_length > 9'd1) | replay_remaining != 8'd0;
  assign next_replay = replay_wanted & after_fill != 4'd0 & !lookup_waiting;
  assign after_replay = after_fill - 4'(next_replay);
  assign next_special = fill_new | l1_fill_first | next_replay;

  // lkp_ready: the request register empties, a credit is left, every lookup in flight can allocate
  assign register_free = !next_special | (!lkp_ready_q & (!request_valid | !l1_special));
  assign miss_room = mt_free_count >= 7'(in_flight) + 7'(lkp_ready_q) + 7'd1;
  assign lkp_ready_next = register_free & miss_room & after_replay != 4'd0 & !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ready_q <= 1'b0;
      fill_ready_q <= 1'b0;
      lookup_idle <= 1'b0;
      fill_new <= 1'b0;
      fill_busy <= 1'b0;
      l1_fill_first <= 1'b0;
      l1_fill_second <= 1'b0;
      l1_replay <= 1'b0;
      replay_remaining <= 8'd0;
      credits <= CREDITS;
      in_flight <= 4'd0;
    end else begin
      lkp_ready_q <= lkp_ready_next;
      fill_ready_q <= (fill_ready_q & !fill_valid) | fill_take;
      lookup_idle <= lkp_ready_q & !lkp_valid;
      fill_new <= fill_transfer;
      fill_busy <= (fill_busy & !fill_done) | fill_transfer;
      l1_fill_first <= fill_new;
      l1_fill_second <= l1_fill_first;
      l1_replay <= next_replay;
      if (fill_complete) begin
        replay_remaining <= 8'(fill_length - 9'd1) - 8'(next_replay);
      end else begin
        replay_remaining <= replay_remaining - 8'(next_replay);
      end
      credits <= after_replay - 4'(lkp_ready_next);
      in_flight <= in_flight + 4'(lookup_transfer) - 4'(stage_lookup[5]);
    end
  end

  // lookup count and halving flag, in L1 operation order
  assign count_next = (lookup_count == 16'hFFFF) ? lookup_count : lookup_count + 16'd1;
  assign halve_now = halve_period != 16'd0 && count_next >= halve_period;
  assign stage_halve[1] = stage_lookup[1] & halve_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count <= 16'd0;
    end else if (stage_lookup[1]) begin
      lookup_count <= halve_now ? 16'd0 : count_next;
    end
  end

  // L1 key and hashes
  assign l1_key = (l1_fill_first | l1_fill_second) ? fill_key : request_key;

  erc_key_hash u_hash (
    .key   (l1_key),
    .set   (l1_set),
    .index (l1_index)
  );

  // slot kinds by stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_lookup[5:2] <= 4'd0;
      stage_fill_first[5:2] <= 4'd0;
      stage_fill_second[5:2] <= 4'd0;
      stage_replay[5:2] <= 4'd0;
      stage_halve[5:2] <= 4'd0;
    end else begin
      stage_lookup[5:2] <= stage_lookup[4:1];
      stage_fill_first[5:2] <= stage_fill_first[4:1];
      stage_fill_second[5:2] <= stage_fill_second[4:1];
      stage_replay[5:2] <= stage_replay[4:1];
      stage_halve[5:2] <= stage_halve[4:1];
    end
  end

  // keys and lookup tags by stage
  always_ff @(posedge clk) begin
    key2 <= l1_key;
    key3 <= key2;
    key4 <= key3;
    l5_key <= key4;
    tag2 <= request_tag;
    tag3 <= tag2;
    tag4 <= tag3;
    l5_lkp_tag <= tag4;
  end

  // miss-table match, with each commit applied as it happens
  assign match1.valid = mt_match;
  assign match1.id = mt_match_id;

  always_ff @(posedge clk) begin
    match2 <= forward(match1, l1_key, l5_miss, l5_key, mt_free_id, fill_complete, fill_entry);
    match3 <= forward(match2, key2, l5_miss, l5_key, mt_free_id, fill_complete, fill_entry);
    match4 <= forward(match3, key3, l5_miss, l5_key, mt_free_id, fill_complete, fill_entry);
    match5 <= forward(match4, key4, l5_miss, l5_key, mt_free_id, fill_complete, fill_entry);
  end

  assign l4_mt_match = match4.valid;

  // L5 outcome
  assign l5_miss = stage_lookup[5] & !l5_hit & !match5.valid;
  assign l5_merge = stage_lookup[5] & !l5_hit & match5.valid;
  assign l5_merge_id = match5.id;
  assign fill_complete = stage_fill_second[5] & fill_served;
  assign replay_advance = stage_replay[5];

  // data banks in L3
  assign bank_write = stage_fill_second[3] & fill_served & fill_admitted;
  assign bank_enable = stage_lookup[3] | stage_fill_first[3] | bank_write;

  // responses from L5
  assign push = (stage_lookup[5] & l5_hit) | fill_complete | stage_replay[5];
  assign push_hit = stage_lookup[5];

  // the response data register takes the fill buffer in L4 for F2 and replays, which hold it until their L5
  assign response_source = !stage_lookup[4];

  always_comb begin
    if (stage_lookup[5]) begin
      push_tag = l5_lkp_tag;
    end else if (stage_fill_second[5]) begin
      push_tag = fill_head_tag;
    end else begin
      push_tag = replay_tag;
    end
  end

  // events in operation order
  assign event_lookup = stage_lookup[5];
  assign event_hit = stage_lookup[5] & l5_hit;
  assign event_merge = l5_merge;
  assign event_miss = l5_miss;
  assign event_admission = admit;
  assign event_fill = fill_complete;
  assign event_fill_error = stage_fill_second[5] & !fill_served;
  assign event_halving = stage_halve[5];

  // no transfer is lost to a full pipeline
  // the checks start after a reset edge, because the synchronized reset holds its power-up value until the
  // first clk edge and the first edge sees flops that no reset has set
  // and a lookup that has waited one cycle never meets a replay in L1
  logic reset_seen;
  logic lookup_waited;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    lookup_waited <= rst_n & lookup_waiting;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(lookup_transfer && request_valid && l1_special));
      assert (!(next_replay && (fill_new || l1_fill_first)));
      assert (!(fill_transfer && fill_busy));
      assert (!(lookup_waited && l1_replay));
    end
  end

endmodule
