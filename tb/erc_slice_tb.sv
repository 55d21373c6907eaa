`timescale 1ns/1ps

class erc_bench_tools;

  bit fixed;
  bit [31:0] state;
  int unsigned key_serial;

  function new();
    fixed = 0;
    state = 32'h2545_F491;
    build_masks();
  endfunction

  function bit [31:0] random32();
    if (fixed) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    end
    return $urandom;
  endfunction

  function int random_range(int low, int high);
    bit [31:0] span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function bit [31:0] mix32(bit [31:0] value);
    bit [31:0] x;
    x = value;
    x ^= x >> 16;
    x = x * 32'h85EB_CA6B;
    x ^= x >> 13;
    x = x * 32'hC2B2_AE35;
    x ^= x >> 16;
    return x;
  endfunction

  function bit [511:0] row_data(bit [31:0] key);
    bit [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = mix32(key ^ (32'h9E37_79B9 * (i + 1)));
    return data;
  endfunction

  function bit [511:0] junk_data();
    bit [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = random32();
    return data;
  endfunction

  function bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] value);
    bit [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  function bit [31:0] data_crc(bit [511:0] data);
    bit [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++)
      c = crc_byte(c, data[8 * i +: 8]);
    return ~c;
  endfunction

  function bit [31:0] line_crc(bit [31:0] crc, string line);
    bit [31:0] c;
    c = crc;
    for (int i = 0; i < line.len(); i++)
      c = crc_byte(c, line[i]);
    return crc_byte(c, 8'h0A);
  endfunction

  function bit [31:0] fresh_key(bit [7:0] set_index);
    bit [31:0] scrambled;
    key_serial++;
    scrambled = key_serial * 32'h0019_660D ^ 32'h00A5_C35A;
    return erc_ref_model_pkg::key_in_set(scrambled[23:0], set_index);
  endfunction

  // a key in the given set whose counters meet no key of avoid, except partner in row
  function bit [31:0] find_key(erc_ref_model_pkg::erc_ref_model model, bit [7:0] set_index, int row, bit [31:0] partner,
                               bit [31:0] avoid [$], bit unused_counters);
    bit [10:0] partner_index;
    partner_index = row >= 0 ? model.index_of(row, partner) : 0;
    for (int attempt = 0; attempt < 40000; attempt++) begin
      bit [31:0] candidate;
      bit good;
      candidate = fresh_key(set_index);
      good = 1;
      if (row >= 0 && model.index_of(row, candidate) != partner_index)
        good = 0;
      for (int r = 0; good && unused_counters && r < erc_ref_model_pkg::ROWS; r++)
        if (model.counter(r, candidate) != 0)
          good = 0;
      for (int i = 0; good && i < avoid.size(); i++)
        for (int r = 0; r < erc_ref_model_pkg::ROWS; r++)
          if (!(r == row && avoid[i] == partner) && model.index_of(r, candidate) == model.index_of(r, avoid[i]))
            good = 0;
      if (good)
        return candidate;
    end
    return 0;
  endfunction

  // the key mapping is linear over GF(2), so a key with given set and index bits is solved for, not searched
  // (output bits 0 to 7 are the set, then 11 bits for each sketch row)
  bit [31:0] output_mask [52];
  bit [31:0] wanted_mask [$];
  bit wanted_value [$];

  function void build_masks();
    for (int j = 0; j < 32; j++) begin
      for (int b = 0; b < 8; b++)
        output_mask[b][j] = (j % 8 == b);
      for (int r = 0; r < erc_ref_model_pkg::ROWS; r++) begin
        bit [10:0] constant;
        constant = erc_ref_model_pkg::hash_constant(r, j);
        for (int b = 0; b < 11; b++)
          output_mask[8 + 11 * r + b][j] = constant[b];
      end
    end
  endfunction

  function void want_none();
    wanted_mask.delete();
    wanted_value.delete();
  endfunction

  function void want_set_bits(int low, int count, bit [7:0] value);
    for (int b = low; b < low + count; b++) begin
      wanted_mask.push_back(output_mask[b]);
      wanted_value.push_back(value[b]);
    end
  endfunction

  function void want_index_bits(int row, int low, int count, bit [10:0] value);
    for (int b = low; b < low + count; b++) begin
      wanted_mask.push_back(output_mask[8 + 11 * row + b]);
      wanted_value.push_back(value[b]);
    end
  endfunction

  // a random key with every wanted bit, or 0 when the bits contradict
  function bit solve_key(output bit [31:0] key);
    bit [32:0] rows [$];
    int pivots [$];
    bit [31:0] free_bits;
    int rank;
    foreach (wanted_mask[i])
      rows.push_back({wanted_value[i], wanted_mask[i]});
    rank = 0;
    for (int j = 0; j < 32 && rank < rows.size(); j++) begin
      int found;
      bit [32:0] swap;
      found = -1;
      for (int i = rank; i < rows.size() && found < 0; i++)
        if (rows[i][j])
          found = i;
      if (found < 0)
        continue;
      swap = rows[rank];
      rows[rank] = rows[found];
      rows[found] = swap;
      for (int i = 0; i < rows.size(); i++)
        if (i != rank && rows[i][j])
          rows[i] ^= rows[rank];
      pivots.push_back(j);
      rank++;
    end
    key = 0;
    for (int i = rank; i < rows.size(); i++)
      if (rows[i][32])
        return 0;
    free_bits = '1;
    foreach (pivots[i])
      free_bits[pivots[i]] = 0;
    key = random32() & free_bits;
    for (int i = 0; i < rank; i++)
      key[pivots[i]] = rows[i][32] ^ (^(rows[i][31:0] & free_bits & key));
    return 1;
  endfunction

endclass

module erc_slice_tb;

  import erc_ref_model_pkg::*;

  // clocks and resets
  real period_ns;
  real pclk_offset_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // lookup, response and fill
  logic lkp_valid;
  logic lkp_ready;
  logic [31:0] lkp_key;
  logic [7:0] lkp_tag;
  logic resp_valid;
  logic resp_ready;
  logic resp_hit;
  logic [7:0] resp_tag;
  logic [511:0] resp_data;
  logic fill_valid;
  logic fill_ready;
  logic [5:0] fill_id;
  logic [511:0] fill_data;

  // miss request
  logic miss_valid;
  logic miss_ready;
  logic [31:0] miss_key;
  logic [5:0] miss_id;

  // apb and scan
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  erc_slice dut (
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_key(lkp_key),
    .lkp_tag(lkp_tag),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_hit(resp_hit),
    .resp_tag(resp_tag),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_id(fill_id),
    .resp_data(resp_data),
    .fill_data(fill_data),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_key(miss_key),
    .miss_id(miss_id),
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  erc_ref_model model;

  string test_name;
  bit test_started;
  int seed;
  int miss_entries;
  int errors;
  longint cycle;
  longint cycle_limit;

  // random source: the workload uses its own generator so that its trace depends on the RTL alone
  erc_bench_tools tools;

  function automatic bit [31:0] random32();
    return tools.random32();
  endfunction

  function automatic int random_range(int low, int high);
    return tools.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return tools.chance(percent);
  endfunction

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  // row data and trace checksums

  function automatic bit [511:0] row_data(bit [31:0] key);
    return tools.row_data(key);
  endfunction

  function automatic bit [511:0] junk_data();
    return tools.junk_data();
  endfunction

  function automatic bit [31:0] data_crc(bit [511:0] data);
    return tools.data_crc(data);
  endfunction

  bit trace_on;
  bit [31:0] trace_crc;

  function automatic void trace(string line);
    if (!trace_on)
      return;
    $display("%s", line);
    trace_crc = tools.line_crc(trace_crc, line);
  endfunction

  // keys

  function automatic bit [31:0] fresh_key(bit [7:0] set_index);
    return tools.fresh_key(set_index);
  endfunction

  function automatic bit [31:0] find_key(bit [7:0] set_index, int row, bit [31:0] partner, bit [31:0] avoid [$],
                                         bit unused_counters = 0);
    return tools.find_key(model, set_index, row, partner, avoid, unused_counters);
  endfunction

  // the index of a key's row-0 counter covers only half the range within one set, so helpers search several sets
  function automatic bit [31:0] find_helper(int row, bit [31:0] partner, bit [31:0] avoid [$]);
    for (int attempt = 0; attempt < 16; attempt++) begin
      bit [31:0] key;
      key = find_key(scenario_set(), row, partner, avoid);
      if (key != 0)
        return key;
    end
    fail("key search found nothing");
    return 0;
  endfunction

  int scenario_set_serial;

  function automatic bit [7:0] scenario_set();
    scenario_set_serial++;
    return 8'(scenario_set_serial * 37 + 11);
  endfunction

  // tile state

  localparam int TAG_FREE = 0;
  localparam int TAG_OFFERED = 1;
  localparam int TAG_OUTSTANDING = 2;

  int tag_state [256];
  int tag_cursor;
  int tag_limit;
  int outstanding_tags;
  bit expect_valid [256];
  bit expect_hit [256];
  bit [511:0] expect_data [256];
  bit await_fill [256];
  longint accept_cycle [256];
  bit latency_seen [256];
  bit latency_tracked [256];
  int hit_order [$];

  bit [31:0] lookup_queue [$];
  int lookup_gap_queue [$];
  int lookups_issued;
  bit lkp_offer;
  bit [31:0] offer_key;
  int offer_tag;
  int offer_gap_count;
  bit lkp_pause;

  // lookup log, one entry a transfer
  bit [31:0] log_key [$];
  longint log_cycle [$];
  outcome_t log_outcome [$];
  bit log_admitted [$];
  int log_id [$];
  bit log_victim_pending [$];
  bit log_halved [$];

  // traffic source
  bit traffic_on;
  bit [31:0] pool [$];
  bit [7:0] pool_sets [$];
  int hot_keys;
  int hot_percent;
  int fresh_percent;
  int gap_percent;
  int max_gap;

  // response and miss ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;
  int resp_mode;
  int resp_percent;
  int miss_mode;
  int miss_percent;

  // fabric
  bit [31:0] fabric_key [$];
  int fabric_id [$];
  longint fabric_due [$];
  int fabric_epoch [$];
  bit fabric_auto;
  bit fabric_in_order;
  int fabric_latency_min;
  int fabric_latency_max;
  int fill_gap_percent;
  int direct_id [$];
  bit [511:0] direct_data [$];
  bit fill_offer;
  bit fill_offer_fabric;
  int offer_fill_id;
  bit [511:0] offer_fill_data;
  int fabric_dropped_in_reset;

  // fill and miss logs
  longint fill_log_cycle [$];
  int fill_log_id [$];
  bit fill_log_served [$];
  longint miss_log_cycle [$];
  int miss_log_id [$];
  bit [31:0] miss_log_key [$];

  // reset tracking
  bit core_in_reset;
  int reset_epoch;
  longint release_cycle;
  bit lkp_ready_seen;
  bit fill_ready_seen;
  bit clearing_reported;
  int first_access_lookups;
  int first_access_fills;
  int reset_edges_lkp_valid;
  int reset_edges_fill_valid;

  // corner-case counts
  int same_edge_lookup_fill;
  int same_edge_lookup_fill_same_key;
  int same_edge_miss_fill;
  int merge_distance_count [8];

  // handshake stability
  bit resp_held;
  bit held_resp_hit;
  bit [7:0] held_resp_tag;
  bit [511:0] held_resp_data;
  bit miss_held;
  bit [31:0] held_miss_key;
  bit [5:0] held_miss_id;

  // measurements
  int lookup_transfers;
  int response_transfers;
  int hot_key_transfers;
  bit [31:0] hot_key;
  bit latency_window;
  int max_hit_latency;
  longint last_progress_cycle;

  // core-side monitor and scoreboard

  function automatic void core_reset_effects();
    model.reset();
    for (int t = 0; t < 256; t++) begin
      expect_valid[t] = 0;
      await_fill[t] = 0;
      if (tag_state[t] == TAG_OUTSTANDING)
        tag_state[t] = TAG_FREE;
    end
    outstanding_tags = 0;
    hit_order.delete();
    resp_held = 0;
    miss_held = 0;
  endfunction

  // the miss and fill channel is held in reset with the slice, so a fill due during the reset is lost
  function automatic void fabric_reset_edge();
    for (int i = fabric_key.size() - 1; i >= 0; i--)
      if (!fabric_auto || fabric_due[i] <= cycle) begin
        fabric_key.delete(i);
        fabric_id.delete(i);
        fabric_due.delete(i);
        fabric_epoch.delete(i);
        fabric_dropped_in_reset++;
      end
    if (fill_offer && fill_offer_fabric)
      fill_offer = 0;
  endfunction

  function automatic void take_response();
    int t;
    t = resp_tag;
    response_transfers++;
    if (^{resp_hit, resp_tag, resp_data} === 1'bx) begin
      fail("response transferred with unknown payload");
      return;
    end
    if (expect_valid[t]) begin
      if (resp_hit !== expect_hit[t])
        fail($sformatf("response tag %0d hit %0d, expected %0d", t, resp_hit, expect_hit[t]));
      if (resp_data !== expect_data[t])
        fail($sformatf("response tag %0d data crc %08x, expected %08x", t, data_crc(resp_data), data_crc(expect_data[t])));
      if (expect_hit[t]) begin
        if (hit_order.size() == 0 || hit_order[0] != t)
          fail($sformatf("hit response tag %0d left ahead of an older hit (tag %0d)", t, hit_order.size() ? hit_order[0] : -1));
        foreach (hit_order[i])
          if (hit_order[i] == t) begin
            hit_order.delete(i);
            break;
          end
      end
      expect_valid[t] = 0;
      tag_state[t] = TAG_FREE;
      outstanding_tags--;
    end else if (await_fill[t]) begin
      fail($sformatf("response tag %0d before the fill that serves it", t));
    end else begin
      fail($sformatf("response tag %0d with no lookup outstanding (duplicate or unknown)", t));
    end
    trace($sformatf("TRACE %0d resp tag=%02x hit=%0d data=%08x", cycle, resp_tag, resp_hit, data_crc(resp_data)));
  endfunction

  function automatic void take_miss();
    string message;
    longint latency;
    if (^{miss_key, miss_id} === 1'bx) begin
      fail("miss request transferred with unknown payload");
      return;
    end
    message = model.miss_request(miss_key, miss_id);
    if (message != "")
      fail(message);
    latency = random_range(fabric_latency_min, fabric_latency_max);
    fabric_key.push_back(miss_key);
    fabric_id.push_back(miss_id);
    fabric_due.push_back(cycle + latency);
    fabric_epoch.push_back(reset_epoch);
    miss_log_cycle.push_back(cycle);
    miss_log_id.push_back(miss_id);
    miss_log_key.push_back(miss_key);
    trace($sformatf("TRACE %0d miss key=%08x id=%0d", cycle, miss_key, miss_id));
  endfunction

  function automatic void take_lookup();
    int t;
    t = lkp_tag;
    lookup_transfers++;
    if (!lkp_offer || t != offer_tag || tag_state[t] != TAG_OFFERED)
      fail("bench: lookup transferred that the tile did not offer");
    model.lookup(lkp_key, t);
    if (model.error != "")
      fail($sformatf("lookup key %08x tag %0d: %s", lkp_key, t, model.error));
    log_key.push_back(lkp_key);
    log_cycle.push_back(cycle);
    log_outcome.push_back(model.outcome);
    log_admitted.push_back(model.result_admitted);
    log_id.push_back(model.result_id);
    log_victim_pending.push_back(model.result_victim_pending);
    log_halved.push_back(model.result_halved);
    tag_state[t] = TAG_OUTSTANDING;
    outstanding_tags++;
    accept_cycle[t] = cycle;
    latency_seen[t] = 0;
    latency_tracked[t] = 0;
    if (model.outcome == OUTCOME_HIT) begin
      expect_valid[t] = 1;
      expect_hit[t] = 1;
      expect_data[t] = model.result_data;
      hit_order.push_back(t);
      latency_tracked[t] = latency_window;
    end else begin
      await_fill[t] = 1;
    end
    if (lkp_key == hot_key)
      hot_key_transfers++;
    lkp_offer = 0;
    trace($sformatf("TRACE %0d lkp key=%08x tag=%02x", cycle, lkp_key, lkp_tag));
  endfunction

  function automatic void take_fill();
    fill_log_cycle.push_back(cycle);
    fill_log_id.push_back(fill_id);
    if (^{fill_id, fill_data} === 1'bx) begin
      fail("bench: fill with unknown payload");
      return;
    end
    model.fill(fill_id, fill_data);
    fill_log_served.push_back(model.fill_served);
    if (model.fill_served)
      foreach (model.fill_tags[i]) begin
        int t;
        t = model.fill_tags[i];
        if (!await_fill[t])
          fail($sformatf("bench: fill requester tag %0d is not waiting", t));
        await_fill[t] = 0;
        expect_valid[t] = 1;
        expect_hit[t] = 0;
        expect_data[t] = fill_data;
      end
    fill_offer = 0;
    trace($sformatf("TRACE %0d fill id=%0d data=%08x", cycle, fill_id, data_crc(fill_data)));
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      if (cycle > 3 && (lkp_ready !== 1'b0 || fill_ready !== 1'b0 || resp_valid !== 1'b0 || miss_valid !== 1'b0))
        fail($sformatf("rst_n low but lkp_ready %b fill_ready %b resp_valid %b miss_valid %b",
                       lkp_ready, fill_ready, resp_valid, miss_valid));
      if (lkp_valid)
        reset_edges_lkp_valid++;
      if (fill_valid)
        reset_edges_fill_valid++;
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_epoch++;
        core_reset_effects();
      end
      fabric_reset_edge();
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        release_cycle = cycle;
        lkp_ready_seen = 0;
        fill_ready_seen = 0;
        clearing_reported = 0;
      end

      // clearing pass after the release
      if (!lkp_ready_seen && lkp_ready === 1'b1) begin
        lkp_ready_seen = 1;
        if (cycle - release_cycle < 128)
          fail($sformatf("lkp_ready high %0d cycles after the core reset release, inside the clearing pass", cycle - release_cycle));
        if (lkp_valid)
          first_access_lookups++;
      end
      if (!fill_ready_seen && fill_ready === 1'b1) begin
        fill_ready_seen = 1;
        if (cycle - release_cycle < 128)
          fail($sformatf("fill_ready high %0d cycles after the core reset release, inside the clearing pass", cycle - release_cycle));
        if (fill_valid)
          first_access_fills++;
      end
      if (!clearing_reported && cycle - release_cycle > 136 && !(lkp_ready_seen && fill_ready_seen)) begin
        clearing_reported = 1;
        fail("lkp_ready or fill_ready still low 136 cycles after the core reset release");
      end

      // valid holds with its payload until taken
      if (resp_held && (resp_valid !== 1'b1 || resp_hit !== held_resp_hit || resp_tag !== held_resp_tag || resp_data !== held_resp_data))
        fail("resp_valid or its payload changed before the transfer");
      if (miss_held && (miss_valid !== 1'b1 || miss_key !== held_miss_key || miss_id !== held_miss_id))
        fail("miss_valid or its payload changed before the transfer");
      resp_held = resp_valid === 1'b1 && resp_ready !== 1'b1;
      held_resp_hit = resp_hit;
      held_resp_tag = resp_tag;
      held_resp_data = resp_data;
      miss_held = miss_valid === 1'b1 && miss_ready !== 1'b1;
      held_miss_key = miss_key;
      held_miss_id = miss_id;

      // first edge at which a hit is offered
      if (resp_valid === 1'b1) begin
        int t;
        t = resp_tag;
        if (expect_valid[t] && expect_hit[t] && !latency_seen[t]) begin
          latency_seen[t] = 1;
          if (latency_tracked[t] && cycle - accept_cycle[t] > max_hit_latency)
            max_hit_latency = int'(cycle - accept_cycle[t]);
        end
      end

      // transfers in port order
      if (lkp_valid && lkp_ready === 1'b1 && fill_valid && fill_ready === 1'b1) begin
        same_edge_lookup_fill++;
        if (model.find_entry(lkp_key) >= 0 && model.find_entry(lkp_key) == fill_id)
          same_edge_lookup_fill_same_key++;
      end
      if (miss_valid === 1'b1 && miss_ready && fill_valid && fill_ready === 1'b1 && fill_id == miss_id)
        same_edge_miss_fill++;
      if (resp_valid === 1'b1 && resp_ready) begin
        take_response();
        last_progress_cycle = cycle;
      end
      if (miss_valid === 1'b1 && miss_ready) begin
        take_miss();
        last_progress_cycle = cycle;
      end
      if (lkp_valid && lkp_ready === 1'b1) begin
        take_lookup();
        last_progress_cycle = cycle;
      end
      if (fill_valid && fill_ready === 1'b1) begin
        take_fill();
        last_progress_cycle = cycle;
      end
    end
    if (cycle > cycle_limit)
      abort_run($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    if (cycle - last_progress_cycle > 40000)
      abort_run("watchdog: no transfer for 40000 cycles");
  end

  // tile and fabric drivers, on the falling edge

  function automatic int take_tag();
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (tag_cursor + i) % 256;
      if (tag_state[t] == TAG_FREE) begin
        tag_cursor = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic bit [31:0] traffic_key();
    bit [7:0] s;
    if (pool.size() == 0 || chance(fresh_percent)) begin
      s = pool_sets.size() ? pool_sets[random_range(0, pool_sets.size() - 1)] : 8'(random32());
      return fresh_key(s);
    end
    if (hot_keys > 0 && chance(hot_percent))
      return pool[random_range(0, hot_keys - 1)];
    return pool[random_range(0, pool.size() - 1)];
  endfunction

  function automatic void drive_lookup();
    if (traffic_on && lookup_queue.size() < 2) begin
      lookup_queue.push_back(traffic_key());
      lookup_gap_queue.push_back(chance(gap_percent) ? random_range(1, max_gap) : 0);
      lookups_issued++;
    end
    if (lkp_offer && lkp_pause) begin
      lookup_queue.push_front(offer_key);
      lookup_gap_queue.push_front(0);
      tag_state[offer_tag] = TAG_FREE;
      lkp_offer = 0;
    end
    if (!lkp_offer && !lkp_pause && lookup_queue.size() > 0) begin
      if (offer_gap_count < lookup_gap_queue[0]) begin
        offer_gap_count++;
      end else if (outstanding_tags < tag_limit) begin
        int t;
        t = take_tag();
        if (t >= 0) begin
          offer_key = lookup_queue.pop_front();
          void'(lookup_gap_queue.pop_front());
          offer_tag = t;
          tag_state[t] = TAG_OFFERED;
          lkp_offer = 1;
          offer_gap_count = 0;
        end
      end
    end
    lkp_valid = lkp_offer;
    if (lkp_offer) begin
      lkp_key = offer_key;
      lkp_tag = 8'(offer_tag);
    end else begin
      lkp_key = random32();
      lkp_tag = 8'(random32());
    end
  endfunction

  function automatic void drive_fill();
    if (!fill_offer) begin
      if (direct_id.size() > 0) begin
        offer_fill_id = direct_id.pop_front();
        offer_fill_data = direct_data.pop_front();
        fill_offer = 1;
        fill_offer_fabric = 0;
      end else if (fabric_auto && rst_n === 1'b1 && fabric_key.size() > 0 && !chance(fill_gap_percent)) begin
        int due [$];
        int pick;
        for (int i = 0; i < fabric_key.size(); i++)
          if (fabric_due[i] <= cycle && (!fabric_in_order || due.size() == 0))
            due.push_back(i);
        if (due.size() > 0) begin
          pick = due[fabric_in_order ? 0 : random_range(0, due.size() - 1)];
          if (fabric_epoch[pick] != reset_epoch)
            fail($sformatf("stale fill: miss id %0d requested before a core reset would reach the slice after it", fabric_id[pick]));
          else begin
            offer_fill_id = fabric_id[pick];
            offer_fill_data = row_data(fabric_key[pick]);
            fill_offer = 1;
            fill_offer_fabric = 1;
          end
          fabric_key.delete(pick);
          fabric_id.delete(pick);
          fabric_due.delete(pick);
          fabric_epoch.delete(pick);
        end
      end
    end
    fill_valid = fill_offer;
    if (fill_offer) begin
      fill_id = 6'(offer_fill_id);
      fill_data = offer_fill_data;
    end else begin
      fill_id = 6'(random32());
      fill_data = {16{random32()}};
    end
  endfunction

  function automatic logic ready_value(int mode, int percent);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER: return 1'b0;
      READY_ALTERNATE: return cycle[0];
      default: return chance(percent);
    endcase
  endfunction

  always @(negedge clk) begin
    logic [1:0] readies;
    logic reset_before;
    readies = {lkp_ready, fill_ready};
    reset_before = rst_n;
    drive_lookup();
    drive_fill();
    resp_ready = ready_value(resp_mode, resp_percent);
    miss_ready = ready_value(miss_mode, miss_percent);
    #0.05;
    if (rst_n === 1'b1 && reset_before === 1'b1 && {lkp_ready, fill_ready} !== readies)
      fail("lkp_ready or fill_ready changed with the inputs between clock edges");
  end

  // apb master on pclk

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  int apb_state;
  bit apb_request;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit apb_done;
  bit [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;
  int apb_phase;
  int apb_length;
  longint pclk_cycle;
  longint apb_edges;
  longint apb_end_edge;
  longint core_reset_fall_edge;

  // a transfer that ends in the first three pclk edges after rst_n falls may end normally
  always @(negedge rst_n)
    core_reset_fall_edge = apb_edges;

  always @(posedge pclk or negedge presetn) begin
    apb_edges++;
    if (presetn !== 1'b1) begin
      apb_psel <= 0;
      apb_penable <= 0;
      if (apb_state != APB_IDLE) begin
        apb_result_aborted = 1;
        apb_done = 1;
      end
      apb_state = APB_IDLE;
    end else begin
      case (apb_state)
        APB_IDLE:
          if (apb_request) begin
            apb_request = 0;
            apb_psel <= 1;
            apb_penable <= 0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_address;
            apb_pwdata <= apb_request_write ? apb_request_data : random32();
            apb_state = APB_SETUP;
            apb_phase = 0;
          end
        APB_SETUP: begin
          apb_penable <= 1;
          apb_state = APB_ACCESS;
          apb_phase = 1;
        end
        default:
          if (apb_pready === 1'b1) begin
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            if (^{apb_prdata, apb_pslverr} === 1'bx)
              fail("apb transfer ended with unknown apb_prdata or apb_pslverr");
            apb_psel <= 0;
            apb_penable <= 0;
            apb_state = APB_IDLE;
            apb_length = apb_phase + 1;
            apb_end_edge = apb_edges;
            apb_done = 1;
            trace($sformatf("TRACE %0d apb %s addr=%03x data=%08x err=%0d", cycle, apb_request_write ? "w" : "r",
                            apb_request_address, apb_request_write ? apb_request_data : apb_prdata, apb_pslverr));
          end else begin
            apb_phase++;
            if (apb_phase > 2000)
              abort_run("watchdog: apb transfer not ended after 2000 pclk cycles");
          end
      endcase
    end
  end

  always @(posedge pclk) begin
    pclk_cycle++;
    if (presetn !== 1'b1 && pclk_cycle > 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("presetn low but apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
  end

  task automatic apb_post(bit write, bit [11:0] address, bit [31:0] data);
    while (apb_state != APB_IDLE || apb_request)
      #1;
    apb_done = 0;
    apb_result_aborted = 0;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1;
  endtask

  task automatic apb_collect(output bit [31:0] rdata, output bit error, output bit aborted);
    while (!apb_done)
      #1;
    rdata = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
    if (!aborted && !error && apb_request_write)
      model.write_register(apb_request_address, apb_request_data);
  endtask

  // a task with delays is inlined at every call, so the long helpers run in one process each and are called through a request count
  int apb_calls_requested;
  int apb_calls_done;
  bit call_write;
  bit [11:0] call_address;
  bit [31:0] call_data;
  bit [31:0] call_rdata;
  bit call_error;
  bit call_aborted;

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata, output bit error, output bit aborted);
    wait (apb_calls_requested == apb_calls_done);
    call_write = write;
    call_address = address;
    call_data = data;
    apb_calls_requested++;
    wait (apb_calls_done == apb_calls_requested);
    rdata = call_rdata;
    error = call_error;
    aborted = call_aborted;
  endtask

  initial begin
    apb_calls_requested = 0;
    apb_calls_done = 0;
    forever begin
      wait (apb_calls_requested != apb_calls_done);
      while (presetn !== 1'b1)
        #1;
      apb_post(call_write, call_address, call_data);
      apb_collect(call_rdata, call_error, call_aborted);
      apb_calls_done++;
    end
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] data, output bit error);
    bit [31:0] rdata;
    bit aborted;
    apb_access(1, address, data, rdata, error, aborted);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    bit aborted;
    apb_access(0, address, 0, data, error, aborted);
  endtask

  function automatic void check_access(bit write, bit [11:0] address, bit [31:0] data, bit error, bit [31:0] expected,
                                        bit expect_error, string name);
    if (error !== expect_error)
      fail($sformatf("%s of %s (0x%03x) pslverr %0d, expected %0d", write ? "write" : "read", name, address, error, expect_error));
    if (!write && data !== expected)
      fail($sformatf("read of %s (0x%03x) gave %08x, expected %08x", name, address, data, expected));
  endfunction

  task automatic read_expect(bit [11:0] address, bit [31:0] expected, bit expect_error, string name);
    bit [31:0] data;
    bit error;
    apb_read(address, data, error);
    check_access(0, address, data, error, expected, expect_error, name);
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] data, bit expect_error, string name);
    bit error;
    apb_write(address, data, error);
    check_access(1, address, 0, error, 0, expect_error, name);
  endtask

  // test helpers

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  function automatic void issue(bit [31:0] key, int gap = 0);
    lookup_queue.push_back(key);
    lookup_gap_queue.push_back(gap);
    lookups_issued++;
  endfunction

  task automatic wait_lookup(int index);
    longint start;
    start = cycle;
    while (log_key.size() <= index) begin
      tick();
      if (cycle - start > 20000)
        abort_run($sformatf("watchdog: lookup %0d not transferred", index));
    end
  endtask

  task automatic pause_lookups();
    lkp_pause = 1;
    while (lkp_offer)
      tick();
  endtask

  task automatic stop_lookups();
    traffic_on = 0;
    pause_lookups();
    lookup_queue.delete();
    lookup_gap_queue.delete();
    lookups_issued = log_key.size();
    lkp_pause = 0;
  endtask

  function automatic void direct_fill(int id, bit [511:0] data);
    direct_id.push_back(id);
    direct_data.push_back(data);
  endfunction

  // hand every held request to the fill port now
  function automatic void release_fills();
    while (fabric_key.size() > 0) begin
      direct_fill(fabric_id[0], row_data(fabric_key[0]));
      fabric_key.delete(0);
      fabric_id.delete(0);
      fabric_due.delete(0);
      fabric_epoch.delete(0);
    end
  endfunction

  function automatic bit release_fill_of(bit [31:0] key);
    foreach (fabric_key[i])
      if (fabric_key[i] == key) begin
        direct_fill(fabric_id[i], row_data(fabric_key[i]));
        fabric_key.delete(i);
        fabric_id.delete(i);
        fabric_due.delete(i);
        fabric_epoch.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic int fabric_find(bit [31:0] key);
    foreach (fabric_key[i])
      if (fabric_key[i] == key)
        return i;
    return -1;
  endfunction

  task automatic wait_request(bit [31:0] key);
    longint start;
    start = cycle;
    while (fabric_find(key) < 0) begin
      tick();
      if (cycle - start > 5000)
        abort_run($sformatf("watchdog: miss request for key %08x never arrived", key));
    end
  endtask

  function automatic bit quiet();
    return lookup_queue.size() == 0 && !lkp_offer && outstanding_tags == 0 && fabric_key.size() == 0 &&
           !fill_offer && direct_id.size() == 0 && model.busy_entries() == 0;
  endfunction

  task automatic drain_body(int settle);
    longint start;
    traffic_on = 0;
    lkp_pause = 0;
    resp_mode = READY_ALWAYS;
    miss_mode = READY_ALWAYS;
    if (!fabric_auto)
      release_fills();
    fabric_auto = 1;
    start = cycle;
    while (!quiet()) begin
      tick();
      if (!fabric_auto)
        release_fills();
      if (cycle - start > 30000) begin
        int waiting;
        waiting = 0;
        for (int t = 0; t < 256; t++)
          if (await_fill[t] || expect_valid[t]) begin
            waiting++;
            if (waiting <= 5)
              fail($sformatf("lookup tag %0d never answered (%s)", t, await_fill[t] ? "waiting for a fill" : "response owed"));
          end
        abort_run($sformatf("watchdog: drain not quiet, %0d tags outstanding, %0d misses unsent, %0d entries busy",
                            outstanding_tags, model.unsent.size(), model.busy_entries()));
      end
    end
    tick(settle);
    if (!quiet())
      fail("activity after the bench was quiet");
  endtask

  localparam int SERVICE_DRAIN = 0;
  localparam int SERVICE_STATISTICS = 1;
  localparam int SERVICE_REGISTERS = 2;
  int service_requested;
  int service_done;
  int service_command;
  int service_argument;
  string service_text;

  task automatic service(int command, int argument, string text = "");
    wait (service_requested == service_done);
    service_command = command;
    service_argument = argument;
    service_text = text;
    service_requested++;
    wait (service_done == service_requested);
  endtask

  task automatic drain(int settle = 40);
    service(SERVICE_DRAIN, settle);
  endtask

  task automatic check_statistics();
    service(SERVICE_STATISTICS, 0);
  endtask

  task automatic check_all_registers(string when);
    service(SERVICE_REGISTERS, 0, when);
  endtask

  initial begin
    service_requested = 0;
    service_done = 0;
    forever begin
      wait (service_requested != service_done);
      case (service_command)
        SERVICE_DRAIN: drain_body(service_argument);
        SERVICE_STATISTICS: check_statistics_body();
        default: check_all_registers_body(service_text);
      endcase
      service_done++;
    end
  end

  task automatic look(bit [31:0] keys [$]);
    foreach (keys[i])
      issue(keys[i]);
  endtask

  task automatic look_repeat(bit [31:0] key, int times);
    repeat (times)
      issue(key);
  endtask

  function automatic void check_back_to_back(int first, int count, string name);
    for (int i = first + 1; i < first + count; i++)
      if (log_cycle[i] != log_cycle[i - 1] + 1) begin
        fail($sformatf("%s: lookup %0d of a back-to-back burst to one set taken %0d cycles after the one before",
                       name, i - first, log_cycle[i] - log_cycle[i - 1]));
        return;
      end
  endfunction

  function automatic void expect_scenario(bit condition, string name);
    if (!condition)
      fail($sformatf("bench: directed case not reached: %s", name));
  endfunction

  function automatic int last_index_of(bit [31:0] key);
    for (int i = log_key.size() - 1; i >= 0; i--)
      if (log_key[i] == key)
        return i;
    return -1;
  endfunction

  task automatic set_halve_period(bit [15:0] value);
    pause_lookups();
    write_expect(ADDRESS_HALVE_PERIOD, {16'h0, value}, 0, "HALVE_PERIOD");
    tick();
    lkp_pause = 0;
  endtask

  task automatic check_statistics_body();
    read_expect(ADDRESS_LOOKUPS, model.lookups, 0, "LOOKUPS");
    read_expect(ADDRESS_HITS, model.hits, 0, "HITS");
    read_expect(ADDRESS_MERGES, model.merges, 0, "MERGES");
    read_expect(ADDRESS_MISSES, model.misses, 0, "MISSES");
    read_expect(ADDRESS_ADMISSIONS, model.admissions, 0, "ADMISSIONS");
    read_expect(ADDRESS_FILLS, model.fills, 0, "FILLS");
    read_expect(ADDRESS_FILL_ERRORS, model.fill_errors, 0, "FILL_ERRORS");
    read_expect(ADDRESS_HALVINGS, model.halvings, 0, "HALVINGS");
    read_expect(ADDRESS_STATUS, {30'h0, model.fill_error, 1'b0}, 0, "STATUS");
    read_expect(ADDRESS_HALVE_PERIOD, {16'h0, model.halve_period}, 0, "HALVE_PERIOD");
    note($sformatf("statistics lookups %0d hits %0d merges %0d misses %0d admissions %0d fills %0d fill_errors %0d halvings %0d",
                   model.lookups, model.hits, model.merges, model.misses, model.admissions, model.fills,
                   model.fill_errors, model.halvings));
  endtask

  task automatic wait_ready_after_reset();
    longint start;
    start = cycle;
    while (core_in_reset || !lkp_ready_seen) begin
      tick();
      if (cycle - start > 3000)
        abort_run("watchdog: lkp_ready never rose after the core reset");
    end
  endtask

  // rst_n low for exactly low_cycles periods, asserted at a phase of the clk cycle
  task automatic core_reset(int low_cycles = 1024, real phase = 0.3, bit wait_ready = 1);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 0;
    #(period_ns * low_cycles);
    rst_n = 1;
    if (wait_ready)
      wait_ready_after_reset();
  endtask

  function automatic real random_phase();
    return 0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0;
  endfunction

  task automatic read_miss_entries();
    bit [31:0] value;
    bit error;
    apb_read(ADDRESS_MISS_ENTRIES, value, error);
    if (error || value == 0 || value > 64)
      abort_run($sformatf("MISS_ENTRIES reads %0d (pslverr %0d)", value, error));
    if (value < 16 || value > 48)
      fail($sformatf("MISS_ENTRIES reads %0d, outside 16 to 48", value));
    miss_entries = value;
    model.miss_entries = value;
  endtask

  task automatic start_run();
    rst_n = 0;
    presetn = 0;
    #(40.0 + pclk_offset_ns);
    presetn = 1;
    #(period_ns * 1024.3 - 40.0 - pclk_offset_ns);
    rst_n = 1;
    wait_ready_after_reset();
    tick(8);
    read_miss_entries();
  endtask

  function automatic void build_pool(int sets, int keys_per_set, int first_set = -1);
    pool.delete();
    pool_sets.delete();
    for (int i = 0; i < sets; i++) begin
      bit [7:0] s;
      s = first_set >= 0 ? 8'(first_set + i) : 8'(random32());
      pool_sets.push_back(s);
      for (int k = 0; k < keys_per_set; k++)
        pool.push_back(fresh_key(s));
    end
    for (int i = pool.size() - 1; i > 0; i--) begin
      int j;
      bit [31:0] swap;
      j = random_range(0, i);
      swap = pool[i];
      pool[i] = pool[j];
      pool[j] = swap;
    end
  endfunction

  function automatic void valid_keys(output bit [31:0] keys [$], input int limit, input int skip_set = -1);
    keys.delete();
    for (int s = 0; s < SETS && keys.size() < limit; s++)
      if (s != skip_set)
        for (int w = 0; w < WAYS; w++)
          if (model.line_state[s][w] == LINE_VALID && keys.size() < limit)
            keys.push_back(line_key(8'(s), model.line_tag[s][w]));
  endfunction

  function automatic bit [31:0] way_key(bit [7:0] s, int w);
    return line_key(s, model.line_tag[s][w]);
  endfunction

  task automatic fill_set(bit [7:0] s, output bit [31:0] keys [$]);
    keys.delete();
    for (int i = 0; i < 4; i++) begin
      keys.push_back(fresh_key(s));
      issue(keys[i]);
    end
    drain(8);
    for (int i = 0; i < 4; i++)
      expect_scenario(model.find_way(keys[i], LINE_VALID) == i, "set filled in way order");
  endtask

  // workload

  task automatic test_workload();
    bit [31:0] hits [$];
    bit [31:0] others [$];
    bit [31:0] busy_set [$];
    int lookups;
    int hot_set;
    int hot_before;

    tools.fixed = 1;
    trace_on = 1;
    start_run();

    // all-miss window, 400-cycle fabric
    fabric_latency_min = 400;
    fabric_latency_max = 400;
    fabric_in_order = 1;
    fresh_percent = 100;
    pool.delete();
    pool_sets.delete();
    traffic_on = 1;
    tick(1000);
    lookups = lookup_transfers;
    tick(2000);
    lookups = lookup_transfers - lookups;
    $display("FIGURE miss_lookups_per_kcycle %0d", lookups / 2);
    drain();

    // all-hit window with resp_ready high
    valid_keys(hits, 512);
    pool = hits;
    hot_keys = 0;
    fresh_percent = 0;
    latency_window = 1;
    traffic_on = 1;
    tick(100);
    lookups = lookup_transfers;
    tick(1000);
    lookups = lookup_transfers - lookups;
    traffic_on = 0;
    stop_lookups();
    drain(8);
    $display("FIGURE hit_lookups_per_kcycle %0d", lookups);
    if (lookups != 1000)
      fail($sformatf("all-hit window took %0d lookups in 1000 cycles, not 1000", lookups));

    // isolated hits
    for (int i = 0; i < 16; i++) begin
      issue(hits[random_range(0, hits.size() - 1)]);
      tick(20);
    end
    drain(8);
    latency_window = 0;
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    if (max_hit_latency > 7 || max_hit_latency == 0)
      fail($sformatf("longest uncontended hit latency %0d cycles", max_hit_latency));

    // one hot key refused admission: its set holds four saturated lines
    hot_set = scenario_set();
    fill_set(8'(hot_set), busy_set);
    for (int i = 0; i < 15; i++)
      look(busy_set);
    drain(8);
    hot_key = fresh_key(8'(hot_set));
    valid_keys(others, 256, hot_set);
    pool = others;
    fresh_percent = 0;
    hot_keys = 0;
    for (int i = 0; i < 1800; i++)
      issue(i % 2 ? others[random_range(0, others.size() - 1)] : hot_key);
    tick(500);
    lookups = lookup_transfers;
    hot_before = hot_key_transfers;
    tick(1000);
    lookups = lookup_transfers - lookups;
    hot_before = hot_key_transfers - hot_before;
    stop_lookups();
    drain();
    $display("FIGURE hot_key_lookups_per_kcycle %0d", lookups);
    note($sformatf("hot key %08x taken %0d times in the 1000-cycle window", hot_key, hot_before));
    for (int i = 0; i < log_key.size(); i++)
      if (log_key[i] == hot_key && log_outcome[i] == OUTCOME_MISS && log_admitted[i])
        fail("bench: the hot key was admitted, so its phase does not show a refused key");
    hot_key = 0;

    // sustained mixed traffic
    set_halve_period(500);
    build_pool(48, 7);
    hot_keys = 40;
    hot_percent = 60;
    fresh_percent = 5;
    gap_percent = 10;
    max_gap = 3;
    fabric_latency_min = 200;
    fabric_latency_max = 400;
    fabric_in_order = 0;
    resp_mode = READY_RANDOM;
    resp_percent = 90;
    miss_mode = READY_RANDOM;
    miss_percent = 90;
    fill_gap_percent = 10;
    traffic_on = 1;
    tick(3000);
    drain();
    check_statistics();
    trace_on = 0;
    note($sformatf("trace crc %08x", ~trace_crc));
    $display("FIGURE trace_crc %0d", ~trace_crc);
  endtask

  // random traffic with random back-pressure, halving and one core reset

  task automatic random_segment(int length);
    fresh_percent = random_range(0, 15);
    hot_percent = random_range(0, 80);
    gap_percent = random_range(0, 40);
    max_gap = random_range(1, 6);
    resp_mode = chance(20) ? READY_ALWAYS : READY_RANDOM;
    resp_percent = random_range(40, 100);
    miss_mode = chance(20) ? READY_ALWAYS : READY_RANDOM;
    miss_percent = random_range(30, 100);
    fabric_latency_min = random_range(1, 60);
    fabric_latency_max = fabric_latency_min + random_range(0, 340);
    fabric_in_order = chance(20);
    fill_gap_percent = random_range(0, 50);
    tag_limit = chance(30) ? random_range(4, 64) : 256;
    traffic_on = 1;
    for (int step = 0; step < length; step += 100) begin
      tick(100);
      if (chance(4))
        direct_fill(random_range(miss_entries, 63), junk_data());
    end
  endtask

  task automatic test_random();
    bit [15:0] period;
    int reset_segment;
    start_run();
    build_pool(random_range(6, 40), random_range(4, 10));
    hot_keys = random_range(4, 24);
    reset_segment = random_range(1, 4);
    for (int segment = 0; segment < 8; segment++) begin
      if (chance(60)) begin
        period = chance(25) ? 0 : 16'(random_range(8, 300));
        set_halve_period(period);
      end
      random_segment(random_range(1200, 2200));
      if (segment == reset_segment) begin
        core_reset(1024 + random_range(0, 40), random_phase());
        tick(random_range(0, 8));
      end
      if (chance(30)) begin
        drain(10);
        write_expect(ADDRESS_LOOKUPS + 4 * random_range(0, 7), random32(), 0, "statistics counter");
      end
    end
    tag_limit = 256;
    drain();
    check_statistics();
  endtask

  // back-pressure

  task automatic test_backpressure();
    bit [31:0] hits [$];
    bit [31:0] key;
    int lookups;
    int responses;
    start_run();
    fabric_latency_min = 20;
    fabric_latency_max = 200;
    build_pool(64, 4, 0);
    for (int i = 0; i < pool.size(); i++)
      issue(pool[i]);
    drain();
    valid_keys(hits, 256);
    pool = hits;
    hot_keys = 0;

    // long stretches of resp_ready low while hits and fills arrive
    fresh_percent = 20;
    gap_percent = 0;
    traffic_on = 1;
    for (int i = 0; i < 12; i++) begin
      resp_mode = READY_NEVER;
      tick(random_range(50, 400));
      resp_mode = i % 3 == 0 ? READY_ALTERNATE : READY_RANDOM;
      resp_percent = 60;
      tick(random_range(20, 200));
    end
    drain();

    // a fill with several requesters arrives while every credit is taken
    for (int round = 0; round < 3; round++)
      for (int requesters = 1; requesters <= 16; requesters *= 4) begin
          fabric_auto = 0;
          resp_mode = READY_NEVER;
          key = fresh_key(8'(random32()));
          look_repeat(key, requesters);
          wait_request(key);
          for (int j = 0; j < 40; j++)
            issue(hits[random_range(0, hits.size() - 1)]);
          tick(60);
          void'(release_fill_of(key));
          key = fresh_key(8'(random32()));
          look_repeat(key, 2);
          tick(200);
          release_fills();
          tick(100);
          resp_mode = READY_RANDOM;
          resp_percent = 30;
          tick(100);
          drain(8);
      end

    // miss table full behind a stalled fabric
    miss_mode = READY_NEVER;
    fresh_percent = 100;
    pool_sets.delete();
    traffic_on = 1;
    tick(300);
    traffic_on = 0;
    for (int i = 0; i < 20; i++)
      issue(hits[random_range(0, hits.size() - 1)]);
    tick(300);
    miss_mode = READY_RANDOM;
    miss_percent = 20;
    tick(300);
    drain();

    // recovery to one lookup a cycle after resp_ready returns
    pool = hits;
    fresh_percent = 0;
    traffic_on = 1;
    resp_mode = READY_NEVER;
    tick(200);
    resp_mode = READY_ALWAYS;
    tick(30);
    lookups = lookup_transfers;
    tick(500);
    lookups = lookup_transfers - lookups;
    $display("FIGURE recovered_hit_lookups_per_kcycle %0d", lookups * 2);
    if (lookups != 500)
      fail($sformatf("after resp_ready rose, %0d lookups in 500 all-hit cycles with resp_ready high", lookups));
    resp_mode = READY_ALTERNATE;
    tick(100);
    responses = response_transfers;
    tick(1000);
    responses = response_transfers - responses;
    $display("FIGURE alternating_resp_per_kcycle %0d", responses);
    stop_lookups();
    drain();
    check_statistics();
  endtask

  // hazards

  // Y = K misses against victim A, X follows it, Z = J misses behind them
  task automatic dr1_case(bit admit_y, bit x_is_candidate);
    bit [31:0] keys [$];
    bit [31:0] k;
    bit [31:0] j;
    int first;
    bit [7:0] s;
    string name;
    name = $sformatf("DR-1 admit %0d x %s", admit_y, x_is_candidate ? "K" : "A");
    s = scenario_set();
    fill_set(s, keys);
    k = fresh_key(s);
    j = fresh_key(s);
    look({keys[1], keys[1], keys[3], keys[3]});
    if (admit_y)
      issue(k);
    issue(j);
    drain(8);
    expect_scenario(lru_way(model.lru[s]) == 0, {name, ": victim way 0"});
    fabric_auto = 0;
    first = lookups_issued;
    look({k, x_is_candidate ? k : keys[0], j});
    wait_lookup(first + 2);
    check_back_to_back(first, 3, name);
    expect_scenario(log_outcome[first] == OUTCOME_MISS && log_admitted[first] == admit_y, {name, ": Y decision"});
    drain(8);
    look({keys[0], keys[1], keys[2], keys[3], k, j});
    drain(8);
    look({keys[0], keys[1], keys[2], keys[3], k, j});
    drain(8);
  endtask

  // H looks up the line that an older miss is replacing
  task automatic dr1_replace_case(bit admit, int spacing);
    bit [31:0] keys [$];
    bit [31:0] k;
    int first;
    bit [7:0] s;
    string name;
    name = $sformatf("DR-1 replaced hit admit %0d spacing %0d", admit, spacing);
    s = scenario_set();
    fill_set(s, keys);
    k = fresh_key(s);
    issue(keys[0]);
    if (admit)
      issue(k);
    drain(8);
    expect_scenario(lru_way(model.lru[s]) == 2, {name, ": victim way 2"});
    fabric_auto = 0;
    first = lookups_issued;
    issue(k);
    repeat (spacing)
      issue(keys[1]);
    issue(keys[2]);
    wait_lookup(first + spacing + 1);
    check_back_to_back(first, spacing + 2, name);
    expect_scenario(log_admitted[first] == admit, {name, ": decision"});
    expect_scenario((log_outcome[first + spacing + 1] == OUTCOME_HIT) == !admit, {name, ": H outcome"});
    drain(8);
    look({keys[0], keys[1], keys[2], keys[3], k});
    drain(8);
  endtask

  // K shares one counter with victim V in the given row; the estimates tie and K must be refused
  task automatic dr2_case(int row, bit back_to_back);
    bit [31:0] avoid [$];
    bit [31:0] v;
    bit [31:0] k;
    bit [31:0] others [$];
    bit [31:0] helpers_k [$];
    bit [31:0] helpers_v [$];
    bit [7:0] s;
    int first;
    string name;
    name = $sformatf("DR-2 row %0d%s", row, back_to_back ? " back to back" : "");
    s = scenario_set();
    v = find_key(s, -1, 0, avoid, 1);
    avoid.push_back(v);
    k = find_key(s, row, v, avoid, 1);
    avoid.push_back(k);
    for (int i = 0; i < 3; i++) begin
      others.push_back(find_key(s, -1, 0, avoid));
      avoid.push_back(others[i]);
    end
    for (int r = 0; r < ROWS; r++)
      if (r != row) begin
        helpers_k.push_back(find_helper(r, k, avoid));
        avoid.push_back(helpers_k[helpers_k.size() - 1]);
        helpers_v.push_back(find_helper(r, v, avoid));
        avoid.push_back(helpers_v[helpers_v.size() - 1]);
      end
    look({v, others[0], others[1], others[2]});
    drain(8);
    look(helpers_k);
    look(helpers_v);
    look(helpers_v[0:1]);
    if (!back_to_back)
      issue(helpers_v[2]);
    drain(8);
    fabric_auto = 0;
    first = lookups_issued;
    if (back_to_back)
      issue(helpers_v[2]);
    issue(k);
    wait_lookup(first + back_to_back);
    if (back_to_back)
      check_back_to_back(first, 2, name);
    first += back_to_back;
    expect_scenario(log_outcome[first] == OUTCOME_MISS, {name, ": K misses"});
    expect_scenario(model.counter(row, k) == 2 && model.estimate(k) == 2 && model.estimate(v) == 2, {name, ": tie at 2"});
    for (int r = 0; r < ROWS; r++)
      if (r != row)
        expect_scenario(model.counter(r, v) == 3, {name, ": victim's other counters at 3"});
    expect_scenario(!log_admitted[first], {name, ": K refused"});
    drain(8);
    look({v, k, others[0]});
    drain(8);
    look({v, k});
    drain(8);
  endtask

  // lowering HALVE_PERIOD below the count: J1 reaches it on unhalved counters, J2 sees them halved
  task automatic dr14_case();
    bit [31:0] keys [$];
    bit [31:0] j1;
    bit [31:0] j2;
    bit [31:0] filler;
    bit [7:0] s;
    int first;
    s = scenario_set();
    fill_set(s, keys);
    j1 = fresh_key(s);
    j2 = fresh_key(s);
    filler = fresh_key(scenario_set());
    look({keys[0], keys[0], keys[1], keys[2], keys[3], j1, j2, j1, j2, filler});
    drain(8);
    expect_scenario(lru_way(model.lru[s]) == 0 && model.estimate(keys[0]) == 3, "DR-14 victim way 0 at 3");
    set_halve_period(16'(model.lookup_count + 200));
    look_repeat(filler, 30);
    drain(8);
    expect_scenario(model.lookup_count > 30, "DR-14 count above the new period");
    set_halve_period(5);
    fabric_auto = 0;
    first = lookups_issued;
    look({j1, j2});
    wait_lookup(first + 1);
    check_back_to_back(first, 2, "DR-14");
    expect_scenario(log_halved[first] && !log_admitted[first], "DR-14 J1 refused, then halving");
    expect_scenario(log_admitted[first + 1], "DR-14 J2 admitted on halved counters");
    set_halve_period(0);
    drain(8);
    look({keys[0], j1, j2});
    drain(8);
    look({keys[0], j1, j2});
    drain(8);
  endtask

  // J1 reaches the period and is admitted only on unhalved counters; J2 in another set is admitted only on halved ones
  task automatic halving_pair_case();
    bit [31:0] first_keys [$];
    bit [31:0] second_keys [$];
    bit [31:0] j1;
    bit [31:0] j2;
    bit [7:0] s1;
    bit [7:0] s2;
    int first;
    s1 = scenario_set();
    s2 = scenario_set();
    fill_set(s1, first_keys);
    fill_set(s2, second_keys);
    j1 = fresh_key(s1);
    j2 = fresh_key(s2);
    look({first_keys[0], first_keys[1], first_keys[2], first_keys[3]});
    look({second_keys[0], second_keys[0], second_keys[1], second_keys[2], second_keys[3]});
    look({j1, j2});
    drain(8);
    look({j1, j2});
    drain(8);
    expect_scenario(lru_way(model.lru[s1]) == 0 && model.estimate(first_keys[0]) == 2 && model.estimate(j1) == 2,
                    "halving pair: first victim at 2");
    expect_scenario(lru_way(model.lru[s2]) == 0 && model.estimate(second_keys[0]) == 3 && model.estimate(j2) == 2,
                    "halving pair: second victim at 3");
    set_halve_period(16'(model.lookup_count + 1));
    fabric_auto = 0;
    first = lookups_issued;
    look({j1, j2});
    wait_lookup(first + 1);
    check_back_to_back(first, 2, "halving pair");
    expect_scenario(log_halved[first] && log_admitted[first] && log_admitted[first + 1], "halving pair: both admitted");
    set_halve_period(0);
    drain(8);
    look({j1, j2, first_keys[0], second_keys[0]});
    drain(8);
    look({j1, j2, first_keys[0], second_keys[0]});
    drain(8);
  endtask

  // a candidate at 15 beats a victim at 14, and a victim at 15 is never beaten
  task automatic saturation_case();
    bit [31:0] keys [$];
    bit [31:0] k;
    bit [31:0] j;
    bit [7:0] s;
    int index;
    s = scenario_set();
    fill_set(s, keys);
    look_repeat(keys[0], 13);
    look({keys[1], keys[2]});
    drain(8);
    expect_scenario(lru_way(model.lru[s]) == 0 && model.estimate(keys[0]) == 14, "saturation: victim at 14");
    k = fresh_key(s);
    for (int i = 0; i < 14; i++) begin
      issue(k);
      drain(4);
    end
    expect_scenario(model.find_way(k, LINE_PENDING) < 0 && model.find_way(k, LINE_VALID) < 0, "saturation: candidate refused up to 14");
    index = lookups_issued;
    issue(k);
    drain(8);
    expect_scenario(log_admitted[index], "saturation: candidate at 15 admitted over 14");
    look({k, keys[0]});
    drain(8);
    look_repeat(k, 4);
    look({keys[1], keys[2], keys[3]});
    drain(8);
    j = fresh_key(s);
    for (int i = 0; i < 18; i++) begin
      issue(j);
      drain(4);
    end
    look({k, j});
    drain(8);
  endtask

  // N misses while its victim is the pending line of P
  task automatic pending_victim_case(bit admit);
    bit [31:0] keys [$];
    bit [31:0] p;
    bit [31:0] n;
    bit [7:0] s;
    int first;
    string name;
    name = $sformatf("pending victim admit %0d", admit);
    s = scenario_set();
    fill_set(s, keys);
    p = fresh_key(s);
    n = fresh_key(s);
    look({keys[3], keys[3], keys[3], keys[3], keys[2], keys[1]});
    if (admit)
      look({n, n});
    issue(p);
    drain(8);
    look({keys[1], keys[2]});
    drain(8);
    expect_scenario(lru_way(model.lru[s]) == 0, {name, ": victim way 0"});
    fabric_auto = 0;
    first = lookups_issued;
    look({p, n, p, n, p});
    wait_lookup(first + 4);
    check_back_to_back(first, 5, name);
    expect_scenario(log_admitted[first], {name, ": P admitted"});
    expect_scenario(log_admitted[first + 1] == admit && log_victim_pending[first + 1] == admit, {name, ": N decision"});
    wait_request(n);
    void'(release_fill_of(p));
    tick(20);
    look({n, p, keys[0]});
    tick(20);
    drain(8);
    look({p, n, keys[0], keys[1], keys[2], keys[3]});
    drain(8);
    look({p, n});
    drain(8);
  endtask

  task automatic same_set_bursts();
    bit [31:0] keys [$];
    bit [31:0] candidates [$];
    bit [7:0] s;
    int first;
    for (int burst = 0; burst < 4; burst++) begin
      s = scenario_set();
      fill_set(s, keys);
      candidates = keys;
      for (int i = 0; i < 4; i++)
        candidates.push_back(fresh_key(s));
      look({keys[0], keys[0], keys[1]});
      drain(8);
      fabric_auto = 0;
      first = lookups_issued;
      for (int i = 0; i < 24; i++)
        issue(candidates[random_range(0, candidates.size() - 1)]);
      wait_lookup(first + 23);
      check_back_to_back(first, 24, "same-set burst");
      tick(20);
      while (fabric_key.size() > 0) begin
        int pick;
        pick = random_range(0, fabric_key.size() - 1);
        void'(release_fill_of(fabric_key[pick]));
        for (int i = 0; i < 3; i++)
          issue(candidates[random_range(0, candidates.size() - 1)]);
        tick(random_range(0, 6));
      end
      drain(8);
      look(candidates);
      drain(8);
    end
  endtask

  // a key that shares partner's counter in one row and no other counter with the keys of avoid, outside
  // avoid_set or else in it
  function automatic bit [31:0] find_sharer(int row, bit [31:0] partner, bit [31:0] avoid [$], bit [7:0] avoid_set,
                                            bit in_set = 0);
    bit [31:0] key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bit good;
      tools.want_none();
      tools.want_index_bits(row, 0, 11, model.index_of(row, partner));
      if (in_set)
        tools.want_set_bits(0, 8, avoid_set);
      void'(tools.solve_key(key));
      good = in_set || set_of(key) != avoid_set;
      for (int i = 0; good && i < avoid.size(); i++)
        for (int r = 0; r < ROWS; r++)
          if (r != row && model.index_of(r, key) == model.index_of(r, avoid[i]))
            good = 0;
      if (good)
        return key;
    end
    fail("key search found no sharer");
    return 0;
  endfunction

  function automatic bit [7:0] empty_set();
    bit [7:0] s;
    for (int attempt = 0; attempt < SETS; attempt++) begin
      bit empty;
      s = scenario_set();
      empty = 1;
      for (int w = 0; w < WAYS; w++)
        if (model.line_state[s][w] != LINE_INVALID)
          empty = 0;
      if (empty)
        return s;
    end
    fail("bench: no empty set left");
    return s;
  endfunction

  // back to back, A misses against V and is decided, B counts the lowest counter of C's victim (V when A is
  // refused, else A's pending line) from another set, and C misses in the same set. C beats that victim by one,
  // or ties it, only with B's count included.
  task automatic counted_victim_case(int row, bit admit_first, bit tie);
    bit [31:0] avoid [$];
    bit [31:0] lines [$];
    bit [31:0] v;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    bit [31:0] target;
    bit [7:0] s;
    int first;
    int target_others;
    string name;
    name = $sformatf("counted victim row %0d after %0s", row, admit_first ? "an admission" : "a refusal");
    if (tie)
      name = {name, ", tie"};
    s = empty_set();
    for (int i = 0; i < 4; i++) begin
      lines.push_back(find_key(s, -1, 0, avoid, 1));
      avoid.push_back(lines[i]);
    end
    v = lines[lru_way(model.lru[s])];
    a = find_key(s, -1, 0, avoid, 1);
    avoid.push_back(a);
    c = find_key(s, -1, 0, avoid, 1);
    avoid.push_back(c);
    target = admit_first ? a : v;
    b = find_sharer(row, target, avoid, s);
    avoid.push_back(b);
    look(lines);
    drain(8);

    // the victim's other counters end at target_others and the row's counter one below them, after B
    target_others = admit_first ? 3 : 2;
    if (admit_first)
      issue(b);
    for (int r = 0; r < ROWS; r++)
      if (r != row) begin
        bit [31:0] helper;
        helper = find_sharer(r, target, avoid, s);
        avoid.push_back(helper);
        look_repeat(helper, target_others);
      end
    for (int r = 0; r < ROWS; r++) begin
      bit [31:0] helper;
      helper = find_sharer(r, c, avoid, s);
      avoid.push_back(helper);
      look_repeat(helper, target_others - tie);
    end
    drain(8);
    expect_scenario(model.find_way(v, LINE_VALID) == lru_way(model.lru[s]) && model.estimate(v) == 1 &&
                    model.estimate(a) == admit_first && model.estimate(c) == target_others - tie,
                    {name, ": counters before the burst"});

    fabric_auto = 0;
    first = lookups_issued;
    look({a, b, c});
    wait_lookup(first + 2);
    check_back_to_back(first, 3, name);
    expect_scenario(log_outcome[first] == OUTCOME_MISS && log_admitted[first] == admit_first, {name, ": A decision"});
    expect_scenario(model.counter(row, target) == target_others, {name, ": B counted the victim's lowest counter"});
    expect_scenario(log_outcome[first + 2] == OUTCOME_MISS && log_admitted[first + 2] == !tie, {name, ": C decision"});
    drain(8);
    look({c, a});
    look(lines);
    drain(8);
  endtask

  // as above, but C itself counts the victim's counter in the row, which is at 8 before C, and B only spaces
  // C two lookups behind A. The victim's other counters are at 2 and C ties it at 2, so a count that lost the
  // high bit lets C in.
  task automatic own_count_victim_case(int row, bit admit_first);
    bit [31:0] avoid [$];
    bit [31:0] lines [$];
    bit [31:0] v;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    bit [31:0] raiser;
    bit [31:0] target;
    bit [7:0] s;
    int first;
    string name;
    name = $sformatf("own-count victim row %0d after %0s", row, admit_first ? "an admission" : "a refusal");
    s = empty_set();
    for (int i = 0; i < 4; i++) begin
      lines.push_back(find_key(s, -1, 0, avoid, 1));
      avoid.push_back(lines[i]);
    end
    v = lines[lru_way(model.lru[s])];
    a = find_key(s, -1, 0, avoid, 1);
    avoid.push_back(a);
    b = find_key(s ^ 8'h80, -1, 0, avoid, 1);
    avoid.push_back(b);
    target = admit_first ? a : v;
    c = find_sharer(row, target, avoid, s, 1);
    avoid.push_back(c);
    look(lines);
    drain(8);

    raiser = find_sharer(row, target, avoid, s);
    avoid.push_back(raiser);
    look_repeat(raiser, 7);
    for (int r = 0; r < ROWS; r++)
      if (r != row) begin
        bit [31:0] helper;
        helper = find_sharer(r, target, avoid, s);
        avoid.push_back(helper);
        issue(helper);
        helper = find_sharer(r, c, avoid, s);
        avoid.push_back(helper);
        issue(helper);
      end
    drain(8);
    expect_scenario(model.find_way(v, LINE_VALID) == lru_way(model.lru[s]) && model.estimate(v) == 2 - admit_first &&
                    model.estimate(a) == admit_first && model.counter(row, target) == 8 - admit_first &&
                    model.estimate(c) == 1, {name, ": counters before the burst"});

    fabric_auto = 0;
    first = lookups_issued;
    look({a, b, c});
    wait_lookup(first + 2);
    check_back_to_back(first, 3, name);
    expect_scenario(log_outcome[first] == OUTCOME_MISS && log_admitted[first] == admit_first, {name, ": A decision"});
    expect_scenario(model.counter(row, target) == 9, {name, ": C counted the victim's counter"});
    expect_scenario(log_outcome[first + 2] == OUTCOME_MISS && !log_admitted[first + 2], {name, ": C refused at a tie"});
    drain(8);
    look({c, a});
    look(lines);
    drain(8);
  endtask

  // every set is filled, and two hits, one in each half, fix all three bits. The four orders rotate over the
  // sets, each way first once and each half last twice, which leaves the first way's sibling as the victim.
  // The sketch is halved to zero so that a fresh key replaces that way, and the three old lines must still hit.
  // Lookups to one set are a set apart, so every update goes through the stored bits.
  task automatic replacement_sweep();
    int first_way [4] = '{0, 1, 2, 3};
    int second_way [4] = '{3, 2, 1, 0};
    int victim [SETS];
    bit [31:0] filler;
    int first;
    int admitted;
    int wrong;
    core_reset();
    for (int way = 0; way < WAYS; way++)
      for (int s = 0; s < SETS; s++)
        issue(fresh_key(8'(s)));
    drain(8);
    wrong = 0;
    for (int s = 0; s < SETS; s++)
      for (int way = 0; way < WAYS; way++)
        if (model.line_state[s][way] != LINE_VALID)
          wrong++;
    expect_scenario(wrong == 0, "replacement sweep: every way valid");

    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SETS; s++)
        issue(way_key(8'(s), first_way[(s + round) % 4]));
      for (int s = 0; s < SETS; s++)
        issue(way_key(8'(s), second_way[(s + round) % 4]));
      wait_lookup(lookups_issued - 1);

      // four halvings clear every counter, counted by the line just made most recent in set 0
      filler = way_key(8'd0, second_way[round % 4]);
      set_halve_period(1);
      first = lookups_issued;
      look_repeat(filler, 4);
      wait_lookup(first + 3);
      set_halve_period(0);

      wrong = 0;
      for (int s = 0; s < SETS; s++) begin
        victim[s] = lru_way(model.lru[s]);
        if (victim[s] != (first_way[(s + round) % 4] ^ 1) || model.estimate(way_key(8'(s), victim[s])) != 0)
          wrong++;
      end
      expect_scenario(wrong == 0, "replacement sweep: victim is the sibling of the first way, at zero");
      first = lookups_issued;
      for (int s = 0; s < SETS; s++)
        issue(fresh_key(8'(s)));
      drain(8);
      admitted = 0;
      for (int s = 0; s < SETS; s++)
        if (log_outcome[first + s] == OUTCOME_MISS && log_admitted[first + s])
          admitted++;
      expect_scenario(admitted == SETS, "replacement sweep: every fresh key admitted");
      for (int way = 0; way < WAYS; way++)
        for (int s = 0; s < SETS; s++)
          if (way != victim[s])
            issue(way_key(8'(s), way));
      drain(8);
    end
  endtask

  // owed halvings in every sketch word

  bit probe_counter [ROWS][COUNTERS];
  bit raised_counter [ROWS][COUNTERS];
  bit quiet_counter [ROWS][COUNTERS];
  bit counted_counter [ROWS][COUNTERS];

  function automatic int word_of(int row, bit [31:0] key);
    bit [10:0] index;
    index = model.index_of(row, key);
    return index[10:4];
  endfunction

  function automatic bit clear_of_probes(bit [31:0] key);
    for (int r = 0; r < ROWS; r++) begin
      bit [10:0] index;
      index = model.index_of(r, key);
      if (probe_counter[r][index] || quiet_counter[r][index])
        return 0;
    end
    return 1;
  endfunction

  function automatic void mark_counted(bit [31:0] key);
    for (int r = 0; r < ROWS; r++)
      counted_counter[r][model.index_of(r, key)] = 1;
  endfunction

  // a key in the upper half of the sets that counts the victim's counters in the given rows and no probe
  function automatic bit sweep_helper(bit [31:0] victim, int rows [$], output bit [31:0] helper);
    for (int attempt = 0; attempt < 400; attempt++) begin
      tools.want_none();
      tools.want_set_bits(7, 1, 8'h80);
      foreach (rows[i])
        tools.want_index_bits(rows[i], 0, 11, model.index_of(rows[i], victim));
      if (!tools.solve_key(helper))
        return 0;
      if (clear_of_probes(helper)) begin
        mark_counted(helper);
        return 1;
      end
    end
    return 0;
  endfunction

  // each victim V holds the probe counter of one word in one row, which no other key counts. V is counted once,
  // eight halvings in a row follow, all counted by halving_key, then helpers raise V's other three counters. A
  // fresh candidate at 1 beats V only if the probe was halved to zero, which takes owed halvings that saturate.
  // The words of halving_key are left out because its lookups write them.
  task automatic owed_pass(int probe_row [$], int probe_word [$], bit [31:0] halving_key);
    bit [31:0] victims [$];
    bit [31:0] candidates [$];
    bit [31:0] helpers [$];
    int expected_way [4] = '{0, 2, 1, 3};
    int sets;
    int first;
    int halvings;
    int wrong;
    for (int r = 0; r < ROWS; r++)
      for (int i = 0; i < COUNTERS; i++) begin
        probe_counter[r][i] = 0;
        raised_counter[r][i] = 0;
        quiet_counter[r][i] = 0;
        counted_counter[r][i] = 0;
      end
    mark_counted(halving_key);
    sets = probe_row.size() / 4;

    // victims, four to a set in the lower half of the sets
    foreach (probe_row[i]) begin
      bit [31:0] key;
      bit found;
      found = 0;
      for (int attempt = 0; attempt < 400 && !found; attempt++) begin
        tools.want_none();
        tools.want_set_bits(0, 8, 8'(i / 4));
        tools.want_index_bits(probe_row[i], 4, 7, 11'(probe_word[i] << 4));
        if (tools.solve_key(key)) begin
          found = !raised_counter[probe_row[i]][model.index_of(probe_row[i], key)];
          for (int r = 0; r < ROWS; r++)
            if (r != probe_row[i] && probe_counter[r][model.index_of(r, key)])
              found = 0;
        end
      end
      if (!found)
        abort_run("bench: no victim key for a sketch word");
      victims.push_back(key);
      for (int r = 0; r < ROWS; r++)
        if (r == probe_row[i])
          probe_counter[r][model.index_of(r, key)] = 1;
        else
          raised_counter[r][model.index_of(r, key)] = 1;
    end

    // candidates, one a set for each way, each with a row-0 counter that no other key counts
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < sets; s++) begin
        bit [31:0] key;
        bit found;
        found = 0;
        for (int attempt = 0; attempt < 400 && !found; attempt++) begin
          bit [10:0] own;
          tools.want_none();
          tools.want_set_bits(0, 8, 8'(s));
          void'(tools.solve_key(key));
          own = model.index_of(0, key);
          found = clear_of_probes(key) && !raised_counter[0][own] && !counted_counter[0][own];
        end
        if (!found)
          abort_run("bench: no candidate key for the owed sweep");
        candidates.push_back(key);
        quiet_counter[0][model.index_of(0, key)] = 1;
        mark_counted(key);
      end

    // helpers, two rows in one key where the mapping allows it
    foreach (victims[i]) begin
      int others [$];
      int pair [$];
      bit [31:0] helper;
      for (int r = 0; r < ROWS; r++)
        if (r != probe_row[i])
          others.push_back(r);
      pair = others[0:1];
      if (sweep_helper(victims[i], pair, helper)) begin
        helpers.push_back(helper);
        others = others[2:2];
      end
      foreach (others[j]) begin
        pair = others[j:j];
        if (!sweep_helper(victims[i], pair, helper))
          abort_run("bench: no helper key for the owed sweep");
        helpers.push_back(helper);
      end
    end

    for (int way = 0; way < WAYS; way++)
      for (int s = 0; s < sets; s++)
        issue(victims[4 * s + way]);
    drain(8);
    wrong = 0;
    foreach (victims[i])
      if (model.find_way(victims[i], LINE_VALID) != i % 4)
        wrong++;
    expect_scenario(wrong == 0, "owed sweep: victims filled in way order");

    halvings = model.halvings;
    set_halve_period(1);
    first = lookups_issued;
    look_repeat(halving_key, 8);
    wait_lookup(first + 7);
    set_halve_period(0);
    expect_scenario(model.halvings == halvings + 8, "owed sweep: eight halvings in a row");

    look(helpers);
    drain(8);
    wrong = 0;
    foreach (victims[i])
      for (int r = 0; r < ROWS; r++)
        if ((model.counter(r, victims[i]) == 0) != (r == probe_row[i]))
          wrong++;
    expect_scenario(wrong == 0, "owed sweep: each victim at zero in its probe counter only");

    // the candidate of each round hits once admitted, which makes the next way the victim
    for (int round = 0; round < 4; round++) begin
      wrong = 0;
      for (int s = 0; s < sets; s++)
        if (lru_way(model.lru[s]) != expected_way[round] || model.estimate(way_key(8'(s), expected_way[round])) != 0 ||
            model.estimate(candidates[round * sets + s]) != 0)
          wrong++;
      first = lookups_issued;
      for (int s = 0; s < sets; s++)
        issue(candidates[round * sets + s]);
      drain(8);
      for (int s = 0; s < sets; s++)
        if (log_outcome[first + s] != OUTCOME_MISS || !log_admitted[first + s])
          wrong++;
      expect_scenario(wrong == 0, $sformatf("owed sweep: candidate at 1 replaces way %0d at 0", expected_way[round]));
      for (int s = 0; s < sets; s++)
        issue(candidates[round * sets + s]);
      drain(8);
    end
  endtask

  task automatic owed_sweep();
    int probe_row [$];
    int probe_word [$];
    bit [31:0] first_key;
    bit [31:0] second_key;
    bit overlap;
    core_reset();
    first_key = fresh_key(8'hFF);
    for (int r = 0; r < ROWS; r++)
      for (int w = 0; w < 128; w++)
        if (w != word_of(r, first_key)) begin
          probe_row.push_back(r);
          probe_word.push_back(w);
        end
    owed_pass(probe_row, probe_word, first_key);

    // the words that the first halving key wrote, with a key that writes none of them
    do begin
      second_key = fresh_key(8'hFF);
      overlap = 0;
      for (int r = 0; r < ROWS; r++)
        if (word_of(r, second_key) == word_of(r, first_key))
          overlap = 1;
    end while (overlap);
    probe_row.delete();
    probe_word.delete();
    for (int r = 0; r < ROWS; r++) begin
      probe_row.push_back(r);
      probe_word.push_back(word_of(r, first_key));
    end
    core_reset();
    owed_pass(probe_row, probe_word, second_key);
  endtask

  // owed halvings across a core reset

  function automatic bit writes_word(bit [31:0] key, int word);
    for (int r = 0; r < ROWS; r++)
      if (word_of(r, key) == word)
        return 1;
    return 0;
  endfunction

  // a key in the upper half of the sets that shares the victim's counter in row and no other counter of avoid
  function automatic bit reset_helper(bit [31:0] victim, int row, bit [31:0] avoid [$], output bit [31:0] helper);
    for (int attempt = 0; attempt < 400; attempt++) begin
      bit good;
      tools.want_none();
      tools.want_set_bits(7, 1, 8'h80);
      tools.want_index_bits(row, 0, 11, model.index_of(row, victim));
      good = tools.solve_key(helper);
      for (int i = 0; good && i < avoid.size(); i++)
        for (int r = 0; r < ROWS; r++)
          if (r != row && model.index_of(r, helper) == model.index_of(r, avoid[i]))
            good = 0;
      if (good)
        return 1;
    end
    return 0;
  endfunction

  // each candidate is refused at a tie of 1, admitted at 2 and then hits
  task automatic owed_reset_decisions(bit [31:0] candidates [$], string name);
    int first;
    int wrong;
    wrong = 0;
    first = lookups_issued;
    look(candidates);
    drain(8);
    foreach (candidates[i])
      if (log_outcome[first + i] != OUTCOME_MISS || log_admitted[first + i])
        wrong++;
    first = lookups_issued;
    look(candidates);
    drain(8);
    foreach (candidates[i])
      if (log_outcome[first + i] != OUTCOME_MISS || !log_admitted[first + i])
        wrong++;
    first = lookups_issued;
    look(candidates);
    drain(8);
    foreach (candidates[i])
      if (log_outcome[first + i] != OUTCOME_HIT)
        wrong++;
    expect_scenario(wrong == 0, {name, ": candidates refused at 1 and admitted at 2"});
    check_statistics();
  endtask

  // victim V[r] holds the only counted counter of the given word in row r, and is its set's next victim. Two
  // halvings leave that word owing them in every row, and no lookup writes it again before rst_n falls. Before
  // the reset, a candidate at 2 beats V[r] only if its counter there (4) was halved to 1 while its other
  // counters (12) went to 3. After the clearing pass the same keys count from zero, and a candidate at 2 beats
  // V[r] only if no owed halving outlived the reset.
  task automatic owed_reset_case(int word);
    bit [31:0] avoid [$];
    bit [31:0] victims [$];
    bit [31:0] lines [$];
    bit [31:0] candidates [$];
    bit [31:0] helpers [ROWS][ROWS];
    bit [31:0] halving_key;
    bit [7:0] sets [ROWS];
    int first;
    int halvings;
    int wrong;
    core_reset();

    // victims in the lower half of the sets, then three lines and a candidate in each victim's set
    for (int r = 0; r < ROWS; r++) begin
      bit [31:0] key;
      bit found;
      found = 0;
      for (int attempt = 0; attempt < 400 && !found; attempt++) begin
        sets[r] = 8'(16 * r + 16 + attempt % 16);
        tools.want_none();
        tools.want_set_bits(0, 8, sets[r]);
        tools.want_index_bits(r, 4, 7, 11'(word << 4));
        found = tools.solve_key(key);
        for (int i = 0; found && i < avoid.size(); i++)
          for (int q = 0; q < ROWS; q++)
            if (model.index_of(q, key) == model.index_of(q, avoid[i]))
              found = 0;
      end
      if (!found)
        abort_run("bench: no victim key for the owed reset case");
      victims.push_back(key);
      avoid.push_back(key);
    end
    for (int r = 0; r < ROWS; r++)
      for (int i = 0; i < 3; i++) begin
        lines.push_back(find_key(sets[r], -1, 0, avoid, 1));
        avoid.push_back(lines[$]);
      end
    for (int r = 0; r < ROWS; r++) begin
      bit [31:0] key;
      do
        key = find_key(sets[r], -1, 0, avoid, 1);
      while (key == 0 || writes_word(key, word));
      candidates.push_back(key);
      avoid.push_back(key);
    end
    do
      halving_key = find_key(8'h80 | 8'(random32()), -1, 0, avoid, 1);
    while (halving_key == 0 || writes_word(halving_key, word));
    avoid.push_back(halving_key);
    for (int r = 0; r < ROWS; r++)
      for (int q = 0; q < ROWS; q++)
        if (!reset_helper(victims[r], q, avoid, helpers[r][q]))
          abort_run("bench: no helper key for the owed reset case");

    // counts of 4 in row r and 12 in the others
    look(victims);
    look(lines);
    drain(8);
    for (int r = 0; r < ROWS; r++)
      for (int q = 0; q < ROWS; q++)
        look_repeat(helpers[r][q], q == r ? 3 : 11);
    drain(8);
    wrong = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (model.find_way(victims[r], LINE_VALID) != lru_way(model.lru[sets[r]]))
        wrong++;
      for (int q = 0; q < ROWS; q++)
        if (model.counter(q, victims[r]) != (q == r ? 4 : 12))
          wrong++;
    end
    expect_scenario(wrong == 0, "owed reset: victims counted");

    halvings = model.halvings;
    set_halve_period(1);
    first = lookups_issued;
    look_repeat(halving_key, 2);
    wait_lookup(first + 1);
    set_halve_period(0);
    wrong = 0;
    foreach (victims[r])
      if (model.counter(r, victims[r]) != 1 || model.estimate(victims[r]) != 1)
        wrong++;
    expect_scenario(model.halvings == halvings + 2 && wrong == 0, "owed reset: two halvings owed");
    owed_reset_decisions(candidates, "owed reset, before the reset");

    // the word still owes both halvings in every row when rst_n falls
    core_reset();
    look(victims);
    look(lines);
    drain(8);
    for (int r = 0; r < ROWS; r++)
      for (int q = 0; q < ROWS; q++)
        if (q != r)
          look_repeat(helpers[r][q], 2);
    drain(8);
    wrong = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (model.find_way(victims[r], LINE_VALID) != lru_way(model.lru[sets[r]]))
        wrong++;
      for (int q = 0; q < ROWS; q++)
        if (model.counter(q, victims[r]) != (q == r ? 1 : 3))
          wrong++;
    end
    expect_scenario(wrong == 0, "owed reset: victims counted from zero");
    owed_reset_decisions(candidates, "owed reset, after the reset");
  endtask

  task automatic test_hazards();
    start_run();
    fabric_latency_min = 8;
    fabric_latency_max = 24;
    dr1_case(1, 1);
    dr1_case(0, 1);
    dr1_case(1, 0);
    dr1_case(0, 0);
    for (int spacing = 0; spacing < 3; spacing++) begin
      dr1_replace_case(1, spacing);
      dr1_replace_case(0, spacing);
    end
    for (int row = 0; row < ROWS; row++) begin
      dr2_case(row, 0);
      dr2_case(row, 1);
    end
    dr14_case();
    halving_pair_case();
    saturation_case();
    pending_victim_case(1);
    pending_victim_case(0);
    same_set_bursts();
    for (int row = 0; row < ROWS; row++)
      for (int variant = 0; variant < 4; variant++)
        counted_victim_case(row, variant[0], variant[1]);
    for (int row = 0; row < ROWS; row++) begin
      own_count_victim_case(row, 0);
      own_count_victim_case(row, 1);
    end
    drain();
    check_statistics();
    replacement_sweep();
    check_statistics();
    owed_sweep();
    owed_reset_case(43);
    drain();
    check_statistics();
  endtask

  // fills

  // a set whose four lines are saturated, so that any new key in it is refused
  task automatic refusing_set(output bit [7:0] s);
    bit [31:0] keys [$];
    s = scenario_set();
    fill_set(s, keys);
    for (int i = 0; i < 15; i++)
      look(keys);
    drain(8);
  endtask

  // one merge of K at distance d before the fill that serves it (d = 0 is the same edge)
  task automatic merge_distance_case(bit [7:0] s, int distance, int merges);
    bit [31:0] k;
    bit [31:0] filler;
    int first;
    int k_index;
    int fill_index;
    int id;
    k = fresh_key(s);
    filler = fresh_key(scenario_set());
    issue(filler);
    drain(8);
    fabric_auto = 0;
    issue(k);
    wait_request(k);
    id = fabric_id[fabric_find(k)];
    for (int i = 0; i < 6; i++)
      issue(filler);
    first = lookups_issued;
    look_repeat(k, merges);
    k_index = first + merges - 1;
    for (int i = 0; i < 6; i++)
      issue(filler);
    if (distance == 0) begin
      wait_lookup(k_index - 1);
      void'(release_fill_of(k));
    end else begin
      wait_lookup(k_index);
      tick(distance - 1);
      void'(release_fill_of(k));
    end
    fill_index = fill_log_cycle.size();
    while (fill_log_cycle.size() <= fill_index)
      tick();
    if (fill_log_id[fill_index] == id && fill_log_served[fill_index]) begin
      for (int i = first; i <= k_index; i++)
        if (log_outcome[i] == OUTCOME_MERGE && fill_log_cycle[fill_index] - log_cycle[i] >= 0 &&
            fill_log_cycle[fill_index] - log_cycle[i] < 8)
          merge_distance_count[fill_log_cycle[fill_index] - log_cycle[i]]++;
    end
    drain(8);
    look({k, k});
    drain(8);
  endtask

  task automatic test_fills();
    bit [31:0] hits [$];
    bit [31:0] k;
    bit [7:0] refusing;
    bit [7:0] s;
    int id;
    int index;
    int fill_index;
    int errors_before;
    start_run();
    fabric_latency_min = 8;
    fabric_latency_max = 30;
    build_pool(32, 4, 100);
    look(pool);
    drain(8);
    valid_keys(hits, 128);

    // fill with a free ID, then out of range
    errors_before = model.fill_errors;
    direct_fill(0, junk_data());
    drain(8);
    read_expect(ADDRESS_STATUS, 32'h2, 0, "STATUS after a fill with a free ID");
    write_expect(ADDRESS_STATUS, 32'h2, 0, "STATUS");
    read_expect(ADDRESS_STATUS, 32'h0, 0, "STATUS after clearing FILL_ERROR");
    direct_fill(miss_entries, junk_data());
    direct_fill(63, junk_data());
    if (miss_entries + 5 < 63)
      direct_fill(miss_entries + 5, junk_data());
    drain(8);
    expect_scenario(model.fill_errors == errors_before + (miss_entries + 5 < 63 ? 4 : 3), "DR-5 discarded fills");
    read_expect(ADDRESS_STATUS, 32'h2, 0, "STATUS after out-of-range fills");

    // fill for an entry whose request has not been sent, then the real one
    miss_mode = READY_NEVER;
    k = fresh_key(8'(random32()));
    issue(k);
    while (miss_valid !== 1'b1)
      tick();
    id = miss_id;
    fill_index = fill_log_cycle.size();
    direct_fill(id, junk_data());
    issue(k);
    while (fill_log_cycle.size() <= fill_index)
      tick();
    expect_scenario(!fill_log_served[fill_index], "DR-5 fill before its request is discarded");
    tick(10);
    miss_mode = READY_ALWAYS;
    drain(8);

    // fill at the same edge as its miss request
    for (int attempt = 0; attempt < 4; attempt++) begin
      miss_mode = READY_NEVER;
      fabric_auto = 0;
      k = fresh_key(8'(random32()));
      issue(k);
      while (miss_valid !== 1'b1)
        tick();
      tick(attempt);
      id = miss_id;
      miss_mode = READY_ALWAYS;
      direct_fill(id, row_data(k));
      wait_request(k);
      index = fabric_find(k);
      fabric_key.delete(index);
      fabric_id.delete(index);
      fabric_due.delete(index);
      fabric_epoch.delete(index);
      drain(8);
    end

    // a fill with the ID that a lookup at the same edge allocates
    for (int attempt = 0; attempt < 3; attempt++) begin
      k = fresh_key(8'(random32()));
      id = 0;
      while (model.entry_busy[id])
        id++;
      fill_index = fill_log_cycle.size();
      issue(k);
      direct_fill(id, junk_data());
      while (fill_log_cycle.size() <= fill_index)
        tick();
      drain(8);
    end

    // merges in each of the cycles before the fill, for admitted and refused entries
    refusing_set(refusing);
    for (int distance = 0; distance < 7; distance++) begin
      merge_distance_case(scenario_set(), distance, 1);
      merge_distance_case(refusing, distance, 1);
    end
    merge_distance_case(scenario_set(), 0, 6);
    merge_distance_case(refusing, 0, 6);
    merge_distance_case(scenario_set(), 1, 5);
    for (int d = 0; d < 6; d++) begin
      note($sformatf("merge %0d cycles before its fill: %0d", d, merge_distance_count[d]));
      expect_scenario(merge_distance_count[d] > 0, $sformatf("DR-15 merge %0d cycles before the fill", d));
    end

    // a fill into a set that lookups are reading
    for (int variant = 0; variant < 2; variant++) begin
      bit [31:0] keys [$];
      s = scenario_set();
      for (int i = 0; i < 3; i++)
        keys.push_back(fresh_key(s));
      look(keys);
      drain(8);
      fabric_auto = 0;
      k = variant ? fresh_key(refusing) : fresh_key(s);
      if (variant)
        s = refusing;
      issue(k);
      wait_request(k);
      index = lookups_issued;
      for (int i = 0; i < 30; i++)
        issue(i % 2 ? k : (variant ? way_key(s, i % 4) : keys[i % 3]));
      wait_lookup(index + 10);
      void'(release_fill_of(k));
      drain(8);
    end

    // a hot refused key with many merges, and several fills with long replays back to back
    fabric_auto = 0;
    k = fresh_key(refusing);
    look_repeat(k, 120);
    for (int i = 0; i < 4; i++)
      look_repeat(fresh_key(scenario_set()), 12);
    wait_request(k);
    tick(200);
    release_fills();
    for (int i = 0; i < 40; i++)
      issue(hits[random_range(0, hits.size() - 1)]);
    drain();

    note($sformatf("lookup and fill at one edge: %0d, for one key: %0d; miss request and its fill at one edge: %0d",
                   same_edge_lookup_fill, same_edge_lookup_fill_same_key, same_edge_miss_fill));
    expect_scenario(same_edge_lookup_fill > 0, "lookup and fill at the same edge");
    expect_scenario(same_edge_lookup_fill_same_key > 0, "lookup and the fill of its key at the same edge");
    expect_scenario(same_edge_miss_fill > 0, "fill at the edge of its miss request");
    check_statistics();
  endtask

  // core reset

  task automatic test_core_reset();
    bit [31:0] keys [$];
    bit [31:0] k;
    bit [31:0] value;
    bit error;
    int dropped;
    start_run();
    fabric_latency_min = 10;
    fabric_latency_max = 120;

    // pending lines and merges at the reset, then the same keys again
    build_pool(12, 5);
    look(pool);
    drain(8);
    fabric_auto = 0;
    for (int i = 0; i < 30; i++)
      keys.push_back(fresh_key(pool_sets[i % pool_sets.size()]));
    look(keys);
    look(keys);
    hot_keys = 0;
    fresh_percent = 0;
    gap_percent = 0;
    traffic_on = 1;
    tick(100);
    core_reset(1024, random_phase(), 0);

    // STATUS.CLEARING in the pass, read four pclk cycles after the release
    #40;
    apb_read(ADDRESS_STATUS, value, error);
    expect_scenario(!lkp_ready_seen, "STATUS read inside the clearing pass");
    if (error)
      fail("STATUS read four pclk cycles after the core reset release ended with pslverr");
    if (!lkp_ready_seen && value[0] !== 1'b1)
      fail("STATUS.CLEARING low during the clearing pass");
    wait_ready_after_reset();
    read_expect(ADDRESS_STATUS, 32'h0, 0, "STATUS after the clearing pass");
    traffic_on = 0;
    stop_lookups();
    look(keys);
    look(keys);
    drain();

    // apb write while rst_n is low: pslverr and no effect
    fork
      core_reset(1024, random_phase(), 0);
    join_none
    #100;
    write_expect(ADDRESS_HALVE_PERIOD, 32'h0123, 1, "HALVE_PERIOD during the core reset");
    apb_read(ADDRESS_HALVE_PERIOD, value, error);
    if (!error)
      fail("read of HALVE_PERIOD during the core reset ended without pslverr");
    write_expect(ADDRESS_LOOKUPS, 32'h0, 1, "LOOKUPS during the core reset");
    wait_ready_after_reset();
    read_expect(ADDRESS_HALVE_PERIOD, 32'h0, 0, "HALVE_PERIOD after the core reset");
    set_halve_period(40);
    read_expect(ADDRESS_HALVE_PERIOD, 32'd40, 0, "HALVE_PERIOD after a write");

    // rst_n at random phases with lkp_valid and fill_valid high; first access after the pass
    build_pool(20, 6);
    look(pool);
    drain(8);
    fabric_auto = 1;
    hot_keys = 8;
    hot_percent = 50;
    fresh_percent = 10;
    gap_percent = 0;
    resp_mode = READY_RANDOM;
    resp_percent = 70;
    for (int i = 0; i < 6; i++) begin
      real phase;
      traffic_on = 1;
      tick(random_range(100, 400));
      direct_fill(i % 2 ? 63 : 0, junk_data());
      phase = random_phase();
      if (phase > 0.5)
        @(negedge clk);
      else
        @(posedge clk);
      #(period_ns * (phase > 0.5 ? phase - 0.5 : phase));
      rst_n = 0;
      #(period_ns * (1024 + random_range(0, 3)));
      rst_n = 1;
      wait_ready_after_reset();
    end
    note($sformatf("reset edges with lkp_valid high %0d, with fill_valid high %0d; first-cycle lookups %0d, fills %0d",
                   reset_edges_lkp_valid, reset_edges_fill_valid, first_access_lookups, first_access_fills));
    expect_scenario(reset_edges_lkp_valid > 0 && reset_edges_fill_valid > 0, "DR-7 valids high under reset");
    expect_scenario(first_access_lookups > 0, "lookup in the first cycle after the clearing pass");
    expect_scenario(first_access_fills > 0, "fill in the first cycle after the clearing pass");
    stop_lookups();
    drain();

    // a fill with the longest round trip, requested just before a reset of minimum length
    fabric_latency_min = 1000;
    fabric_latency_max = 1000;
    k = fresh_key(8'(random32()));
    issue(k);
    wait_request(k);
    dropped = fabric_dropped_in_reset;
    core_reset(1024, 0.1);
    expect_scenario(fabric_dropped_in_reset == dropped + 1, "round-trip fill dropped inside the reset");
    fabric_latency_min = 10;
    fabric_latency_max = 40;
    look({k, k});
    tick(1100);
    drain();
    check_statistics();
  endtask

  // apb reset

  task automatic apb_reset_pulse(real low_ns);
    presetn = 0;
    #(low_ns);
    presetn = 1;
  endtask

  task automatic test_apb_reset();
    bit [31:0] value;
    bit error;
    bit aborted;
    int length;
    start_run();
    build_pool(24, 6);
    hot_keys = 10;
    hot_percent = 50;
    fresh_percent = 5;
    gap_percent = 20;
    max_gap = 3;
    fabric_latency_min = 20;
    fabric_latency_max = 200;
    fabric_in_order = 0;
    resp_mode = READY_RANDOM;
    resp_percent = 80;
    traffic_on = 1;
    tick(300);

    length = 0;
    for (int i = 0; i < 3; i++) begin
      read_expect(ADDRESS_SLICE_ID, SLICE_ID_VALUE, 0, "SLICE_ID");
      if (apb_length > length)
        length = apb_length;
    end
    note($sformatf("apb transfer takes %0d pclk cycles", length));

    // presetn alone, between transfers
    for (int i = 0; i < 3; i++) begin
      #(random_range(1, 97) * 0.1);
      fork
        apb_reset_pulse(30.0 + 10.0 * i);
      join_none
      #1;
      apb_post(0, ADDRESS_SLICE_ID, 0);
      apb_collect(value, error, aborted);
      if (aborted || error || value !== SLICE_ID_VALUE)
        fail($sformatf("first transfer after presetn: data %08x pslverr %0d", value, error));
      tick(random_range(20, 200));
    end

    // presetn in each cycle of a transfer, write and read, then a transfer in the first cycle after it
    for (int write = 1; write >= 0; write--)
      for (int phase = 0; phase < length; phase++) begin
        apb_post(write, write ? ADDRESS_HALVE_PERIOD : ADDRESS_STATUS, 32'hFFFF);
        while (apb_state == APB_IDLE)
          #0.5;
        while (apb_state != APB_IDLE && apb_phase < phase)
          #0.5;
        if (apb_state == APB_IDLE) begin
          apb_collect(value, error, aborted);
          note($sformatf("apb transfer ended before cycle %0d", phase));
          continue;
        end
        #3;
        presetn = 0;
        #(30.0 + random_range(0, 40) * 0.1);
        apb_collect(value, error, aborted);
        if (!aborted)
          fail("bench: presetn did not interrupt the transfer");
        apb_post(phase % 2, ADDRESS_HALVE_PERIOD, 32'hFFFF);
        @(posedge pclk);
        #1;
        presetn = 1;
        apb_collect(value, error, aborted);
        if (aborted || error)
          fail($sformatf("transfer in the first pclk cycle after presetn ended with pslverr %0d", error));
        apb_read(ADDRESS_HALVE_PERIOD, value, error);
        if (error || (value !== 32'h0 && value !== 32'hFFFF))
          fail($sformatf("HALVE_PERIOD reads %08x after an interrupted write", value));
        model.halve_period = value[15:0];
        if (phase % 2 && value !== 32'hFFFF)
          fail("write in the first pclk cycle after presetn had no effect");
        tick(random_range(10, 100));
      end
    set_halve_period(0);
    stop_lookups();
    drain();
    check_statistics();
  endtask

  // minimum reset lengths from a random state, at each cycle of an apb write

  task automatic test_reset_lengths();
    bit [31:0] value;
    bit error;
    bit aborted;
    int length;
    bit core;
    bit apb;
    start_run();
    build_pool(20, 6);
    hot_keys = 10;
    hot_percent = 40;
    fresh_percent = 10;
    gap_percent = 10;
    max_gap = 3;
    fabric_latency_min = 10;
    fabric_latency_max = 300;
    resp_mode = READY_RANDOM;
    resp_percent = 80;
    miss_mode = READY_RANDOM;
    miss_percent = 80;

    length = 0;
    for (int i = 0; i < 3; i++) begin
      read_expect(ADDRESS_SLICE_ID, SLICE_ID_VALUE, 0, "SLICE_ID");
      if (apb_length > length)
        length = apb_length;
    end

    for (int which = 0; which < 3; which++)
      for (int phase = 0; phase < length; phase++) begin
        core = which != 1;
        apb = which != 0;
        traffic_on = 1;
        tick(random_range(150, 400));
        apb_post(1, ADDRESS_HALVE_PERIOD, 32'hFFFF);
        while (apb_state == APB_IDLE)
          #0.5;
        while (apb_state != APB_IDLE && apb_phase < phase)
          #0.5;
        if (apb_state == APB_IDLE) begin
          apb_collect(value, error, aborted);
          note($sformatf("apb write ended before cycle %0d", phase));
          continue;
        end
        #(1.0 + random_range(0, 70) * 0.1);
        if (core)
          rst_n = 0;
        if (apb)
          presetn = 0;
        fork
          if (apb) begin
            #30;
            presetn = 1;
          end
        join_none
        fork
          if (core) begin
            #(period_ns * 1024);
            rst_n = 1;
          end
        join_none
        apb_collect(value, error, aborted);
        if (core && !apb && (aborted || (!error && apb_end_edge - core_reset_fall_edge > 3)))
          fail($sformatf("write in progress at rst_n (cycle %0d) ended with pslverr %0d, %0d pclk edges after rst_n fell",
                         phase, error, apb_end_edge - core_reset_fall_edge));
        if (core) begin
          #40;
          write_expect(ADDRESS_HALVE_PERIOD, 32'h7777, 1, "HALVE_PERIOD while rst_n is low");
          wait_ready_after_reset();
          read_expect(ADDRESS_HALVE_PERIOD, 32'h0, 0, "HALVE_PERIOD after the core reset");
        end else begin
          #40;
          apb_read(ADDRESS_HALVE_PERIOD, value, error);
          if (error || (value !== {16'h0, model.halve_period} && value !== 32'hFFFF))
            fail($sformatf("HALVE_PERIOD reads %08x after presetn", value));
          model.halve_period = value[15:0];
        end
        write_expect(ADDRESS_HALVE_PERIOD, 32'hFFF0, 0, "HALVE_PERIOD after the reset");
        read_expect(ADDRESS_HALVE_PERIOD, 32'hFFF0, 0, "HALVE_PERIOD after the reset");
      end
    set_halve_period(0);
    stop_lookups();
    drain();
    check_statistics();
  endtask

  // registers

  task automatic check_all_registers_body(string when);
    read_expect(ADDRESS_SLICE_ID, SLICE_ID_VALUE, 0, {"SLICE_ID ", when});
    read_expect(ADDRESS_HALVE_PERIOD, {16'h0, model.halve_period}, 0, {"HALVE_PERIOD ", when});
    read_expect(ADDRESS_STATUS, {30'h0, model.fill_error, 1'b0}, 0, {"STATUS ", when});
    read_expect(ADDRESS_MISS_ENTRIES, miss_entries, 0, {"MISS_ENTRIES ", when});
    for (int i = 0; i < 8; i++)
      read_expect(ADDRESS_LOOKUPS + 4 * i, model.read_register(ADDRESS_LOOKUPS + 4 * i), 0, $sformatf("statistics 0x%03x %s", ADDRESS_LOOKUPS + 4 * i, when));
  endtask

  task automatic test_registers();
    bit [11:0] unmapped [$];
    bit [31:0] value;
    bit error;
    int count_before;
    int count_after;
    int lookups_after_start;
    int lookups_after_end;
    start_run();
    fabric_latency_min = 10;
    fabric_latency_max = 60;

    check_all_registers("at reset");

    // read-write and read-only fields
    write_expect(ADDRESS_HALVE_PERIOD, 32'hFFFF_FFFF, 0, "HALVE_PERIOD");
    read_expect(ADDRESS_HALVE_PERIOD, 32'h0000_FFFF, 0, "HALVE_PERIOD upper bits");
    write_expect(ADDRESS_HALVE_PERIOD, 32'hA5A5_1234, 0, "HALVE_PERIOD");
    read_expect(ADDRESS_HALVE_PERIOD, 32'h0000_1234, 0, "HALVE_PERIOD");
    write_expect(ADDRESS_HALVE_PERIOD, 0, 0, "HALVE_PERIOD");
    write_expect(ADDRESS_SLICE_ID, 32'h1234_5678, 0, "SLICE_ID");
    write_expect(ADDRESS_MISS_ENTRIES, 32'h0, 0, "MISS_ENTRIES");
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 0, "STATUS");
    check_all_registers("after read-only writes");

    // unmapped and unaligned addresses
    unmapped = {12'h004, 12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC,
                12'h001, 12'h002, 12'h003, 12'h009, 12'h00A, 12'h00B, 12'h00D, 12'h011, 12'h021, 12'h022, 12'h023, 12'h03F};
    build_pool(16, 5);
    look(pool);
    look(pool);
    drain(8);
    direct_fill(63, junk_data());
    drain(8);
    check_all_registers("after traffic");
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0, 1, "unmapped address");
      write_expect(unmapped[i], 32'hFFFF_FFFF, 1, "unmapped address");
    end
    check_all_registers("after unmapped accesses");

    // status write one to clear
    write_expect(ADDRESS_STATUS, 32'h0000_0001, 0, "STATUS");
    read_expect(ADDRESS_STATUS, 32'h2, 0, "STATUS after writing bit 0");
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFD, 0, "STATUS");
    read_expect(ADDRESS_STATUS, 32'h2, 0, "STATUS after writing zero to bit 1");
    write_expect(ADDRESS_STATUS, 32'h0000_0002, 0, "STATUS");
    read_expect(ADDRESS_STATUS, 32'h0, 0, "STATUS after writing one to bit 1");

    // each statistics counter cleared alone
    for (int i = 0; i < 8; i++) begin
      look(pool);
      direct_fill(63, junk_data());
      drain(8);
      write_expect(ADDRESS_LOOKUPS + 4 * i, random32(), 0, "statistics counter");
      check_all_registers($sformatf("after clearing counter %0d", i));
    end

    // halving period
    set_halve_period(10);
    for (int i = 0; i < 25; i++)
      issue(pool[i % pool.size()]);
    drain(8);
    check_all_registers("after halvings");
    set_halve_period(0);

    // clearing writes that meet a stream of hits
    for (int i = 0; i < 2; i++) begin
      bit [31:0] hits [$];
      valid_keys(hits, 64);
      pool = hits;
      hot_keys = 0;
      fresh_percent = 0;
      gap_percent = 0;
      traffic_on = 1;
      tick(50);
      count_before = lookup_transfers;
      write_expect(i ? ADDRESS_HITS : ADDRESS_LOOKUPS, 0, 0, "statistics counter under traffic");
      count_after = lookup_transfers;
      tick(100);
      stop_lookups();
      drain(8);
      lookups_after_start = lookup_transfers - count_before;
      lookups_after_end = lookup_transfers - count_after;
      apb_read(i ? ADDRESS_HITS : ADDRESS_LOOKUPS, value, error);
      if (error || value < lookups_after_end || value > lookups_after_start + 16)
        fail($sformatf("counter cleared under traffic reads %0d, outside %0d to %0d", value, lookups_after_end, lookups_after_start + 16));
      model.set_statistic(i ? ADDRESS_HITS : ADDRESS_LOOKUPS, value);
    end
    check_statistics();
  endtask

  // ordering of register accesses against a lookup that waits behind replays

  localparam int ORDER_REQUESTERS = 100;

  longint apb_start_cycle;
  longint apb_end_cycle;
  int order_tags [$];

  // an APB transfer starts when apb_psel rises and ends at the pclk edge that samples apb_pready
  always @(posedge apb_psel)
    apb_start_cycle = cycle;

  always @(negedge apb_psel)
    apb_end_cycle = cycle;

  // Posted four edges ahead, the request is taken at the next pclk edge, so the transfer starts within
  // four clk edges of the one asked for.
  task automatic apb_post_near(longint start_edge, bit write, bit [11:0] address, bit [31:0] data);
    while (cycle < start_edge - 4)
      tick();
    apb_post(write, address, data);
  endtask

  task automatic apb_finish(output bit [31:0] rdata, output bit error);
    bit aborted;
    apb_collect(rdata, error, aborted);
    if (aborted)
      fail("apb transfer aborted in the ordering run");
  endtask

  function automatic int order_tags_left();
    int left;
    left = 0;
    foreach (order_tags[i])
      if (tag_state[order_tags[i]] == TAG_OUTSTANDING)
        left++;
    return left;
  endfunction

  // K misses and every further lookup of it merges, while the fabric holds its fill
  task automatic hold_requesters(bit [31:0] k);
    int first;
    fabric_auto = 0;
    first = lookups_issued;
    look_repeat(k, ORDER_REQUESTERS);
    wait_lookup(first + ORDER_REQUESTERS - 1);
    wait_request(k);
    tick(8);
    order_tags = model.entry_requesters[model.find_entry(k)];
    expect_scenario(order_tags.size() == ORDER_REQUESTERS, "every lookup of K waits on its entry");
  endtask

  // K's fill is transferred at edge f and h is offered from the falling edge before f + 7, so it is
  // transferred while K's fill still has most of its replays to produce
  task automatic lookup_behind_replays(bit [31:0] k, bit [31:0] h, output longint fill_edge, output int h_index);
    int fill_index;
    fill_index = fill_log_cycle.size();
    expect_scenario(release_fill_of(k), "K's miss request held by the fabric");
    while (fill_log_cycle.size() <= fill_index)
      tick();
    fill_edge = fill_log_cycle[fill_index];
    while (cycle < fill_edge + 6)
      tick();
    h_index = lookups_issued;
    issue(h);
    wait_lookup(h_index);
    expect_scenario(log_cycle[h_index] == fill_edge + 7, "lookup transferred at the seventh edge after the fill");
    expect_scenario(order_tags_left() >= ORDER_REQUESTERS - 10, "lookup transferred while K's replays remain");
  endtask

  // the APB transfer started after h's transfer and ended while K's responses were still going out
  function automatic void expect_inside_replays(longint h_edge, int left, string name);
    expect_scenario(apb_start_cycle > h_edge && left > 0, {name, ": transfer between the lookup and the last replay"});
  endfunction

  function automatic string order_edges(longint fill_edge, longint h_edge, int left);
    return $sformatf("fill at edge %0d, lookup at f+%0d, transfer f+%0d to f+%0d, %0d of K's responses left at its end",
                     fill_edge, h_edge - fill_edge, apb_start_cycle - fill_edge, apb_end_cycle - fill_edge, left);
  endfunction

  // H is looked up under the old HALVE_PERIOD, the two hits after the write under the new one
  task automatic halving_order_case(bit [15:0] old_period, bit [15:0] new_period, bit [31:0] hits [$]);
    bit [31:0] k;
    bit [31:0] value;
    bit error;
    longint fill_edge;
    int h_index;
    int left;
    int expected;
    string edges;
    string name;
    name = $sformatf("HALVE_PERIOD %0d to %0d behind replays", old_period, new_period);
    set_halve_period(old_period);
    k = fresh_key(empty_set());
    hold_requesters(k);
    write_expect(ADDRESS_HALVINGS, 0, 0, "HALVINGS");
    lookup_behind_replays(k, hits[0], fill_edge, h_index);
    apb_post_near(log_cycle[h_index] + 16, 1, ADDRESS_HALVE_PERIOD, {16'h0, new_period});
    apb_finish(value, error);
    left = order_tags_left();
    edges = order_edges(fill_edge, log_cycle[h_index], left);
    check_access(1, ADDRESS_HALVE_PERIOD, 0, error, 0, 0, "HALVE_PERIOD");
    expect_inside_replays(log_cycle[h_index], left, name);
    drain(8);
    look(hits[1:2]);
    drain(8);
    expected = (old_period == 1) + 2 * (new_period == 1);
    expect_scenario(model.halvings == expected, {name, ": halvings of the model"});
    apb_read(ADDRESS_HALVINGS, value, error);
    note($sformatf("%s: %s; HALVINGS %0d, expected %0d", name, edges, value, expected));
    check_access(0, ADDRESS_HALVINGS, value, error, expected, 0, {"HALVINGS after ", name});
    set_halve_period(0);
  endtask

  // a clearing write after H's transfer leaves only the two lookups after it
  task automatic clear_order_case(bit [11:0] address, bit [31:0] hits [$]);
    bit [31:0] k;
    bit [31:0] value;
    bit error;
    longint fill_edge;
    int h_index;
    int left;
    string edges;
    string name;
    name = $sformatf("clearing write to 0x%03x behind replays", address);
    k = fresh_key(empty_set());
    hold_requesters(k);
    lookup_behind_replays(k, hits[0], fill_edge, h_index);
    apb_post_near(log_cycle[h_index] + 12, 1, address, 0);
    apb_finish(value, error);
    left = order_tags_left();
    edges = order_edges(fill_edge, log_cycle[h_index], left);
    check_access(1, address, 0, error, 0, 0, "statistics counter");
    expect_inside_replays(log_cycle[h_index], left, name);
    drain(8);
    look(hits[1:2]);
    drain(8);
    expect_scenario(model.read_register(address) == 2, {name, ": count of the model"});
    apb_read(address, value, error);
    note($sformatf("%s: %s; reads %0d, expected 2", name, edges, value));
    check_access(0, address, value, error, 2, 0, {"statistics counter after ", name});
  endtask

  // a read that starts after H's transfer counts H
  task automatic read_order_case(bit [31:0] hits [$]);
    bit [31:0] k;
    bit [31:0] value;
    bit error;
    longint fill_edge;
    int h_index;
    int left;
    int expected;
    string name;
    name = "LOOKUPS read behind replays";
    write_expect(ADDRESS_LOOKUPS, 0, 0, "LOOKUPS");
    k = fresh_key(empty_set());
    hold_requesters(k);
    lookup_behind_replays(k, hits[0], fill_edge, h_index);
    expected = ORDER_REQUESTERS + 1;
    expect_scenario(model.lookups == expected, {name, ": count of the model"});
    apb_post_near(log_cycle[h_index] + 21, 0, ADDRESS_LOOKUPS, 0);
    apb_finish(value, error);
    left = order_tags_left();
    expect_inside_replays(log_cycle[h_index], left, name);
    expect_scenario(log_key.size() == h_index + 1, {name, ": no lookup transferred during the read"});
    note($sformatf("%s: %s; reads %0d, expected %0d", name, order_edges(fill_edge, log_cycle[h_index], left),
                   value, expected));
    check_access(0, ADDRESS_LOOKUPS, value, error, expected, 0, "LOOKUPS");
    drain(8);
  endtask

  // H is transferred, then resp_ready is held low while a HALVE_PERIOD write and a LOOKUPS read run, and
  // both must end with no response taken
  task automatic stalled_order_case(bit [31:0] hits [$]);
    bit [31:0] k;
    bit [31:0] value;
    bit [31:0] count;
    bit error;
    longint fill_edge;
    int h_index;
    int left;
    int responses;
    string name;
    name = "HALVE_PERIOD write and LOOKUPS read with resp_ready low behind replays";
    set_halve_period(0);
    write_expect(ADDRESS_LOOKUPS, 0, 0, "LOOKUPS");
    k = fresh_key(empty_set());
    hold_requesters(k);
    write_expect(ADDRESS_HALVINGS, 0, 0, "HALVINGS");
    lookup_behind_replays(k, hits[0], fill_edge, h_index);
    resp_mode = READY_NEVER;
    tick();
    responses = response_transfers;
    apb_post_near(log_cycle[h_index] + 4, 1, ADDRESS_HALVE_PERIOD, 1);
    apb_finish(value, error);
    check_access(1, ADDRESS_HALVE_PERIOD, 0, error, 0, 0, "HALVE_PERIOD");
    note($sformatf("%s: write %s", name, order_edges(fill_edge, log_cycle[h_index], order_tags_left())));
    apb_post(0, ADDRESS_LOOKUPS, 0);
    apb_finish(count, error);
    left = order_tags_left();
    note($sformatf("%s: read %s; reads %0d, expected %0d", name, order_edges(fill_edge, log_cycle[h_index], left),
                   count, ORDER_REQUESTERS + 1));
    check_access(0, ADDRESS_LOOKUPS, count, error, ORDER_REQUESTERS + 1, 0, {"LOOKUPS in ", name});
    expect_scenario(response_transfers == responses && resp_ready === 1'b0 && resp_valid === 1'b1 && left > 0,
                    {name, ": both transfers ended while responses were held at the port"});
    resp_mode = READY_ALWAYS;
    drain(8);
    look(hits[1:2]);
    drain(8);
    expect_scenario(model.halvings == 2, {name, ": halvings of the model"});
    apb_read(ADDRESS_HALVINGS, value, error);
    note($sformatf("%s: HALVINGS %0d, expected 2", name, value));
    check_access(0, ADDRESS_HALVINGS, value, error, 2, 0, {"HALVINGS after ", name});
    set_halve_period(0);
  endtask

  task automatic test_ordering();
    bit [31:0] hits [$];
    start_run();
    cycle_limit = 20000;
    fabric_latency_min = 10;
    fabric_latency_max = 40;
    build_pool(3, 1);
    look(pool);
    drain(8);
    valid_keys(hits, 3);
    expect_scenario(hits.size() == 3, "three valid lines for the hits");
    note($sformatf("MISS_ENTRIES %0d", miss_entries));

    halving_order_case(0, 1, hits);
    halving_order_case(1, 0, hits);
    clear_order_case(ADDRESS_LOOKUPS, hits);
    clear_order_case(ADDRESS_HITS, hits);
    read_order_case(hits);
    stalled_order_case(hits);
    drain();
    check_statistics();
  endtask

  // run

  initial begin
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    lkp_valid = 0;
    lkp_key = 0;
    lkp_tag = 0;
    resp_ready = 0;
    fill_valid = 0;
    fill_id = 0;
    fill_data = 0;
    miss_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;

    errors = 0;
    test_started = 0;
    cycle = 0;
    cycle_limit = 400000;
    tools = new();
    trace_on = 0;
    trace_crc = 32'hFFFF_FFFF;
    scenario_set_serial = 0;
    for (int t = 0; t < 256; t++) begin
      tag_state[t] = TAG_FREE;
      expect_valid[t] = 0;
      expect_hit[t] = 0;
      expect_data[t] = 0;
      await_fill[t] = 0;
      accept_cycle[t] = 0;
      latency_seen[t] = 0;
      latency_tracked[t] = 0;
    end
    tag_cursor = 0;
    tag_limit = 256;
    outstanding_tags = 0;
    lookups_issued = 0;
    lkp_offer = 0;
    offer_key = 0;
    offer_tag = 0;
    offer_gap_count = 0;
    lkp_pause = 0;
    traffic_on = 0;
    hot_keys = 0;
    hot_percent = 0;
    fresh_percent = 0;
    gap_percent = 0;
    max_gap = 1;
    resp_mode = READY_ALWAYS;
    resp_percent = 100;
    miss_mode = READY_ALWAYS;
    miss_percent = 100;
    fabric_auto = 1;
    fabric_in_order = 0;
    fabric_latency_min = 20;
    fabric_latency_max = 100;
    fill_gap_percent = 0;
    fill_offer = 0;
    fill_offer_fabric = 0;
    offer_fill_id = 0;
    offer_fill_data = 0;
    fabric_dropped_in_reset = 0;
    core_in_reset = 0;
    reset_epoch = 0;
    release_cycle = 0;
    lkp_ready_seen = 0;
    fill_ready_seen = 0;
    clearing_reported = 1;
    first_access_lookups = 0;
    first_access_fills = 0;
    reset_edges_lkp_valid = 0;
    reset_edges_fill_valid = 0;
    same_edge_lookup_fill = 0;
    same_edge_lookup_fill_same_key = 0;
    same_edge_miss_fill = 0;
    for (int d = 0; d < 8; d++)
      merge_distance_count[d] = 0;
    resp_held = 0;
    held_resp_hit = 0;
    held_resp_tag = 0;
    held_resp_data = 0;
    miss_held = 0;
    held_miss_key = 0;
    held_miss_id = 0;
    lookup_transfers = 0;
    response_transfers = 0;
    hot_key_transfers = 0;
    hot_key = 0;
    latency_window = 0;
    max_hit_latency = 0;
    last_progress_cycle = 0;
    apb_state = APB_IDLE;
    apb_request = 0;
    apb_request_write = 0;
    apb_request_address = 0;
    apb_request_data = 0;
    apb_done = 0;
    apb_result_data = 0;
    apb_result_error = 0;
    apb_result_aborted = 0;
    apb_phase = 0;
    apb_length = 0;
    pclk_cycle = 0;
    miss_entries = 32;
    model = new(32);

    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pclk_offset_ns = test_name == "workload" ? 0.3 : 0.1 + 0.001 * random_range(0, 9800);

    // constants of the key mapping as given in the specification
    if (hash_constant(0, 0) != 11'd1265 || hash_constant(3, 31) != 11'd221)
      abort_run("bench: sketch hash constants differ from the specification's examples");

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_offset_ns);
        forever #5.0 pclk = ~pclk;
      end
    join_none

    note($sformatf("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload", "random", "backpressure", "hazards", "fills", "core_reset", "apb_reset", "reset_lengths", "registers",
      "ordering":
        test_started = 1;
      default:
        abort_run({"unknown test ", test_name});
    endcase
  end

  // one process a test, so that each compiles on its own

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fills") begin
      test_fills();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_lengths") begin
      test_reset_lengths();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

endmodule
