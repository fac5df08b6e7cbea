module stlf_ring_node
  import stlf_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [NODE_BITS-1:0]  ring_node_id,
  input  logic                  ring_in_valid,
  input  logic [FLIT_BITS-1:0]  ring_in_flit,
  output logic                  ring_out_valid,
  output logic [FLIT_BITS-1:0]  ring_out_flit,

  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,

  // events, registered in the cycle after they occur
  input  logic [1:0]            ev_load,
  input  logic [1:0]            ev_forwarded,
  input  logic [1:0]            ev_blocked,
  input  logic [1:0]            ev_replay,
  input  logic [1:0]            ev_protocol_error,
  input  logic                  ev_train_write,
  input  logic [1:0]            ev_train_dropped,
  input  logic                  ev_alloc_dropped,

  // configuration
  output logic [1:0]            predict_en,
  output logic                  train_en,
  output logic [1:0]            fwd_threshold,
  output logic [1:0]            protect_threshold
);

  localparam int ADDR_BITS = 7;
  localparam int DATA_BITS = 24;
  localparam int COUNTERS = 8;

  localparam logic [ADDR_BITS-1:0] ADDR_CONTROL = 7'd0;
  localparam logic [ADDR_BITS-1:0] ADDR_THRESHOLD = 7'd1;
  localparam logic [ADDR_BITS-1:0] ADDR_LOADS = 7'd4;

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  typedef struct packed {
    logic [1:0]           kind;
    logic                 retry;
    logic [NODE_BITS-1:0] dest;
    logic [NODE_BITS-1:0] source;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] data;
  } flit_t;

  // handshake, held request and response register
  // only the data bits that a register keeps are held
  logic                 req;
  logic                 held_write;
  logic [NODE_BITS-1:0] held_source;
  logic [ADDR_BITS-1:0] held_addr;
  logic [3:0]           held_data;
  logic                 ack;
  logic [DATA_BITS-1:0] response_data;

  // ring side synchronizers
  logic ack_ring;
  logic ready_ring;

  stlf_sync u_ack_sync (.clk(ring_clk), .d(ack), .q(ack_ring));
  stlf_sync u_ready_sync (.clk(ring_clk), .d(core_ready), .q(ready_ring));

  // arriving flit
  flit_t in_flit;
  logic  for_node;
  logic  request;
  logic  access_open;
  logic  take;
  logic  abandon;
  logic  complete;

  assign in_flit = ring_in_flit;
  assign for_node = ring_in_valid && in_flit.dest == ring_node_id;
  assign request = for_node && !in_flit.kind[1];
  assign access_open = req || ack_ring;
  assign take = ring_rst_n && request && ready_ring && !access_open;

  // req is raised only with ready high and dropped at the first edge that sees ready low,
  // so ready low while req is high is exactly a fall of the synchronized flag
  assign abandon = req && !ready_ring;
  assign complete = req && ready_ring && ack_ring;

  // leaving flit
  flit_t next_flit;
  logic  next_valid;

  always_comb begin
    next_valid = 1'b0;
    next_flit = '0;
    if (ring_in_valid && !for_node) begin
      next_valid = 1'b1;
      next_flit = in_flit;
    end else if (request && !ready_ring) begin
      next_valid = 1'b1;
      next_flit.kind = KIND_ERROR;
      next_flit.dest = in_flit.source;
      next_flit.source = ring_node_id;
      next_flit.addr = in_flit.addr;
    end else if (request && access_open) begin
      next_valid = 1'b1;
      next_flit = in_flit;
      next_flit.retry = 1'b1;
    end
  end

  // response, or error response of an abandoned access
  flit_t response_flit;

  always_comb begin
    response_flit = '0;
    response_flit.kind = abandon ? KIND_ERROR : KIND_RESPONSE;
    response_flit.dest = held_source;
    response_flit.source = ring_node_id;
    response_flit.addr = held_addr;
    if (complete && !held_write) begin
      response_flit.data = response_data;
    end
  end

  // waiting flit
  // a response leaves at the edge after it is loaded, whatever arrives, so the flits
  // behind it wait here one cycle each until a slot with nothing to send empties it
  logic                           waiting;
  logic [FLIT_BITS-DATA_BITS-1:0] waiting_head;
  logic [DATA_BITS-1:0]           waiting_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_flit <= '0;
      req <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (waiting) begin
        ring_out_valid <= 1'b1;
        ring_out_flit <= {waiting_head, waiting_data};
      end else begin
        ring_out_valid <= next_valid;
        ring_out_flit <= next_flit;
      end
      waiting <= abandon || complete || (waiting && next_valid);

      if (take) begin
        req <= 1'b1;
      end else if (abandon || complete) begin
        req <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= in_flit.kind[0];
      held_source <= in_flit.source;
      held_addr <= in_flit.addr;
      held_data <= in_flit.data[3:0];
    end
    if (abandon || complete) begin
      {waiting_head, waiting_data} <= response_flit;
    end else begin
      {waiting_head, waiting_data} <= next_flit;
    end
  end

  // core side
  logic                 req_core;
  logic                 armed;
  logic                 access;
  logic [3:0]           control;
  logic [3:0]           threshold;
  logic [COUNTERS-1:0][DATA_BITS-1:0] counter;
  logic [COUNTERS-1:0][1:0]           count_event;
  logic [COUNTERS-1:0][1:0]           pending_event;
  logic [COUNTERS-1:0]                counter_clear;
  logic [COUNTERS-1:0]                counter_cleared;
  logic [DATA_BITS-1:0] read_value;
  logic [1:0]           read_pending;

  stlf_sync u_req_sync (.clk(clk), .d(req), .q(req_core));

  assign access = rst_n && req_core && !ack && core_ready && armed;

  assign count_event = {{1'b0, ev_alloc_dropped}, ev_train_dropped, {1'b0, ev_train_write},
                        ev_protocol_error, ev_replay, ev_blocked, ev_forwarded, ev_load};

  // pending events
  // The event of a clearing write's own cycle arrives one cycle after the write and is
  // dropped here, because the write wins over it.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = access && held_write && held_addr == ADDR_LOADS + ADDR_BITS'(i);
    assign pending_event[i] = counter_cleared[i] ? 2'd0 : count_event[i];
  end

  // register read
  // a counter reads as its register plus the event still pending
  always_comb begin
    read_value = '0;
    read_pending = '0;
    if (held_addr == ADDR_CONTROL) begin
      read_value[3:0] = control;
    end
    if (held_addr == ADDR_THRESHOLD) begin
      read_value[3:0] = threshold;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (held_addr == ADDR_LOADS + ADDR_BITS'(i)) begin
        read_value = counter[i];
        read_pending = pending_event[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      armed <= 1'b0;
      control <= 4'h3;
      threshold <= 4'hd;
      counter <= '0;
      counter_cleared <= '0;
    end else begin
      if (!req_core) begin
        armed <= 1'b1;
      end

      if (access) begin
        ack <= 1'b1;
      end else if (!req_core) begin
        ack <= 1'b0;
      end

      if (access && held_write && held_addr == ADDR_CONTROL) begin
        control <= held_data[3:0];
      end
      if (access && held_write && held_addr == ADDR_THRESHOLD) begin
        threshold <= held_data[3:0];
      end

      // a clearing write wins over the pending event
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= '0;
        end else begin
          counter[i] <= counter[i] + DATA_BITS'(pending_event[i]);
        end
      end
      counter_cleared <= counter_clear;
    end
  end

  // response register, never reset
  always_ff @(posedge clk) begin
    if (access && !held_write) begin
      response_data <= read_value + DATA_BITS'(read_pending);
    end
  end

  assign predict_en[0] = control[0] & ~control[2];
  assign predict_en[1] = control[0] & ~control[3];
  assign train_en = control[1];
  assign fwd_threshold = threshold[1:0];
  assign protect_threshold = threshold[3:2];

endmodule
