import bisect

import float20
import gold

N_CAND = 4
TAG_LAT = 16
FIND_MAX = 6
FIND_MAX_AFTER_CUT = FIND_MAX - 1
GRID_STRIDE = 273
GRID_WORDS = 4096
CAND_NONE = 7
LABEL_OVF = 255
LABEL9_OVF = 0x1FF
REC_LIMIT = 8192
REF_MIN_SLOT = 1024
SYMBOLS = 14
# interface specification, section Clocks and resets: two synchroniser flip-flops, then the release counter.
# Edge r is the first edge that samples the pin high; the domain serves edge r + SYNC_STAGES + RELEASE_CYCLES.
SYNC_STAGES = 2
SMP_RELEASE_CYCLES = 20
BUS_RELEASE_CYCLES = 8
SMP_FIRST_EDGE = SYNC_STAGES + SMP_RELEASE_CYCLES
BUS_FIRST_EDGE = SYNC_STAGES + BUS_RELEASE_CYCLES
RESET_MIN_PULSE_PS = 170
SMP_PERIOD_NS = 8.138
BUS_PERIOD_NS = 20.0
# hclk period in clk_smp cycles
HCLK = BUS_PERIOD_NS / SMP_PERIOD_NS

KIND_USER = 0
KIND_MAP = 1
KIND_EMPTY = 2
KIND_NONE = 3

UNARMED = 0
ARMED = 1
PROBATION = 2

ERROR = "ERROR"
OKAY = "OKAY"
EITHER = "EITHER"

# AHB TRANSFERS AROUND A RESET
# interface specification, section Clocks and resets, tables AHB transfers around a reset and Wait states:
# the most cycles with hreadyout low of a crossing read sampled at r + 10 or later, served or ended by ERROR
CROSSING_READS = ("status", "grid", "record")
SERVED_LOW = {"status": 7, "grid": 9, "record": 14}
ERROR_LOW = {"status": 10, "grid": 12, "record": 17}


def commit_hold(k):
    """Wait states of a COMMIT with bit 0 set sampled at hclk edge r + k, the sample domain running."""
    return max(1, BUS_FIRST_EDGE - k)


def after_hreset(kind, k, bit0=1, answer=OKAY):
    """(answer, least, most cycles with hreadyout low) of the first transfer after hresetn, sampled at hclk
    edge r + k, with the sample domain running and no commit in flight. answer is what the sample domain gives a
    crossing read: OKAY or ERROR."""
    if k < 1:
        raise ModelError("no address phase is sampled at edge r + %d" % k)
    if k == 1:
        return ERROR, 1, 1
    if kind == "commit":
        if not bit0:
            return OKAY, 1, 1
        return OKAY, commit_hold(k), commit_hold(k)
    if kind in CROSSING_READS:
        hold = max(0, BUS_FIRST_EDGE - k)
        if answer == ERROR:
            return ERROR, hold + 1, hold + ERROR_LOW[kind]
        return OKAY, hold + 1, hold + SERVED_LOW[kind]
    return OKAY, 0, 0


def either_of(first, second):
    """One expectation for two possible outcomes (answer, least, most)."""
    answer = first[0] if first[0] == second[0] else EITHER
    return answer, min(first[1], second[1]), max(first[2], second[2])

# REGISTER MAP
ID_VALUE = 0x52474D00
REG_ID = 0x000
REG_CTRL = 0x004
REG_COMMIT = 0x008
REG_NPRB = 0x00C
REG_DMRS = 0x010
REG_THR = 0x014
REG_NF_LIMITS = 0x018
REG_NF_CFG = 0x01C
REG_NID0 = 0x020
REG_NUM_CFG = 0x040
REG_NUM_TIMEOUT = 0x044
REG_SLOT_SET = 0x048
REG_SLOT_LEN = 0x04C

STATUS = {
    0x080: "SLOT",
    0x084: "BANK0",
    0x088: "BANK1",
    0x08C: "FLOOR",
    0x090: "MARKER_ERRORS",
    0x094: "OVERFLOW_CELLS",
    0x098: "DROPPED_RECORDS",
    0x09C: "FIND_ERRORS",
    0x0A0: "MBIST",
    0x0A4: "NUM_COUNTS",
}

CONFIG_RESET = {
    REG_CTRL: 0x0,
    REG_NPRB: 0x00870111,
    REG_DMRS: 0x0B02,
    REG_THR: 0x103040,
    REG_NF_LIMITS: 0xFFFF0100,
    REG_NF_CFG: 0x00400E03,
    REG_NUM_CFG: 0x4040C034,
    REG_NUM_TIMEOUT: 0x10,
    REG_SLOT_SET: 0x0,
    REG_SLOT_LEN: 0xF000,
}

CONFIG_MASK = {
    REG_CTRL: 0x3,
    REG_NPRB: 0x01FF01FF,
    REG_DMRS: 0x0F0F,
    REG_THR: 0x1FFFFF,
    REG_NF_LIMITS: 0xFFFFFFFF,
    REG_NF_CFG: 0xFFFFFF0F,
    REG_NUM_CFG: 0xFFFFFFFF,
    REG_NUM_TIMEOUT: 0xFF,
    REG_SLOT_SET: 0x13F,
    REG_SLOT_LEN: 0x1FFFF,
}


def config_reset(n_cand=N_CAND):
    regs = dict(CONFIG_RESET)
    for c in range(n_cand):
        regs[REG_NID0 + 4 * c] = 0
    return regs


def config_mask(addr, n_cand=N_CAND):
    if addr in CONFIG_MASK:
        return CONFIG_MASK[addr]
    if REG_NID0 <= addr < REG_NID0 + 4 * n_cand and addr % 4 == 0:
        return 0xFFFF
    return None


def address_kind(addr, n_cand=N_CAND):
    """'id', 'commit', 'config', 'status', 'grid', 'record' or 'unmapped'."""
    if addr == REG_ID:
        return "id"
    if addr == REG_COMMIT:
        return "commit"
    if config_mask(addr, n_cand) is not None:
        return "config"
    if addr in STATUS:
        return "status"
    if 0x2000 <= addr <= 0x3FFF:
        return "record"
    if 0x8000 <= addr <= 0xFFFF:
        return "grid"
    return "unmapped"


