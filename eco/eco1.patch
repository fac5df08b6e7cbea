--- a/model/stlf_model.py
+++ b/model/stlf_model.py
@@ -365,7 +365,7 @@
         if reg_write is not None:
             addr, data = reg_write
             if addr == CONTROL:
-                self.control = data & 0x3
+                self.control = data & 0xF
             elif addr == THRESHOLD:
                 self.threshold = data & 0xF
             elif addr in COUNTERS:
@@ -396,7 +396,8 @@
             if valid and tag == load.tag:
                 load.hit = True
                 load.way = way
-                load.used = bool(control & 1) and conf >= (threshold & 3)
+                enabled = control & 1 and not control >> (2 + load.pipe) & 1
+                load.used = bool(enabled) and conf >= (threshold & 3)
                 return
 
     def _forward(self, load):
--- a/rtl/milarite_stlf.sv
+++ b/rtl/milarite_stlf.sv
@@ -87,7 +87,7 @@
     core_reset_n <= core_rst_n;
 
   // configuration
-  logic                 predict_en;
+  logic [1:0]           predict_en;
   logic                 train_en;
   logic [1:0]           fwd_threshold;
   logic [1:0]           protect_threshold;
@@ -173,7 +173,7 @@
     .tbl_set       (tbl_set),
     .tbl_way_we    (tbl_way_we),
     .tbl_wdata     (tbl_wdata),
-    .predict_en    (predict_en),
+    .predict_en    (predict_en[0]),
     .fwd_threshold (fwd_threshold),
     .l3_valid      (l3_valid[0]),
     .l3_lqid       (l3_lqid[0]),
@@ -205,7 +205,7 @@
     .tbl_set       (tbl_set),
     .tbl_way_we    (tbl_way_we),
     .tbl_wdata     (tbl_wdata),
-    .predict_en    (predict_en),
+    .predict_en    (predict_en[1]),
     .fwd_threshold (fwd_threshold),
     .l3_valid      (l3_valid[1]),
     .l3_lqid       (l3_lqid[1]),
--- a/rtl/stlf_ring_node.sv
+++ b/rtl/stlf_ring_node.sv
@@ -24,7 +24,7 @@
   input  logic                  ev_alloc_dropped,
 
   // configuration
-  output logic                  predict_en,
+  output logic [1:0]            predict_en,
   output logic                  train_en,
   output logic [1:0]            fwd_threshold,
   output logic [1:0]            protect_threshold
@@ -173,7 +173,7 @@
   logic                 req_core;
   logic                 armed;
   logic                 access;
-  logic [1:0]           control;
+  logic [3:0]           control;
   logic [3:0]           threshold;
   logic [COUNTERS-1:0][DATA_BITS-1:0] counter;
   logic [COUNTERS-1:0][1:0]           count_event;
@@ -190,7 +190,7 @@
   always_comb begin
     read_value = '0;
     if (held_addr == ADDR_CONTROL) begin
-      read_value[1:0] = control;
+      read_value[3:0] = control;
     end
     if (held_addr == ADDR_THRESHOLD) begin
       read_value[3:0] = threshold;
@@ -206,7 +206,7 @@
     if (!rst_n) begin
       ack <= 1'b0;
       armed <= 1'b0;
-      control <= 2'h3;
+      control <= 4'h3;
       threshold <= 4'hd;
       counter <= '0;
     end else begin
@@ -221,7 +221,7 @@
       end
 
       if (access && held_write && held_addr == ADDR_CONTROL) begin
-        control <= held_data[1:0];
+        control <= held_data[3:0];
       end
       if (access && held_write && held_addr == ADDR_THRESHOLD) begin
         threshold <= held_data[3:0];
@@ -245,7 +245,8 @@
     end
   end
 
-  assign predict_en = control[0];
+  assign predict_en[0] = control[0] & ~control[2];
+  assign predict_en[1] = control[0] & ~control[3];
   assign train_en = control[1];
   assign fwd_threshold = threshold[1:0];
   assign protect_threshold = threshold[3:2];
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -16,9 +16,10 @@
     READ, REPLAYS, RESPONSE, THRESHOLD, TRAIN_DROPPED, TRAIN_WRITES, WRITE, CoreIn,
     RingIn, Simulation, StlfModel, entry_fields, flit_fields, lowest_bit, make_flit, pc_tag, set_index)
 
