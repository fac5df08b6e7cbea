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

  // S0 capture
  logic [1:0]               cap_valid;
  logic [1:0][SQ_BITS-1:0]  cap_sqidx;
  logic [1:0][63:0]         cap_data;
  logic [1:0][7:0]          cap_mask;
  logic                     cap_flush_valid;
  logic [SQ_BITS-1:0]       cap_flush_sqidx;
  logic [SQ_BITS-1:0]       cap_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= '0;
      cap_flush_valid <= 1'b0;
    end else begin
      cap_valid <= {st1_valid, st0_valid};
      cap_flush_valid <= st_flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    cap_sqidx <= {st1_sqidx, st0_sqidx};
    cap_data <= {st1_data, st0_data};
    cap_mask <= {st1_mask, st0_mask};
    cap_flush_sqidx <= st_flush_sqidx;
    cap_head <= st_head;
  end

  // S1 store checks
  logic [1:0]           drop;
  logic [1:0][2:0]      cap_offset;
  logic [1:0][W-1:0]    target;
  logic                 first_younger;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [SQ_BITS-1:0] sqidx;
      logic [W-1:0]       slots;

      drop[p] = (cap_flush_valid && at_or_after(cap_sqidx[p], cap_flush_sqidx)) ||
                !at_or_after(cap_sqidx[p], cap_head);
      cap_offset[p] = lowest_byte(cap_mask[p]);

      // Icarus takes no select after a variable index into an outer dimension, so the pipe's
      // index is copied out and its targets built whole
      sqidx = cap_sqidx[p];
      for (int j = 0; j < W; j++) begin
        slots[j] = 1'b0;
        for (int k = 0; k < QUOTIENTS; k++)
          slots[j] |= 32'(sqidx[IDX_BITS-1:0]) == j + k * W;
        slots[j] &= cap_valid[p];
      end
      target[p] = slots;
    end
    first_younger = younger(cap_sqidx[0], cap_sqidx[1]);
  end

  // S1 flush, head scrub and write enables
  logic [W-1:0]       kept;
  logic [1:0][W-1:0]  write;
  logic [W-1:0]       take_second;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      kept[j] = slot_valid[j] &&
                !(cap_flush_valid && at_or_after(slot_sqidx[j], cap_flush_sqidx)) &&
                at_or_after(slot_sqidx[j], cap_head);

      // on equal indices pipe 1 wins the slot
      write[0][j] = target[0][j] && !drop[0] &&
                    !(target[1][j] && !first_younger) &&
                    !(kept[j] && older_in_slot(cap_sqidx[0], slot_sqidx[j]));
      write[1][j] = target[1][j] && !drop[1] &&
                    !(target[0][j] && first_younger) &&
                    !(kept[j] && older_in_slot(cap_sqidx[1], slot_sqidx[j]));

      // data select from the pair check alone, off the write-enable path, because the loser
      // of a pair is always dropped and only the winner can write
      take_second[j] = target[1][j] && !(target[0][j] && first_younger);
    end
  end

  // slot valid bits
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= '0;
    else
      slot_valid <= kept | write[0] | write[1];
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
      .enable      (write[0][j] | write[1][j]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (take_second[j]) begin
        sqidx <= cap_sqidx[1];
        data <= cap_data[1];
        mask <= cap_mask[1];
        offset <= cap_offset[1];
      end else begin
        sqidx <= cap_sqidx[0];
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
