module erc_miss_table #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] lookup_key,
  output logic        lookup_match,
  output logic [5:0]  lookup_match_id,
  output logic [5:0]  free_id,
  output logic [6:0]  free_count,
  input  logic        allocate,
  input  logic        admit,
  input  logic [1:0]  victim_way,
  input  logic        victim_pending,
  input  logic [5:0]  victim_id,
  input  logic        merge,
  input  logic [5:0]  merge_id,
  input  logic [31:0] l5_key,
  input  logic [7:0]  l5_lkp_tag,
  input  logic        fill_capture,
  input  logic        fill_new,
  input  logic [5:0]  fill_id,
  output logic        fill_served,
  output logic [5:0]  fill_entry,
  output logic [31:0] fill_key,
  output logic [1:0]  fill_way,
  output logic        fill_admitted,
  output logic [7:0]  fill_head_tag,
  output logic [8:0]  fill_length,
  input  logic        fill_complete,
  input  logic        replay_advance,
  output logic [7:0]  replay_tag,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [31:0] miss_key,
  output logic [5:0]  miss_id
);

  logic [MISS_ENTRIES-1:0]       entry_valid;
  logic [MISS_ENTRIES-1:0]       entry_issued;
  logic [MISS_ENTRIES-1:0]       entry_admitted_if_admit;
  logic [MISS_ENTRIES-1:0]       entry_admitted_if_refuse;
  logic [MISS_ENTRIES-1:0][31:0] entry_key;
  logic [MISS_ENTRIES-1:0][1:0]  entry_way;
  logic [MISS_ENTRIES-1:0][7:0]  entry_head;
  logic [MISS_ENTRIES-1:0][7:0]  entry_tail;
  logic [MISS_ENTRIES-1:0][8:0]  entry_length;
  logic [MISS_ENTRIES-1:0]       key_match;
  logic [MISS_ENTRIES-1:0]       free_select;
  logic [MISS_ENTRIES-1:0]       merge_select;
  logic [MISS_ENTRIES-1:0]       fill_select;
  logic [MISS_ENTRIES-1:0]       head_select;
  logic                          mark_enable;
  logic [7:0]                    merge_tail;
  logic [8:0]                    merge_length;
  logic [8:0]                    list_length;
  logic [255:0][7:0]             next_tag;
  logic [7:0]                    walk_address;
  logic [255:0]                  walk_select;
  logic [7:0]                    walk_next;
  logic                          fill_enable;
  logic                          fill_clk;
  logic                          fill_issued;
  logic                          fill_admitted_if_admit;
  logic                          fill_admitted_if_refuse;
  logic [31:0]                   fill_key_select;
  logic [1:0]                    fill_way_select;
  logic [7:0]                    fill_head_select;
  logic [8:0]                    fill_length_select;
  logic [31:0]                   head_key;
  logic                          sent;
  logic [5:0]                    sent_id;
  logic [5:0]                    head_id;

  // key compare, at most one valid entry holds a key
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_match
    assign key_match[entry] = entry_valid[entry] & (entry_key[entry] == lookup_key);
  end

  assign lookup_match = |key_match;

  always_comb begin
    lookup_match_id = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      lookup_match_id = lookup_match_id | ({6{key_match[entry]}} & 6'(entry));
    end
  end

  // lowest free entry
  assign free_select[0] = !entry_valid[0];

  for (genvar entry = 1; entry < MISS_ENTRIES; entry++) begin : g_free
    assign free_select[entry] = !entry_valid[entry] & (&entry_valid[entry-1:0]);
  end

  always_comb begin
    free_id = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      free_id = free_id | ({6{free_select[entry]}} & 6'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(MISS_ENTRIES);
    end else if (allocate) begin
      free_count <= free_count - 7'd1;
    end else if (fill_complete) begin
      free_count <= free_count + 7'd1;
    end
  end

  // id decodes, shared by the entry updates and the and-or field selects
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_select
    assign merge_select[entry] = (merge_id == 6'(entry));
    assign fill_select[entry] = (fill_entry == 6'(entry));
    assign head_select[entry] = (head_id == 6'(entry));
  end

  // requester list of the merging entry
  always_comb begin
    merge_tail = '0;
    merge_length = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      merge_tail = merge_tail | ({8{merge_select[entry]}} & entry_tail[entry]);
      merge_length = merge_length | ({9{merge_select[entry]}} & entry_length[entry]);
    end
  end

  assign list_length = allocate ? 9'd1 : merge_length + 9'd1;

  assign mark_enable = allocate & victim_pending;

  // entries
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    logic        allocate_entry;
    logic        merge_entry;
    logic        complete_entry;
    logic        issue_entry;
    logic        mark_entry;
    logic        valid;
    logic        issued;
    logic        admitted;
    logic        admitted_if_admit;
    logic        admitted_if_refuse;
    logic        allocate_clk;
    logic        list_enable;
    logic        list_clk;
    logic [31:0] key;
    logic [1:0]  way;
    logic [7:0]  head;
    logic [7:0]  tail;
    logic [8:0]  length;

    assign allocate_entry = allocate & free_select[entry];
    assign merge_entry = merge & merge_select[entry];
    assign complete_entry = fill_complete & fill_select[entry];
    assign issue_entry = sent & (sent_id == 6'(entry));
    assign mark_entry = mark_enable & (victim_id == 6'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        issued <= 1'b0;
      end else begin
        valid <= (valid | allocate_entry) & !complete_entry;
        issued <= (issued | issue_entry) & !complete_entry;
      end
    end

    // admit arrives late in the cycle, so it only selects between two prepared values
    assign admitted_if_admit = allocate_entry | (admitted & !mark_entry);
    assign admitted_if_refuse = admitted & !allocate_entry;

    always_ff @(posedge clk) begin
      admitted <= admit ? admitted_if_admit : admitted_if_refuse;
    end

    // fields written only at allocation
    erc_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (allocate_entry),
      .test_enable (scan_en),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      key <= l5_key;
      way <= victim_way;
      head <= l5_lkp_tag;
    end

    // list tail and length, written at allocation and merge
    assign list_enable = allocate_entry | merge_entry;

    erc_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (list_enable),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      tail <= l5_lkp_tag;
      length <= list_length;
    end

    assign entry_valid[entry] = valid;
    assign entry_issued[entry] = issued;
    assign entry_admitted_if_admit[entry] = admitted_if_admit;
    assign entry_admitted_if_refuse[entry] = admitted_if_refuse;
    assign entry_key[entry] = key;
    assign entry_way[entry] = way;
    assign entry_head[entry] = head;
    assign entry_tail[entry] = tail;
    assign entry_length[entry] = length;
  end

  // next-tag table, indexed by lkp_tag
  for (genvar slot = 0; slot < 256; slot++) begin : g_next
    logic       enable;
    logic       slot_clk;
    logic [7:0] tag;

    assign enable = merge & (merge_tail == 8'(slot));

    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag <= l5_lkp_tag;
    end

    assign next_tag[slot] = tag;
  end

  // requester walk
  assign walk_address = fill_complete ? fill_head_tag : replay_tag;

  for (genvar slot = 0; slot < 256; slot++) begin : g_walk
    assign walk_select[slot] = (walk_address == 8'(slot));
  end

  always_comb begin
    walk_next = '0;
    for (int slot = 0; slot < 256; slot++) begin
      walk_next = walk_next | ({8{walk_select[slot]}} & next_tag[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_complete || replay_advance) begin
      replay_tag <= walk_next;
    end
  end

  // fill id register
  assign fill_enable = fill_capture | !rst_n;

  erc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_entry <= '0;
    end else begin
      fill_entry <= fill_id;
    end
  end

  // issued check, a request sent at the fill's own edge counts through sent
  assign fill_issued = |(fill_select & entry_issued) | (sent & (sent_id == fill_entry));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_served <= 1'b0;
    end else if (fill_new) begin
      fill_served <= fill_issued;
    end
  end

  // Fields of the fill's entry, registered at every edge. fill_entry holds from the transfer edge, so they are
  // valid from F1's L1, and the length is final at F2's L5 because the last merge commits at the end of F2's L3.
  always_comb begin
    fill_key_select = '0;
    fill_way_select = '0;
    fill_head_select = '0;
    fill_length_select = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      fill_key_select = fill_key_select | ({32{fill_select[entry]}} & entry_key[entry]);
      fill_way_select = fill_way_select | ({2{fill_select[entry]}} & entry_way[entry]);
      fill_head_select = fill_head_select | ({8{fill_select[entry]}} & entry_head[entry]);
      fill_length_select = fill_length_select | ({9{fill_select[entry]}} & entry_length[entry]);
    end
  end

  always_ff @(posedge clk) begin
    fill_key <= fill_key_select;
    fill_way <= fill_way_select;
    fill_head_tag <= fill_head_select;
    fill_length <= fill_length_select;
  end

  // the admitted bit follows the entry's own, with D as the last select
  assign fill_admitted_if_admit = |(fill_select & entry_admitted_if_admit);
  assign fill_admitted_if_refuse = |(fill_select & entry_admitted_if_refuse);

  always_ff @(posedge clk) begin
    fill_admitted <= admit ? fill_admitted_if_admit : fill_admitted_if_refuse;
  end

  // key of the oldest unsent entry
  always_comb begin
    head_key = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      head_key = head_key | ({32{head_select[entry]}} & entry_key[entry]);
    end
  end

  // issue in allocation order
  erc_miss_issue #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_issue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (allocate),
    .push_id    (free_id),
    .head_id    (head_id),
    .head_key   (head_key),
    .sent       (sent),
    .sent_id    (sent_id),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_key   (miss_key),
    .miss_id    (miss_id)
  );

endmodule