-COMMAND = "python3 tb/gen_vectors.py --out tb/vectors"
+COMMAND = "make eco1-source"
 CORE_PERIOD_PS = 1176
 RING_PERIOD_PS = 10000
+SLOW_RING_PERIOD_PS = 200000
 PAIRS = 8
 
 # vector words, fields from bit 0 up; the testbench uses the same layout
@@ -196,12 +197,13 @@
 class Env:
     """The LSQ and the ring around the block, driven cycle by cycle."""
 
-    def __init__(self, name, fwd_entries, sq_entries, seed, node=0x2B, src=0x11):
+    def __init__(self, name, fwd_entries, sq_entries, seed, node=0x2B, src=0x11, ring_period=RING_PERIOD_PS):
         self.name = name
         self.W = fwd_entries
         self.S = sq_entries
         self.model = StlfModel(fwd_entries, sq_entries)
-        self.sim = Simulation(self.model, CORE_PERIOD_PS, RING_PERIOD_PS)
+        self.ring_period = ring_period
+        self.sim = Simulation(self.model, CORE_PERIOD_PS, ring_period)
         self.rng = random.Random(seed)
         self.ring = RingMaster(self, node, src)
         self.node = node
@@ -215,6 +217,8 @@
         self.rows = []
         self.window = None
         self.figures = False
+        self.off_pipe = None
+        self.notes = []
         self.reset_left = 0
         self.bogus = {}
         self._begin()
@@ -469,8 +473,11 @@
                   "// regenerate with: " + COMMAND]
         core_words = [pack(CORE_OFFSETS, row) for row in self.rows]
         ring_words = [pack(RING_OFFSETS, row) for row in self.ring.rows]
-        meta = [len(core_words), len(ring_words), CORE_PERIOD_PS, RING_PERIOD_PS, self.node,
-                self.W, self.S, int(self.figures), PAIRS, CORE_BITS, RING_BITS]
+        flags = int(self.figures)
+        if self.off_pipe is not None:
+            flags |= 2 | self.off_pipe << 2
+        meta = [len(core_words), len(ring_words), CORE_PERIOD_PS, self.ring_period, self.node,
+                self.W, self.S, flags, PAIRS, CORE_BITS, RING_BITS]
         for suffix, words in (("meta", meta), ("core", core_words), ("ring", ring_words)):
             path = os.path.join(directory, "%s.%s.hex" % (self.name, suffix))
             with open(path, "w") as handle:
@@ -1496,7 +1503,7 @@
     # every address, written and read
     for addr in list(range(13)) + [127]:
         env.ring.read(addr)
