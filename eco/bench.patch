diff -ruN a/tb/erc_eco_model.svh b/tb/erc_eco_model.svh
--- a/tb/erc_eco_model.svh
+++ b/tb/erc_eco_model.svh
@@ -0,0 +1,124 @@
+    // ECO tie admission
+
+    typedef struct {
+      bit [31:0] key;
+      bit [7:0] set_index;
+      int way;
+      int entry;
+      bit filled;
+      bit [511:0] fill_data;
+    } undecided_tie_t;
+
+    // a TIE_LIMIT write in progress, whose value may or may not apply yet
+    bit limit_write_open;
+    bit [7:0] limit_write_value;
+
+    // ties decided while the write was in progress where the two limits disagree, held as refused until
+    // the ADMISSIONS count tells which way they went
+    undecided_tie_t undecided [$];
+    int undecided_seen;
+    int undecided_admitted;
+    bit last_tie_undecided;
+
+    // rule that decided the last miss, for the workload's decision lines
+    string result_rule;
+
+    function void open_limit_write(bit [7:0] value);
+      limit_write_open = 1;
+      limit_write_value = value;
+    endfunction
+
+    function void close_limit_write(bit applied);
+      if (limit_write_open && applied)
+        tie_limit = limit_write_value;
+      limit_write_open = 0;
+    endfunction
+
+    function bit tie_admitted(bit [31:0] key, int way, int entry);
+      bit admitted_now;
+      undecided_tie_t tie;
+      last_tie_undecided = 0;
+      admitted_now = key[31:24] <= tie_limit;
+      if (!limit_write_open || (key[31:24] <= limit_write_value) == admitted_now)
+        return admitted_now;
+      tie.key = key;
+      tie.set_index = set_of(key);
+      tie.way = way;
+      tie.entry = entry;
+      tie.filled = 0;
+      tie.fill_data = 0;
+      undecided.push_back(tie);
+      undecided_seen++;
+      last_tie_undecided = 1;
+      return 0;
+    endfunction
+
+    function string admission_rule(bit admitted);
+      if (candidate_estimate > victim_estimate)
+        return "greater";
+      if (candidate_estimate < victim_estimate)
+        return "lower";
+      if (last_tie_undecided)
+        return "undecided";
+      return admitted ? "tie" : "tie_refused";
+    endfunction
+
+    function void check_undecided(bit [31:0] key);
+      foreach (undecided[i])
+        if (undecided[i].set_index == set_of(key))
+          error = $sformatf("bench: lookup in set %0d before its undecided tie (key %08x) was resolved",
+                            undecided[i].set_index, undecided[i].key);
+    endfunction
+
+    function void note_undecided_fill(int id, bit [511:0] data);
+      foreach (undecided[i])
+        if (undecided[i].entry == id && entry_key[id] == undecided[i].key && !undecided[i].filled) begin
+          undecided[i].filled = 1;
+          undecided[i].fill_data = data;
+        end
+    endfunction
+
+    // the way that an undecided tie would have taken, as the admission would have left it by now
+    function void admit_undecided(undecided_tie_t tie);
+      bit [7:0] s;
+      int w;
+      s = tie.set_index;
+      w = tie.way;
+      if (line_state[s][w] == LINE_PENDING)
+        entry_admitted[line_owner[s][w]] = 0;
+      line_tag[s][w] = tie.key[31:8];
+      if (tie.filled) begin
+        line_state[s][w] = LINE_VALID;
+        line_data[s][w] = tie.fill_data;
+      end else begin
+        line_state[s][w] = LINE_PENDING;
+        line_owner[s][w] = tie.entry;
+        entry_admitted[tie.entry] = 1;
+        entry_set[tie.entry] = s;
+        entry_way[tie.entry] = w;
+      end
+      admissions++;
+    endfunction
+
+    // ADMISSIONS read with no lookup in flight; more than one undecided tie is resolved only when the count
+    // leaves no choice
+    function string resolve_ties(int unsigned admissions_read);
+      longint extra;
+      string message;
+      extra = longint'(admissions_read) - longint'(admissions);
+      message = "";
+      if (extra < 0 || extra > undecided.size())
+        message = $sformatf("ADMISSIONS reads %0d with %0d undecided ties, expected %0d to %0d", admissions_read,
+                            undecided.size(), admissions, admissions + undecided.size());
+      else if (extra == undecided.size())
+        foreach (undecided[i]) begin
+          admit_undecided(undecided[i]);
+          undecided_admitted++;
+        end
+      else if (extra != 0)
+        message = $sformatf("bench: %0d of %0d undecided ties admitted, which cannot be told apart", extra,
+                            undecided.size());
+      undecided.delete();
+      return message;
+    endfunction
+
diff -ruN a/tb/erc_eco_tests.svh b/tb/erc_eco_tests.svh
--- a/tb/erc_eco_tests.svh
+++ b/tb/erc_eco_tests.svh
@@ -0,0 +1,406 @@
+  // ECO tie admission and TIE_LIMIT
+
+  localparam bit [31:0] ECO_SLICE_ID = 32'h4552_4302;
+
+  longint limit_write_start;
+  longint limit_write_end;
+
+  // a TIE_LIMIT write is in progress from the rise of apb_psel to the edge that ends it
+  always @(posedge apb_psel)
+    if (model != null && apb_request_write && apb_request_address == ADDRESS_TIE_LIMIT) begin
+      model.open_limit_write(apb_request_data[7:0]);
+      limit_write_start = cycle;
+    end
+
+  always @(negedge apb_psel)
+    if (model != null && model.limit_write_open) begin
+      model.close_limit_write(apb_done && !apb_result_error && !apb_result_aborted);
+      limit_write_end = cycle;
+    end
+
+  task automatic set_tie_limit(bit [7:0] value);
+    pause_lookups();
+    write_expect(ADDRESS_TIE_LIMIT, {24'h0, value}, 0, "TIE_LIMIT");
+    tick();
+    lkp_pause = 0;
+  endtask
+
+  // +tie_limit=N programs the workload's limit in the clearing pass, where the write moves no transfer of the trace
+  task automatic workload_tie_limit();
+    int value;
+    if (!$value$plusargs("tie_limit=%d", value))
+      return;
+    if (value < 0 || value > 255)
+      abort_run($sformatf("+tie_limit=%0d is not a table ID", value));
+    @(posedge rst_n);
+    tick(8);
+    write_expect(ADDRESS_TIE_LIMIT, 32'(value), 0, "TIE_LIMIT before the workload");
+    note($sformatf("workload with TIE_LIMIT %0d", model.tie_limit));
+  endtask
+
+  // one line per admission decision of the traced workload, read by the comparison with the base revision
+  function automatic void note_decision();
+    if (!trace_on || model.outcome != OUTCOME_MISS || model.result_id < 0)
+      return;
+    $display("DECISION %0d key=%08x table=%02x set=%02x way=%0d victim=%08x candidate=%0d victim_estimate=%0d limit=%02x rule=%s admitted=%0d",
+             cycle, lkp_key, lkp_key[31:24], set_of(lkp_key), model.result_way, model.result_victim_key,
+             model.candidate_estimate, model.victim_estimate, model.tie_limit, model.result_rule, model.result_admitted);
+  endfunction
+
+  // a key of the given table in set s that has never been counted and shares no counter with the keys of avoid
+  function automatic bit [31:0] tie_key(bit [7:0] s, bit [7:0] table_id, bit [31:0] avoid [$]);
+    for (int attempt = 0; attempt < 4000; attempt++) begin
+      bit [31:0] key;
+      bit good;
+      key[31:8] = {table_id, 16'(random32())};
+      key[7:0] = s ^ key[31:24] ^ key[23:16] ^ key[15:8];
+      good = model.find_way(key, LINE_VALID) < 0 && model.find_way(key, LINE_PENDING) < 0 && model.find_entry(key) < 0;
+      for (int r = 0; good && r < ROWS; r++)
+        if (model.counter(r, key) != 0)
+          good = 0;
+      for (int i = 0; good && i < avoid.size(); i++)
+        for (int r = 0; r < ROWS; r++)
+          if (model.index_of(r, key) == model.index_of(r, avoid[i]))
+            good = 0;
+      if (good)
+        return key;
+    end
+    fail("key search found no tie candidate");
+    return 0;
+  endfunction
+
+  // four valid lines counted once each in an empty set, so that a new key ties the victim after its own count
+  task automatic tie_set(output bit [7:0] s, output bit [31:0] lines [$], ref bit [31:0] avoid [$]);
+    s = empty_set();
+    lines.delete();
+    for (int i = 0; i < WAYS; i++) begin
+      lines.push_back(find_key(s, -1, 0, avoid, 1));
+      avoid.push_back(lines[i]);
+    end
+    look(lines);
+    drain(8);
+  endtask
+
+  function automatic void expect_tie(int index, bit admitted, bit victim_pending, string name);
+    expect_scenario(log_outcome[index] == OUTCOME_MISS && log_admitted[index] == admitted &&
+                    log_victim_pending[index] == victim_pending, {name, ": decision"});
+  endfunction
+
+  // the candidate hits afterwards only if it was admitted, and the victim only if it was not
+  task automatic tie_case(bit [7:0] table_id, bit admit, string name, int victim_extra = 0);
+    bit [31:0] avoid [$];
+    bit [31:0] lines [$];
+    bit [31:0] v;
+    bit [31:0] k;
+    bit [7:0] s;
+    int first;
+    tie_set(s, lines, avoid);
+    repeat (victim_extra)
+      look(lines);
+    drain(8);
+    v = way_key(s, model.victim_way(s));
+    k = tie_key(s, table_id, avoid);
+    expect_scenario(model.estimate(v) == 1 + victim_extra && model.estimate(k) == 0 && model.victim_way(s) == model.find_way(v, LINE_VALID),
+                    {name, ": counters before the miss"});
+    first = lookups_issued;
+    issue(k);
+    wait_lookup(first);
+    expect_scenario(model.candidate_estimate + victim_extra == model.victim_estimate, {name, ": estimates"});
+    expect_tie(first, admit, 0, name);
+    drain(8);
+    look({k, v});
+    drain(8);
+    look({k, v});
+    drain(8);
+  endtask
+
+  // P ties the valid victim and is admitted, K then ties pending P, spacing lookups behind it
+  task automatic pending_tie_case(bit admit, int spacing);
+    bit [31:0] avoid [$];
+    bit [31:0] lines [$];
+    bit [31:0] v;
+    bit [31:0] p;
+    bit [31:0] k;
+    bit [31:0] other;
+    bit [7:0] s;
+    int first;
+    string name;
+    name = $sformatf("tie against a pending victim admit %0d spacing %0d", admit, spacing);
+    tie_set(s, lines, avoid);
+    v = way_key(s, model.victim_way(s));
+    p = tie_key(s, 8'h10, avoid);
+    avoid.push_back(p);
+    k = tie_key(s, admit ? model.tie_limit : model.tie_limit + 8'd1, avoid);
+    avoid.push_back(k);
+    other = find_key(empty_set(), -1, 0, avoid, 1);
+    fabric_auto = 0;
+    first = lookups_issued;
+    issue(p);
+    repeat (spacing)
+      issue(other);
+    issue(k);
+    wait_lookup(first + spacing + 1);
+    check_back_to_back(first, spacing + 2, name);
+    expect_tie(first, 1, 0, {name, ", P"});
+    expect_scenario(model.candidate_estimate == model.victim_estimate, {name, ": estimates"});
+    expect_tie(first + spacing + 1, admit, admit, {name, ", K"});
+    drain(8);
+    look({p, k, v});
+    drain(8);
+    look({p, k, v});
+    drain(8);
+  endtask
+
+  // The victim's counter in one row is at the candidate's estimate of 1, or at 9, which differs from it only in
+  // bit 3, and its other three counters are at 2, so only that row's compare can find the two equal.
+  task automatic single_row_tie_case(int row, int offset, bit [7:0] table_id);
+    bit [31:0] avoid [$];
+    bit [31:0] lines [$];
+    bit [31:0] v;
+    bit [31:0] k;
+    bit [7:0] s;
+    int first;
+    string name;
+    name = $sformatf("tie decided by row %0d alone, victim's counter at %0d", row, 1 + offset);
+    tie_set(s, lines, avoid);
+    v = way_key(s, model.victim_way(s));
+
+    // raise the victim's counters
+    for (int r = 0; r < ROWS; r++)
+      if (r != row || offset > 0) begin
+        bit [31:0] helper;
+        helper = find_sharer(r, v, avoid, s);
+        avoid.push_back(helper);
+        look_repeat(helper, r == row ? offset : 1);
+      end
+    drain(8);
+
+    k = tie_key(s, table_id, avoid);
+    for (int r = 0; r < ROWS; r++)
+      expect_scenario(model.counter(r, v) == (r == row ? 1 + offset : 2), {name, ": victim's counters before the miss"});
+    expect_scenario(model.estimate(k) == 0 && model.victim_way(s) == model.find_way(v, LINE_VALID),
+                    {name, ": candidate and victim before the miss"});
+
+    // candidate miss
+    first = lookups_issued;
+    issue(k);
+    wait_lookup(first);
+    expect_scenario(model.candidate_estimate == 1 && model.victim_estimate == (offset > 0 ? 2 : 1), {name, ": estimates"});
+    expect_tie(first, offset == 0, 0, name);
+    drain(8);
+    look({k, v});
+    drain(8);
+  endtask
+
+  // hazards run: decisions against the limit, from the core reset on
+  task automatic eco_tie_cases();
+    drain();
+    core_reset();
+    read_expect(ADDRESS_TIE_LIMIT, 32'h0, 0, "TIE_LIMIT after the core reset");
+
+    // limit 0 from reset
+    tie_case(8'h00, 1, "table 0 tie at the reset limit");
+    tie_case(8'h01, 0, "table 1 tie at the reset limit");
+
+    // programmed limit
+    set_tie_limit(8'h40);
+    tie_case(8'h3F, 1, "tie below the limit");
+    tie_case(8'h40, 1, "tie at the limit");
+    tie_case(8'h41, 0, "tie above the limit");
+    tie_case(8'h00, 0, "lower estimate below the limit", 1);
+
+    // one row of the victim decides the tie
+    for (int row = 0; row < ROWS; row++) begin
+      single_row_tie_case(row, 0, 8'h3F);
+      single_row_tie_case(row, 8, 8'h3F);
+    end
+
+    // limit 255
+    set_tie_limit(8'hFF);
+    tie_case(8'hFF, 1, "table 255 tie at limit 255");
+    tie_case(8'h80, 1, "table 128 tie at limit 255");
+    tie_case(8'hFF, 0, "lower estimate at limit 255", 1);
+
+    // pending victim
+    set_tie_limit(8'h80);
+    for (int spacing = 0; spacing < 3; spacing++) begin
+      pending_tie_case(1, spacing);
+      pending_tie_case(0, spacing);
+    end
+
+    // back to zero
+    set_tie_limit(8'h00);
+    tie_case(8'h00, 1, "table 0 tie after writing zero");
+    tie_case(8'hFF, 0, "table 255 tie after writing zero");
+    read_expect(ADDRESS_TIE_LIMIT, 32'h0, 0, "TIE_LIMIT after the tie cases");
+    drain();
+    check_statistics();
+  endtask
+
+  // registers run: the register itself, then writes that meet a stream of lookups
+  task automatic eco_register_cases();
+    bit [31:0] value;
+    bit error;
+
+    // reset value, read-back and neighbours
+    drain(8);
+    read_expect(ADDRESS_SLICE_ID, ECO_SLICE_ID, 0, "SLICE_ID of the ECO revision");
+    read_expect(ADDRESS_TIE_LIMIT, 32'h0, 0, "TIE_LIMIT before any write");
+    write_expect(ADDRESS_TIE_LIMIT, 32'hFFFF_FFFF, 0, "TIE_LIMIT");
+    read_expect(ADDRESS_TIE_LIMIT, 32'h0000_00FF, 0, "TIE_LIMIT upper bits");
+    write_expect(ADDRESS_TIE_LIMIT, 32'h1234_5600, 0, "TIE_LIMIT");
+    read_expect(ADDRESS_TIE_LIMIT, 32'h0000_0000, 0, "TIE_LIMIT bits 7:0 clear");
+    write_expect(ADDRESS_TIE_LIMIT, 32'hA5A5_A55A, 0, "TIE_LIMIT");
+    read_expect(ADDRESS_TIE_LIMIT, 32'h0000_005A, 0, "TIE_LIMIT");
+    for (int offset = 1; offset < 4; offset++) begin
+      read_expect(ADDRESS_TIE_LIMIT + offset, 32'h0, 1, "unaligned TIE_LIMIT");
+      write_expect(ADDRESS_TIE_LIMIT + offset, 32'hFFFF_FFFF, 1, "unaligned TIE_LIMIT");
+    end
+    write_expect(ADDRESS_SLICE_ID, 32'hFFFF_FFFF, 0, "SLICE_ID");
+    write_expect(ADDRESS_MISS_ENTRIES, 32'hFFFF_FFFF, 0, "MISS_ENTRIES");
+    write_expect(ADDRESS_HALVE_PERIOD, 32'h0000_0000, 0, "HALVE_PERIOD");
+    read_expect(ADDRESS_TIE_LIMIT, 32'h0000_005A, 0, "TIE_LIMIT after writes to its neighbours");
+    read_expect(ADDRESS_SLICE_ID, ECO_SLICE_ID, 0, "SLICE_ID after a write");
+    check_all_registers("with TIE_LIMIT written");
+    core_reset();
+    read_expect(ADDRESS_TIE_LIMIT, 32'h0, 0, "TIE_LIMIT after the core reset");
+    read_expect(ADDRESS_SLICE_ID, ECO_SLICE_ID, 0, "SLICE_ID after the core reset");
+
+    limit_writes_in_traffic();
+  endtask
+
+  // Each write meets a stream of hits with one tie candidate in it, whose table lies between the old and the new
+  // limit. The candidate is transferred at a different distance from the start of each write, so it falls before,
+  // inside and after the write's transfer.
+  task automatic limit_writes_in_traffic();
+    bit [31:0] avoid [$];
+    bit [31:0] background [$];
+    bit [31:0] candidates [$];
+    bit [31:0] victims [$];
+    bit [31:0] lines [$];
+    bit [7:0] s;
+    int early_count;
+    int during_count;
+    int late_count;
+    int undecided_before;
+    int widest;
+    bit [31:0] value;
+    bit error;
+    string message;
+
+    for (int i = 0; i < 8; i++) begin
+      tie_set(s, lines, avoid);
+      foreach (lines[w])
+        background.push_back(lines[w]);
+    end
+    for (int i = 0; i < 16; i++) begin
+      tie_set(s, lines, avoid);
+      victims.push_back(way_key(s, model.victim_way(s)));
+      candidates.push_back(tie_key(s, 8'h40, avoid));
+      avoid.push_back(candidates[i]);
+    end
+    set_tie_limit(8'h20);
+    fabric_latency_min = 10;
+    fabric_latency_max = 60;
+    early_count = 0;
+    during_count = 0;
+    late_count = 0;
+    widest = 0;
+
+    for (int i = 0; i < candidates.size(); i++) begin
+      int first;
+      int lead;
+      bit [7:0] limit;
+      limit = i % 2 ? 8'h20 : 8'h60;
+      lead = 6 * i - 12;
+      first = lookups_issued;
+      for (int j = 0; j < 120; j++)
+        issue(j == 60 ? candidates[i] : background[random_range(0, background.size() - 1)]);
+      wait_lookup(first + 60 - lead);
+      undecided_before = model.undecided_seen;
+      write_expect(ADDRESS_TIE_LIMIT, {24'h0, limit}, 0, "TIE_LIMIT in traffic");
+      if (limit_write_end - limit_write_start > widest)
+        widest = int'(limit_write_end - limit_write_start);
+      wait_lookup(first + 119);
+      if (log_cycle[first + 60] <= limit_write_start)
+        early_count++;
+      else if (log_cycle[first + 60] > limit_write_end)
+        late_count++;
+      else
+        during_count++;
+      expect_scenario((model.undecided_seen != undecided_before) == (log_cycle[first + 60] > limit_write_start &&
+                      log_cycle[first + 60] <= limit_write_end), "tie candidate undecided exactly inside the write");
+      pause_lookups();
+      tick(16);
+      apb_read(ADDRESS_ADMISSIONS, value, error);
+      message = model.resolve_ties(value);
+      if (error || message != "")
+        fail($sformatf("after TIE_LIMIT write %0d: %s", i, error ? "ADMISSIONS read ended with pslverr" : message));
+      lkp_pause = 0;
+    end
+    note($sformatf("tie candidates against a TIE_LIMIT write: %0d before it, %0d during it (%0d admitted), %0d after it; longest write %0d cycles",
+                   early_count, during_count, model.undecided_admitted, late_count, widest));
+    expect_scenario(early_count > 0 && during_count > 1 && late_count > 0, "tie candidates before, during and after a TIE_LIMIT write");
+    drain(8);
+    look(candidates);
+    look(victims);
+    drain(8);
+    look(candidates);
+    look(victims);
+    drain(8);
+    check_statistics();
+    read_expect(ADDRESS_TIE_LIMIT, {24'h0, model.tie_limit}, 0, "TIE_LIMIT after the writes in traffic");
+  endtask
+
+  // ordering run: H ties its victim in table 5 and is transferred before a TIE_LIMIT write from 0 to 255, so it
+  // is refused, and the next lookup of its key misses again
+  task automatic eco_ordering_case();
+    bit [31:0] avoid [$];
+    bit [31:0] lines [$];
+    bit [31:0] k;
+    bit [31:0] h;
+    bit [31:0] v;
+    bit [31:0] value;
+    bit error;
+    bit [7:0] s;
+    longint fill_edge;
+    int h_index;
+    int left;
+    string edges;
+    string name;
+    name = "TIE_LIMIT 0 to 255 behind replays";
+    set_tie_limit(8'h00);
+    tie_set(s, lines, avoid);
+    v = way_key(s, model.victim_way(s));
+    k = find_key(empty_set(), -1, 0, avoid, 1);
+    avoid.push_back(k);
+    h = tie_key(s, 8'h05, avoid);
+    hold_requesters(k);
+    write_expect(ADDRESS_ADMISSIONS, 0, 0, "ADMISSIONS");
+    expect_scenario(model.estimate(v) == 1 && model.estimate(h) == 0 && model.victim_way(s) == model.find_way(v, LINE_VALID),
+                    {name, ": counters before the miss"});
+
+    lookup_behind_replays(k, h, fill_edge, h_index);
+    expect_scenario(model.candidate_estimate == 1 && model.victim_estimate == 1, {name, ": estimates"});
+    expect_tie(h_index, 0, 0, name);
+    apb_post_near(log_cycle[h_index] + 19, 1, ADDRESS_TIE_LIMIT, 32'h0000_00FF);
+    apb_finish(value, error);
+    left = order_tags_left();
+    edges = order_edges(fill_edge, log_cycle[h_index], left);
+    check_access(1, ADDRESS_TIE_LIMIT, 0, error, 0, 0, "TIE_LIMIT");
+    expect_inside_replays(log_cycle[h_index], left, name);
+    drain(8);
+    apb_read(ADDRESS_ADMISSIONS, value, error);
+    note($sformatf("%s: %s; ADMISSIONS %0d, expected 0", name, edges, value));
+    check_access(0, ADDRESS_ADMISSIONS, value, error, 0, 0, {"ADMISSIONS after ", name});
+
+    // the refused key misses again
+    h_index = lookups_issued;
+    issue(h);
+    wait_lookup(h_index);
+    expect_scenario(log_outcome[h_index] == OUTCOME_MISS && log_admitted[h_index], {name, ": next lookup of H"});
+    wait_request(h);
+    drain(8);
+    set_tie_limit(8'h00);
+    check_statistics();
+  endtask
diff -ruN a/tb/erc_ref_model.sv b/tb/erc_ref_model.sv
--- a/tb/erc_ref_model.sv
+++ b/tb/erc_ref_model.sv
@@ -6,12 +6,13 @@
   localparam int COUNTERS = 2048;
   localparam int ID_SPACE = 64;
 
-  localparam bit [31:0] SLICE_ID_VALUE = 32'h4552_4301;
+  localparam bit [31:0] SLICE_ID_VALUE = 32'h4552_4302;
 
   localparam bit [11:0] ADDRESS_SLICE_ID = 12'h000;
   localparam bit [11:0] ADDRESS_HALVE_PERIOD = 12'h008;
   localparam bit [11:0] ADDRESS_STATUS = 12'h00C;
   localparam bit [11:0] ADDRESS_MISS_ENTRIES = 12'h010;
+  localparam bit [11:0] ADDRESS_TIE_LIMIT = 12'h014;
   localparam bit [11:0] ADDRESS_LOOKUPS = 12'h020;
   localparam bit [11:0] ADDRESS_HITS = 12'h024;
   localparam bit [11:0] ADDRESS_MERGES = 12'h028;
@@ -104,6 +105,7 @@
     int unsigned fills;
     int unsigned fill_errors;
     int unsigned halvings;
+    bit [7:0] tie_limit;
 
     // last lookup
     outcome_t outcome;
@@ -175,6 +177,9 @@
       fills = 0;
       fill_errors = 0;
       halvings = 0;
+      tie_limit = 0;
+      limit_write_open = 0;
+      undecided.delete();
     endfunction
 
     // sketch queries
@@ -253,6 +258,7 @@
       int entry;
 
       error = "";
+      check_undecided(key);
       result_admitted = 0;
       result_victim_pending = 0;
       result_victim_key = 0;
@@ -309,10 +315,13 @@
           candidate_estimate = estimate(key);
           if (line_state[s][way] == LINE_INVALID) begin
             result_admitted = 1;
+            result_rule = "invalid";
           end else begin
             result_victim_key = line_key(s, line_tag[s][way]);
             victim_estimate = estimate(result_victim_key);
-            result_admitted = candidate_estimate > victim_estimate;
+            result_admitted = candidate_estimate > victim_estimate ||
+                              candidate_estimate == victim_estimate && tie_admitted(key, way, entry);
+            result_rule = admission_rule(result_admitted);
           end
           if (result_admitted) begin
             if (line_state[s][way] == LINE_PENDING) begin
@@ -366,6 +375,7 @@
         fill_error = 1;
         return;
       end
+      note_undecided_fill(id, data);
       if (entry_admitted[id]) begin
         line_state[entry_set[id]][entry_way[id]] = LINE_VALID;
         line_data[entry_set[id]][entry_way[id]] = data;
@@ -383,7 +393,7 @@
 
     function bit mapped(bit [11:0] address);
       case (address)
-        ADDRESS_SLICE_ID, ADDRESS_HALVE_PERIOD, ADDRESS_STATUS, ADDRESS_MISS_ENTRIES,
+        ADDRESS_SLICE_ID, ADDRESS_HALVE_PERIOD, ADDRESS_STATUS, ADDRESS_MISS_ENTRIES, ADDRESS_TIE_LIMIT,
         ADDRESS_LOOKUPS, ADDRESS_HITS, ADDRESS_MERGES, ADDRESS_MISSES,
         ADDRESS_ADMISSIONS, ADDRESS_FILLS, ADDRESS_FILL_ERRORS, ADDRESS_HALVINGS:
           return 1;
@@ -398,6 +408,7 @@
         ADDRESS_HALVE_PERIOD: return {16'h0, halve_period};
         ADDRESS_STATUS: return {30'h0, fill_error, clearing};
         ADDRESS_MISS_ENTRIES: return miss_entries;
+        ADDRESS_TIE_LIMIT: return {24'h0, tie_limit};
         ADDRESS_LOOKUPS: return lookups;
         ADDRESS_HITS: return hits;
         ADDRESS_MERGES: return merges;
@@ -413,6 +424,7 @@
     function void write_register(bit [11:0] address, bit [31:0] data);
       case (address)
         ADDRESS_HALVE_PERIOD: halve_period = data[15:0];
+        ADDRESS_TIE_LIMIT: tie_limit = data[7:0];
         ADDRESS_STATUS: if (data[1]) fill_error = 0;
         ADDRESS_LOOKUPS: lookups = 0;
         ADDRESS_HITS: hits = 0;
@@ -441,6 +453,8 @@
       endcase
     endfunction
 
+    `include "erc_eco_model.svh"
+
   endclass
 
 endpackage
diff -ruN a/tb/erc_slice_tb.sv b/tb/erc_slice_tb.sv
--- a/tb/erc_slice_tb.sv
+++ b/tb/erc_slice_tb.sv
@@ -620,6 +620,7 @@
       hot_key_transfers++;
     lkp_offer = 0;
     trace($sformatf("TRACE %0d lkp key=%08x tag=%02x", cycle, lkp_key, lkp_tag));
+    note_decision();
   endfunction
 
   function automatic void take_fill();
@@ -1367,6 +1368,9 @@
 
     tools.fixed = 1;
     trace_on = 1;
+    fork
+      workload_tie_limit();
+    join_none
     start_run();
 
     // all-miss window, 400-cycle fabric
@@ -1437,7 +1441,7 @@
     $display("FIGURE hot_key_lookups_per_kcycle %0d", lookups);
     note($sformatf("hot key %08x taken %0d times in the 1000-cycle window", hot_key, hot_before));
     for (int i = 0; i < log_key.size(); i++)
-      if (log_key[i] == hot_key && log_outcome[i] == OUTCOME_MISS && log_admitted[i])
+      if (log_key[i] == hot_key && log_outcome[i] == OUTCOME_MISS && log_admitted[i] && hot_key[31:24] > model.tie_limit)
         fail("bench: the hot key was admitted, so its phase does not show a refused key");
     hot_key = 0;
 
@@ -3107,7 +3111,7 @@
     check_all_registers("after read-only writes");
 
     // unmapped and unaligned addresses
-    unmapped = {12'h004, 12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC,
+    unmapped = {12'h004, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC,
                 12'h001, 12'h002, 12'h003, 12'h009, 12'h00A, 12'h00B, 12'h00D, 12'h011, 12'h021, 12'h022, 12'h023, 12'h03F};
     build_pool(16, 5);
     look(pool);
@@ -3412,6 +3416,8 @@
     check_statistics();
   endtask
 
+  `include "erc_eco_tests.svh"
+
   // run
 
   initial begin
@@ -3589,6 +3595,7 @@
     wait (test_started);
     if (test_name == "hazards") begin
       test_hazards();
+      eco_tie_cases();
       finish_run();
     end
   end
@@ -3629,6 +3636,7 @@
     wait (test_started);
     if (test_name == "registers") begin
       test_registers();
+      eco_register_cases();
       finish_run();
     end
   end
@@ -3637,6 +3645,7 @@
     wait (test_started);
     if (test_name == "ordering") begin
       test_ordering();
+      eco_ordering_case();
       finish_run();
     end
   end
