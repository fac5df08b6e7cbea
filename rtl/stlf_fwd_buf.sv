module stlf_fwd_buf
  import stlf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // store data, flush and head
  input  logic                                   st0_valid,
  input  logic [SQ_BITS-1:0]                     st0_sqidx,
  input  logic [63:0]                            st0_data,
  input  logic [7:0]                             st0_mask,
  input  logic                                   st1_valid,
  input  logic [SQ_BITS-1:0]                     st1_sqidx,
  input  logic [63:0]                            st1_data,
  input  logic [7:0]                             st1_mask,
  input  logic                                   st_flush_valid,
  input  logic [SQ_BITS-1:0]                     st_flush_sqidx,
  input  logic [SQ_BITS-1:0]                     st_head,

  // slot arrays
  output logic [FWD_ENTRIES-1:0]                 slot_valid,
  output logic [FWD_ENTRIES-1:0][SQ_BITS-1:0]    slot_sqidx,
  output logic [FWD_ENTRIES-1:0][63:0]           slot_data,
  output logic [FWD_ENTRIES-1:0][7:0]            slot_mask,
  output logic [FWD_ENTRIES-1:0][2:0]            slot_offset
);

  localparam int W = FWD_ENTRIES;
  localparam int IDX_BITS = SQ_BITS - 1;
  localparam int QUOTIENTS = SQ_ENTRIES / FWD_ENTRIES;

  // position arithmetic on {wrap, idx}
  function automatic logic younger(input logic [SQ_BITS-1:0] a, input logic [SQ_BITS-1:0] b);
    if (a[IDX_BITS] == b[IDX_BITS])
      return a[IDX_BITS-1:0] > b[IDX_BITS-1:0];
    else
      return a[IDX_BITS-1:0] < b[IDX_BITS-1:0];
  endfunction

  function automatic logic at_or_after(input logic [SQ_BITS-1:0] a, input logic [SQ_BITS-1:0] b);
    if (a[IDX_BITS] == b[IDX_BITS])
      return a[IDX_BITS-1:0] >= b[IDX_BITS-1:0];
    else
      return a[IDX_BITS-1:0] < b[IDX_BITS-1:0];
  endfunction

  // thermometer of idx / W
  function automatic logic [QUOTIENTS-1:0] quotient(input logic [IDX_BITS-1:0] idx);
    for (int k = 0; k < QUOTIENTS; k++)
      quotient[k] = 32'(idx) >= k * W;
  endfunction

  // a older than b, both of one slot
  // a slot only holds indices congruent to its number, so wrap and idx / W give the order
  function automatic logic older_in_slot(input logic [SQ_BITS-1:0] a, input logic [SQ_BITS-1:0] b);
    logic [QUOTIENTS-1:0] qa, qb;
    qa = quotient(a[IDX_BITS-1:0]);
    qb = quotient(b[IDX_BITS-1:0]);
    if (a[IDX_BITS] == b[IDX_BITS])
      return |(qb & ~qa);
    else
      return |(qa & ~qb);
  endfunction

  function automatic logic [2:0] lowest_byte(input logic [7:0] mask);
    lowest_byte = 3'd0;
    for (int b = 7; b >= 0; b--)
      if (mask[b])
        lowest_byte = 3'(b);
  endfunction

  // one-hot slot of a valid store
  // Icarus loses bit writes to a function's own result, so the slots are built in a local
  function automatic logic [W-1:0] slot_targets(input logic valid, input logic [SQ_BITS-1:0] sqidx);
    logic [W-1:0] slots;
    for (int j = 0; j < W; j++) begin
      slots[j] = 1'b0;
      for (int k = 0; k < QUOTIENTS; k++)
        slots[j] |= 32'(sqidx[IDX_BITS-1:0]) == j + k * W;
      slots[j] &= valid;
    end
    return slots;
  endfunction

  // index of a store held by slot j, rebuilt from j, its quotient and its wrap bit; a slot only
  // holds indices congruent to its number, and the constant low bits shrink the scrub compares
  function automatic logic [SQ_BITS-1:0] slot_index(input int j, input logic [SQ_BITS-1:0] sqidx);
    logic [QUOTIENTS-1:0] q;
    int                   base;
    q = quotient(sqidx[IDX_BITS-1:0]);
    base = j;
    for (int k = 1; k < QUOTIENTS; k++)
      if (q[k])
        base = j + k * W;
    return {sqidx[IDX_BITS], IDX_BITS'(base)};
  endfunction

  // S0 capture
  logic [1:0]               cap_valid;
  logic [1:0][SQ_BITS-1:0]  cap_sqidx;
  logic [1:0][63:0]         cap_data;
  logic [1:0][7:0]          cap_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cap_valid <= '0;
    else
      cap_valid <= {st1_valid, st0_valid};
  end

  always_ff @(posedge clk) begin
    cap_sqidx <= {st1_sqidx, st0_sqidx};
    cap_data <= {st1_data, st0_data};
    cap_mask <= {st1_mask, st0_mask};
  end

  // S1 store checks and data select
  logic [1:0][2:0]              cap_offset;
  logic [1:0][W-1:0]            target;
  logic                         first_younger;
  logic [W-1:0]                 take_second;
  logic [W-1:0][SQ_BITS-1:0]    write_sqidx;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cap_offset[p] = lowest_byte(cap_mask[p]);
      target[p] = slot_targets(cap_valid[p], cap_sqidx[p]);
    end
    first_younger = younger(cap_sqidx[0], cap_sqidx[1]);

    // the loser of a pair is always dropped, so the pair check alone selects the data
    for (int j = 0; j < W; j++) begin
      take_second[j] = target[1][j] && !(target[0][j] && first_younger);
      write_sqidx[j] = take_second[j] ? cap_sqidx[1] : cap_sqidx[0];
    end
  end

  // S0 flush, head scrub and writes, a cycle ahead
  // the tree clocks a slot gate ahead of its registers by the gate and its subtree, and ahead of
  // the capture registers by about 180 ps at SS, so the gate's enable comes straight from a
  // register; the scrub is registered with it, since the decode needs the slots' next state
  logic [1:0]                   store_valid;
  logic [1:0][SQ_BITS-1:0]      store_sqidx;
  logic [1:0]                   next_drop;
  logic [1:0][W-1:0]            next_target;
  logic                         next_first_younger;
  logic [W-1:0]                 next_valid;
  logic [W-1:0][SQ_BITS-1:0]    next_sqidx;
  logic [W-1:0]                 next_kept;
  logic [1:0][W-1:0]            next_write;
  logic [W-1:0]                 kept;
  logic [W-1:0]                 slot_write;

  assign store_valid = {st1_valid, st0_valid};
  assign store_sqidx = {st1_sqidx, st0_sqidx};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      next_drop[p] = (st_flush_valid && at_or_after(store_sqidx[p], st_flush_sqidx)) ||
                     !at_or_after(store_sqidx[p], st_head);
      next_target[p] = slot_targets(store_valid[p], store_sqidx[p]);
    end
    next_first_younger = younger(store_sqidx[0], store_sqidx[1]);

    for (int j = 0; j < W; j++) begin
      next_valid[j] = kept[j] || slot_write[j];
      next_sqidx[j] = slot_index(j, slot_write[j] ? write_sqidx[j] : slot_sqidx[j]);
      next_kept[j] = next_valid[j] &&
                     !(st_flush_valid && at_or_after(next_sqidx[j], st_flush_sqidx)) &&
                     at_or_after(next_sqidx[j], st_head);

      // on equal indices pipe 1 wins the slot
      next_write[0][j] = next_target[0][j] && !next_drop[0] &&
                         !(next_target[1][j] && !next_first_younger) &&
                         !(next_kept[j] && older_in_slot(store_sqidx[0], next_sqidx[j]));
      next_write[1][j] = next_target[1][j] && !next_drop[1] &&
                         !(next_target[0][j] && next_first_younger) &&
                         !(next_kept[j] && older_in_slot(store_sqidx[1], next_sqidx[j]));
    end
  end

  // scrubbed valid bits and gate enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= '0;
      slot_write <= '0;
    end else begin
      kept <= next_kept;
      slot_write <= next_write[0] | next_write[1];
    end
  end

  // slot valid bits
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= '0;
    else
      slot_valid <= next_valid;
  end

  // slot contents behind one clock gate each
  for (genvar j = 0; j < W; j++) begin : g_slot
    logic               slot_clk;
    logic [SQ_BITS-1:0] sqidx;
    logic [63:0]        data;
    logic [7:0]         mask;
    logic [2:0]         offset;

    stlf_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[j]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sqidx <= write_sqidx[j];
      if (take_second[j]) begin
        data <= cap_data[1];
        mask <= cap_mask[1];
        offset <= cap_offset[1];
      end else begin
        data <= cap_data[0];
        mask <= cap_mask[0];
        offset <= cap_offset[0];
      end
    end

    assign slot_sqidx[j] = sqidx;
    assign slot_data[j] = data;
    assign slot_mask[j] = mask;
    assign slot_offset[j] = offset;
  end

endmodule