-    for addr, data in ((CONTROL, 0xFFFFFC), (CONTROL, 0xFFFFFF), (THRESHOLD, 0xFFFFF6), (2, 0x123456),
+    for addr, data in ((CONTROL, 0xFFFFFC), (CONTROL, 0xFFFFF3), (THRESHOLD, 0xFFFFF6), (2, 0x123456),
                        (127, 0xABCDEF)):
         env.ring.write(addr, data)
         env.ring.read(addr)
@@ -1883,6 +1890,189 @@
     env.run(20, loop)
 
 
+def pipe_loop(env, rng):
+    """A full store in every cycle and a load on both pipes in every cycle, each at a distance
+    of its own, so that every load is forwarded once learned."""
+    distances = rng.sample(range(1, env.W + 1), 16)
+    slots = [(phase, pipe) for phase in range(8) for pipe in range(2)]
+    pcs = stable_pcs(rng, distinct_sets(rng, 16))
+    loads = {slot: ("dist", pc, distance) for slot, pc, distance in zip(slots, pcs, distances)}
+    return Loop(env, [[(0xFF, None)]] * 8, loads, live=env.W + 8)
+
+
+def watch(env, loop, cycles, seen):
+    """Run the loop, noting for the load of each cycle and pipe whether its lookup was blocked
+    and whether its prediction was used."""
+    for _ in range(cycles):
+        loop.tick()
+        env.step()
+        for pipe in range(2):
+            load = env.model.l3[pipe]
+            if load is not None:
+                seen[(load.accepted, pipe)] = (load.blocked, load.used)
+
+
+def pipe_enabled(control, pipe):
+    return bool(control & 1 and not control >> (2 + pipe) & 1)
+
+
+def control_write(env, loop, value, seen):
+    """Write CONTROL under traffic and read it back. Returns the access cycle, at whose end the
+    write takes effect."""
+    before = env.model.control
+    assert value != before
+    env.ring.write(CONTROL, value)
+    start = env.cycle
+    while env.model.control == before:
+        assert env.cycle < start + 2000, "%s: CONTROL write not performed" % env.name
+        watch(env, loop, 1, seen)
+    access = env.cycle - 1
+    env.ring.read(CONTROL)
+    while not env.ring.idle():
+        watch(env, loop, 1, seen)
+    assert env.ring.last_response(CONTROL)[5] == value
+    watch(env, loop, 24, seen)
+    return access
+
+
+def check_first_load(env, seen, access, old, new):
+    """The loads of cycle access - 1 are the first whose L2 cycle starts after the write."""
+    for pipe in range(2):
+        for cycle, value in ((access - 2, old), (access - 1, new)):
+            blocked, used = seen[(cycle, pipe)]
+            assert not blocked and used == pipe_enabled(value, pipe), \
+                "%s: load of cycle %d pipe %d, CONTROL %x to %x" % (env.name, cycle, pipe, old, new)
+            assert fwd_bytes(env, cycle, pipe) == (0xFF if used else 0)
+
+
+def pipe_window(env, loop, control, span, figures=False):
+    """Loads on both pipes in every cycle of a whole number of passes, from an empty pipeline
+    with LOADS and BLOCKED cleared. Returns the lookup share and pipe 1's loads and forwarded
+    loads per cycle."""
+    loop.loads_on = False
+    if env.model.control != control:
+        env.ring.write(CONTROL, control)
+    env.ring.write(LOADS, 0)
+    env.ring.write(BLOCKED, 0)
+    env.ring_wait(loop)
+    env.drain(loop)
+    env.until(lambda: loop.phase() == 0, loop)
+    start = env.cycle
+    if figures:
+        env.window = (start + 4, start + span + 4)
+    loop.loads_on = True
+    env.run(span, loop)
+    loop.loads_on = False
+    env.run(2, loop)
+    loads, blocked = env.counters()[LOADS], env.counters()[BLOCKED]
+    assert loads == 2 * span
+    env.drain(loop)
+    rows = env.rows[start + 4:start + span + 4]
+    other = sum(row.get("fwd1_valid", 0) for row in rows)
+    forwarded = sum(1 for row in rows if row.get("fwd1_valid", 0) and row.get("fwd1_bytes", 0))
+    return 100.0 * (loads - blocked) / loads, other / span, forwarded / span
+
+
+def run_pipe_off(env):
+    rng = env.rng
+    env.start()
+    loop = pipe_loop(env, rng)
+    loop.enabled = set()
+
+    # forward threshold 0, because the replays of a pipe that is off train its entries back to
+    # confidence 0 (rule 1), and they must forward again as soon as the pipe is on
+    env.after_sweep(loop)
+    ring_write_wait(env, THRESHOLD, 0xC, loop)
+    teach_loop(env, loop, 24)
+    seen = {}
+    watch(env, loop, 100, seen)
+    assert all(seen[(env.cycle - 4 - k, pipe)] == (False, True) for k in range(16) for pipe in range(2))
+
+    # each pipe off and on under traffic, both together, a swap, and with predict or train off
+    value = env.model.control
+    for new in (0x7, 0x3, 0xB, 0x3, 0xF, 0xB, 0x7, 0x3, 0xE, 0xF, 0x9, 0x3):
+        access = control_write(env, loop, new, seen)
+        check_first_load(env, seen, access, value, new)
+        value = new
+
+    # a core reset in mid-traffic clears both bits
+    control_write(env, loop, 0xF, seen)
+    core_reset_now(env, 4, loop)
+    env.after_sweep(loop)
+    env.ring.read(CONTROL)
+    env.ring_wait(loop)
+    assert env.ring.last_response(CONTROL)[5] == 0x3
+    ring_write_wait(env, THRESHOLD, 0xC, loop)
+    teach_loop(env, loop, 24)
+    watch(env, loop, 64, seen)
+    assert all(seen[(env.cycle - 4 - k, pipe)] == (False, True) for k in range(16) for pipe in range(2))
+
+    # figures, with both pipes on and with pipe 0 off
+    both = pipe_window(env, loop, 0x3, 1024)
+    off = pipe_window(env, loop, 0x7, 2048, figures=True)
+    env.off_pipe = 0
+    env.ring.read(LOADS)
+    env.ring.read(BLOCKED)
+    env.ring_wait(loop)
+    loads = env.ring.last_response(LOADS)[5]
+    blocked = env.ring.last_response(BLOCKED)[5]
+    assert 100.0 * (loads - blocked) / loads == off[0]
+    loop.stores_on = False
+    env.run(20, loop)
+    env.drain(loop)
+    for label, figures in (("both pipes on", both), ("pipe 0 off", off)):
+        env.notes.append("%s: lookup share %.3f%%, pipe 1 %.3f loads and %.3f forwarded per cycle"
+                         % ((label,) + figures))
+
+
+def wait_edge(env):
+    """True when a ring request sent now arrives at the first ring edge after the ready flag
+    falls for a core reset that starts in this cycle, less than three core cycles after it."""
+    sim = env.sim
+    fall = sim.core_edge_time(sim.core_cycles + 2)
+    edge = sim.ring_edge_time(sim.ring_cycles + 1)
+    return fall < edge < fall + 3 * CORE_PERIOD_PS
+
+
+def run_core_wait(env):
+    # the core reset lasts past the first ring edge, which defines req
+    env.core_reset(100)
+    env.ring.reset(3)
+    env.after_sweep()
+    env.ring.read(CONTROL)
+    env.ring_wait()
+    env.run(40)
+
+    # a request while the synchronized ready flag is low and no access is open
+    env.core_reset(150)
+    env.until(lambda: env.model.rdy_s2 == 0)
+    env.ring.read(THRESHOLD)
+    env.ring_wait()
+    assert env.ring.last_response(THRESHOLD)[0] == ERROR
+    env.after_sweep()
+    env.run(40)
+
+    # a write taken at the first ring edge after the ready flag falls outlasts the reset and the
+    # sweep: the core side waits for req to fall, and the ring side abandons the access
+    for length, value in ((8, 0xB), (40, 0x7)):
+        env.until(lambda: wait_edge(env))
+        env.core_reset(length)
+        env.ring.write(CONTROL, value)
+        waited = 0
+        while not env.ring.idle():
+            env.step()
+            model = env.model
+            waited += int(model.ready == 1 and model.req_s2 == 1 and model.ack == 0 and model.seen_low == 0)
+        assert waited > 0, "%s: the core side does not wait" % env.name
+        assert env.ring.last_response(CONTROL)[0] == ERROR
+        env.notes.append("core side waits %d cycles for req to fall after a reset of %d" % (waited, length))
+        env.after_sweep()
+        env.ring.read(CONTROL)
+        env.ring_wait()
+        assert env.ring.last_response(CONTROL)[5] == 0x3
+        env.run(40)
+
+
 # ring cycles from arrival to leaving, at the clock periods above
 PASS_LIMIT = 2
 ANSWER_LIMIT = 5
@@ -1975,6 +2165,8 @@
     ("random_a", lambda env: run_random(env, 8, 0.0, True), 11),
     ("random_b", lambda env: run_random(env, 10, 0.4, False), 12),
     ("random_c", lambda env: run_random(env, 6, 1.0, True), 13),
+    ("pipe_off", run_pipe_off, 14),
+    ("core_wait", run_core_wait, 15, SLOW_RING_PERIOD_PS),
 ]
 
 