class Config:
    def __init__(self, regs, n_cand=N_CAND):
        self.regs = dict(regs)
        self.n_cand = n_cand
        r = self.regs
        self.override = r[REG_CTRL] & 1
        self.override_mu = (r[REG_CTRL] >> 1) & 1
        self.nprb30 = r[REG_NPRB] & 0x1FF
        self.nprb60 = (r[REG_NPRB] >> 16) & 0x1FF
        self.dmrs0 = r[REG_DMRS] & 0xF
        self.dmrs1 = (r[REG_DMRS] >> 8) & 0xF
        self.occ_thr = r[REG_THR] & 0xFF
        self.corr_thr = (r[REG_THR] >> 8) & 0xFF
        self.energy_shift = (r[REG_THR] >> 16) & 0x1F
        self.nf_start = r[REG_NF_LIMITS] & 0xFFFF
        self.nf_ceil = (r[REG_NF_LIMITS] >> 16) & 0xFFFF
        self.nf_alpha = r[REG_NF_CFG] & 0xF
        self.nf_lock = (r[REG_NF_CFG] >> 8) & 0xFF
        self.nf_step = (r[REG_NF_CFG] >> 16) & 0xFFFF
        self.nids = tuple(r[REG_NID0 + 4 * c] & 0xFFFF for c in range(n_cand))
        self.num_m = r[REG_NUM_CFG] & 0xF
        self.num_k = (r[REG_NUM_CFG] >> 4) & 0xF
        self.share_hi = (r[REG_NUM_CFG] >> 8) & 0xFF
        self.share_lo = (r[REG_NUM_CFG] >> 16) & 0xFF
        self.occ_tol = (r[REG_NUM_CFG] >> 24) & 0xFF
        self.num_timeout = r[REG_NUM_TIMEOUT] & 0xFF
        self.slot_set = r[REG_SLOT_SET] & 0x3F
        self.slot_load = (r[REG_SLOT_SET] >> 8) & 1
        self.slot_len = r[REG_SLOT_LEN] & 0x1FFFF

    def nprb(self, mu):
        return self.nprb60 if mu else self.nprb30


class ModelError(Exception):
    pass


# LABELER


class Labeler:
    """Union-find of one slot as the interface specification states it, with the read count of each find."""

    def __init__(self):
        self.parent = []
        self.prev_row = {}
        self.cur_row = {}
        self.overflow_used = False
        self.max_reads = 0

    def find(self, label):
        reads = 1
        while self.parent[label] != label:
            label = self.parent[label]
            reads += 1
        return label, reads

    def root(self, label):
        return self.find(label)[0]

    def label(self, prb, bound=FIND_MAX):
        """Label of an occupied cell at prb of the current symbol: (label, event); bound: reads the find may take."""
        left = self.cur_row.get(prb - 1)
        if left == LABEL_OVF:
            left = None
        up = self.prev_row.get(prb)
        upper_root = None
        event = None
        if up is not None and up != LABEL_OVF:
            upper_root, reads = self.find(up)
            self.max_reads = max(self.max_reads, min(reads, FIND_MAX + 1))
            if reads > bound:
                label = LABEL_OVF
                event = "find_error"
        if event is None:
            if left is None and upper_root is None:
                if len(self.parent) < LABEL_OVF:
                    label = len(self.parent)
                    self.parent.append(label)
                else:
                    label = LABEL_OVF
                    event = "overflow"
            elif upper_root is None:
                label = left
            elif left is None:
                label = upper_root
            elif left == upper_root:
                label = left
            else:
                label = min(left, upper_root)
                self.parent[max(left, upper_root)] = label
        if label == LABEL_OVF:
            self.overflow_used = True
        self.cur_row[prb] = label
        return label, event

    def end_symbol(self, flatten=True):
        """End of a symbol; flatten: the pass runs before the next symbol's finds."""
        if flatten:
            self.flatten()
        self.prev_row = self.cur_row
        self.cur_row = {}

    def flatten(self):
        # one pass in increasing label order
        parent = self.parent
        for x in range(len(parent)):
            parent[x] = parent[parent[x]]


def label9(label):
    return LABEL9_OVF if label == LABEL_OVF else label


# STATISTICS


def stats_new(sym, prb, energy, cand):
    vote = (cand, 1) if cand != CAND_NONE else (CAND_NONE, 0)
    return [prb, prb, sym, sym, 1, (energy, 0), vote[0], vote[1]]


def vote_cell(v, n, cand):
    if cand == CAND_NONE:
        return v, n
    if n == 0:
        return cand, 1
    if cand == v:
        return v, n + 1
    return v, n - 1


def stats_cell(stats, sym, prb, energy, cand):
    stats[0] = min(stats[0], prb)
    stats[1] = max(stats[1], prb)
    stats[2] = min(stats[2], sym)
    stats[3] = max(stats[3], sym)
    stats[4] += 1
    stats[5] = float20.add(stats[5], (energy, 0))
    stats[6], stats[7] = vote_cell(stats[6], stats[7], cand)


def vote_merge(v1, n1, v2, n2):
    if v1 == v2:
        return v1, n1 + n2
    if n1 >= n2:
        return v1, n1 - n2
    return v2, n2 - n1


def stats_merge(root, other):
    root[0] = min(root[0], other[0])
    root[1] = max(root[1], other[1])
    root[2] = min(root[2], other[2])
    root[3] = max(root[3], other[3])
    root[4] += other[4]
    root[5] = float20.add(root[5], other[5])
    root[6], root[7] = vote_merge(root[6], root[7], other[6], other[7])


# RECORDS


def beat0_common(kind, ns, mu, error, overflow, label9_value):
    return (kind << 62) | (ns << 56) | (mu << 55) | (error << 54) | (overflow << 53) | (label9_value << 44)


