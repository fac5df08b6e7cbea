module stlf_train
  import stlf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // requests from verify, pipe 0 first
  input  logic [PIPES-1:0]                            rq_valid,
  input  logic [PIPES-1:0][SET_BITS-1:0]              rq_set,
  input  logic [PIPES-1:0][TAG_BITS-1:0]              rq_tag,
  input  logic [PIPES-1:0]                            rq_hit,
  input  logic [PIPES-1:0][1:0]                       rq_way,
  input  logic [PIPES-1:0]                            rq_unpred,
  input  logic [PIPES-1:0]                            rq_same,
  input  logic [PIPES-1:0][CONF_BITS-1:0]             rq_conf,
  input  logic [PIPES-1:0][SOURCES*SOURCE_BITS-1:0]   rq_pattern,
  input  logic [PIPES-1:0][WAYS-1:0]                  rq_ways_valid,
  input  logic [PIPES-1:0][WAYS-1:0][CONF_BITS-1:0]   rq_ways_conf,

  // configuration
  input  logic [CONF_BITS-1:0]                        protect_threshold,

  // table write
  output logic                                        tbl_we,
  output logic [SET_BITS-1:0]                         tbl_set,
  output logic [WAYS-1:0]                             tbl_way_we,
  output logic [ENTRY_BITS-1:0]                       tbl_wdata,

  output logic                                        core_ready,

  // events
  output logic                                        ev_train_write,
  output logic [1:0]                                  ev_train_dropped,
  output logic                                        ev_alloc_dropped
);

  localparam int DEPTH = 4;
  localparam int PTR_BITS = $clog2(DEPTH);
  // Four records are enough. Between a lookup and its resolution there is at most one write before the request
  // enters the queue and one for each of the three requests ahead of it.
  localparam int RECORDS = 4;
  localparam int COUNT_BITS = 3;
  localparam int PATTERN_BITS = SOURCES * SOURCE_BITS;
  localparam int GAP_BITS = 3;

  typedef struct packed {
    logic [SET_BITS-1:0]             set;
    logic [TAG_BITS-1:0]             tag;
    logic                            hit;
    logic [1:0]                      way;
    logic                            unpred;
    logic                            same;
    logic [CONF_BITS-1:0]            conf;
    logic [PATTERN_BITS-1:0]         pattern;
    logic [WAYS-1:0]                 ways_valid;
    logic [WAYS-1:0][CONF_BITS-1:0]  ways_conf;
  } request_t;

  request_t [PIPES-1:0] incoming;

  for (genvar p = 0; p < PIPES; p++) begin : g_incoming
    assign incoming[p] = {rq_set[p], rq_tag[p], rq_hit[p], rq_way[p], rq_unpred[p], rq_same[p], rq_conf[p],
                          rq_pattern[p], rq_ways_valid[p], rq_ways_conf[p]};
  end

  // state
  request_t [DEPTH-1:0]                 queue;
  logic [DEPTH-1:0][COUNT_BITS-1:0]     queue_writes;
  logic [PTR_BITS-1:0]                  head;
  logic [PTR_BITS:0]                    fill;
  logic [GAP_BITS-1:0]                  gap;
  logic                                 train_write;
  logic                                 drop;
  logic [TAG_BITS-1:0]                  write_tag;
  logic [1:0]                           write_way_q;
  logic [RECORDS-1:0][SET_BITS-1:0]     record_set;
  logic [RECORDS-1:0][TAG_BITS-1:0]     record_tag;
  logic [RECORDS-1:0][1:0]              record_way;
  logic [RECORDS-1:0]                   record_valid;
  logic [RECORDS-1:0][CONF_BITS-1:0]    record_conf;
  logic [RECORDS-1:0][PATTERN_BITS-1:0] record_pattern;
  logic [1:0]                           starve;

  // the head leaves the queue with a write or a drop
  logic leave;

  assign leave = train_write | drop;

  assign ev_train_write = train_write;
  assign ev_alloc_dropped = drop;

  // enqueue after the departure
  logic [PTR_BITS:0]   remaining;
  logic [PTR_BITS:0]   space;
  logic [PIPES-1:0]    take;
  logic [PTR_BITS-1:0] tail;
  logic                fresh_writes;

  assign remaining = fill - (PTR_BITS+1)'(leave);
  assign space = (PTR_BITS+1)'(DEPTH) - remaining;
  assign tail = head + fill[PTR_BITS-1:0];

  // A request whose set and tag a request that stays in the queue already has, or pipe 0's request of the same
  // cycle, is not enqueued: the request ahead of it stands for it.
  logic [DEPTH-1:0] staying;
  logic [PIPES-1:0] queued;
  logic [PIPES-1:0] admit;

  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      staying[e] = (PTR_BITS+1)'(PTR_BITS'(PTR_BITS'(e) - head - PTR_BITS'(leave))) < remaining;
    for (int p = 0; p < PIPES; p++) begin
      queued[p] = 1'b0;
      for (int e = 0; e < DEPTH; e++)
        if (staying[e] && queue[e].set == rq_set[p] && queue[e].tag == rq_tag[p])
          queued[p] = 1'b1;
    end
    if (rq_valid[0] && rq_set[1] == rq_set[0] && rq_tag[1] == rq_tag[0])
      queued[1] = 1'b1;
  end

  assign admit = rq_valid & ~queued;
  assign take[0] = admit[0] & (space != 0);
  assign take[1] = admit[1] & (space > (PTR_BITS+1)'(take[0]));

  logic [PIPES-1:0] refused;

  assign refused = admit & ~take;
  assign ev_train_dropped = 2'(refused[0]) + 2'(refused[1]);

  // a training write in the last four cycles came after the lookup of a new request
  assign fresh_writes = (gap <= GAP_BITS'(3)) | train_write;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (take[0] && tail == PTR_BITS'(e)) begin
        queue[e] <= incoming[0];
        queue_writes[e] <= COUNT_BITS'(fresh_writes);
      end else if (take[1] && tail + PTR_BITS'(take[0]) == PTR_BITS'(e)) begin
        queue[e] <= incoming[1];
        queue_writes[e] <= COUNT_BITS'(fresh_writes);
      end else if (train_write) begin
        queue_writes[e] <= queue_writes[e] + 1'b1;
      end
    end
  end

  // head at the start of the next cycle
  request_t             candidate;
  logic [COUNT_BITS-1:0] candidate_writes;
  logic                 candidate_valid;

  always_comb begin
    candidate = queue[head + PTR_BITS'(leave)];
    candidate_writes = queue_writes[head + PTR_BITS'(leave)];
    candidate_valid = 1'b1;
    if (remaining == 0) begin
      candidate = admit[0] ? incoming[0] : incoming[1];
      candidate_writes = COUNT_BITS'(gap <= GAP_BITS'(3));
      candidate_valid = |admit;
    end
  end

  // ways written since the candidate's lookup, newest record first
  logic [RECORDS-1:0] same_set;
  logic [RECORDS-1:0] same_tag;
  logic [RECORDS-1:0] same_pattern;
  logic [WAYS-1:0]    written;
  logic               retag;
  logic [1:0]         retag_way;
  logic               retag_same;
  logic [CONF_BITS-1:0] retag_conf;

  always_comb begin
    written = '0;
    retag = 1'b0;
    retag_way = '0;
    retag_same = 1'b0;
    retag_conf = '0;
    for (int i = 0; i < RECORDS; i++) begin
      same_set[i] = (COUNT_BITS'(i) < candidate_writes) && record_set[i] == candidate.set;
      same_tag[i] = same_set[i] && record_tag[i] == candidate.tag;
      same_pattern[i] = record_valid[i] && record_pattern[i] == candidate.pattern;
      if (same_set[i])
        written[record_way[i]] = 1'b1;
    end
    for (int i = RECORDS - 1; i >= 0; i--)
      if (same_tag[i]) begin
        retag = 1'b1;
        retag_way = record_way[i];
        retag_same = same_pattern[i];
        retag_conf = record_conf[i];
      end
  end

  // Victim choice, lowest eligible invalid way first. The head is resolved a cycle before its write, so the protect
  // threshold is the one that stands in that cycle.
  logic [WAYS-1:0] eligible;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] exposed;
  logic [WAYS-1:0] least_conf;
  logic            victim_found;
  logic [1:0]      victim;

  logic [WAYS-1:0][CONF_BITS-1:0] lookup_conf;

  assign lookup_conf = candidate.ways_conf;
  assign eligible = ~written;
  assign empty = eligible & ~candidate.ways_valid;

  // Once three allocations have found no victim since the last override, the next one that finds none takes the
  // eligible way with the lowest confidence at any protect threshold, so a set of protected ways still learns.
  logic starved;
  logic protected_only;

  assign starved = starve == 2'd3;

  always_comb begin
    protected_only = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      exposed[w] = eligible[w] && (lookup_conf[w] < protect_threshold || starved);
      if (eligible[w] && lookup_conf[w] < protect_threshold)
        protected_only = 1'b0;
    end

    for (int w = 0; w < WAYS; w++) begin
      least_conf[w] = exposed[w];
      for (int v = 0; v < WAYS; v++)
        if (v != w && exposed[v] &&
            (lookup_conf[v] < lookup_conf[w] ||
             (lookup_conf[v] == lookup_conf[w] && v < w)))
          least_conf[w] = 1'b0;
    end

    victim_found = 1'b1;
    victim = '0;
    if (|empty) begin
      for (int w = WAYS - 1; w >= 0; w--)
        if (empty[w])
          victim = 2'(w);
    end else if (|least_conf) begin
      for (int w = 0; w < WAYS; w++)
        if (least_conf[w])
          victim = 2'(w);
    end else begin
      victim_found = 1'b0;
    end
  end

  // resolution of the candidate
  logic                    write_ok;
  logic [1:0]              write_way;
  logic [CONF_BITS-1:0]    write_conf;
  logic [ENTRY_BITS-1:0]   write_data;

  always_comb begin
    write_conf = '0;
    if (retag) begin
      write_ok = 1'b1;
      write_way = retag_way;
      if (retag_same)
        write_conf = (retag_conf == '1) ? retag_conf : retag_conf + 1'b1;
    end else if (candidate.hit) begin
      write_ok = ~written[candidate.way];
      write_way = candidate.way;
      if (candidate.same)
        write_conf = (candidate.conf == '1) ? candidate.conf : candidate.conf + 1'b1;
    end else begin
      write_ok = victim_found;
      write_way = victim;
    end

    write_data = {1'b1, candidate.tag, write_conf, candidate.pattern};
    if (candidate.unpred)
      write_data = '0;
  end

  // the next cycle takes a write when the sweep is over and none was in the last seven cycles
  logic sweep_done;
  logic resolve;

  assign sweep_done = core_ready | (tbl_set == '1);
  assign resolve = sweep_done & candidate_valid & (gap >= GAP_BITS'(6)) & ~train_write;

  // an allocation and whether it found a victim only because the count had reached three
  logic allocation;
  logic overridden;

  assign allocation = ~retag & ~candidate.hit;
  assign overridden = starved & ~|empty & protected_only & victim_found;

  // queue pointers and write spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      fill <= '0;
      gap <= '1;
      train_write <= 1'b0;
      drop <= 1'b0;
      starve <= '0;
    end else begin
      if (resolve && allocation && !victim_found && !starved)
        starve <= starve + 1'b1;
      else if (resolve && allocation && overridden)
        starve <= '0;
      head <= head + PTR_BITS'(leave);
      fill <= remaining + (PTR_BITS+1)'(take[0]) + (PTR_BITS+1)'(take[1]);
      if (train_write)
        gap <= '0;
      else if (gap != '1)
        gap <= gap + 1'b1;
      train_write <= resolve & write_ok;
      drop <= resolve & ~write_ok;
    end
  end

  // table write registers, the initialization sweep writes set i in cycle i
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      tbl_we <= 1'b1;
      tbl_set <= '0;
      tbl_way_we <= '1;
      tbl_wdata <= '0;
    end else if (!sweep_done) begin
      tbl_set <= tbl_set + 1'b1;
    end else begin
      // set and data matter only when the write enable is set
      core_ready <= 1'b1;
      tbl_we <= resolve & write_ok;
      tbl_set <= candidate.set;
      tbl_way_we <= '0;
      tbl_way_we[write_way] <= resolve & write_ok;
      tbl_wdata <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= candidate.tag;
    write_way_q <= write_way;
  end

  // record of training writes
  always_ff @(posedge clk) begin
    if (train_write) begin
      for (int i = RECORDS - 1; i > 0; i--) begin
        record_set[i] <= record_set[i-1];
        record_tag[i] <= record_tag[i-1];
        record_way[i] <= record_way[i-1];
        record_valid[i] <= record_valid[i-1];
        record_conf[i] <= record_conf[i-1];
        record_pattern[i] <= record_pattern[i-1];
      end
      record_set[0] <= tbl_set;
      record_tag[0] <= write_tag;
      record_way[0] <= write_way_q;
      record_valid[0] <= tbl_wdata[ENTRY_BITS-1];
      record_conf[0] <= tbl_wdata[PATTERN_BITS +: CONF_BITS];
      record_pattern[0] <= tbl_wdata[PATTERN_BITS-1:0];
    end
  end

endmodule
