module stlf_verify
  import stlf_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // match vector
  input  logic                                  mv_valid,
  input  logic [LQID_BITS-1:0]                  mv_lqid,
  input  logic [MATCH_BITS-1:0]                 mv_match,
  input  logic [7:0]                            mv_far,
  input  logic [7:0]                            mv_bytes,

  // L4 tracking from merge
  input  logic                                  l4_valid,
  input  logic [LQID_BITS-1:0]                  l4_lqid,
  input  logic [SQ_BITS-1:0]                    l4_sqtail,
  input  logic [7:0]                            l4_deliv_valid,
  input  logic [7:0][SLOT_BITS-1:0]             l4_deliv_slot,
  input  logic                                  l4_blocked,
  input  logic                                  l4_hit,
  input  logic [1:0]                            l4_way,
  input  logic [ENTRY_BITS-1:0]                 l4_entry,
  input  logic [WAYS-1:0]                       l4_ways_valid,
  input  logic [WAYS-1:0][CONF_BITS-1:0]        l4_ways_conf,
  input  logic [SET_BITS-1:0]                   l4_set,
  input  logic [TAG_BITS-1:0]                   l4_tag,

  // configuration
  input  logic                                  train_en,

  // verdict
  output logic                                  rv_valid,
  output logic [LQID_BITS-1:0]                  rv_lqid,
  output logic                                  rv_replay,

  // training request
  output logic                                  rq_valid,
  output logic [SET_BITS-1:0]                   rq_set,
  output logic [TAG_BITS-1:0]                   rq_tag,
  output logic                                  rq_hit,
  output logic [1:0]                            rq_way,
  output logic                                  rq_unpred,
  output logic                                  rq_same,
  output logic [CONF_BITS-1:0]                  rq_conf,
  output logic [SOURCES*SOURCE_BITS-1:0]        rq_pattern,
  output logic [WAYS-1:0]                       rq_ways_valid,
  output logic [WAYS-1:0][CONF_BITS-1:0]        rq_ways_conf,

  // events
  output logic                                  ev_replay,
  output logic                                  ev_protocol_error
);

  localparam int W = FWD_ENTRIES;
  localparam int IDX_BITS = SQ_BITS - 1;
  localparam int PAD = 1 << SLOT_BITS;
  localparam int PICK_BITS = SLOT_BITS + 1;
  localparam int PATTERN_BITS = SOURCES * SOURCE_BITS;

  // slot of a store-queue index, idx mod W
  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [IDX_BITS-1:0] idx);
    logic [SLOT_BITS-1:0] slot;
    slot = SLOT_BITS'(idx);
    for (int k = 1; k < SQ_ENTRIES / W; k++)
      if (idx >= IDX_BITS'(k * W))
        slot = SLOT_BITS'(idx - IDX_BITS'(k * W));
    return slot;
  endfunction

  // index of the highest set bit, balanced tree with node n of level l at l*2*PAD + n
  function automatic logic [PICK_BITS-1:0] highest(input logic [2*PAD-1:0] v);
    logic [(PICK_BITS+1)*2*PAD-1:0]           found;
    logic [(PICK_BITS+1)*2*PAD*PICK_BITS-1:0] index;
    int                                       node;
    int                                       high;
    int                                       low;
    found = '0;
    index = '0;
    found[2*PAD-1:0] = v;
    for (int l = 1; l <= PICK_BITS; l++)
      for (int n = 0; n < (2 * PAD >> l); n++) begin
        node = l * 2 * PAD + n;
        high = (l - 1) * 2 * PAD + 2 * n + 1;
        low = high - 1;
        found[node] = found[high] | found[low];
        index[node*PICK_BITS + l - 1] = found[high];
        for (int b = 0; b < l - 1; b++)
          index[node*PICK_BITS + b] = found[high] ? index[high*PICK_BITS + b] : index[low*PICK_BITS + b];
      end
    return index[PICK_BITS*2*PAD*PICK_BITS +: PICK_BITS];
  endfunction

  // at least k of eight bits set, counted by halves to stay shallow
  function automatic logic at_least(input logic [7:0] v, input int k);
    logic result;
    result = 1'b0;
    for (int i = 0; i <= 4; i++)
      if (k - i >= 0 && k - i <= 4)
        result = result | (($countones(v[3:0]) >= i) && ($countones(v[7:4]) >= k - i));
    return result;
  endfunction

  // one-hot select of a source among the eight byte candidates
  function automatic logic [SOURCE_BITS-1:0] select_source(input logic [7:0] sel,
                                                           input logic [8*SOURCE_BITS-1:0] candidates);
    logic [SOURCE_BITS-1:0] result;
    result = '0;
    for (int b = 0; b < 8; b++)
      result = result | (candidates[b*SOURCE_BITS +: SOURCE_BITS] & {SOURCE_BITS{sel[b]}});
    return result;
  endfunction

  // M0 capture
  logic                         m0_valid;
  logic [LQID_BITS-1:0]         m0_lqid;
  logic [MATCH_BITS-1:0]        m0_match;
  logic [7:0]                   m0_far;
  logic [7:0]                   m0_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m0_valid <= 1'b0;
    else
      m0_valid <= mv_valid;
  end

  always_ff @(posedge clk) begin
    m0_lqid <= mv_lqid;
    m0_match <= mv_match;
    m0_far <= mv_far;
    m0_bytes <= mv_bytes;
  end

  // M1 pairing
  logic paired;

  assign paired = l4_valid & (l4_lqid == m0_lqid);

  // M1 bytes that the load reads, all eight when none is named
  logic [7:0] reads;

  assign reads = m0_bytes | {8{~|m0_bytes}};

  // M1 youngest writer per byte
  logic [SLOT_BITS-1:0]         tail_slot;
  logic [PAD-1:0]               below_tail;
  logic [3*PAD-1:0]             offset;
  logic [7:0]                   writer_valid;
  logic [7:0]                   writer_below;
  logic [7:0][SLOT_BITS-1:0]    writer_slot;
  logic [7:0][2:0]              writer_rot;

  assign tail_slot = slot_of(l4_sqtail[IDX_BITS-1:0]);

  for (genvar j = 0; j < PAD; j++) begin : g_below
    if (j < W - 1) begin : g_slot
      assign below_tail[j] = SLOT_BITS'(j) < tail_slot;
    end else begin : g_none
      assign below_tail[j] = 1'b0;
    end
  end

  // lowest byte written by each slot, the store's offset
  always_comb begin
    offset = '0;
    for (int j = 0; j < W; j++)
      for (int b = 7; b >= 0; b--)
        if (m0_match[b*W + j])
          offset[3*j +: 3] = 3'(b);
  end

  for (genvar b = 0; b < 8; b++) begin : g_byte
    logic [PAD-1:0]       writes;
    logic [PICK_BITS-1:0] pick;

    always_comb begin
      writes = '0;
      writes[W-1:0] = m0_match[b*W +: W];
    end

    // slots below the tail first, then the rest
    assign pick = highest({writes & below_tail, writes});
    assign writer_valid[b] = reads[b] & |writes;
    assign writer_below[b] = pick[SLOT_BITS];
    assign writer_slot[b] = pick[SLOT_BITS-1:0];
    assign writer_rot[b] = offset[3*pick[SLOT_BITS-1:0] +: 3];
  end

  // M1 registers
  logic                           m1_valid;
  logic                           m1_error;
  logic [LQID_BITS-1:0]           m1_lqid;
  logic [7:0]                     m1_far;
  logic [SLOT_BITS-1:0]           m1_tail_slot;
  logic [7:0]                     m1_writer_valid;
  logic [7:0]                     m1_writer_below;
  logic [7:0][SLOT_BITS-1:0]      m1_writer_slot;
  logic [7:0][2:0]                m1_writer_rot;
  logic [7:0]                     m1_deliv_valid;
  logic [7:0][SLOT_BITS-1:0]      m1_deliv_slot;
  logic                           m1_blocked;
  logic                           m1_hit;
  logic [1:0]                     m1_way;
  logic [CONF_BITS-1:0]           m1_conf;
  logic [PATTERN_BITS-1:0]        m1_pattern;
  logic [WAYS-1:0]                m1_ways_valid;
  logic [WAYS-1:0][CONF_BITS-1:0] m1_ways_conf;
  logic [SET_BITS-1:0]            m1_set;
  logic [TAG_BITS-1:0]            m1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m1_valid <= 1'b0;
    else
      m1_valid <= m0_valid;
  end

  always_ff @(posedge clk) begin
    m1_error <= ~paired;
    m1_lqid <= m0_lqid;
    m1_far <= m0_far & reads;
    m1_tail_slot <= tail_slot;
    m1_writer_valid <= writer_valid;
    m1_writer_below <= writer_below;
    m1_writer_slot <= writer_slot;
    m1_writer_rot <= writer_rot;
    m1_deliv_valid <= l4_deliv_valid & reads;
    m1_deliv_slot <= l4_deliv_slot;
    m1_blocked <= l4_blocked;
    m1_hit <= l4_hit;
    m1_way <= l4_way;
    m1_conf <= l4_entry[PATTERN_BITS +: CONF_BITS];
    m1_pattern <= l4_entry[PATTERN_BITS-1:0];
    m1_ways_valid <= l4_ways_valid;
    m1_ways_conf <= l4_ways_conf;
    m1_set <= l4_set;
    m1_tag <= l4_tag;
  end

  // M2 compare with the delivered bytes
  logic [7:0] mismatch;
  logic       replay;

  for (genvar b = 0; b < 8; b++) begin : g_compare
    assign mismatch[b] = (m1_writer_valid[b] != m1_deliv_valid[b]) ||
                         (m1_writer_valid[b] && m1_writer_slot[b] != m1_deliv_slot[b]);
  end

  assign replay = m1_error | (|mismatch) | (|m1_far);

  assign ev_replay = m1_valid & replay;
  assign ev_protocol_error = m1_valid & m1_error;

  // M2 actual pattern, pairs of bytes at 8*b + c
  logic [63:0]                  same_writer;
  logic [63:0]                  younger;
  logic [7:0]                   first;
  logic [7:0][DIST_BITS-1:0]    distance;
  logic [7:0][SOURCE_BITS-1:0]  candidate;
  logic [SOURCES-1:0][7:0]      chosen;
  logic                         unpred;

  for (genvar b = 0; b < 8; b++) begin : g_writer
    for (genvar c = 0; c < 8; c++) begin : g_pair
      if (c == b) begin : g_self
        assign same_writer[8*b + c] = m1_writer_valid[b];
        assign younger[8*b + c] = 1'b0;
      end else if (c > b) begin : g_later
        logic same_slot;

        assign same_slot = m1_writer_slot[b] == m1_writer_slot[c];
        assign same_writer[8*b + c] = m1_writer_valid[b] & m1_writer_valid[c] & same_slot;
        assign younger[8*b + c] = {m1_writer_below[c], m1_writer_slot[c]} > {m1_writer_below[b], m1_writer_slot[b]};
        assign younger[8*c + b] = ~younger[8*b + c] & ~same_slot;
        assign same_writer[8*c + b] = same_writer[8*b + c];
      end
    end

    // first byte of each distinct writer
    if (b == 0) begin : g_lowest
      assign first[b] = m1_writer_valid[b];
    end else begin : g_upper
      assign first[b] = m1_writer_valid[b] & ~|same_writer[8*b +: b];
    end

    assign distance[b] = m1_writer_below[b] ?
                         DIST_BITS'(m1_tail_slot) - DIST_BITS'(m1_writer_slot[b]) :
                         DIST_BITS'(m1_tail_slot) + DIST_BITS'(W) - DIST_BITS'(m1_writer_slot[b]);
    assign candidate[b] = {distance[b], m1_writer_rot[b], same_writer[8*b +: 8]};

    // source s is the writer with s younger writers
    for (genvar s = 0; s < SOURCES; s++) begin : g_rank
      assign chosen[s][b] = first[b] & at_least(younger[8*b +: 8] & first, s) &
                            ~at_least(younger[8*b +: 8] & first, s + 1);
    end
  end

  assign unpred = (|m1_far) | at_least(first, 4);

  logic [PATTERN_BITS-1:0] pattern;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign pattern[PATTERN_BITS-SOURCE_BITS*(s+1) +: SOURCE_BITS] = select_source(chosen[s], candidate);
  end

  // M2 verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rv_valid <= 1'b0;
      rv_lqid <= '0;
      rv_replay <= 1'b0;
    end else begin
      rv_valid <= m1_valid;
      rv_lqid <= m1_lqid & {LQID_BITS{m1_valid}};
      rv_replay <= m1_valid & replay;
    end
  end

  // M2 training decision and request. The request is complete in M2, so it is registered a cycle early and the
  // training queue takes it at the end of M3. A hit whose entry already holds the actual pattern at the highest
  // confidence would rewrite the entry as it stands, so it makes no request.
  logic same;
  logic settled;

  assign same = pattern == m1_pattern;
  assign settled = m1_hit & ~unpred & same & (m1_conf == '1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      rq_valid <= 1'b0;
    else
      rq_valid <= m1_valid & ~m1_error & replay & train_en & ~m1_blocked & (m1_hit | ~unpred) & ~settled;
  end

  always_ff @(posedge clk) begin
    rq_set <= m1_set;
    rq_tag <= m1_tag;
    rq_hit <= m1_hit;
    rq_way <= m1_way;
    rq_unpred <= unpred;
    rq_same <= same;
    rq_conf <= m1_conf;
    rq_pattern <= pattern;
    rq_ways_valid <= m1_ways_valid;
    rq_ways_conf <= m1_ways_conf;
  end

  logic unused_bits;
  assign unused_bits = ^{l4_entry[ENTRY_BITS-1:PATTERN_BITS+CONF_BITS], l4_sqtail[IDX_BITS], PIPE[0]};

endmodule
