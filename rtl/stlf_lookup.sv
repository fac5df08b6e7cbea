module stlf_lookup
  import stlf_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // load issue
  input  logic                                      ld_valid,
  input  logic [PC_BITS-1:0]                        ld_pc,
  input  logic [LQID_BITS-1:0]                      ld_lqid,
  input  logic [SQ_BITS-1:0]                        ld_sqtail,

  // table write
  input  logic                                      tbl_we,
  input  logic [SET_BITS-1:0]                       tbl_set,
  input  logic [WAYS-1:0]                           tbl_way_we,
  input  logic [ENTRY_BITS-1:0]                     tbl_wdata,

  // configuration
  input  logic                                      predict_en,
  input  logic [CONF_BITS-1:0]                      fwd_threshold,

  // prediction
  output logic                                      l3_valid,
  output logic [LQID_BITS-1:0]                      l3_lqid,
  output logic [SQ_BITS-1:0]                        l3_sqtail,
  output logic [SOURCES-1:0][FWD_ENTRIES-1:0]       l3_src_sel,
  output logic [SOURCES-1:0][SQ_BITS-1:0]           l3_src_sqidx,
  output logic [SOURCES-1:0][2:0]                   l3_src_rot,
  output logic [SOURCES-1:0][7:0]                   l3_src_mask,

  // lookup snapshot
  output logic                                      l3_blocked,
  output logic                                      l3_hit,
  output logic [$clog2(WAYS)-1:0]                   l3_way,
  output logic [ENTRY_BITS-1:0]                     l3_entry,
  output logic [WAYS-1:0]                           l3_ways_valid,
  output logic [WAYS-1:0][CONF_BITS-1:0]            l3_ways_conf,
  output logic [SET_BITS-1:0]                       l3_set,
  output logic [TAG_BITS-1:0]                       l3_tag,

  // events
  output logic                                      ev_load,
  output logic                                      ev_blocked
);

  localparam int WAY_BITS = $clog2(WAYS);
  localparam int IDX_BITS = SQ_BITS - 1;

  // entry and source fields
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_TAG = 53;
  localparam int ENTRY_CONF = 51;
  localparam int SOURCE_DIST = 11;
  localparam int SOURCE_ROT = 8;

  // store index a distance behind the tail, modulo 2S
  function automatic logic [SQ_BITS-1:0] sq_back(input logic [SQ_BITS-1:0] index,
                                                 input logic [DIST_BITS-1:0] distance);
    logic [SQ_BITS-1:0] diff;
    diff = {1'b0, index[IDX_BITS-1:0]} - SQ_BITS'(distance);
    if (diff[SQ_BITS-1])
      return {~index[SQ_BITS-1], diff[IDX_BITS-1:0] + IDX_BITS'(SQ_ENTRIES)};
    return {index[SQ_BITS-1], diff[IDX_BITS-1:0]};
  endfunction

  // The slot is taken back from the tail's slot rather than from the store index, which keeps the
  // mod W off the read path. Both agree because W divides S.
  function automatic logic [SLOT_BITS-1:0] slot_back(input logic [SLOT_BITS-1:0] tail_slot,
                                                     input logic [DIST_BITS-1:0] distance);
    logic [DIST_BITS:0] diff;
    diff = (DIST_BITS+1)'(tail_slot) - (DIST_BITS+1)'(distance);
    if (diff[DIST_BITS])
      diff = diff + (DIST_BITS+1)'(FWD_ENTRIES);
    return diff[SLOT_BITS-1:0];
  endfunction

  // L0 capture
  logic                 l1_valid;
  logic [PC_BITS-1:0]   l1_pc;
  logic [LQID_BITS-1:0] l1_lqid;
  logic [SQ_BITS-1:0]   l1_sqtail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      l1_valid <= 1'b0;
    else
      l1_valid <= ld_valid;
  end

  always_ff @(posedge clk) begin
    l1_pc <= ld_pc;
    l1_lqid <= ld_lqid;
    l1_sqtail <= ld_sqtail;
  end

  assign ev_load = l1_valid;

  // L1 index and tag
  logic [SET_BITS-1:0] l1_set;
  logic [TAG_BITS-1:0] l1_tag;

  assign l1_set = l1_pc[7:0] ^ l1_pc[15:8];
  assign l1_tag = l1_pc[17:8] ^ l1_pc[27:18] ^ l1_pc[37:28] ^ l1_pc[47:38];

  // sram port, write wins
  logic [SET_BITS-1:0]              sram_addr;
  logic [WAYS-1:0]                  sram_ce;
  logic [WAYS-1:0]                  sram_we;
  logic [WAYS-1:0][ENTRY_BITS-1:0]  way_rdata;

  assign sram_addr = tbl_we ? tbl_set : l1_set;
  assign sram_we = {WAYS{tbl_we}} & tbl_way_we;
  assign sram_ce = sram_we | {WAYS{l1_valid & ~tbl_we}};

  assign ev_blocked = l1_valid & tbl_we;

  stlf_sram u_way0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr),
    .wdata (tbl_wdata),
    .rdata (way_rdata[0])
  );

  stlf_sram u_way1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr),
    .wdata (tbl_wdata),
    .rdata (way_rdata[1])
  );

  stlf_sram u_way2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr),
    .wdata (tbl_wdata),
    .rdata (way_rdata[2])
  );

  stlf_sram u_way3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr),
    .wdata (tbl_wdata),
    .rdata (way_rdata[3])
  );

  // L1 to L2
  logic                 l2_valid;
  logic                 l2_blocked;
  logic [LQID_BITS-1:0] l2_lqid;
  logic [SQ_BITS-1:0]   l2_sqtail;
  logic [SET_BITS-1:0]  l2_set;
  logic [TAG_BITS-1:0]  l2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_valid <= 1'b0;
    else
      l2_valid <= l1_valid;
  end

  always_ff @(posedge clk) begin
    l2_blocked <= tbl_we;
    l2_lqid <= l1_lqid;
    l2_sqtail <= l1_sqtail;
    l2_set <= l1_set;
    l2_tag <= l1_tag;
  end

  // L2 per way, in parallel with the tag compare
  // Unread ways return x, so every read field is qualified with an AND and never used as a select.
  logic                 lookup_ok;
  logic [SLOT_BITS-1:0] tail_slot;
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_first;
  logic [WAYS-1:0]      way_use;

  assign lookup_ok = l2_valid & ~l2_blocked;
  assign tail_slot = SLOT_BITS'(l2_sqtail[IDX_BITS-1:0] % FWD_ENTRIES);

  logic [WAYS-1:0][SOURCES-1:0][FWD_ENTRIES-1:0] use_sel;
  logic [WAYS-1:0][SOURCES-1:0][SQ_BITS-1:0]     use_sqidx;
  logic [WAYS-1:0][SOURCES-1:0][2:0]             use_rot;
  logic [WAYS-1:0][SOURCES-1:0][7:0]             use_mask;
  logic [WAYS-1:0][WAY_BITS-1:0]                 first_way;
  logic [WAYS-1:0][ENTRY_BITS-1:0]               first_entry;
  logic [WAYS-1:0]                               ways_valid;
  logic [WAYS-1:0][CONF_BITS-1:0]                ways_conf;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic conf_ok;

    assign way_hit[w] = lookup_ok & way_rdata[w][ENTRY_VALID]
                      & (way_rdata[w][ENTRY_TAG +: TAG_BITS] == l2_tag);
    assign conf_ok = way_rdata[w][ENTRY_CONF +: CONF_BITS] >= fwd_threshold;

    // lowest way wins
    if (w == 0) begin : g_lowest
      assign way_first[w] = way_hit[w];
    end else begin : g_higher
      assign way_first[w] = way_hit[w] & ~|way_hit[w-1:0];
    end
    assign way_use[w] = way_first[w] & conf_ok & predict_en;

    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      localparam int LSB = (SOURCES - 1 - s) * SOURCE_BITS;

      logic [DIST_BITS-1:0]   distance;
      logic [7:0]             mask;
      logic [SLOT_BITS-1:0]   slot;
      logic [FWD_ENTRIES-1:0] sel;

      assign distance = way_rdata[w][LSB + SOURCE_DIST +: DIST_BITS];
      assign mask = way_rdata[w][LSB +: 8];
      assign slot = slot_back(tail_slot, distance);

      for (genvar j = 0; j < FWD_ENTRIES; j++) begin : g_slot
        assign sel[j] = (|mask) & (slot == SLOT_BITS'(j));
      end

      assign use_sel[w][s] = {FWD_ENTRIES{way_use[w]}} & sel;
      assign use_sqidx[w][s] = {SQ_BITS{way_use[w]}} & sq_back(l2_sqtail, distance);
      assign use_rot[w][s] = {3{way_use[w]}} & way_rdata[w][LSB + SOURCE_ROT +: 3];
      assign use_mask[w][s] = {8{way_use[w]}} & mask;
    end

    // snapshot
    assign first_way[w] = {WAY_BITS{way_first[w]}} & WAY_BITS'(w);
    assign first_entry[w] = {ENTRY_BITS{way_first[w]}} & way_rdata[w];
    assign ways_valid[w] = lookup_ok & way_rdata[w][ENTRY_VALID];
    assign ways_conf[w] = {CONF_BITS{lookup_ok}} & way_rdata[w][ENTRY_CONF +: CONF_BITS];
  end

  // way select
  logic [SOURCES-1:0][FWD_ENTRIES-1:0] src_sel;
  logic [SOURCES-1:0][SQ_BITS-1:0]     src_sqidx;
  logic [SOURCES-1:0][2:0]             src_rot;
  logic [SOURCES-1:0][7:0]             src_mask;
  logic [WAY_BITS-1:0]                 hit_way;
  logic [ENTRY_BITS-1:0]               hit_entry;

  always_comb begin
    src_sel = '0;
    src_sqidx = '0;
    src_rot = '0;
    src_mask = '0;
    hit_way = '0;
    hit_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      src_sel = src_sel | use_sel[w];
      src_sqidx = src_sqidx | use_sqidx[w];
      src_rot = src_rot | use_rot[w];
      src_mask = src_mask | use_mask[w];
      hit_way = hit_way | first_way[w];
      hit_entry = hit_entry | first_entry[w];
    end
  end

  // L2 to L3
  always_ff @(posedge clk) begin
    if (!rst_n)
      l3_valid <= 1'b0;
    else
      l3_valid <= l2_valid;
  end

  always_ff @(posedge clk) begin
    l3_lqid <= l2_lqid;
    l3_sqtail <= l2_sqtail;
    l3_src_sel <= src_sel;
    l3_src_sqidx <= src_sqidx;
    l3_src_rot <= src_rot;
    l3_src_mask <= src_mask;
    l3_blocked <= l2_blocked;
    l3_hit <= |way_hit;
    l3_way <= hit_way;
    l3_entry <= hit_entry;
    l3_ways_valid <= ways_valid;
    l3_ways_conf <= ways_conf;
    l3_set <= l2_set;
    l3_tag <= l2_tag;
  end

endmodule