@@ -1988,16 +2180,18 @@
     fwd_entries, sq_entries = read_package(args.package)
     os.makedirs(args.out, exist_ok=True)
     failed = []
-    for name, function, seed in RUNS:
+    for name, function, seed, *period in RUNS:
         if args.only and name not in args.only:
             continue
-        env = Env(name, fwd_entries, sq_entries, seed)
+        env = Env(name, fwd_entries, sq_entries, seed, ring_period=period[0] if period else RING_PERIOD_PS)
         function(env)
         env.sim.check_phases(env.cycle)
         core, ring = env.write_files(args.out)
         print("%-12s %6d core cycles %5d ring cycles" % (name, core, ring))
         for text, count in sorted(Counter(note[2] for note in env.model.notes).items()):
             print("    open point reached %d times: %s" % (count, text))
+        for text in env.notes:
+            print("    " + text)
         problems, summary = ring_ledger(env.ring.rows, env.node)
         print("    ring: " + summary)
         for text in problems[:10]:
--- a/tb/stlf_tb.sv
+++ b/tb/stlf_tb.sv
@@ -10,6 +10,7 @@
   localparam int RING_MAX = 2048;
   localparam int META_WORDS = 11;
   localparam int MAX_MISMATCHES = 20;
+  localparam string VECTORS = "build/eco1/src/tb/vectors/";
 
   // core vector word, fields from bit 0 up
   localparam int LD_BITS = 64;
