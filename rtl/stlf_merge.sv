module stlf_merge
  import stlf_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // L3 load from the lookup
  input  logic                                       l3_valid,
  input  logic [LQID_BITS-1:0]                       l3_lqid,
  input  logic [SQ_BITS-1:0]                         l3_sqtail,
  input  logic [SOURCES-1:0][FWD_ENTRIES-1:0]        l3_src_sel,
  input  logic [SOURCES-1:0][SQ_BITS-1:0]            l3_src_sqidx,
  input  logic [SOURCES-1:0][2:0]                    l3_src_rot,
  input  logic [SOURCES-1:0][7:0]                    l3_src_mask,
  input  logic                                       l3_blocked,
  input  logic                                       l3_hit,
  input  logic [1:0]                                 l3_way,
  input  logic [ENTRY_BITS-1:0]                      l3_entry,
  input  logic [WAYS-1:0]                            l3_ways_valid,
  input  logic [WAYS-1:0][CONF_BITS-1:0]             l3_ways_conf,
  input  logic [SET_BITS-1:0]                        l3_set,
  input  logic [TAG_BITS-1:0]                        l3_tag,

  // forwarding buffer
  input  logic [FWD_ENTRIES-1:0]                     slot_valid,
  input  logic [FWD_ENTRIES-1:0][SQ_BITS-1:0]        slot_sqidx,
  input  logic [FWD_ENTRIES-1:0][63:0]               slot_data,
  input  logic [FWD_ENTRIES-1:0][7:0]                slot_mask,
  input  logic [FWD_ENTRIES-1:0][2:0]                slot_offset,

  // forwarded data
  output logic                                       fwd_valid,
  output logic [LQID_BITS-1:0]                       fwd_lqid,
  output logic [63:0]                                fwd_data,
  output logic [7:0]                                 fwd_bytes,

  // L4 tracking for verify
  output logic                                       l4_valid,
  output logic [LQID_BITS-1:0]                       l4_lqid,
  output logic [SQ_BITS-1:0]                         l4_sqtail,
  output logic [7:0]                                 l4_deliv_valid,
  output logic [7:0][SLOT_BITS-1:0]                  l4_deliv_slot,
  output logic                                       l4_blocked,
  output logic                                       l4_hit,
  output logic [1:0]                                 l4_way,
  output logic [ENTRY_BITS-1:0]                      l4_entry,
  output logic [WAYS-1:0]                            l4_ways_valid,
  output logic [WAYS-1:0][CONF_BITS-1:0]             l4_ways_conf,
  output logic [SET_BITS-1:0]                        l4_set,
  output logic [TAG_BITS-1:0]                        l4_tag,

  output logic                                       ev_forwarded
);

  localparam int W = FWD_ENTRIES;
  localparam int IDX_BITS = SQ_BITS - 1;
  localparam int KEY_BITS = SQ_ENTRIES / FWD_ENTRIES;
  localparam int FIELD_BITS = 1 + KEY_BITS + 3 + 8 + 64;

  // the read ports carry wrap and idx / W instead of the whole index, which is enough
  // because a slot only holds indices congruent to its number and the select names slot(X)
  function automatic logic [KEY_BITS-1:0] index_key(input logic [SQ_BITS-1:0] sqidx);
    index_key[0] = sqidx[IDX_BITS];
    for (int k = 1; k < KEY_BITS; k++)
      index_key[k] = 32'(sqidx[IDX_BITS-1:0]) >= k * W;
  endfunction

  function automatic logic [63:0] rotate_bytes(input logic [63:0] data, input logic [2:0] rot);
    logic [63:0] x;
    x = data;
    if (rot[0]) x = {x[55:0], x[63:56]};
    if (rot[1]) x = {x[47:0], x[63:48]};
    if (rot[2]) x = {x[31:0], x[63:32]};
    return x;
  endfunction

  // slot fields by bit
  logic [FIELD_BITS-1:0][W-1:0] column;

  for (genvar j = 0; j < W; j++) begin : g_column
    logic [FIELD_BITS-1:0] word;

    assign word = {slot_valid[j], index_key(slot_sqidx[j]), slot_offset[j], slot_mask[j], slot_data[j]};

    for (genvar f = 0; f < FIELD_BITS; f++) begin : g_bit
      assign column[f][j] = word[f];
    end
  end

  // one-hot buffer reads
  logic take;
  logic [SOURCES-1:0]            confirmed;
  logic [SOURCES-1:0][63:0]      rotated;
  logic [SOURCES-1:0][7:0]       deliver;
  logic [SOURCES-1:0][SLOT_BITS-1:0] source_slot;

  assign take = l3_valid & rst_n;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [FIELD_BITS-1:0] word;
    logic                  read_valid;
    logic [KEY_BITS-1:0]   read_key;
    logic [2:0]            read_offset;
    logic [7:0]            read_mask;
    logic [63:0]           read_data;

    for (genvar f = 0; f < FIELD_BITS; f++) begin : g_read
      assign word[f] = |(l3_src_sel[s] & column[f]);
    end

    assign {read_valid, read_key, read_offset, read_mask, read_data} = word;

    // data rotated by the predicted offset, checks beside it
    assign rotated[s] = rotate_bytes(read_data, l3_src_rot[s]);
    assign confirmed[s] = take & read_valid & (read_key == index_key(l3_src_sqidx[s])) &
                          (read_offset == l3_src_rot[s]);
    assign deliver[s] = l3_src_mask[s] & read_mask & {8{confirmed[s]}};

    // slot number of the select
    for (genvar k = 0; k < SLOT_BITS; k++) begin : g_encode
      logic [W-1:0] ones;

      for (genvar j = 0; j < W; j++) begin : g_pick
        assign ones[j] = 1'((j >> k) & 1);
      end

      assign source_slot[s][k] = |(l3_src_sel[s] & ones);
    end
  end

  // merge by byte, lower source wins
  logic [SOURCES-1:0][7:0]       wins;
  logic [7:0]                    merged_bytes;
  logic [63:0]                   merged_data;
  logic [7:0][SLOT_BITS-1:0]     merged_slot;

  always_comb begin
    merged_bytes = '0;
    for (int s = 0; s < SOURCES; s++) begin
      wins[s] = deliver[s] & ~merged_bytes;
      merged_bytes |= deliver[s];
    end

    merged_data = '0;
    merged_slot = '0;
    for (int b = 0; b < 8; b++)
      for (int s = 0; s < SOURCES; s++) begin
        logic [63:0] data;
        logic [7:0]  win;

        // Icarus takes no select after a variable index into an outer dimension, so the source
        // is copied out first
        data = rotated[s];
        win = wins[s];
        merged_data[8*b +: 8] |= data[8*b +: 8] & {8{win[b]}};
        merged_slot[b] |= source_slot[s] & {SLOT_BITS{win[b]}};
      end
  end

  assign ev_forwarded = |merged_bytes;

  // L4 registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      fwd_valid <= 1'b0;
    else
      fwd_valid <= l3_valid;
  end

  always_ff @(posedge clk) begin
    fwd_lqid <= l3_lqid & {LQID_BITS{take}};
    fwd_data <= merged_data;
    fwd_bytes <= merged_bytes;
    l4_deliv_slot <= merged_slot;
    l4_sqtail <= l3_sqtail;
    l4_blocked <= l3_blocked;
    l4_hit <= l3_hit;
    l4_way <= l3_way;
    l4_entry <= l3_entry;
    l4_ways_valid <= l3_ways_valid;
    l4_ways_conf <= l3_ways_conf;
    l4_set <= l3_set;
    l4_tag <= l3_tag;
  end

  // tracking shares the port registers
  assign l4_valid = fwd_valid;
  assign l4_lqid = fwd_lqid;
  assign l4_deliv_valid = fwd_bytes;

endmodule
