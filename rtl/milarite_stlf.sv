module milarite_stlf
  import stlf_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // load issue, north
  input  logic                    ld0_valid,
  input  logic [PC_BITS-1:0]      ld0_pc,
  input  logic [LQID_BITS-1:0]    ld0_lqid,
  input  logic [SQ_BITS-1:0]      ld0_sqtail,
  input  logic                    ld1_valid,
  input  logic [PC_BITS-1:0]      ld1_pc,
  input  logic [LQID_BITS-1:0]    ld1_lqid,
  input  logic [SQ_BITS-1:0]      ld1_sqtail,

  // forwarded data, north
  output logic                    fwd0_valid,
  output logic [LQID_BITS-1:0]    fwd0_lqid,
  output logic [63:0]             fwd0_data,
  output logic [7:0]              fwd0_bytes,
  output logic                    fwd1_valid,
  output logic [LQID_BITS-1:0]    fwd1_lqid,
  output logic [63:0]             fwd1_data,
  output logic [7:0]              fwd1_bytes,

  // store data, flush and head, west
  input  logic                    st0_valid,
  input  logic [SQ_BITS-1:0]      st0_sqidx,
  input  logic [63:0]             st0_data,
  input  logic [7:0]              st0_mask,
  input  logic                    st1_valid,
  input  logic [SQ_BITS-1:0]      st1_sqidx,
  input  logic [63:0]             st1_data,
  input  logic [7:0]              st1_mask,
  input  logic                    st_flush_valid,
  input  logic [SQ_BITS-1:0]      st_flush_sqidx,
  input  logic [SQ_BITS-1:0]      st_head,

  // match vector, east
  input  logic                    mv0_valid,
  input  logic [LQID_BITS-1:0]    mv0_lqid,
  input  logic [MATCH_BITS-1:0]   mv0_match,
  input  logic [7:0]              mv0_far,
  input  logic [7:0]              mv0_bytes,
  input  logic                    mv1_valid,
  input  logic [LQID_BITS-1:0]    mv1_lqid,
  input  logic [MATCH_BITS-1:0]   mv1_match,
  input  logic [7:0]              mv1_far,
  input  logic [7:0]              mv1_bytes,

  // replay verdict, east
  output logic                    rv0_valid,
  output logic [LQID_BITS-1:0]    rv0_lqid,
  output logic                    rv0_replay,
  output logic                    rv1_valid,
  output logic [LQID_BITS-1:0]    rv1_lqid,
  output logic                    rv1_replay,

  // ring, south
  input  logic [NODE_BITS-1:0]    ring_node_id,
  input  logic                    ring_in_valid,
  input  logic [FLIT_BITS-1:0]    ring_in_flit,
  output logic                    ring_out_valid,
  output logic [FLIT_BITS-1:0]    ring_out_flit
);

  assign scan_out = '0;

  if (SQ_ENTRIES % FWD_ENTRIES != 0) begin : bad_fwd_entries_do_not_divide_sq_entries
    illegal_parameter_combination u_stop();
  end

  // core reset register
  // The port's reset is registered once, so that its fanout to every control flop of the block
  // gets a whole cycle instead of what the input budget leaves.
  logic core_reset_n;

  always_ff @(posedge core_clk)
    core_reset_n <= core_rst_n;

  // configuration
  logic [1:0]           predict_en;
  logic                 train_en;
  logic [1:0]           fwd_threshold;
  logic [1:0]           protect_threshold;

  // table write
  logic                  tbl_we;
  logic [SET_BITS-1:0]   tbl_set;
  logic [WAYS-1:0]       tbl_way_we;
  logic [ENTRY_BITS-1:0] tbl_wdata;
  logic                  core_ready;

  // forwarding buffer slots
  logic [FWD_ENTRIES-1:0]              slot_valid;
  logic [FWD_ENTRIES-1:0][SQ_BITS-1:0] slot_sqidx;
  logic [FWD_ENTRIES-1:0][63:0]        slot_data;
  logic [FWD_ENTRIES-1:0][7:0]         slot_mask;
  logic [FWD_ENTRIES-1:0][2:0]         slot_offset;

  // L3 prediction per pipe
  logic [PIPES-1:0]                                 l3_valid;
  logic [PIPES-1:0][LQID_BITS-1:0]                  l3_lqid;
  logic [PIPES-1:0][SQ_BITS-1:0]                    l3_sqtail;
  logic [PIPES-1:0][SOURCES-1:0][FWD_ENTRIES-1:0]   l3_src_sel;
  logic [PIPES-1:0][SOURCES-1:0][SQ_BITS-1:0]       l3_src_sqidx;
  logic [PIPES-1:0][SOURCES-1:0][2:0]               l3_src_rot;
  logic [PIPES-1:0][SOURCES-1:0][7:0]               l3_src_mask;
  logic [PIPES-1:0]                                 l3_blocked;
  logic [PIPES-1:0]                                 l3_hit;
  logic [PIPES-1:0][1:0]                            l3_way;
  logic [PIPES-1:0][ENTRY_BITS-1:0]                 l3_entry;
  logic [PIPES-1:0][WAYS-1:0]                       l3_ways_valid;
  logic [PIPES-1:0][WAYS-1:0][CONF_BITS-1:0]        l3_ways_conf;
  logic [PIPES-1:0][SET_BITS-1:0]                   l3_set;
  logic [PIPES-1:0][TAG_BITS-1:0]                   l3_tag;

  // L4 tracking per pipe
  logic [PIPES-1:0]                                 l4_valid;
  logic [PIPES-1:0][LQID_BITS-1:0]                  l4_lqid;
  logic [PIPES-1:0][SQ_BITS-1:0]                    l4_sqtail;
  logic [PIPES-1:0][7:0]                            l4_deliv_valid;
  logic [PIPES-1:0][7:0][SLOT_BITS-1:0]             l4_deliv_slot;
  logic [PIPES-1:0]                                 l4_blocked;
  logic [PIPES-1:0]                                 l4_hit;
  logic [PIPES-1:0][1:0]                            l4_way;
  logic [PIPES-1:0][ENTRY_BITS-1:0]                 l4_entry;
  logic [PIPES-1:0][WAYS-1:0]                       l4_ways_valid;
  logic [PIPES-1:0][WAYS-1:0][CONF_BITS-1:0]        l4_ways_conf;
  logic [PIPES-1:0][SET_BITS-1:0]                   l4_set;
  logic [PIPES-1:0][TAG_BITS-1:0]                   l4_tag;

  // training requests per pipe
  logic [PIPES-1:0]                                 rq_valid;
  logic [PIPES-1:0][SET_BITS-1:0]                   rq_set;
  logic [PIPES-1:0][TAG_BITS-1:0]                   rq_tag;
  logic [PIPES-1:0]                                 rq_hit;
  logic [PIPES-1:0][1:0]                            rq_way;
  logic [PIPES-1:0]                                 rq_unpred;
  logic [PIPES-1:0]                                 rq_same;
  logic [PIPES-1:0][CONF_BITS-1:0]                  rq_conf;
  logic [PIPES-1:0][SOURCES*SOURCE_BITS-1:0]        rq_pattern;
  logic [PIPES-1:0][WAYS-1:0]                       rq_ways_valid;
  logic [PIPES-1:0][WAYS-1:0][CONF_BITS-1:0]        rq_ways_conf;

  // events
  logic [PIPES-1:0] load_event;
  logic [PIPES-1:0] blocked_event;
  logic [PIPES-1:0] forwarded_event;
  logic [PIPES-1:0] replay_event;
  logic [PIPES-1:0] protocol_error_event;
  logic             train_write_event;
  logic [1:0]       train_dropped_event;
  logic             alloc_dropped_event;

  // load lookup
  stlf_lookup #(.PIPE(0)) u_lookup0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .ld_valid      (ld0_valid),
    .ld_pc         (ld0_pc),
    .ld_lqid       (ld0_lqid),
    .ld_sqtail     (ld0_sqtail),
    .tbl_we        (tbl_we),
    .tbl_set       (tbl_set),
    .tbl_way_we    (tbl_way_we),
    .tbl_wdata     (tbl_wdata),
    .predict_en    (predict_en[0]),
    .fwd_threshold (fwd_threshold),
    .l3_valid      (l3_valid[0]),
    .l3_lqid       (l3_lqid[0]),
    .l3_sqtail     (l3_sqtail[0]),
    .l3_src_sel    (l3_src_sel[0]),
    .l3_src_sqidx  (l3_src_sqidx[0]),
    .l3_src_rot    (l3_src_rot[0]),
    .l3_src_mask   (l3_src_mask[0]),
    .l3_blocked    (l3_blocked[0]),
    .l3_hit        (l3_hit[0]),
    .l3_way        (l3_way[0]),
    .l3_entry      (l3_entry[0]),
    .l3_ways_valid (l3_ways_valid[0]),
    .l3_ways_conf  (l3_ways_conf[0]),
    .l3_set        (l3_set[0]),
    .l3_tag        (l3_tag[0]),
    .ev_load       (load_event[0]),
    .ev_blocked    (blocked_event[0])
  );

  stlf_lookup #(.PIPE(1)) u_lookup1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .ld_valid      (ld1_valid),
    .ld_pc         (ld1_pc),
    .ld_lqid       (ld1_lqid),
    .ld_sqtail     (ld1_sqtail),
    .tbl_we        (tbl_we),
    .tbl_set       (tbl_set),
    .tbl_way_we    (tbl_way_we),
    .tbl_wdata     (tbl_wdata),
    .predict_en    (predict_en[1]),
    .fwd_threshold (fwd_threshold),
    .l3_valid      (l3_valid[1]),
    .l3_lqid       (l3_lqid[1]),
    .l3_sqtail     (l3_sqtail[1]),
    .l3_src_sel    (l3_src_sel[1]),
    .l3_src_sqidx  (l3_src_sqidx[1]),
    .l3_src_rot    (l3_src_rot[1]),
    .l3_src_mask   (l3_src_mask[1]),
    .l3_blocked    (l3_blocked[1]),
    .l3_hit        (l3_hit[1]),
    .l3_way        (l3_way[1]),
    .l3_entry      (l3_entry[1]),
    .l3_ways_valid (l3_ways_valid[1]),
    .l3_ways_conf  (l3_ways_conf[1]),
    .l3_set        (l3_set[1]),
    .l3_tag        (l3_tag[1]),
    .ev_load       (load_event[1]),
    .ev_blocked    (blocked_event[1])
  );

  // store buffer
  stlf_fwd_buf u_fwd_buf (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .st0_valid      (st0_valid),
    .st0_sqidx      (st0_sqidx),
    .st0_data       (st0_data),
    .st0_mask       (st0_mask),
    .st1_valid      (st1_valid),
    .st1_sqidx      (st1_sqidx),
    .st1_data       (st1_data),
    .st1_mask       (st1_mask),
    .st_flush_valid (st_flush_valid),
    .st_flush_sqidx (st_flush_sqidx),
    .st_head        (st_head),
    .slot_valid     (slot_valid),
    .slot_sqidx     (slot_sqidx),
    .slot_data      (slot_data),
    .slot_mask      (slot_mask),
    .slot_offset    (slot_offset)
  );

  // read and merge
  stlf_merge #(.PIPE(0)) u_merge0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .l3_valid       (l3_valid[0]),
    .l3_lqid        (l3_lqid[0]),
    .l3_sqtail      (l3_sqtail[0]),
    .l3_src_sel     (l3_src_sel[0]),
    .l3_src_sqidx   (l3_src_sqidx[0]),
    .l3_src_rot     (l3_src_rot[0]),
    .l3_src_mask    (l3_src_mask[0]),
    .l3_blocked     (l3_blocked[0]),
    .l3_hit         (l3_hit[0]),
    .l3_way         (l3_way[0]),
    .l3_entry       (l3_entry[0]),
    .l3_ways_valid  (l3_ways_valid[0]),
    .l3_ways_conf   (l3_ways_conf[0]),
    .l3_set         (l3_set[0]),
    .l3_tag         (l3_tag[0]),
    .slot_valid     (slot_valid),
    .slot_sqidx     (slot_sqidx),
    .slot_data      (slot_data),
    .slot_mask      (slot_mask),
    .slot_offset    (slot_offset),
    .fwd_valid      (fwd0_valid),
    .fwd_lqid       (fwd0_lqid),
    .fwd_data       (fwd0_data),
    .fwd_bytes      (fwd0_bytes),
    .l4_valid       (l4_valid[0]),
    .l4_lqid        (l4_lqid[0]),
    .l4_sqtail      (l4_sqtail[0]),
    .l4_deliv_valid (l4_deliv_valid[0]),
    .l4_deliv_slot  (l4_deliv_slot[0]),
    .l4_blocked     (l4_blocked[0]),
    .l4_hit         (l4_hit[0]),
    .l4_way         (l4_way[0]),
    .l4_entry       (l4_entry[0]),
    .l4_ways_valid  (l4_ways_valid[0]),
    .l4_ways_conf   (l4_ways_conf[0]),
    .l4_set         (l4_set[0]),
    .l4_tag         (l4_tag[0]),
    .ev_forwarded   (forwarded_event[0])
  );

  stlf_merge #(.PIPE(1)) u_merge1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .l3_valid       (l3_valid[1]),
    .l3_lqid        (l3_lqid[1]),
    .l3_sqtail      (l3_sqtail[1]),
    .l3_src_sel     (l3_src_sel[1]),
    .l3_src_sqidx   (l3_src_sqidx[1]),
    .l3_src_rot     (l3_src_rot[1]),
    .l3_src_mask    (l3_src_mask[1]),
    .l3_blocked     (l3_blocked[1]),
    .l3_hit         (l3_hit[1]),
    .l3_way         (l3_way[1]),
    .l3_entry       (l3_entry[1]),
    .l3_ways_valid  (l3_ways_valid[1]),
    .l3_ways_conf   (l3_ways_conf[1]),
    .l3_set         (l3_set[1]),
    .l3_tag         (l3_tag[1]),
    .slot_valid     (slot_valid),
    .slot_sqidx     (slot_sqidx),
    .slot_data      (slot_data),
    .slot_mask      (slot_mask),
    .slot_offset    (slot_offset),
    .fwd_valid      (fwd1_valid),
    .fwd_lqid       (fwd1_lqid),
    .fwd_data       (fwd1_data),
    .fwd_bytes      (fwd1_bytes),
    .l4_valid       (l4_valid[1]),
    .l4_lqid        (l4_lqid[1]),
    .l4_sqtail      (l4_sqtail[1]),
    .l4_deliv_valid (l4_deliv_valid[1]),
    .l4_deliv_slot  (l4_deliv_slot[1]),
    .l4_blocked     (l4_blocked[1]),
    .l4_hit         (l4_hit[1]),
    .l4_way         (l4_way[1]),
    .l4_entry       (l4_entry[1]),
    .l4_ways_valid  (l4_ways_valid[1]),
    .l4_ways_conf   (l4_ways_conf[1]),
    .l4_set         (l4_set[1]),
    .l4_tag         (l4_tag[1]),
    .ev_forwarded   (forwarded_event[1])
  );

  // match vector check
  stlf_verify #(.PIPE(0)) u_verify0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .mv_valid          (mv0_valid),
    .mv_lqid           (mv0_lqid),
    .mv_match          (mv0_match),
    .mv_far            (mv0_far),
    .mv_bytes          (mv0_bytes),
    .l4_valid          (l4_valid[0]),
    .l4_lqid           (l4_lqid[0]),
    .l4_sqtail         (l4_sqtail[0]),
    .l4_deliv_valid    (l4_deliv_valid[0]),
    .l4_deliv_slot     (l4_deliv_slot[0]),
    .l4_blocked        (l4_blocked[0]),
    .l4_hit            (l4_hit[0]),
    .l4_way            (l4_way[0]),
    .l4_entry          (l4_entry[0]),
    .l4_ways_valid     (l4_ways_valid[0]),
    .l4_ways_conf      (l4_ways_conf[0]),
    .l4_set            (l4_set[0]),
    .l4_tag            (l4_tag[0]),
    .train_en          (train_en),
    .rv_valid          (rv0_valid),
    .rv_lqid           (rv0_lqid),
    .rv_replay         (rv0_replay),
    .rq_valid          (rq_valid[0]),
    .rq_set            (rq_set[0]),
    .rq_tag            (rq_tag[0]),
    .rq_hit            (rq_hit[0]),
    .rq_way            (rq_way[0]),
    .rq_unpred         (rq_unpred[0]),
    .rq_same           (rq_same[0]),
    .rq_conf           (rq_conf[0]),
    .rq_pattern        (rq_pattern[0]),
    .rq_ways_valid     (rq_ways_valid[0]),
    .rq_ways_conf      (rq_ways_conf[0]),
    .ev_replay         (replay_event[0]),
    .ev_protocol_error (protocol_error_event[0])
  );

  stlf_verify #(.PIPE(1)) u_verify1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .mv_valid          (mv1_valid),
    .mv_lqid           (mv1_lqid),
    .mv_match          (mv1_match),
    .mv_far            (mv1_far),
    .mv_bytes          (mv1_bytes),
    .l4_valid          (l4_valid[1]),
    .l4_lqid           (l4_lqid[1]),
    .l4_sqtail         (l4_sqtail[1]),
    .l4_deliv_valid    (l4_deliv_valid[1]),
    .l4_deliv_slot     (l4_deliv_slot[1]),
    .l4_blocked        (l4_blocked[1]),
    .l4_hit            (l4_hit[1]),
    .l4_way            (l4_way[1]),
    .l4_entry          (l4_entry[1]),
    .l4_ways_valid     (l4_ways_valid[1]),
    .l4_ways_conf      (l4_ways_conf[1]),
    .l4_set            (l4_set[1]),
    .l4_tag            (l4_tag[1]),
    .train_en          (train_en),
    .rv_valid          (rv1_valid),
    .rv_lqid           (rv1_lqid),
    .rv_replay         (rv1_replay),
    .rq_valid          (rq_valid[1]),
    .rq_set            (rq_set[1]),
    .rq_tag            (rq_tag[1]),
    .rq_hit            (rq_hit[1]),
    .rq_way            (rq_way[1]),
    .rq_unpred         (rq_unpred[1]),
    .rq_same           (rq_same[1]),
    .rq_conf           (rq_conf[1]),
    .rq_pattern        (rq_pattern[1]),
    .rq_ways_valid     (rq_ways_valid[1]),
    .rq_ways_conf      (rq_ways_conf[1]),
    .ev_replay         (replay_event[1]),
    .ev_protocol_error (protocol_error_event[1])
  );

  // training and table writes
  stlf_train u_train (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .rq_valid          (rq_valid),
    .rq_set            (rq_set),
    .rq_tag            (rq_tag),
    .rq_hit            (rq_hit),
    .rq_way            (rq_way),
    .rq_unpred         (rq_unpred),
    .rq_same           (rq_same),
    .rq_conf           (rq_conf),
    .rq_pattern        (rq_pattern),
    .rq_ways_valid     (rq_ways_valid),
    .rq_ways_conf      (rq_ways_conf),
    .protect_threshold (protect_threshold),
    .tbl_we            (tbl_we),
    .tbl_set           (tbl_set),
    .tbl_way_we        (tbl_way_we),
    .tbl_wdata         (tbl_wdata),
    .core_ready        (core_ready),
    .ev_train_write    (train_write_event),
    .ev_train_dropped  (train_dropped_event),
    .ev_alloc_dropped  (alloc_dropped_event)
  );

  // registered events
  // Every event is registered here, ahead of the sum over the pipes, so that its flop can be
  // placed beside the unit that decodes it and the run to the ring node starts at a flop.
  logic [PIPES-1:0] load_pending;
  logic [PIPES-1:0] blocked_pending;
  logic [PIPES-1:0] forwarded_pending;
  logic [PIPES-1:0] replay_pending;
  logic [PIPES-1:0] protocol_error_pending;
  logic             train_write_pending;
  logic [1:0]       train_dropped_pending;
  logic             alloc_dropped_pending;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      load_pending <= '0;
      blocked_pending <= '0;
      forwarded_pending <= '0;
      replay_pending <= '0;
      protocol_error_pending <= '0;
      train_write_pending <= 1'b0;
      train_dropped_pending <= '0;
      alloc_dropped_pending <= 1'b0;
    end else begin
      load_pending <= load_event;
      blocked_pending <= blocked_event;
      forwarded_pending <= forwarded_event;
      replay_pending <= replay_event;
      protocol_error_pending <= protocol_error_event;
      train_write_pending <= train_write_event;
      train_dropped_pending <= train_dropped_event;
      alloc_dropped_pending <= alloc_dropped_event;
    end
  end

  // ring node and counters
  stlf_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_node_id      (ring_node_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_flit      (ring_in_flit),
    .ring_out_valid    (ring_out_valid),
    .ring_out_flit     (ring_out_flit),
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .core_ready        (core_ready),
    .ev_load           (2'(load_pending[0]) + 2'(load_pending[1])),
    .ev_forwarded      (2'(forwarded_pending[0]) + 2'(forwarded_pending[1])),
    .ev_blocked        (2'(blocked_pending[0]) + 2'(blocked_pending[1])),
    .ev_replay         (2'(replay_pending[0]) + 2'(replay_pending[1])),
    .ev_protocol_error (2'(protocol_error_pending[0]) + 2'(protocol_error_pending[1])),
    .ev_train_write    (train_write_pending),
    .ev_train_dropped  (train_dropped_pending),
    .ev_alloc_dropped  (alloc_dropped_pending),
    .predict_en        (predict_en),
    .train_en          (train_en),
    .fwd_threshold     (fwd_threshold),
    .protect_threshold (protect_threshold)
  );

endmodule