def record_user(ns, mu, error, overflow, label9_value, stats):
    vote_cand = stats[6] if stats[7] > 0 else CAND_NONE
    beat0 = beat0_common(KIND_USER, ns, mu, error, overflow, label9_value)
    beat0 |= ((stats[0] << 35) | (stats[1] << 26) | (stats[2] << 22) | (stats[3] << 18) | (vote_cand << 15)
              | (stats[4] << 3))
    beat1 = (float20.pack(stats[5]) << 44) | (stats[7] << 34)
    return beat0, beat1


def record_map(ns, mu, error, overflow, label9_value, root):
    return beat0_common(KIND_MAP, ns, mu, error, overflow, label9_value) | (root << 35), 0


def record_empty(ns, mu, error, overflow):
    return beat0_common(KIND_EMPTY, ns, mu, error, overflow, 0), 0


def record_none():
    # a label not used in the slot: every field but the kind unused
    return KIND_NONE << 62, 0


def fold_records(labeler, stats, ns, mu, error, overflow):
    """Fold the slot's labels and give its records in order: [(label9, beat0, beat1)]."""
    count = len(labeler.parent)
    roots = [labeler.root(x) for x in range(count)]
    for x in range(count):
        if roots[x] != x:
            stats_merge(stats[roots[x]], stats[x])
    records = []
    for x in range(count):
        if roots[x] == x:
            beat0, beat1 = record_user(ns, mu, error, overflow, x, stats[x])
        else:
            beat0, beat1 = record_map(ns, mu, error, overflow, x, roots[x])
        records.append((x, beat0, beat1))
    if labeler.overflow_used:
        beat0, beat1 = record_user(ns, mu, error, overflow, LABEL9_OVF, stats[LABEL_OVF])
        records.append((LABEL9_OVF, beat0, beat1))
    if not records:
        beat0, beat1 = record_empty(ns, mu, error, overflow)
        records.append((0, beat0, beat1))
    return records


# OUTPUTS BETWEEN VALID CYCLES
# interface specification, sections Tags and Statistics and records


def held_tag_fields(tags):
    """Tag fields while tag_valid is low, after the tags so far (entries of Block.tags): the last tag's
    (sym, prb, occ, cand, label, energy), or None where the specification leaves them open, before the
    first tag after a reset."""
    if not tags or tags[-1][0] == "X":
        return None
    return tags[-1][1:]


def idle_record_data(recs):
    """rec_data while rec_valid is low, after the records so far (entries of Block.recs, None for a reset):
    the last delivered record's second beat, 0 after a reset. rec_last is 0."""
    for entry in reversed(recs):
        if entry is None:
            return 0
        if not entry["dropped"]:
            return entry["beat1"]
    return 0


# CORRELATION


def correlate(elems, references, prb):
    """M(c) of one PRB for each candidate's (s_i, s_q) reference."""
    base = 6 * prb
    metrics = []
    for s_i, s_q in references:
        re0 = im0 = re1 = im1 = 0
        for j in range(6):
            a0i, a0q, a1i, a1q = elems[2 * j]
            si = s_i[base + j]
            sq = s_q[base + j]
            re0 += a0i * si + a0q * sq
            im0 += a0q * si - a0i * sq
            re1 += a1i * si + a1q * sq
            im1 += a1q * si - a1i * sq
        metrics.append((re0 >> 5) ** 2 + (im0 >> 5) ** 2 + (re1 >> 5) ** 2 + (im1 >> 5) ** 2)
    return metrics


# NOISE FLOOR


class NoiseFloor:
    def __init__(self, start):
        self.floor = start
        self.busy = 0

    def update(self, cfg, unoccupied, unoccupied_sum, emin):
        floor = self.floor
        if unoccupied > 0:
            mean = unoccupied_sum // unoccupied
            delta = mean - floor
            if delta < 0:
                floor += delta >> cfg.nf_alpha
            else:
                floor += min(delta >> cfg.nf_alpha, cfg.nf_step)
            self.busy = 0
        else:
            self.busy = min(self.busy + 1, 255)
            if self.busy >= cfg.nf_lock:
                floor = max(floor, min(floor + cfg.nf_step, emin))
        self.floor = max(1, min(floor, cfg.nf_ceil))


# NUMEROLOGY TRACKER


class Tracker:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = UNARMED
        self.matched_run = 0
        self.collapsed_run = 0
        self.mean = 0
        self.timeout = 0

    def _mean(self, occupied):
        if self.matched_run == 0:
            self.mean = occupied
        else:
            self.mean += (occupied - self.mean) >> 2

    def slot_end(self, cfg, occupied, matched_cells):
        """Count one slot; return True when a switch is decided."""
        matched = occupied > 0 and matched_cells * 256 >= cfg.share_hi * occupied
        collapsed = (occupied > 0 and matched_cells * 256 < cfg.share_lo * occupied
                     and abs(occupied - self.mean) * 256 <= cfg.occ_tol * self.mean)
        if self.state == UNARMED:
            if matched:
                self._mean(occupied)
                self.matched_run += 1
                if self.matched_run >= cfg.num_m:
                    self.state = ARMED
                    self.collapsed_run = 0
            else:
                self.matched_run = 0
            return False
        if self.state == ARMED:
            if matched:
                self.mean += (occupied - self.mean) >> 2
                self.collapsed_run = 0
            elif collapsed:
                self.collapsed_run += 1
                if self.collapsed_run >= cfg.num_k:
                    self.state = PROBATION
                    self.matched_run = 0
                    self.timeout = 0
                    return True
            else:
                self.collapsed_run = 0
            return False
        self.timeout += 1
        if matched:
            self._mean(occupied)
            self.matched_run += 1
            if self.matched_run >= cfg.num_m:
                self.state = ARMED
                self.collapsed_run = 0
                return False
        else:
            self.matched_run = 0
        if self.timeout >= cfg.num_timeout:
            self.state = UNARMED
            self.matched_run = 0
            return True
        return False


def ns_after_switch(x, new_mu):
    if new_mu == 1:
        return 2 * ((x + 1) % 20)
    return ((x + 1) % 40) // 2


# TIMELINES