@@ -148,10 +149,14 @@
   int       mismatches;
   int       violations;
 
-  // workload figures
+  // workload figures, or those of one pipe turned off
   bit       figures;
+  bit       off_figures;
+  int       other_pipe;
   int       window_cycles;
   int       window_loads;
+  int       window_other_loads;
+  int       window_other_forwarded;
   int       loads_read;
   int       blocked_read;
   bit       loads_seen;
@@ -196,6 +201,15 @@
       if (window_cycles > 0)
         $display("FIGURE loads_per_cycle %0.3f", real'(window_loads) / real'(window_cycles));
     end
+    if (off_figures) begin
+      if (loads_seen && blocked_seen && loads_read > 0)
+        $display("FIGURE off_lookup_pct %0.3f", 100.0 * real'(loads_read - blocked_read) / real'(loads_read));
+      if (window_cycles > 0) begin
+        $display("FIGURE off_other_loads_per_cycle %0.3f", real'(window_other_loads) / real'(window_cycles));
+        $display("FIGURE off_other_forwarded_per_cycle %0.3f",
+                 real'(window_other_forwarded) / real'(window_cycles));
+      end
+    end
     $display("FIGURE cycles %0d", core_cycles);
     $display("run %s: %0d core cycles, %0d ring cycles, %0d mismatches, %0d stimulus violations",
              test, core_cycles, ring_cycles, mismatches, violations);
@@ -222,6 +236,8 @@
     violations = 0;
     window_cycles = 0;
     window_loads = 0;
+    window_other_loads = 0;
+    window_other_forwarded = 0;
     loads_seen = 1'b0;
     blocked_seen = 1'b0;
     loads_read = 0;
@@ -233,7 +249,7 @@
       $finish;
     end
     for (int k = 0; k < META_WORDS; k++) meta[k] = '0;
-    $readmemh({"tb/vectors/", test, ".meta.hex"}, meta);
+    $readmemh({VECTORS, test, ".meta.hex"}, meta);
     core_cycles = int'(meta[0]);
     ring_cycles = int'(meta[1]);
     if (meta[5] != W || meta[6] != S || meta[8] != PAIRS || meta[9] != CORE_BITS || meta[10] != RING_BITS
@@ -250,9 +266,11 @@
       $finish;
     end
     figures = meta[7][0];
+    off_figures = meta[7][1];
+    other_pipe = 1 - int'(meta[7][2]);
     ring_node_id = NODE_BITS'(meta[4]);
-    $readmemh({"tb/vectors/", test, ".core.hex"}, core_vec, 0, core_cycles - 1);
-    $readmemh({"tb/vectors/", test, ".ring.hex"}, ring_vec, 0, ring_cycles - 1);
+    $readmemh({VECTORS, test, ".core.hex"}, core_vec, 0, core_cycles - 1);
+    $readmemh({VECTORS, test, ".ring.hex"}, ring_vec, 0, ring_cycles - 1);
 
     // both clocks low at 0, rising edges half a period later and every period after
     core_clk = 1'b0;
@@ -343,6 +361,8 @@
     if (word[C_WINDOW]) begin
       window_cycles++;
       window_loads += int'(fwd_valid[0]) + int'(fwd_valid[1]);
+      window_other_loads += int'(fwd_valid[other_pipe]);
+      window_other_forwarded += int'(fwd_valid[other_pipe] && fwd_bytes[other_pipe] != 8'd0);
     end
     if (!word[C_CHECK]) return;
     for (int p = 0; p < 2; p++) begin
@@ -398,7 +418,7 @@
   task automatic check_ring(int cycle);
     logic [RING_BITS-1:0] word;
     word = ring_vec[cycle];
-    if (figures && ring_out_valid && ring_out_flit[47:46] == 2'd2 && ring_out_flit[37:31] == ring_node_id) begin
+    if ((figures || off_figures) && ring_out_valid && ring_out_flit[47:46] == 2'd2 && ring_out_flit[37:31] == ring_node_id) begin
       if (ring_out_flit[30:24] == 7'd4) begin
         loads_read = int'(ring_out_flit[23:0]);
         loads_seen = 1'b1;
