"""Cycle-exact reference model of milarite_stlf, written from Interface and behaviour."""

WAYS = 4
SETS = 256
SWEEP_CYCLES = 256
QUEUE_DEPTH = 4
RECORD_DEPTH = 4
WRITE_GAP = 8
COUNTER_MASK = (1 << 24) - 1
MASK64 = (1 << 64) - 1

CONTROL, THRESHOLD = 0, 1
LOADS, FORWARDED, BLOCKED, REPLAYS = 4, 5, 6, 7
PROTOCOL_ERRORS, TRAIN_WRITES, TRAIN_DROPPED, ALLOC_DROPPED = 8, 9, 10, 11
COUNTERS = range(4, 12)
CONTROL_RESET, THRESHOLD_RESET = 0x3, 0xD

READ, WRITE, RESPONSE, ERROR = 0, 1, 2, 3


class Readings:
    """Readings chosen where Interface and behaviour leaves a choice.

    Each is used in exactly one place below. Where one of the first three
    decides an output, the model adds a note to StlfModel.notes, so that a
    generator can report which stimulus depends on it.
    """

    # the record of writes keeps the request's tag for a write that clears a way
    clear_keeps_tag = True
    # the ring side sees the ready flag fall when the second synchronizer
    # stage reads low after reading high at the previous edge
    fall_on_second_stage = True
    # a ring reset leaves the held kind, address and data of a request alone
    ring_reset_keeps_held = True
    # the core_clk synchronizer of req is not reset by a core reset
    core_sync_runs_in_reset = True


def mask_bits(width):
    return (1 << width) - 1


def rotl64(value, bits):
    bits %= 64
    return ((value << bits) | (value >> (64 - bits))) & MASK64 if bits else value


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def set_index(pc):
    return (pc ^ (pc >> 8)) & 0xFF


def pc_tag(pc):
    return ((pc >> 8) ^ (pc >> 18) ^ (pc >> 28) ^ (pc >> 38)) & 0x3FF


def make_entry(tag, conf, pattern):
    word = (1 << 63) | (tag << 53) | (conf << 51)
    for number, (distance, rotation, mask) in enumerate(pattern):
        word |= ((distance << 11) | (rotation << 8) | mask) << (34 - 17 * number)
    return word


def entry_fields(word):
    valid = word >> 63 & 1
    tag = word >> 53 & 0x3FF
    conf = word >> 51 & 3
    pattern = []
    for number in range(3):
        source = word >> (34 - 17 * number) & 0x1FFFF
        pattern.append((source >> 11, source >> 8 & 7, source & 0xFF))
    return valid, tag, conf, tuple(pattern)


def make_flit(kind, retry, dest, src, addr, data):
    return (kind << 46) | (retry << 45) | (dest << 38) | (src << 31) | (addr << 24) | (data & COUNTER_MASK)


def flit_fields(flit):
    return (flit >> 46 & 3, flit >> 45 & 1, flit >> 38 & 0x7F, flit >> 31 & 0x7F,
            flit >> 24 & 0x7F, flit & COUNTER_MASK)


class CoreIn:
    """Inputs of one core cycle. ld, st and mv hold one item or None per pipe."""

    __slots__ = ("rst_n", "ld", "st", "flush", "head", "mv")

    def __init__(self, rst_n=1, head=0):
        self.rst_n = rst_n
        self.ld = [None, None]      # (pc, lqid, sqtail)
        self.st = [None, None]      # (sqidx, data, mask)
        self.flush = None           # sqidx
        self.head = head
        self.mv = [None, None]      # (lqid, match, far, bytes)


class RingIn:
    __slots__ = ("rst_n", "node", "flit")

    def __init__(self, rst_n=1, node=0, flit=None):
        self.rst_n = rst_n
        self.node = node
        self.flit = flit            # None when ring_in_valid is 0