class Timeline:
    """Value of a visible quantity over stream time; each change lands somewhere in [early, late]."""

    def __init__(self, value):
        self.early = [float("-inf")]
        self.late = [float("-inf")]
        self.values = [value]

    def set(self, early, late, value):
        if value == self.values[-1]:
            return
        if early < self.early[-1]:
            early = self.early[-1]
        self.early.append(early)
        self.late.append(max(late, early))
        self.values.append(value)

    def possible(self, lo, hi):
        last = bisect.bisect_right(self.early, hi) - 1
        result = []
        i = last
        while i >= 0:
            result.append(self.values[i])
            if self.late[i] <= lo:
                break
            i -= 1
        return result


# SLOT


class Slot:
    def __init__(self, seq, par, ns, mu, nprb, cfg, refs, start):
        self.seq = seq
        self.par = par
        self.ns = ns
        self.mu = mu
        self.nprb = nprb
        self.cfg = cfg
        self.refs = refs
        self.refs_valid = 1 if refs is not None else 0
        self.start = start
        self.error = 0
        self.open = True
        self.sym = -1
        self.elem = 0
        self.sym_open = False
        self.buf = []
        self.cells = [0] * GRID_WORDS
        self.labeler = Labeler()
        self.stats = {}
        self.occupied_dmrs = 0
        self.matched_dmrs = 0
        self.prbs = 0
        self.unocc = 0
        self.unocc_sum = 0
        self.emin = 0xFFFF
        self.correlators = None


class Parity:
    def __init__(self):
        self.seq = None
        self.ns = 0
        self.mu = 0
        self.grid = "none"
        self.recs = "none"
        self.error = 0
        self.overflow = 0


# RECORD DELIVERY


class Delivery:
    """Record queue on rec_ with the drop rule; refuses cases whose outcome depends on unknown cycles."""

    MARGIN = 64

    def __init__(self):
        self.mode = 0
        self.mode_time = 0
        self.queue = []
        self.done_by = {}

    def clear(self):
        self.queue = []
        self.done_by = {}

    def _purge(self, t):
        if self.mode == 2:
            return
        self.queue = [entry for entry in self.queue if self.done_by[entry["seq"]] > t]

    def set_mode(self, t, mode):
        self._purge(t)
        if mode == 2 and self.mode != 2:
            if self.queue:
                raise ModelError("rec_ready low at %d while records may still be pending" % t)
        if mode != 2 and self.mode == 2:
            beats = 2 * len(self.queue)
            for entry in self.queue:
                self.done_by[entry["seq"]] = max(entry["ready_by"], t) + self._limit_for(mode, beats)
        self.mode = mode
        self.mode_time = t

    def _limit_for(self, mode, beats):
        # rec_ready high: the fold within the specification's 8,192 cycles, then a beat a cycle;
        # random: at most 16 cycles a beat
        return (REC_LIMIT + 2 * beats) if mode == 0 else (REC_LIMIT + 16 * beats)

    def enqueue(self, t, seq, entries, waits=False):
        """Records of slot seq, whose fold starts by t; waits: the fold waits for records ahead of them."""
        for entry in entries:
            entry["seq"] = seq
            entry["ready_by"] = float("inf") if waits else t + REC_LIMIT
            self.queue.append(entry)
        if waits:
            self.done_by[seq] = float("inf")
        elif self.mode != 2:
            beats = 2 * len(self.queue)
            self.done_by[seq] = max(t, self.mode_time) + self._limit_for(self.mode, beats)

    def fold_waits(self, t, seq=None):
        """Whether the fold of a slot that ends at t (or of slot seq, already queued) waits: held records ahead
        of it, more than the one already offered. Only rec_ready low decides it here; with rec_ready high or
        random the records ahead leave within their own bound."""
        if self.mode != 2:
            return False
        ahead = [entry for entry in self.queue if entry["seq"] != seq]
        if len(ahead) >= 2:
            return True
        if ahead and not ahead[0].get("completing") and ahead[0]["ready_by"] > t - self.MARGIN:
            raise ModelError("first record of slot %d may not be offered yet at %d" % (ahead[0]["seq"], t))
        return False

    def ahead_done_by(self, seq, t):
        """Latest time, t at the earliest, by which the records ahead of slot seq's have left, with rec_ready
        not low."""
        self._purge(t)
        ahead = [self.done_by[entry["seq"]] for entry in self.queue if entry["seq"] != seq]
        return max([t] + ahead)

    def fold_started(self, seq, start_by):
        """The waiting fold of slot seq has started by start_by: its records are offered within the fold's
        bound."""
        entries = [entry for entry in self.queue if entry["seq"] == seq]
        for entry in entries:
            entry["ready_by"] = start_by + REC_LIMIT
        if self.mode != 2:
            self.done_by[seq] = start_by + self._limit_for(self.mode, 2 * len(self.queue))

    def slot_start(self, t, old_seq):
        """Apply the drop rule to the records of old_seq when its half is reused at t."""
        self._purge(t - self.MARGIN)
        pending = [entry for entry in self.queue if entry["seq"] == old_seq]
        if not pending:
            return 0
        if self.mode != 2:
            raise ModelError("records of slot %d may be pending when its half is reused at %d" % (old_seq, t))
        head = self.queue[0]
        dropped = []
        if head["seq"] == old_seq:
            if head["ready_by"] > t - self.MARGIN:
                raise ModelError("first record of slot %d may not be offered yet at %d" % (old_seq, t))
            head["completing"] = True
            dropped = pending[1:]
        else:
            dropped = pending
        for entry in dropped:
            entry["out"]["dropped"] = True
            self.queue.remove(entry)
        return len(dropped)


# BLOCK


