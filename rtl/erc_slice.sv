module erc_slice #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [31:0]  lkp_key,
  input  logic [7:0]   lkp_tag,
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic         resp_hit,
  output logic [7:0]   resp_tag,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_id,
  output logic [511:0] resp_data,
  input  logic [511:0] fill_data,
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [31:0]  miss_key,
  output logic [5:0]   miss_id,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic        rst_sync_n;
  logic        presetn_sync;

  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic [15:0] halve_period;

  logic        clearing;
  logic [6:0]  clear_address;
  logic [5:1]  stage_lookup;
  logic [5:1]  stage_fill_first;
  logic [5:1]  stage_fill_second;
  logic [5:1]  stage_replay;
  logic [5:1]  stage_halve;
  logic [31:0] l1_key;
  logic [7:0]  l1_set;
  logic [43:0] l1_index;
  logic [31:0] l5_key;
  logic [7:0]  l5_lkp_tag;
  logic        l4_mt_match;
  logic        l5_miss;
  logic        l5_merge;
  logic [5:0]  l5_merge_id;
  logic        l5_hit;
  logic        admit;

  logic        mt_match;
  logic [5:0]  mt_match_id;
  logic [5:0]  mt_free_id;
  logic [6:0]  mt_free_count;

  logic        fill_capture;
  logic        fill_new;
  logic        fill_served;
  logic [5:0]  fill_entry;
  logic [31:0] fill_key;
  logic [1:0]  fill_way;
  logic        fill_admitted;
  logic [7:0]  fill_head_tag;
  logic [8:0]  fill_length;
  logic        fill_complete;
  logic        replay_advance;
  logic [7:0]  replay_tag;

  logic [7:0]  l3_set;
  logic [1:0]  l4_way;
  logic [43:0] l3_victim_index;
  logic [43:0] l5_index;
  logic        l3_victim_read;
  logic        l3_fallback_capture;
  logic [1:0]  l4_victim_source;
  logic        l5_victim_invalid;
  logic [1:0]  l5_victim_way;
  logic        l5_victim_pending;
  logic [5:0]  l5_victim_id;
  logic [3:0]  l5_candidate_estimate;
  logic [15:0] l5_victim_counts;

  logic        bank_enable;
  logic        bank_write;
  logic        push;
  logic [7:0]  push_tag;
  logic        push_hit;
  logic        response_source;
  logic        store_write;
  logic [2:0]  store_index;
  logic [6:0]  head_select;
  logic        output_load;
  logic        output_index;
  logic        output_source;
  logic        credit_return;

  logic        event_lookup;
  logic        event_hit;
  logic        event_merge;
  logic        event_miss;
  logic        event_admission;
  logic        event_fill;
  logic        event_fill_error;
  logic        event_halving;

  // chains are stitched after synthesis
  assign scan_out = 9'd0;

  // resets
  erc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  erc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (presetn_sync)
  );

  // registers
  erc_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .presetn_sync   (presetn_sync),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  erc_regfile #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_regfile (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .clearing         (clearing),
    .event_lookup     (event_lookup),
    .event_hit        (event_hit),
    .event_merge      (event_merge),
    .event_miss       (event_miss),
    .event_admission  (event_admission),
    .event_fill       (event_fill),
    .event_fill_error (event_fill_error),
    .event_halving    (event_halving),
    .halve_period     (halve_period)
  );

  // pipeline control
  erc_control u_control (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .lkp_valid         (lkp_valid),
    .lkp_ready         (lkp_ready),
    .lkp_key           (lkp_key),
    .lkp_tag           (lkp_tag),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_capture      (fill_capture),
    .fill_new          (fill_new),
    .halve_period      (halve_period),
    .clearing          (clearing),
    .clear_address     (clear_address),
    .stage_lookup      (stage_lookup),
    .stage_fill_first  (stage_fill_first),
    .stage_fill_second (stage_fill_second),
    .stage_replay      (stage_replay),
    .stage_halve       (stage_halve),
    .l1_key            (l1_key),
    .l1_set            (l1_set),
    .l1_index          (l1_index),
    .l5_key            (l5_key),
    .l5_lkp_tag        (l5_lkp_tag),
    .l4_mt_match       (l4_mt_match),
    .l5_miss           (l5_miss),
    .l5_merge          (l5_merge),
    .l5_merge_id       (l5_merge_id),
    .l5_hit            (l5_hit),
    .admit             (admit),
    .mt_match          (mt_match),
    .mt_match_id       (mt_match_id),
    .mt_free_id        (mt_free_id),
    .mt_free_count     (mt_free_count),
    .fill_served       (fill_served),
    .fill_key          (fill_key),
    .fill_entry        (fill_entry),
    .fill_admitted     (fill_admitted),
    .fill_head_tag     (fill_head_tag),
    .fill_length       (fill_length),
    .fill_complete     (fill_complete),
    .replay_advance    (replay_advance),
    .replay_tag        (replay_tag),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .push              (push),
    .push_tag          (push_tag),
    .push_hit          (push_hit),
    .response_source   (response_source),
    .credit_return     (credit_return),
    .event_lookup      (event_lookup),
    .event_hit         (event_hit),
    .event_merge       (event_merge),
    .event_miss        (event_miss),
    .event_admission   (event_admission),
    .event_fill        (event_fill),
    .event_fill_error  (event_fill_error),
    .event_halving     (event_halving)
  );

  // tags and victim choice
  erc_tags u_tags (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .clearing            (clearing),
    .clear_address       (clear_address),
    .stage_lookup        (stage_lookup),
    .stage_fill_second   (stage_fill_second),
    .l1_key              (l1_key),
    .l1_set              (l1_set),
    .l5_index            (l5_index),
    .l4_mt_match         (l4_mt_match),
    .admit               (admit),
    .mt_free_id          (mt_free_id),
    .fill_served         (fill_served),
    .fill_admitted       (fill_admitted),
    .fill_way            (fill_way),
    .fill_entry          (fill_entry),
    .l3_set              (l3_set),
    .l4_way              (l4_way),
    .l3_victim_index     (l3_victim_index),
    .l3_victim_read      (l3_victim_read),
    .l3_fallback_capture (l3_fallback_capture),
    .l4_victim_source    (l4_victim_source),
    .l5_hit              (l5_hit),
    .l5_victim_invalid   (l5_victim_invalid),
    .l5_victim_way       (l5_victim_way),
    .l5_victim_pending   (l5_victim_pending),
    .l5_victim_id        (l5_victim_id)
  );

  // count-min sketch
  erc_sketch u_sketch (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .scan_en               (scan_en),
    .clearing              (clearing),
    .clear_address         (clear_address),
    .stage_lookup          (stage_lookup),
    .stage_halve           (stage_halve),
    .l1_index              (l1_index),
    .l3_victim_index       (l3_victim_index),
    .l3_victim_read        (l3_victim_read),
    .l3_fallback_capture   (l3_fallback_capture),
    .l4_victim_source      (l4_victim_source),
    .admit                 (admit),
    .l5_index              (l5_index),
    .l5_candidate_estimate (l5_candidate_estimate),
    .l5_victim_counts      (l5_victim_counts)
  );

  // admission
  erc_admit u_admit (
    .candidate_estimate (l5_candidate_estimate),
    .victim_counts      (l5_victim_counts),
    .victim_invalid     (l5_victim_invalid),
    .miss               (l5_miss),
    .admit              (admit)
  );

  // miss table and miss port
  erc_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_table (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .lookup_key      (l1_key),
    .lookup_match    (mt_match),
    .lookup_match_id (mt_match_id),
    .free_id         (mt_free_id),
    .free_count      (mt_free_count),
    .allocate        (l5_miss),
    .admit           (admit),
    .victim_way      (l5_victim_way),
    .victim_pending  (l5_victim_pending),
    .victim_id       (l5_victim_id),
    .merge           (l5_merge),
    .merge_id        (l5_merge_id),
    .l5_key          (l5_key),
    .l5_lkp_tag      (l5_lkp_tag),
    .fill_capture    (fill_capture),
    .fill_new        (fill_new),
    .fill_id         (fill_id),
    .fill_served     (fill_served),
    .fill_entry      (fill_entry),
    .fill_key        (fill_key),
    .fill_way        (fill_way),
    .fill_admitted   (fill_admitted),
    .fill_head_tag   (fill_head_tag),
    .fill_length     (fill_length),
    .fill_complete   (fill_complete),
    .replay_advance  (replay_advance),
    .replay_tag      (replay_tag),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_key        (miss_key),
    .miss_id         (miss_id)
  );

  // response queue control
  erc_resp_queue u_resp_queue (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_tag      (push_tag),
    .push_hit      (push_hit),
    .store_write   (store_write),
    .store_index   (store_index),
    .head_select   (head_select),
    .output_load   (output_load),
    .output_index  (output_index),
    .output_source (output_source),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_hit      (resp_hit),
    .resp_tag      (resp_tag),
    .credit_return (credit_return)
  );

  // data slices, slice b under bytes 8b to 8b+7
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    erc_data_slice u_data_slice (
      .clk             (clk),
      .rst_n           (rst_sync_n),
      .scan_en         (scan_en),
      .bank_enable     (bank_enable),
      .bank_write      (bank_write),
      .bank_address    (l3_set),
      .fill_way        (fill_way),
      .way_select      (l4_way),
      .fill_capture    (fill_capture),
      .fill_data       (fill_data[64*slice +: 64]),
      .response_source (response_source),
      .store_write     (store_write),
      .store_index     (store_index),
      .head_select     (head_select),
      .output_load     (output_load),
      .output_index    (output_index),
      .output_source   (output_source),
      .resp_valid      (resp_valid),
      .resp_ready      (resp_ready),
      .resp_data       (resp_data[64*slice +: 64])
    );
  end

endmodule
