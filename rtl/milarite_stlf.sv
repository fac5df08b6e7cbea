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
  input  logic                    mv1_valid,
  input  logic [LQID_BITS-1:0]    mv1_lqid,
  input  logic [MATCH_BITS-1:0]   mv1_match,
  input  logic [7:0]              mv1_far,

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

endmodule