class Block:
    """Bit-exact model of holyoke_rgm at PRB and slot level, with the AHB-visible state over stream time."""

    def __init__(self, n_cand=N_CAND):
        self.n_cand = n_cand
        self.tags = []
        self.recs = []
        self.nsb = []
        self.grids = {}
        self.slot_records = {}
        self.slot_meta = {}
        self.commits = []
        self.seq = 0
        self.now = 0
        self.max_reads = 0
        self.switch_log = []
        self.delivery = Delivery()
        self.tl = {}
        self.reset_end = 0
        self.sample_resets = []
        self.views = []
        self._clear_domain()
        for name in list(STATUS.values()):
            self.tl[name] = Timeline(self._status_value(name))
        for p in range(2):
            self.tl["bank%d" % p] = Timeline(None)
            self.tl["half%d" % p] = Timeline(None)
        self.tl["sreset"] = Timeline(False)

    # state of the sample domain after rst_n
    def _clear_domain(self):
        self.active = False
        self.dropping = False
        self.error_carry = 0
        self.cfg = Config(config_reset(self.n_cand), self.n_cand)
        self.noise = NoiseFloor(self.cfg.nf_start)
        self.counters = {"MARKER_ERRORS": 0, "OVERFLOW_CELLS": 0, "DROPPED_RECORDS": 0, "FIND_ERRORS": 0}
        self.ns = 0
        self.mu = 0
        self.nsb_mu = 0
        self.tracker = Tracker()
        self.switch_pending = None
        self.switch_signalled = None
        self.refs_next = None
        self.slot = None
        self.prev_start = None
        self.slots_since_reset = 0
        self.par = 1
        self.parity = [Parity(), Parity()]
        self.parity_seq = [None, None]
        self.next_advance = None
        self.advance_step = None
        self.num_counts = (0, 0)
        self.fold_wait = None
        self.delivery.clear()

    # STATUS

    def _status_value(self, name):
        if name == "SLOT":
            return self.ns | (self.mu << 6) | (self.tracker.state << 7) | (self.nsb_mu << 9)
        if name in ("BANK0", "BANK1"):
            held = self.parity[int(name[-1])]
            return (held.ns | (held.mu << 6) | ((held.grid == "readable") << 7) | ((held.recs == "readable") << 8)
                    | (held.error << 9) | (held.overflow << 10))
        if name == "FLOOR":
            return self.noise.floor
        if name in self.counters:
            return self.counters[name]
        if name == "MBIST":
            return 0
        if name == "NUM_COUNTS":
            return self.num_counts[0] | (self.num_counts[1] << 16)
        raise KeyError(name)

    def _publish(self, early, late):
        for name in STATUS.values():
            self.tl[name].set(early, late, self._status_value(name))
        for p in range(2):
            held = self.parity[p]
            self.tl["bank%d" % p].set(early, late, held.seq if held.grid == "readable" else None)
            self.tl["half%d" % p].set(early, late, held.seq if held.recs == "readable" else None)

    def _count(self, name, t):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        self._publish(t, t + 32)

    # TIME

    def _advance(self, t):
        if t < self.now:
            raise ModelError("time goes back: %d < %d" % (t, self.now))
        while self.next_advance is not None and self.next_advance <= t:
            # missed-marker slot timer
            ta = self.next_advance
            self.ns = (self.ns + 1) % (40 if self.mu else 20)
            self.next_advance += self.advance_step
            self._publish(ta, ta + 8)
        self.now = t

    def finish(self, t):
        self._advance(max(t, self.now))

    # HOST SIDE EVENTS

    def commit(self, lo, hi, regs, write_lo=None, write_hi=None, maybe=False):
        """A commit whose bank reaches the sample domain somewhere in [lo, hi], written in [write_lo, write_hi];
        maybe: it may also have been refused."""
        commit = {"lo": lo, "hi": hi, "regs": dict(regs), "write_lo": lo if write_lo is None else write_lo,
                  "write_hi": hi if write_hi is None else write_hi, "discard": None, "maybe": maybe}
        # a commit given after a reset in generation order can still be written before that reset's release
        for fall, seen_lo, seen_hi in self.sample_resets:
            if not self._survives(commit, fall, seen_lo, seen_hi):
                return
        self.commits.append(commit)

    @staticmethod
    def _survives(commit, fall, seen_lo, seen_hi):
        """Whether a commit outlives an rst_n pulse that falls at fall and reaches hclk as released in [seen_lo, seen_hi]."""
        if commit["write_lo"] > seen_hi:
            return True
        if commit["write_hi"] < seen_lo:
            # the sample domain loses it, or the hclk side sends nothing; a write that may have had no effect leaves
            # the load bit staged
            if commit["regs"][REG_SLOT_SET] & 0x100 and commit["write_hi"] >= fall:
                raise ModelError("COMMIT with the SLOT_SET load bit written in %d..%d, after the rst_n pulse at %d, may "
                                 "have no effect and leave the bit staged" % (commit["write_lo"], commit["write_hi"], fall))
            return False
        raise ModelError("COMMIT written in %d..%d, when the hclk side may take the sample domain as in reset or running "
                         "after the pulse at %d" % (commit["write_lo"], commit["write_hi"], fall))

    def hreset(self, lo, hi):
        """hresetn falls somewhere in [lo, hi], after every commit given so far in AHB order."""
        # interface specification, section Clocks and resets: a commit that the sample side has not yet applied
        # is discarded once bus_running falls, within three clk_smp edges
        for commit in self.commits:
            if commit["discard"] is None:
                commit["discard"] = (lo, hi + 4)

    def _take_commit(self, t):
        arrived = []
        rest = []
        for commit in self.commits:
            discard = commit["discard"]
            if discard is not None and discard[1] < t - 4:
                continue
            if discard is not None and discard[0] <= t + 8:
                raise ModelError("hresetn in %d..%d meets the slot marker at %d that may apply a commit"
                                 % (discard[0], discard[1], t))
            if commit["lo"] - 64 <= t <= commit["hi"] + 64:
                raise ModelError("commit window %d..%d meets the slot marker at %d" % (commit["lo"], commit["hi"], t))
            if commit["hi"] + 64 < t:
                if commit["maybe"]:
                    raise ModelError("a COMMIT sent in %.1f..%.1f or refused meets the slot marker at %d"
                                     % (commit["write_lo"], commit["write_hi"], t))
                arrived.append(commit)
            else:
                rest.append(commit)
        self.commits = rest
        if not arrived:
            return None
        return arrived[-1]["regs"]

    def ready_mode(self, t, mode):
        self._advance(t)
        self.delivery.set_mode(t, mode)
        if self.fold_wait is not None and mode != 2:
            self._fold_start(t, self.delivery.ahead_done_by(self.fold_wait[0], t))

    # RESET

    def reset(self, t, length, edges=None):
        """rst_n falls before the edge of cycle t and is first sampled high at cycle t + length, edge r.
        edges: stream times of the fall and of hclk edges f + 1 and h + 1, where the run knows them."""
        self._advance(t)
        edge_r = t + length
        released = edge_r + SMP_FIRST_EDGE - 1
        # the hclk side takes the sample domain as running 2 or 3 hclk edges after its release, and only then
        # does a COMMIT write send the bank
        seen_lo = released + HCLK
        seen_hi = released + 3 * HCLK + 2
        # the hclk side's view by hclk edge: running up to f + 2, in reset from f + 4 to h + 2, running from
        # h + 4; the sample domain leaves reset at stream time edge_r + SMP_FIRST_EDGE
        # (the pin falls in stream time [t, t + 1))
        view = {"fall": t, "released": edge_r + SMP_FIRST_EDGE, "exact": edges is not None}
        view["reset_until"] = view["released"] + 2 * HCLK
        view["run_from"] = view["released"] + 4 * HCLK
        if edges is None:
            view["run_until"] = t + 2 * HCLK
            view["reset_from"] = t + 1 + 4 * HCLK
        else:
            view["fall"], f1, h1 = edges
            view["run_until"] = f1 + HCLK
            view["reset_from"] = f1 + 3 * HCLK
            view["reset_until"] = h1 + HCLK
            view["run_from"] = h1 + 3 * HCLK
            seen_lo = seen_hi = h1 + 2 * HCLK
        self.views.append(view)
        self.commits = [commit for commit in self.commits if self._survives(commit, t, seen_lo, seen_hi)]
        self.sample_resets.append((t, seen_lo, seen_hi))
        self.tags.append(("X",))
        self.recs.append(None)
        self._clear_domain()
        self.tl["sreset"].set(t, t + 16, True)
        self._publish(t, t + 16)
        self.reset_end = edge_r + SMP_FIRST_EDGE
        self.tl["sreset"].set(released, released + 40, False)

    # STREAM

    def element(self, t, flags, sample, marker=None):
        """One element with re_valid high at cycle t; returns (accepted, tag, slot_end, ended_early)."""
        self._advance(t)
        if t < self.reset_end:
            # the sample domain is still in reset: the element, and any marker on it, is not seen
            return False, False, False, False
        sym_start = flags & 1
        slot_start = (flags & 2) and sym_start
        if not self.active:
            if not slot_start:
                return False, False, False, False
            self.active = True
        slot = self.slot
        if slot_start:
            early = False
            if slot is not None and slot.open:
                self._marker_error(t, True)
                if slot.sym_open:
                    self._cut(t, slot)
                self._end_slot(t, slot)
                early = True
            self._start_slot(t, marker)
            slot = self.slot
            self._begin_symbol(slot, 0)
            tag, end = self._accept(t, slot, sample)
            return True, tag, end, early
        if sym_start:
            if slot is not None and slot.open:
                cut = slot.sym_open
                if cut:
                    self._marker_error(t, True)
                    self._cut(t, slot)
                    if slot.sym == SYMBOLS - 1:
                        self._end_slot(t, slot)
                        self.dropping = True
                        return False, False, False, True
                self._begin_symbol(slot, slot.sym + 1, after_cut=cut)
                tag, end = self._accept(t, slot, sample)
                return True, tag, end, False
            self._marker_error(t, False)
            self.dropping = True
            return False, False, False, False
        if slot is not None and slot.open and slot.sym_open:
            tag, end = self._accept(t, slot, sample)
            return True, tag, end, False
        if slot is not None and slot.open:
            self._marker_error(t, True)
        elif not self.dropping:
            self._marker_error(t, False)
        return False, False, False, False

    def _marker_error(self, t, in_slot):
        # an error while no slot is open flags the next slot
        if in_slot and self.slot is not None:
            self.slot.error = 1
        else:
            self.error_carry = 1
        self._count("MARKER_ERRORS", t)

    def _begin_symbol(self, slot, sym, after_cut=False):
        slot.sym = sym
        slot.after_cut = after_cut
        slot.elem = 0
        slot.sym_open = True
        slot.buf = []
        slot.prbs = 0
        slot.unocc = 0
        slot.unocc_sum = 0
        slot.emin = 0xFFFF
        cfg = slot.cfg
        slot.dmrs = 1 if sym in (cfg.dmrs0, cfg.dmrs1) else 0
        slot.correlators = None
        # interface specification, section Best candidate: a DMRS symbol after a cut one is not ready
        if slot.dmrs and slot.refs is not None and not after_cut:
            ns_ref, nids, l0, l1 = slot.refs
            l = l0 if sym == cfg.dmrs0 else l1
            slot.correlators = [gold.reference(nid, ns_ref, l) for nid in nids]

    def _accept(self, t, slot, sample):
        slot.buf.append(sample)
        slot.elem += 1
        tag = False
        end = False
        if len(slot.buf) == 12:
            self._prb(t, slot, slot.elem // 12 - 1, slot.buf)
            slot.buf = []
            tag = True
        if slot.elem == 12 * slot.nprb:
            slot.sym_open = False
            self._symbol_end(t, slot)
            if slot.sym == SYMBOLS - 1:
                self._end_slot(t, slot)
                end = True
        return tag, end

    def _cut(self, t, slot):
        # the cut symbol ends at the next symbol's first element: no gap is left for the flattening pass
        slot.buf = []
        slot.sym_open = False
        self._symbol_end(t, slot, flatten=False)

    def _prb(self, t, slot, prb, elems):
        cfg = slot.cfg
        energy_exact = 0
        for a0i, a0q, a1i, a1q in elems:
            energy_exact += a0i * a0i + a0q * a0q + a1i * a1i + a1q * a1q
        energy = min(energy_exact >> cfg.energy_shift, 0xFFFF)
        cand = CAND_NONE
        if slot.correlators is not None:
            metrics = correlate(elems, slot.correlators, prb)
            best = metrics.index(max(metrics))
            if metrics[best] * 256 > (energy_exact >> 6) * cfg.corr_thr:
                cand = best
        occupied = energy * 16 > cfg.occ_thr * self.noise.floor
        label9_value = 0
        if occupied:
            bound = FIND_MAX_AFTER_CUT if slot.after_cut and prb == 0 else FIND_MAX
            label, event = slot.labeler.label(prb, bound)
            self.max_reads = max(self.max_reads, slot.labeler.max_reads)
            if event == "find_error":
                slot.error = 1
                self._count("FIND_ERRORS", t)
            # every cell labeled 255 counts, a find error's too (interface specification, section Labeling)
            if label == LABEL_OVF:
                self._count("OVERFLOW_CELLS", t)
            label9_value = label9(label)
            stats = slot.stats.get(label)
            if stats is None:
                slot.stats[label] = stats_new(slot.sym, prb, energy, cand)
            else:
                stats_cell(stats, slot.sym, prb, energy, cand)
            if slot.dmrs:
                slot.occupied_dmrs += 1
                if cand != CAND_NONE:
                    slot.matched_dmrs += 1
        else:
            slot.unocc += 1
            slot.unocc_sum += energy
        slot.emin = min(slot.emin, energy)
        slot.prbs += 1
        self.tags.append(("T", slot.sym, prb, int(occupied), cand, label9_value, energy))
        slot.cells[slot.sym * GRID_STRIDE + prb] = ((int(occupied) << 31) | (cand << 28) | (label9_value << 19)
                                                     | (energy << 3) | (slot.mu << 2) | (slot.refs_valid << 1)
                                                     | slot.dmrs)

    def _symbol_end(self, t, slot, flatten=True):
        if slot.prbs > 0:
            self.noise.update(slot.cfg, slot.unocc, slot.unocc_sum, slot.emin)
        slot.labeler.end_symbol(flatten)
        self._publish(t, t + 64)

    def _end_slot(self, t, slot):
        slot.open = False
        overflow = int(slot.labeler.overflow_used)
        records = fold_records(slot.labeler, slot.stats, slot.ns, slot.mu, slot.error, overflow)
        self.grids[slot.seq] = slot.cells
        window = {}
        for label9_value, beat0, beat1 in records:
            window[label9_value] = (beat0, beat1)
        self.slot_records[slot.seq] = window
        self.slot_meta[slot.seq] = {"ns": slot.ns, "mu": slot.mu, "error": slot.error, "overflow": overflow,
                                    "records": len(records), "start": slot.start, "end": t,
                                    "occupied_dmrs": slot.occupied_dmrs, "matched_dmrs": slot.matched_dmrs}
        held = self.parity[slot.par]
        held.grid = "readable"
        held.recs = "folding"
        held.error = slot.error
        held.overflow = overflow
        self.num_counts = (slot.occupied_dmrs & 0x3FF, slot.matched_dmrs & 0x3FF)
        self._tracker_slot_end(slot)
        self._publish(t, t + 256)
        # interface specification, section Statistics and records: the fold waits while records of the slot
        # before are still to be offered, and the half stays unreadable until it ends
        waits = self.delivery.fold_waits(t)
        start_by = t
        if waits:
            self.fold_wait = (slot.seq, slot.par)
        else:
            if self.delivery.mode != 2:
                start_by = self.delivery.ahead_done_by(slot.seq, t)
            held.recs = "readable"
            self._publish(t, start_by + REC_LIMIT)
        entries = []
        for i, (label9_value, beat0, beat1) in enumerate(records):
            out = {"beat0": beat0, "beat1": beat1, "last": int(i == len(records) - 1), "dropped": False,
                   "seq": slot.seq}
            self.recs.append(out)
            entries.append({"out": out})
        self.delivery.enqueue(start_by, slot.seq, entries, waits)

    def _fold_start(self, early, late):
        """The waiting fold starts somewhere in [early, late]; the half is readable within the fold's bound."""
        seq, par = self.fold_wait
        self.fold_wait = None
        self.delivery.fold_started(seq, late)
        held = self.parity[par]
        if held.seq == seq:
            held.recs = "readable"
            self._publish(early, late + REC_LIMIT)

    def _tracker_slot_end(self, slot):
        cfg = slot.cfg
        in_window = self.switch_pending is not None or self.switch_signalled is not None
        if cfg.override:
            self.tracker.clear()
            if not in_window and slot.mu != cfg.override_mu:
                self.switch_pending = cfg.override_mu
                self.switch_log.append(("decided", slot.seq, slot.ns))
            return
        if slot.error or in_window:
            return
        if self.tracker.slot_end(cfg, slot.occupied_dmrs, slot.matched_dmrs):
            self.switch_pending = 1 - slot.mu
            self.switch_log.append(("decided", slot.seq, slot.ns))

    def _start_slot(self, t, marker):
        old_seq = self.parity_seq[self.par ^ 1]
        if old_seq is not None:
            dropped = self.delivery.slot_start(t, old_seq)
            if dropped:
                self.counters["DROPPED_RECORDS"] = min(self.counters["DROPPED_RECORDS"] + dropped, 0xFFFF)
        regs = self._take_commit(t)
        old_cfg = self.cfg
        if regs is not None:
            self.cfg = Config(regs, self.n_cand)
        cfg = self.cfg
        if self.switch_signalled is not None:
            self.ns = ns_after_switch(self.ns, self.switch_signalled)
            self.mu = self.switch_signalled
            self.switch_signalled = None
        elif self.slots_since_reset == 0:
            # slot numbering starts at 0 after reset
            self.ns = 0
        else:
            self.ns = (self.ns + 1) % (40 if self.mu else 20)
        if regs is not None and cfg.slot_load:
            self.ns = cfg.slot_set
        if regs is not None and (cfg.nids != old_cfg.nids or cfg.dmrs0 != old_cfg.dmrs0
                                 or cfg.dmrs1 != old_cfg.dmrs1):
            self.tracker.clear()
        if self.switch_pending is not None:
            if self.mu == 1 and self.ns % 2 == 0:
                self.switch_log.append(("wait", self.seq + 1, self.ns))
            else:
                self.switch_signalled = self.switch_pending
                self.switch_pending = None
                self.nsb_mu = self.switch_signalled
                self.nsb.append((marker, self.nsb_mu))
                self.switch_log.append(("signal", self.seq + 1, self.ns))
        valid = (self.slots_since_reset > 0 and self.prev_start is not None
                 and t - self.prev_start >= REF_MIN_SLOT and self.refs_next is not None)
        refs = self.refs_next if valid else None
        if self.switch_signalled is not None:
            next_ns = ns_after_switch(self.ns, self.switch_signalled)
        else:
            next_ns = (self.ns + 1) % (40 if self.mu else 20)
        self.refs_next = (next_ns, cfg.nids, cfg.dmrs0, cfg.dmrs1)
        self.par ^= 1
        self.seq += 1
        self.slot = Slot(self.seq, self.par, self.ns, self.mu, cfg.nprb(self.mu), cfg, refs, t)
        self.slot.error = self.error_carry
        self.error_carry = 0
        self.parity_seq[self.par] = self.seq
        held = self.parity[self.par]
        held.seq = self.seq
        held.ns = self.ns
        held.mu = self.mu
        held.grid = "filling"
        held.recs = "filling"
        held.error = 0
        held.overflow = 0
        self.prev_start = t
        self.slots_since_reset += 1
        self.dropping = False
        length = cfg.slot_len
        if self.mu:
            self.next_advance = t + (3 * length) // 4
            self.advance_step = length // 2
        else:
            self.next_advance = t + (3 * length) // 2
            self.advance_step = length
        if cfg.override:
            self.tracker.clear()
        self._publish(t, t + 16)
        # the drop frees the records' way, and a waiting fold starts
        if self.fold_wait is not None and not self.delivery.fold_waits(t, self.fold_wait[0]):
            self._fold_start(t, t)

    # HCLK SIDE'S VIEW OF THE SAMPLE DOMAIN

    def hclk_view(self, lo, hi):
        """States, 'running' and 'reset', that the hclk side may take the sample domain in at an hclk edge in
        [lo, hi]."""
        eps = 1e-6
        states = set()
        for view in self.views:
            if hi <= view["run_until"] + eps or lo >= view["run_from"] - eps:
                continue
            if lo <= view["run_until"] + eps or hi >= view["run_from"] - eps:
                states.add("running")
            if hi >= view["reset_from"] - eps and lo <= view["reset_until"] + eps:
                states.add("reset")
            if lo < view["reset_from"] - eps or hi > view["reset_until"] + eps:
                states.update(("running", "reset"))
        return states or {"running"}

    def sample_in_reset(self, t):
        return any(view["fall"] <= t < view["released"] for view in self.views)

    def refused_in_wait(self, edges, first_low, sent):
        """(answer, least, most cycles with hreadyout low) of a crossing access that waits at the hclk edges at
        stream times edges and is sent at the last of them: ERROR at the first edge at which the hclk side takes
        the sample domain as in reset, with first_low cycles low for a refusal at the first edge; sent: its
        outcome once sent."""
        outcomes = []
        for index, edge in enumerate(edges):
            view = self.hclk_view(edge, edge)
            if "reset" in view:
                outcomes.append((ERROR, first_low + index, first_low + index))
            if "running" not in view:
                break
        else:
            outcomes.append(sent)
        result = outcomes[0]
        for outcome in outcomes[1:]:
            result = either_of(result, outcome)
        return result

    def read_across_reset(self, kind, edge, answer):
        """(answer, least, most cycles with hreadyout low) of a crossing read sampled at the hclk edge at stream
        time edge, around rst_n pulses; answer is what a running sample domain gives (a word or ERROR)."""
        for view in self.views:
            if edge < view["fall"] < edge + (ERROR_LOW[kind] + 2) * HCLK:
                raise ModelError("rst_n falls at %.1f during the read sampled at %.1f" % (view["fall"], edge))
        # a read sent while the sample domain is in reset is answered by the reset: ERROR
        if answer == ERROR or self.sample_in_reset(edge):
            sent = (ERROR, 1, ERROR_LOW[kind])
        else:
            sent = (answer, 1, SERVED_LOW[kind])
        return self.refused_in_wait([edge], 1, sent)

    def commit_across_reset(self, send):
        """(answer, least, most cycles with hreadyout low) of a COMMIT with bit 0 set that ends its first wait
        state at the hclk edge at stream time send, no commit in flight: refused at that edge when the hclk side
        takes the sample domain as in reset."""
        return self.refused_in_wait([send], 2, (OKAY, 1, 1))

    # AHB-VISIBLE STATE

    def read_outcomes(self, addr, lo, hi, reset=True):
        """Possible answers of a status, grid or record read sampled in [lo, hi]: ERROR or a 32-bit word; without
        reset, those of a running sample domain."""
        outcomes = set()
        if reset and True in self.tl["sreset"].possible(lo, hi):
            outcomes.add(ERROR)
        kind = address_kind(addr, self.n_cand)
        if kind == "status":
            for v in self.tl[STATUS[addr]].possible(lo, hi):
                outcomes.add(v)
        elif kind == "grid":
            bank = (addr >> 14) & 1
            index = (addr >> 2) & 0xFFF
            for seq in self.tl["bank%d" % bank].possible(lo, hi):
                outcomes.add(ERROR if seq is None else self.grids[seq][index])
        elif kind == "record":
            half = (addr >> 12) & 1
            label = (addr >> 4) & 0xFF
            beat = (addr >> 3) & 1
            word = (addr >> 2) & 1
            for seq in self.tl["half%d" % half].possible(lo, hi):
                if seq is None:
                    outcomes.add(ERROR)
                    continue
                value = self.record_window(seq, label)[beat]
                outcomes.add((value >> (32 * word)) & 0xFFFFFFFF)
        else:
            raise ModelError("address %04x is not read through the handshake" % addr)
        return outcomes

    def record_window(self, seq, label):
        window = self.slot_records[seq]
        key = label9(label)
        if key in window:
            return window[key]
        return record_none()