class Load:
    __slots__ = ("pipe", "pc", "lqid", "sqtail", "accepted", "set", "tag", "blocked",
                 "ways", "hit", "way", "used", "delivered", "bytes", "data")

    def __init__(self, pipe, pc, lqid, sqtail, accepted):
        self.pipe, self.pc, self.lqid, self.sqtail = pipe, pc, lqid, sqtail
        self.accepted = accepted
        self.set, self.tag = set_index(pc), pc_tag(pc)
        self.blocked = False
        self.ways = None
        self.hit = False
        self.way = None
        self.used = False
        self.delivered = [None] * 8
        self.bytes = 0
        self.data = 0


class Request:
    __slots__ = ("set", "tag", "lookup", "hit", "way", "hit_entry", "pattern", "unpredictable",
                 "valid", "conf")


class ModelNote(Exception):
    pass


class StlfModel:
    def __init__(self, fwd_entries, sq_entries):
        assert sq_entries % fwd_entries == 0
        self.W = fwd_entries
        self.S = sq_entries
        self.idx_bits = (sq_entries - 1).bit_length()
        self.sq_bits = self.idx_bits + 1
        self.notes = []

        # core side; None stands for a value not yet set by a reset
        self.core_cycle = 0
        self.rst_q = None
        self.table = [[None] * WAYS for _ in range(SETS)]
        self.resp_reg = None
        self.req_s1 = self.req_s2 = None
        self._core_reset_state()
        self.ack = self.ready = self.seen_low = None
        self.fwd = [None, None]
        self.rv = [None, None]

        # ring side
        self.ring_cycle = 0
        self.req = None
        self.waiting = None
        self.resp_wait = None
        self.held = None
        self.ack_s1 = self.ack_s2 = None
        self.rdy_s1 = self.rdy_s2 = self.rdy_prev = None
        self.out = None

    # store-queue indices

    def pos(self, index):
        return (index >> self.idx_bits) * self.S + (index & mask_bits(self.idx_bits))

    def index(self, position):
        position %= 2 * self.S
        return ((position // self.S) << self.idx_bits) | (position % self.S)

    def dist(self, a, b):
        return (self.pos(a) - self.pos(b)) % (2 * self.S)

    def younger(self, a, b):
        return 1 <= self.dist(a, b) <= self.S - 1

    def older(self, a, b):
        return self.younger(b, a)

    def at_or_after(self, a, b):
        return self.dist(a, b) <= self.S - 1

    def minus(self, a, n):
        return self.index(self.pos(a) - n)

    def slot(self, a):
        return (a & mask_bits(self.idx_bits)) % self.W

    def note(self, text):
        self.notes.append((self.core_cycle, self.ring_cycle, text))

    # core side

    def _core_reset_state(self):
        self.l1 = [None, None]
        self.l2 = [None, None]
        self.l3 = [None, None]
        self.m1 = [None, None]
        self.m2 = [None, None]
        self.m3 = [None, None]
        self.fwd = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.rv = [(0, 0, 0), (0, 0, 0)]
        self.buf = [None] * self.W
        self.capture = None
        self.queue = []
        self.record = []
        self.starve = 0
        self.last_write = -WRITE_GAP
        self.counters = [0] * 12
        self.control = CONTROL_RESET
        self.threshold = THRESHOLD_RESET
        self.threshold_before = THRESHOLD_RESET
        self.ack = 0
        self.ready = 0
        self.seen_low = 0
        self.sweep = 0

    def register(self, addr):
        if addr == CONTROL:
            return self.control
        if addr == THRESHOLD:
            return self.threshold
        if addr in COUNTERS:
            return self.counters[addr]
        return 0

    def core_edge(self, inputs):
        cycle = self.core_cycle
        ring_req = self.req

        # core_rst_n is registered at the port; the block acts on that register
        in_force = self.rst_q != 1
        self.rst_q = inputs.rst_n
        if in_force:
            self._core_reset_state()
            if Readings.core_sync_runs_in_reset:
                self.req_s1, self.req_s2 = ring_req, self.req_s1
            else:
                self.req_s1 = self.req_s2 = 0
            self.core_cycle += 1
            return

        control, threshold = self.control, self.threshold
        threshold_before = self.threshold_before
        req_sync = self.req_s2
        if req_sync is None:
            raise ModelNote("req synchronizer read before the ring reset acted")
        events = [0] * 12

        # table write of this cycle
        write = None
        sweep_set = None
        if self.sweep < SWEEP_CYCLES:
            sweep_set = self.sweep
        elif self.queue and cycle - self.last_write >= WRITE_GAP:
            request = self.queue.pop(0)
            resolved = self._resolve(request, cycle, threshold_before)
            if resolved is None:
                events[ALLOC_DROPPED] += 1
            else:
                way, entry, record_tag = resolved
                write = (request.set, way, entry)
                events[TRAIN_WRITES] += 1
                self.last_write = cycle
                self.record.append((cycle, request.set, record_tag, way, entry == 0, entry))
                del self.record[:-RECORD_DEPTH - 1]
        table_written = sweep_set is not None or write is not None

        # L3 forward
        fwd = [(0, 0, 0, 0), (0, 0, 0, 0)]
        for pipe in range(2):
            load = self.l3[pipe]
            if load is not None:
                self._forward(load)
                fwd[pipe] = (1, load.lqid, load.data, load.bytes)
                if load.bytes:
                    events[FORWARDED] += 1

        # match vectors: M3 enqueues, M2 decides, M0 captures
        requests = [request for request in self.m3 if request is not None]
        rv = [(0, 0, 0), (0, 0, 0)]
        m3 = [None, None]
        for pipe in range(2):
            item = self.m2[pipe]
            if item is None:
                continue
            lqid, replay, error, request = self._verdict(item, control)
            rv[pipe] = (1, lqid, replay)
            if replay:
                events[REPLAYS] += 1
            if error:
                events[PROTOCOL_ERRORS] += 1
            m3[pipe] = request
        m2 = self.m1
        m1 = [None, None]
        for pipe in range(2):
            if inputs.mv[pipe] is not None:
                m1[pipe] = (inputs.mv[pipe], self.l3[pipe])

        # L2 prediction, L1 lookup, L0 capture
        for pipe in range(2):
            load = self.l2[pipe]
            if load is not None:
                self._predict(load, control, threshold)
        for pipe in range(2):
            load = self.l1[pipe]
            if load is None:
                continue
            events[LOADS] += 1
            if table_written:
                load.blocked = True
                events[BLOCKED] += 1
            else:
                load.ways = list(self.table[load.set])
                if None in load.ways:
                    raise ModelNote("lookup of a set the sweep has not cleared")
        l1 = [None, None]
        for pipe in range(2):
            if inputs.ld[pipe] is not None:
                pc, lqid, sqtail = inputs.ld[pipe]
                l1[pipe] = Load(pipe, pc, lqid, sqtail, cycle)

        # training queue, after any request that left in this cycle; a request whose set and tag a queued
        # request or pipe 0's request of this cycle has is not enqueued
        keys = {(item.set, item.tag) for item in self.queue}
        for request in requests:
            key = (request.set, request.tag)
            if key in keys:
                continue
            keys.add(key)
            if len(self.queue) < QUEUE_DEPTH:
                self.queue.append(request)
            else:
                events[TRAIN_DROPPED] += 1

        # forwarding buffer
        self._apply_capture(self.capture)
        self.capture = ([inputs.st[0], inputs.st[1]], inputs.flush, inputs.head)

        # ring access
        reg_write = None
        ack = self.ack
        if req_sync and not self.ack and self.ready and self.seen_low:
            if not ring_req:
                self.note("core performs a ring access after the ring side dropped req")
            kind, addr, data = self.held[:3]
            if kind == WRITE:
                reg_write = (addr, data)
            else:
                self.resp_reg = self.register(addr)
            ack = 1
        elif self.ack and not req_sync:
            ack = 0
        self.ack = ack
        if not req_sync:
            self.seen_low = 1

        # counters, then ring write
        self.threshold_before = threshold
        for addr in COUNTERS:
            self.counters[addr] = (self.counters[addr] + events[addr]) & COUNTER_MASK
        if reg_write is not None:
            addr, data = reg_write
            if addr == CONTROL:
                self.control = data & 0xF
            elif addr == THRESHOLD:
                self.threshold = data & 0xF
            elif addr in COUNTERS:
                self.counters[addr] = 0

        # table
        if sweep_set is not None:
            self.table[sweep_set] = [0] * WAYS
            if self.sweep == SWEEP_CYCLES - 1:
                self.ready = 1
            self.sweep += 1
        elif write is not None:
            set_number, way, entry = write
            self.table[set_number][way] = entry

        self.l3, self.l2, self.l1 = self.l2, self.l1, l1
        self.m3, self.m2, self.m1 = m3, m2, m1
        self.fwd = fwd
        self.rv = rv
        self.req_s1, self.req_s2 = ring_req, self.req_s1
        self.core_cycle += 1

    def _predict(self, load, control, threshold):
        if load.blocked:
            return
        for way in range(WAYS):
            valid, tag, conf, _ = entry_fields(load.ways[way])
            if valid and tag == load.tag:
                load.hit = True
                load.way = way
                enabled = control & 1 and not control >> (2 + load.pipe) & 1
                load.used = bool(enabled) and conf >= (threshold & 3)
                return

    def _forward(self, load):
        if not load.used:
            return
        _, _, _, pattern = entry_fields(load.ways[load.way])
        for distance, rotation, mask in pattern:
            if mask == 0:
                continue
            store = self.minus(load.sqtail, distance)
            slot = self.slot(store)
            held = self.buf[slot]
            if held is None or held[0] != store or held[3] != rotation:
                continue
            deliver = mask & held[2]
            data = rotl64(held[1], 8 * rotation)
            for byte in range(8):
                if deliver >> byte & 1 and load.delivered[byte] is None:
                    load.delivered[byte] = slot
                    load.bytes |= 1 << byte
                    load.data |= data & (0xFF << 8 * byte)

    def _apply_capture(self, capture):
        if capture is None:
            return
        stores, flush, head = capture
        for slot in range(self.W):
            held = self.buf[slot]
            if held is None:
                continue
            if flush is not None and self.at_or_after(held[0], flush):
                self.buf[slot] = None
            elif not self.at_or_after(held[0], head):
                self.buf[slot] = None

        def dropped_alone(store):
            return ((flush is not None and self.at_or_after(store[0], flush))
                    or not self.at_or_after(store[0], head))

        writes = []
        for pipe in range(2):
            store = stores[pipe]
            if store is None or dropped_alone(store):
                continue
            index, data, mask = store
            slot = self.slot(index)
            held = self.buf[slot]
            if held is not None and self.older(index, held[0]):
                continue
            other = stores[1 - pipe]
            if other is not None and self.slot(other[0]) == slot:
                if self.younger(other[0], index) or (other[0] == index and pipe == 0):
                    continue
            writes.append((slot, (index, data, mask, lowest_bit(mask))))
        for slot, value in writes:
            self.buf[slot] = value

    def _youngest(self, match, tail_slot, reads):
        writers = [None] * 8
        for byte in range(8):
            if not reads >> byte & 1:
                continue
            bits = match >> (byte * self.W) & mask_bits(self.W)
            best = None
            for slot in range(self.W):
                if bits >> slot & 1:
                    n = (tail_slot - 1 - slot) % self.W + 1
                    if best is None or n < best[0]:
                        best = (n, slot)
            writers[byte] = None if best is None else best[1]
        return writers

    def _verdict(self, item, control):
        (lqid, match, far, reads), load = item
        if load is None or load.lqid != lqid:
            return lqid, 1, True, None

        # only the bytes that the load reads are checked, all eight when none is named
        reads = reads or 0xFF
        far &= reads
        delivered = [slot if reads >> byte & 1 else None for byte, slot in enumerate(load.delivered)]
        tail_slot = self.slot(load.sqtail)
        writers = self._youngest(match, tail_slot, reads)
        replay = int(far != 0 or writers != delivered)
        if not replay or not (control >> 1 & 1) or load.blocked:
            return lqid, replay, False, None

        # actual pattern
        masks = {}
        for byte, slot in enumerate(writers):
            if slot is not None:
                masks[slot] = masks.get(slot, 0) | 1 << byte
        sources = []
        for slot, mask in masks.items():
            n = (tail_slot - 1 - slot) % self.W + 1
            # the store's offset, from its whole column whatever the load reads
            rotation = min(byte for byte in range(8) if match >> (byte * self.W + slot) & 1)
            sources.append((n, rotation, mask))
        sources.sort()
        unpredictable = far != 0 or len(sources) > 3
        pattern = tuple(sources + [(0, 0, 0)] * (3 - len(sources))) if not unpredictable else None

        if not load.hit and unpredictable:
            return lqid, replay, False, None
        request = Request()
        request.set, request.tag = load.set, load.tag
        request.lookup = load.accepted + 1
        request.hit = load.hit
        request.way = load.way
        request.pattern = pattern
        request.unpredictable = unpredictable
        fields = [entry_fields(word) for word in load.ways]
        request.valid = [field[0] for field in fields]
        request.conf = [field[2] for field in fields]
        request.hit_entry = None
        if load.hit:
            _, _, conf, old = fields[load.way]
            if unpredictable:
                request.hit_entry = 0
            elif pattern == old and conf == 3:
                return lqid, replay, False, None
            elif pattern == old:
                request.hit_entry = make_entry(load.tag, conf + 1, pattern)
            else:
                request.hit_entry = make_entry(load.tag, 0, pattern)
        return lqid, replay, False, request

    def _resolve(self, request, cycle, threshold):
        since = [item for item in self.record if item[0] > request.lookup]
        if len(since) > RECORD_DEPTH:
            self.note("more than four training writes since a lookup")
        since = since[-RECORD_DEPTH:]
        in_set = [item for item in since if item[1] == request.set]

        # rule 1: the tag was written since the lookup
        tagged = [item for item in in_set if item[2] == request.tag]
        if any(item[4] for item in in_set if item[2] == request.tag or request.tag == 0):
            self.note("rule 1 depends on the tag recorded for a clearing write")
        if len({item[3] for item in tagged}) > 1:
            self.note("rule 1 finds the tag in two ways")
        if tagged:
            newest = tagged[-1]
            way = newest[3]
            valid, _, conf, pattern = entry_fields(newest[5])
            if request.unpredictable:
                entry = 0
            elif valid and pattern == request.pattern:
                entry = make_entry(request.tag, min(conf + 1, 3), request.pattern)
            else:
                entry = make_entry(request.tag, 0, request.pattern)
            return way, entry, self._record_tag(request, entry)

        # rule 2: a hit rewrites its own way
        written = {item[3] for item in in_set}
        if request.hit:
            if request.way in written:
                return None
            return request.way, request.hit_entry, self._record_tag(request, request.hit_entry)

        # rule 3: allocation
        eligible = [way for way in range(WAYS) if way not in written]
        victim = None
        for way in eligible:
            if not request.valid[way]:
                victim = way
                break
        if victim is None:
            protect = threshold >> 2 & 3
            candidates = [(request.conf[way], way) for way in eligible if request.conf[way] < protect]
            if candidates:
                victim = min(candidates)[1]
        if victim is None and self.starve == 3 and eligible:
            # three allocations have found no victim since the last override: protection gives way
            victim = min((request.conf[way], way) for way in eligible)[1]
            self.starve = 0
        if victim is None:
            self.starve = min(self.starve + 1, 3)
            return None
        entry = make_entry(request.tag, 0, request.pattern)
        return victim, entry, self._record_tag(request, entry)

    def _record_tag(self, request, entry):
        if entry == 0 and not Readings.clear_keeps_tag:
            return 0
        return request.tag

    # ring side

    def ring_edge(self, inputs):
        ack_s1, ack_s2 = self.ack_s1, self.ack_s2
        rdy_s1, rdy_s2, rdy_prev = self.rdy_s1, self.rdy_s2, self.rdy_prev
        self.ack_s1, self.ack_s2 = self.ack, ack_s1
        self.rdy_s1, self.rdy_s2, self.rdy_prev = self.ready, rdy_s1, rdy_s2
        self.ring_cycle += 1
        if not inputs.rst_n:
            self.req = 0
            self.waiting = None
            self.resp_wait = 0
            self.out = (0, 0)
            if not Readings.ring_reset_keeps_held:
                self.held = (READ, 0, 0, 0)
            return
        if None in (ack_s2, rdy_s2, rdy_prev, self.req):
            raise ModelNote("ring side leaves reset with an unknown synchronizer")

        node = inputs.node
        req = self.req
        is_open = req or ack_s2
        if Readings.fall_on_second_stage:
            fell = rdy_prev and not rdy_s2
            other_fell = rdy_s2 and not rdy_s1
        else:
            fell = rdy_s2 and not rdy_s1
            other_fell = rdy_prev and not rdy_s2
        if req and ack_s2 and (fell != other_fell):
            self.note("response and ready fall meet at one ring edge")

        # leaving flit of the arriving one
        leaving = None
        new_req = req
        flit = inputs.flit
        if flit is not None:
            kind, _, dest, src, addr, data = flit_fields(flit)
            if dest != node:
                leaving = flit
            elif kind in (READ, WRITE):
                if not rdy_s2:
                    leaving = make_flit(ERROR, 0, src, node, addr, 0)
                elif is_open:
                    leaving = flit | (1 << 45)
                else:
                    if self.resp_wait:
                        raise ModelNote("request taken while a response waits")
                    new_req = 1
                    self.held = (kind, addr, data, src)

        # a waiting flit leaves first and the leaving flit waits in its place
        if self.waiting is not None:
            out, waiting = self.waiting, leaving
        else:
            out, waiting = leaving, None

        # response or error response of the access
        response = None
        if req and fell:
            _, addr, _, src = self.held
            response = make_flit(ERROR, 0, src, node, addr, 0)
            new_req = 0
        elif req and ack_s2:
            kind, addr, _, src = self.held
            if self.resp_reg is None and kind == READ:
                raise ModelNote("response register read before any core read")
            data = self.resp_reg if kind == READ else 0
            response = make_flit(RESPONSE, 0, src, node, addr, data)
            new_req = 0
        if response is not None:
            if waiting is not None:
                raise ModelNote("response loaded while a flit waits")
            waiting = response

        self.req = new_req
        self.waiting = waiting
        self.resp_wait = int(response is not None)
        self.out = (0, 0) if out is None else (1, out)


class Simulation:
    """Orders the rising edges of the two clocks in time.

    Both clocks start low at time 0 and toggle every half period, so core
    cycle k (k >= 1) begins at core_period/2 + (k-1)*core_period and ring
    cycle k at ring_period/2 + (k-1)*ring_period. Cycle 0 of each clock is the
    time before its first rising edge.
    """

    def __init__(self, model, core_period_ps=1176, ring_period_ps=10000):
        assert core_period_ps % 2 == 0 and ring_period_ps % 2 == 0
        self.model = model
        self.core_period = core_period_ps
        self.ring_period = ring_period_ps
        self.core_cycles = 0
        self.ring_cycles = 0

    def core_edge_time(self, cycle):
        return self.core_period // 2 + (cycle - 1) * self.core_period

    def ring_edge_time(self, cycle):
        return self.ring_period // 2 + (cycle - 1) * self.ring_period

    def check_phases(self, cycles):
        core = {self.core_edge_time(k) for k in range(1, cycles + 1)}
        end = self.core_edge_time(cycles)
        ring = self.ring_edge_time(1)
        while ring <= end:
            if ring in core:
                raise ValueError("clock edges coincide at %d ps" % ring)
            ring += self.ring_period

    def advance(self, core_inputs, ring_source):
        """Run the core edge that ends the current core cycle, after every ring
        edge before it. ring_source(cycle) gives the inputs of a ring cycle."""
        end = self.core_edge_time(self.core_cycles + 1)
        while self.ring_edge_time(self.ring_cycles + 1) < end:
            self.model.ring_edge(ring_source(self.ring_cycles))
            self.ring_cycles += 1
        self.model.core_edge(core_inputs)
        self.core_cycles += 1
