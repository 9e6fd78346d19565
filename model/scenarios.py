import gold
import rgm_model as rm
from pulses import (CROSS_MARGIN_PS, DRIVE_SKEW_PS, EDGE_MARGIN_PS, HCLK_PERIOD_PS, SMP_PERIOD_PS, clear_phase,
                    hclk_edge_after, hclk_edge_ps, hclk_edge_time, pulse_edges, stream_ps)

NIDS = (17, 421, 752, 999)
NID_UNKNOWN = 613

SYM30 = 4384
SYM30_FIRST = 4448
SYM60 = 2192
SYM60_LONG_CP = 64
GAP30 = 1108
GAP60 = 572
# idle cycles after symbol 13 before the early slot marker that releases the override; whatever the gap, the
# ended slot goes to the tracker under its own configuration (interface specification, section Numerology and
# slot numbering)
SHORT_SLOT_GAP = 25
MARK_AT = 200
RESET_CYCLES = 24
HRESET_CYCLES = 8
# reset pulses from the flip-flops' minimum width to 8 hclk cycles, the minimum reset of release 1.0
PULSE_LENGTHS_PS = (170, 450, 1200, 3000, 5500, 8000, 11000, 20000, 33000, 60000, 100000, 160000)
# offsets of a reset, in clk_smp cycles, over a transfer between the clocks and a little past its end
TRANSFER_OFFSETS = 40
# transfers at hclk edges r + k after hresetn, and f + k and h + k around rst_n
RELEASE_EDGES = range(1, 13)
SAMPLE_EDGES = range(1, 7)
RELEASE_KINDS = ("config", "id", "status", "grid", "record", "commit clear", "commit")
# both resets: crossing accesses at r + 2 to r + 9, and the edge r + n from which the hclk side takes the sample
# domain as running again (h + 4) in the set where it does so before r + 10
CROSSING_KINDS = ("status", "grid", "record", "commit")
HELD_EDGES = range(2, 10)
SAMPLE_BACK_EDGE = 7

SIGMA = 400
FULL_SCALE = 32767


# TRANSMITTER AND FFT


class Carrier:
    """Slot numbering and numerology of the FFT and the transmitter."""

    def __init__(self, ns=0, mu=0, dmrs=(2, 11)):
        self.ns = ns
        self.mu = mu
        self.dmrs = dmrs

    def next_slot(self, switch_to=None):
        if switch_to is not None and switch_to != self.mu:
            self.ns = rm.ns_after_switch(self.ns, switch_to)
            self.mu = switch_to
        else:
            self.ns = (self.ns + 1) % (40 if self.mu else 20)


def full_rate_cycles(carrier):
    if carrier.mu == 0:
        return [SYM30_FIRST] + [SYM30] * 13
    first = SYM60 + (SYM60_LONG_CP if carrier.ns % 2 == 0 else 0)
    return [first] + [SYM60] * 13


def short_cycles(nprb, gap):
    return [12 * nprb + gap] * 14


class User:
    """Occupied cells of one transmitter: {symbol: [prb, ...]}, DMRS of scrambling ID nid, or random data."""

    def __init__(self, rows, nid, amp):
        self.rows = rows
        self.nid = nid
        self.amp = amp

    @classmethod
    def rect(cls, prbs, syms, nid, amp=3000):
        return cls({s: list(prbs) for s in syms}, nid, amp)

    @classmethod
    def cells(cls, cells, nid, amp=3000):
        rows = {}
        for s, p in cells:
            rows.setdefault(s, []).append(p)
        return cls(rows, nid, amp)


def clip(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def synth_symbol(rng, nprb, occupants, sigma, reference):
    """Elements of one symbol: occupants[p] is None (noise) or (amp, nid); reference(nid) gives (s_i, s_q) on DMRS."""
    gauss = rng.gauss
    bits = rng.getrandbits
    out = []
    append = out.append
    for p in range(nprb):
        occupant = occupants[p]
        if occupant is None:
            for _ in range(12):
                append((clip(round(gauss(0, sigma))), clip(round(gauss(0, sigma))),
                        clip(round(gauss(0, sigma))), clip(round(gauss(0, sigma)))))
            continue
        amp, nid = occupant
        ref = reference(nid) if nid is not None else None
        for k in range(12):
            if ref is not None and k % 2 == 0:
                m = 6 * p + k // 2
                i0 = i1 = amp * ref[0][m]
                q0 = q1 = amp * ref[1][m]
            else:
                signs = bits(4)
                i0 = amp if signs & 1 else -amp
                q0 = amp if signs & 2 else -amp
                i1 = amp if signs & 4 else -amp
                q1 = amp if signs & 8 else -amp
            if sigma:
                append((clip(round(i0 + gauss(0, sigma))), clip(round(q0 + gauss(0, sigma))),
                        clip(round(i1 + gauss(0, sigma))), clip(round(q1 + gauss(0, sigma)))))
            else:
                append((clip(i0), clip(q0), clip(i1), clip(q1)))
    return out


def occupants_of(users, nprb, sym):
    occupants = [None] * nprb
    for user in users:
        for p in user.rows.get(sym, ()):
            if 0 <= p < nprb:
                occupants[p] = (user.amp, user.nid)
    return occupants


def random_sample(run):
    return tuple(run.rng.randrange(-32768, 32768) for _ in range(4))


def emit_slot(run, carrier, nprb, users=(), sigma=SIGMA, cycles=None, on_symbol=None, symbols=14,
              cut=None, extra=None, slot_marker=True, late_symbol=0, samples_of=None, interrupt=None,
              chain=None, strobe=False):
    """Send one slot of the carrier and advance its slot number; returns the marker of each symbol gap.

    chain: {symbol: elements}: the symbol stops after that many elements and the next one starts in the
    next cycle. strobe: each gap holds cycles with re_valid low and markers high, the last one just
    before the next symbol's first element."""
    if cycles is None:
        cycles = full_rate_cycles(carrier)
    ns = carrier.ns
    slot_marker_index = run.slot_markers
    markers = []
    for sym in range(symbols):
        dmrs = sym in carrier.dmrs

        def reference(nid, sym=sym, dmrs=dmrs):
            return gold.reference(nid, ns, sym) if dmrs else None

        if samples_of is not None:
            samples = samples_of(sym)
        else:
            samples = synth_symbol(run.rng, nprb, occupants_of(users, nprb, sym), sigma, reference)
        if cut and sym in cut:
            samples = samples[:cut[sym]]
        chained = chain is not None and sym in chain and sym < symbols - 1
        if chained:
            samples = samples[:chain[sym]]
        flags = 1
        if sym == 0 and slot_marker:
            flags = 3
        if interrupt is not None and interrupt[0] == sym:
            run.symbol(samples[:interrupt[1]], flags)
            interrupt[2]()
            run.symbol(samples[interrupt[1]:], 0)
        else:
            run.symbol(samples, flags)
        sent = len(samples)
        if extra and sym in extra:
            for _ in range(extra[sym]):
                run.element(0, samples[-1])
            sent += extra[sym]
        if chained:
            continue
        if sym == symbols - 1 and late_symbol:
            run.idle(GAP60)
            run.symbol(samples[:late_symbol], 1)
            sent += GAP60 + late_symbol
        gap = cycles[sym] - sent
        # a gap shorter than MARK_AT has its stream marker in its last cycle
        mark_at = min(MARK_AT, gap)
        if strobe:
            run.invalid(1, random_sample(run))
            run.idle(MARK_AT - 1)
        else:
            run.idle(mark_at)
        marker = run.marker()
        markers.append(marker)
        if on_symbol is not None:
            on_symbol(sym, marker)
        if strobe:
            run.invalid(2, random_sample(run))
            run.idle(gap - MARK_AT - 2)
            run.invalid(3, random_sample(run))
        else:
            run.idle(gap - mark_at)
    # the FFT follows nsb_mu at its next slot boundary
    switch = None
    for index, mu in run.block.nsb:
        if slot_marker and index == slot_marker_index:
            switch = mu
    carrier.next_slot(switch)
    return markers


# REGISTERS


def regs(nprb30=273, nprb60=135, dmrs=(2, 11), occ_thr=0x40, corr_thr=0x30, energy_shift=16, nf_start=0x100,
         nf_ceil=0xFFFF, nf_alpha=3, nf_lock=14, nf_step=0x40, nids=NIDS, num_m=4, num_k=3, share_hi=0xC0,
         share_lo=0x40, occ_tol=0x40, num_timeout=0x10, slot_set=None, slot_len=61440, override=0,
         override_mu=0):
    values = {
        rm.REG_CTRL: override | (override_mu << 1),
        rm.REG_NPRB: nprb30 | (nprb60 << 16),
        rm.REG_DMRS: dmrs[0] | (dmrs[1] << 8),
        rm.REG_THR: occ_thr | (corr_thr << 8) | (energy_shift << 16),
        rm.REG_NF_LIMITS: nf_start | (nf_ceil << 16),
        rm.REG_NF_CFG: nf_alpha | (nf_lock << 8) | (nf_step << 16),
        rm.REG_NUM_CFG: num_m | (num_k << 4) | (share_hi << 8) | (share_lo << 16) | (occ_tol << 24),
        rm.REG_NUM_TIMEOUT: num_timeout,
        rm.REG_SLOT_LEN: slot_len,
    }
    for c, nid in enumerate(nids):
        values[rm.REG_NID0 + 4 * c] = nid
    if slot_set is not None:
        values[rm.REG_SLOT_SET] = slot_set | 0x100
    return values


def status_addr(name):
    for addr, register in rm.STATUS.items():
        if register == name:
            return addr
    raise KeyError(name)


def read_status(run, *names):
    for name in names:
        run.ahb.read(status_addr(name))


def read_grid(run, bank, indices):
    base = 0x8000 | (bank << 14)
    for i in indices:
        run.ahb.read(base | (i << 2))


def read_record(run, half, label):
    base = 0x2000 | (half << 12) | (label << 4)
    for offset in (0x0, 0x4, 0x8, 0xC):
        run.ahb.read(base | offset)


class Reads:
    """Handshake reads queued for the AHB thread, issued a few at each marker so that it never lags."""

    def __init__(self, run):
        self.run = run
        self.items = []

    def grid(self, bank, indices):
        base = 0x8000 | (bank << 14)
        self.items += [(base | (i << 2), 0xFFFFFFFF) for i in indices]

    def record(self, half, label):
        base = 0x2000 | (half << 12) | (label << 4)
        self.items += [(base | offset, 0xFFFFFFFF) for offset in (0x0, 0x4, 0x8, 0xC)]

    def drain(self, until):
        ahb = self.run.ahb
        while self.items and ahb.hi + ahb.read_max <= until:
            addr, mask = self.items.pop(0)
            ahb.read(addr, mask)

    def flush(self):
        while self.items:
            addr, mask = self.items.pop(0)
            self.run.ahb.read(addr, mask)


def row_cells(sym, prbs):
    return [sym * rm.GRID_STRIDE + p for p in prbs]


def start(run, config, readback=True):
    """Reset both domains, program and commit before the first slot."""
    run.ready(0)
    run.reset(RESET_CYCLES)
    run.ahb.hreset(HRESET_CYCLES)
    run.idle(64)
    marker = run.marker()
    run.ahb.wait(marker)
    run.ahb.read(rm.REG_ID)
    run.ahb.configure(config)
    run.ahb.commit()
    if readback:
        for addr in sorted(config):
            mask = 0x3F if addr == rm.REG_SLOT_SET else 0xFFFFFFFF
            run.ahb.read(addr, mask)
    run.idle(2400)
    return marker


def slot_records(run, seq):
    return run.block.slot_records[seq]


def require(condition, message):
    if not condition:
        raise rm.ModelError("scenario intent not met: " + message)


# RUNS


def run_full(run):
    carrier = Carrier(ns=3)
    start(run, regs(slot_set=3))
    reads = Reads(run)
    symbol = SYM30
    slot_users = []
    for k in range(3):
        shift = 6 * k
        users = [
            User.rect(range(0, 40 + shift), range(14), NIDS[0], 2500),
            User.rect(range(48, 112), range(2, 14), NIDS[1], 4000),
            User.rect(range(120 + shift, 180), range(0, 6), NIDS[2], 3000),
            User.rect(range(120, 180 - shift), range(7, 14), NIDS[3], 3500),
            User.rect(range(188, 230), range(14), NID_UNKNOWN, 3000),
            User.cells([(s, p) for s in range(0, 12) for p in range(236, 245)]
                       + [(s, p) for s in range(0, 12) for p in range(250, 259)]
                       + [(s, p) for s in range(10, 13) for p in range(245, 250)], NIDS[k], 2800),
            User.rect(range(262, 271), range(3 + k, 5 + k), NIDS[(k + 1) % 4], 5000),
        ]
        slot_users.append(users)
    all_cells = list(range(14 * rm.GRID_STRIDE)) + [14 * rm.GRID_STRIDE, 4095]

    def records_of_previous(half):
        for label in sorted(slot_records(run, run.block.seq - 1)):
            reads.record(half, label & 0xFF)
        reads.record(half, 200)

    def slot0(sym, marker):
        run.ahb.wait(marker)
        if sym in (0, 5, 12):
            read_status(run, "FLOOR", "SLOT")
        if sym == 3:
            read_status(run, "BANK0", "BANK1", "NUM_COUNTS", "MARKER_ERRORS", "OVERFLOW_CELLS", "DROPPED_RECORDS",
                        "FIND_ERRORS", "MBIST")

    def slot1(sym, marker):
        slot0(sym, marker)
        if sym == 2:
            records_of_previous(0)
            for s in (2, 3, 11):
                reads.grid(0, row_cells(s, range(273)))
        reads.drain(run.t + symbol - 300)

    def slot2(sym, marker):
        run.ahb.wait(marker)
        if sym == 2:
            read_status(run, "FLOOR", "SLOT", "BANK0", "BANK1", "NUM_COUNTS")
            records_of_previous(1)
            # every cell of slot 1: bank 1 holds it to the end of the run
            reads.grid(1, all_cells)
            reads.flush()

    for k, hook in enumerate((slot0, slot1, slot2)):
        emit_slot(run, carrier, 273, slot_users[k], on_symbol=hook)
        require(not reads.items, "reads of slot %d done in it" % k)
    run.idle(rm.REC_LIMIT + 200)
    tail = run.marker()
    run.ahb.wait(tail)
    # the slot timer moves SLOT once the stream has stopped, so it is read in the slots above
    read_status(run, "BANK0", "BANK1", "FLOOR", "NUM_COUNTS")
    for label in sorted(slot_records(run, 3)):
        read_record(run, 0, label & 0xFF)
    read_record(run, 0, 254)
    read_record(run, 0, 255)
    read_grid(run, 0, row_cells(2, range(273)) + row_cells(13, range(273)))
    run.end()
    require(len(slot_records(run, 3)) >= 7, "several users in the last slot")


def run_virus(run):
    carrier = Carrier(ns=0)
    start(run, regs(slot_set=0))
    high = ((FULL_SCALE,) * 4, (-32768,) * 4)
    low = ((1,) * 4, (-2,) * 4)

    def pattern(comb):
        out = []
        for p in range(273):
            occupied = not comb or p % 2 == 0
            pair = high if occupied else low
            for k in range(12):
                out.append(pair[k % 2])
        return out

    comb_row = pattern(True)
    full_row = pattern(False)
    order = [i for i in range(14 * 273)]
    position = [0]
    for k in range(3):
        bank = (k - 1) % 2

        def on_symbol(sym, marker, k=k, bank=bank):
            # 100 reads a symbol keep the AHB busy; at the slowest answer it lags by under half a slot
            run.ahb.wait(marker)
            reads = 100 if k else 40
            if k >= 1:
                # first word of the root label 0 right after one of label 1, which maps to it, while the
                # flattening pass of every non-root label holds off the record window's merge-table reads
                for _ in range(3):
                    run.ahb.read(0x2000 | (bank << 12) | (1 << 4))
                    run.ahb.read(0x2000 | (bank << 12))
                reads -= 6
            if k >= 1 and sym == 3:
                for lab in (0, 1, 2, 68, 135, 136, 137, 255):
                    read_record(run, bank, lab)
            cells = []
            for _ in range(reads):
                cells.append(order[position[0] % len(order)])
                position[0] += 37
            read_grid(run, bank, cells)

        emit_slot(run, carrier, 273, on_symbol=on_symbol,
                  samples_of=lambda sym: comb_row if sym % 2 == 0 else full_row)
    run.idle(rm.REC_LIMIT + 200)
    tail = run.marker()
    run.ahb.wait(tail)
    read_status(run, "FLOOR", "BANK0", "BANK1", "OVERFLOW_CELLS", "FIND_ERRORS", "NUM_COUNTS")
    read_grid(run, 0, range(0, 14 * 273, 7))
    run.end()
    require(len(slot_records(run, 3)) == 137, "comb rows give 137 labels a slot")


def run_numerology(run):
    nprb30 = 8
    nprb60 = 6
    gap60 = 600
    slot30 = 14 * (12 * nprb30 + GAP30)
    carrier = Carrier(ns=0)
    # a correlation threshold of 5.0 keeps chance matches of a foreign sequence near 3 %
    config = regs(nprb30=nprb30, nprb60=nprb60, corr_thr=0x50, num_m=2, num_k=2, num_timeout=2, slot_set=0,
                  slot_len=slot30)
    start(run, config)
    block = run.block

    def commit_ctrl(value):
        def action(sym, marker):
            run.ahb.wait(marker)
            if sym == 4:
                run.ahb.write(rm.REG_CTRL, value)
                run.ahb.commit()
                run.ahb.read(rm.REG_CTRL)
            if sym == 8:
                read_status(run, "SLOT", "NUM_COUNTS")
        return action

    def plain(sym, marker):
        run.ahb.wait(marker)
        if sym == 8:
            read_status(run, "SLOT", "NUM_COUNTS")
            if block.mu == 0:
                read_status(run, "BANK0", "BANK1")

    # the transmitted carrier: its numerology and scrambling ID, moved on as the tracker reaches each state
    phase = "arm30"
    states = []
    true_mu = 0
    true_nid = NIDS[0]
    for _ in range(60):
        on_symbol = plain
        state = block.tracker.state
        mu = carrier.mu
        if phase == "arm30" and state == rm.ARMED:
            phase = "true60"
            true_mu = 1
        elif phase == "true60" and mu == 1 and state == rm.ARMED:
            phase = "true30"
            true_mu = 0
        elif phase == "true30" and mu == 0 and state == rm.ARMED:
            phase = "false"
            true_nid = NID_UNKNOWN
        elif phase == "false" and mu == 1:
            phase = "return"
            true_nid = NIDS[0]
        elif phase == "return" and mu == 0 and state == rm.ARMED:
            phase = "override60"
            on_symbol = commit_ctrl(0x3)
        elif phase == "override60" and mu == 1:
            phase = "override30"
            on_symbol = commit_ctrl(0x1)
        elif phase == "override30" and mu == 0 and block.cfg.override:
            phase = "release"
            on_symbol = commit_ctrl(0x0)
        elif phase == "release" and not block.cfg.override:
            phase = "done"
        elif phase == "done":
            break
        nprb = nprb60 if mu else nprb30
        # seen through the wrong FFT spacing the carrier keeps its energy and loses its DMRS
        nid = true_nid if mu == true_mu else None
        users = [User.rect(range(1, nprb - 1), range(14), nid, 4000)]
        cycles = short_cycles(nprb, gap60 if mu else GAP30)
        if on_symbol is not plain and phase == "release":
            # early marker that releases the override: this slot is still not counted, although the
            # released configuration applies within the tracker's update of it
            cycles[13] = 12 * nprb + SHORT_SLOT_GAP
        emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=on_symbol)
        states.append(block.tracker.state)
    run.end()
    require(states[-3:] == [rm.UNARMED, rm.UNARMED, rm.ARMED],
            "the last slot under override is not counted: NUM_M matched slots after it arm, got %s" % states[-3:])
    pulses = [mu for _, mu in block.nsb]
    require(pulses == [1, 0, 1, 0, 1, 0], "three switches and their returns, got %s" % pulses)
    require(phase == "done", "every phase reached, stopped in %s" % phase)
    require(any(entry[0] == "wait" for entry in block.switch_log), "a switch waited for an odd slot")


def checkerboard(nprb, symbols=range(14), nid=None, amp=3000):
    return User.cells([(sym, p) for sym in symbols for p in range(nprb) if (sym + p) % 2 == 0], nid, amp)


def bridged_strips(nid=None, amp=3000):
    # 13 strips at even PRBs 0 to 24; symbol s bridges strip s-1 to strip s
    cells = [(sym, 2 * k) for sym in range(14) for k in range(13)]
    cells += [(sym, 2 * sym - 1) for sym in range(1, 13)]
    return User.cells(cells, nid, amp)


def staircase(nid=None, amp=3000):
    # strip 2k starts at symbol 6-k, symbol 7 joins them: each union puts a root under a lower one
    cells = [(sym, 2 * k) for k in range(7) for sym in range(6 - k, 7)]
    cells += [(7, p) for p in range(13)]
    cells += [(sym, 2 * k) for k in range(7) for sym in range(8, 8 + k)]
    # deepest find that raster order allows: three reads at symbol s+2, PRB q+3
    for s, q in ((0, 16), (3, 22), (6, 16), (9, 22), (11, 27)):
        shape = ((1, 0, 0, 0, 1), (1, 0, 1, 1, 1), (1, 1, 1, 1, 0))
        for ds, row in enumerate(shape):
            for dp, bit in enumerate(row):
                if bit and s + ds < 14:
                    cells.append((s + ds, q + dp))
    return User.cells(cells, nid, amp)


def cut_staircase(first, strips, joined, nid=None, amp=3000):
    """Strips at PRBs first, first+2, ...; strip k starts at symbol joined-1-k and symbol joined joins them
    right to left, so that each union puts the newer label under the older one: the upper label of the first
    strip's cell in the next symbol heads a chain of `strips` labels until a flattening pass runs."""
    cells = [(sym, first + 2 * k) for k in range(strips) for sym in range(joined - 1 - k, 14)]
    cells += [(joined, p) for p in range(first, first + 2 * strips - 1)]
    return User.cells(cells, nid, amp)


def run_labels(run):
    narrow = 32
    carrier = Carrier(ns=4)
    start(run, regs(slot_set=4))
    reads = Reads(run)
    wide_symbol = 12 * 273 + GAP30
    narrow_symbol = 12 * narrow + GAP30

    def wide_slot(sym, marker):
        run.ahb.wait(marker)
        if sym == 3:
            read_status(run, "FLOOR", "SLOT", "BANK0", "BANK1")
        if sym == 6:
            run.ahb.write(rm.REG_NPRB, narrow | (135 << 16))
            run.ahb.write(rm.REG_SLOT_LEN, 14 * narrow_symbol)
            run.ahb.commit()
        if sym == 12:
            read_status(run, "OVERFLOW_CELLS", "FIND_ERRORS")

    emit_slot(run, carrier, 273, [checkerboard(273)], cycles=short_cycles(273, GAP30), on_symbol=wide_slot)
    require(run.block.counters["OVERFLOW_CELLS"] == 1911 - 255, "checkerboard overflows after 255 labels")
    patterns = [[bridged_strips(NIDS[0])], [staircase(NIDS[1])], [User.rect(range(narrow), range(14), NIDS[2])],
                [checkerboard(narrow, nid=NIDS[3])]]
    narrow_cells = [c for s in range(14) for c in row_cells(s, range(narrow))]
    for k, users in enumerate(patterns):
        bank = k % 2

        def on_symbol(sym, marker, k=k, bank=bank):
            run.ahb.wait(marker)
            if sym == 6:
                read_status(run, "OVERFLOW_CELLS", "FIND_ERRORS", "BANK0", "BANK1", "FLOOR")
                previous = run.block.seq - 1
                if k == 0:
                    labels = [0, 1, 2, 135, 136, 137, 253, 254, 255]
                    reads.grid(bank, row_cells(1, range(228, 248)) + row_cells(13, range(260, 273)))
                else:
                    labels = [lab & 0xFF for lab in sorted(slot_records(run, previous))][:20]
                    reads.grid(bank, narrow_cells[k * 40:k * 40 + 40])
                for lab in labels:
                    reads.record(bank, lab)
            reads.drain(run.t + narrow_symbol - 300)

        emit_slot(run, carrier, narrow, users, cycles=short_cycles(narrow, GAP30), on_symbol=on_symbol)
        require(not reads.items, "reads of slot %d done in the next slot" % k)
    run.idle(rm.REC_LIMIT + 200)
    tail = run.marker()
    run.ahb.wait(tail)
    read_status(run, "OVERFLOW_CELLS", "FIND_ERRORS", "FLOOR")
    for lab in range(0, 256, 5):
        read_record(run, 0, lab)
    read_grid(run, 0, narrow_cells)
    run.end()
    require(run.block.max_reads == 3, "staircase reaches the deepest find, got %d reads" % run.block.max_reads)
    strips = slot_records(run, 2)
    require(len(strips) == 13 and strips[0][0] >> 62 == rm.KIND_USER, "bridged strips fold into one user")


def run_ahb(run):
    nprb = 24
    symbol = 12 * nprb + GAP30
    carrier = Carrier(ns=1)
    start(run, regs(nprb30=nprb, slot_set=1, slot_len=14 * symbol))
    ahb = run.ahb
    reads = Reads(run)
    marker = run.marker()
    ahb.wait(marker)
    # unmapped and read-only addresses
    for addr in (0x030, 0x03C, 0x050, 0x07C, 0x0A8, 0x0FC, 0x100, 0x1000, 0x1FFC, 0x4000, 0x7FFC):
        ahb.read(addr)
    ahb.write(rm.REG_ID, 0x12345678)
    ahb.write(0x080, 0xFFFFFFFF)
    ahb.write(0x030, 0xFFFF)
    ahb.read(rm.REG_ID)
    ahb.read(0x030)
    # before the first slot: no bank or half holds a slot
    read_status(run, "SLOT", "BANK0", "BANK1", "FLOOR", "MARKER_ERRORS", "NUM_COUNTS", "MBIST")
    read_grid(run, 0, [0, 1, 500])
    read_grid(run, 1, [0])
    read_record(run, 0, 0)
    read_record(run, 1, 0)
    run.idle(1000)
    # mbist_start pulsed with mbist_en low starts no March C-: status MBIST stays 0 and the slots below are served
    run.mbist_start(8)
    run.idle(1000)
    marker = run.marker()
    ahb.wait(marker)
    read_status(run, "MBIST")
    # transfers of another size than 32 bits answer ERROR, and a write of one changes nothing;
    # the staged SLOT_SET load would show in status SLOT if the wrong-size COMMIT sent it
    ahb.write(rm.REG_SLOT_SET, 0x100 | 17)
    wrong = ((0, rm.REG_CTRL, 0x3, 1), (1, rm.REG_NID0, 0xBEEF, 1), (3, rm.REG_SLOT_SET, 0x1FF, 1),
             (4, rm.REG_COMMIT, 0x1, 1), (5, rm.REG_COMMIT, 0x1, 1), (0, rm.REG_ID, 0, 0), (1, rm.REG_NPRB, 0, 0),
             (3, status_addr("SLOT"), 0, 0), (6, 0x8000, 0, 0), (7, 0x2000, 0, 0), (4, 0x0030, 0, 0))
    for size, addr, data, write in wrong:
        ahb.wrong_size(addr, data, size, write)
        ahb.read(rm.REG_ID)
    require(ahb.counts["E"] == len(wrong), "every wrong-size transfer is in ahb.txt")
    ahb.read(rm.REG_CTRL)
    ahb.read(rm.REG_NID0)
    ahb.write(rm.REG_SLOT_SET, 0x1)
    ahb.read(rm.REG_SLOT_SET)
    read_status(run, "SLOT", "MBIST")
    run.idle(2000 - 8)
    users = [User.rect(range(2, 9), range(14), NIDS[0], 3000), User.rect(range(12, 22), range(1, 12), NIDS[1], 3500),
             User.rect(range(10, 11), range(5, 9), NIDS[2], 3000)]
    cycles = short_cycles(nprb, GAP30)
    indices = [c for s in range(14) for c in row_cells(s, range(nprb))]

    def slot0(sym, marker):
        ahb.wait(marker)
        if sym in (1, 7):
            # bank 0 filling, bank 1 and both halves empty
            read_grid(run, 0, [sym * 273, sym * 273 + 5])
            read_grid(run, 1, [3])
            read_record(run, 0, 1)
        if sym == 4:
            read_status(run, "SLOT", "BANK0", "BANK1", "FLOOR")

    def slot1(sym, marker):
        ahb.wait(marker)
        if sym == 0:
            # half 0 folding or readable
            read_record(run, 0, 0)
            read_grid(run, 1, [0])
        if sym == 3:
            # a grid read of the readable bank answers OKAY right after an ERROR read of the filling bank
            for p in range(4):
                read_grid(run, 1, [p])
                read_grid(run, 0, [2 * 273 + 2 + p])
            read_record(run, 1, 0)
            read_grid(run, 0, [3 * 273 + 12])
        if sym == 7:
            read_status(run, "SLOT", "BANK0", "BANK1", "NUM_COUNTS")
            for lab in list(range(0, 5)) + [100, 254, 255]:
                reads.record(0, lab)
            reads.grid(1, [0, 10])
            reads.record(1, 0)
            reads.grid(0, indices[:60])
        if sym == 13:
            # runs past the next slot marker: ERROR once bank 0 fills again
            reads.flush()
            read_grid(run, 0, indices[60:120])
            read_record(run, 0, 2)
        reads.drain(run.t + symbol - 300)

    def slot2(sym, marker):
        ahb.wait(marker)
        if sym == 3:
            read_status(run, "SLOT")
        if sym == 9:
            read_status(run, "SLOT", "BANK0", "BANK1")
            ahb.write(rm.REG_SLOT_SET, 0x100 | 9)
            ahb.commit()
            # waits for the commit to cross, so it is not part of it
            ahb.write(rm.REG_NID0, NIDS[1])
            ahb.read(rm.REG_NID0)
            ahb.read(rm.REG_SLOT_SET, 0x3F)
        if sym == 6:
            reads.grid(1, indices[:60])
        if sym == 11:
            read_status(run, "SLOT")
        reads.drain(run.t + symbol - 300)

    def slot3(sym, marker):
        ahb.wait(marker)
        if sym == 1:
            read_status(run, "SLOT")
            ahb.write(rm.REG_NID0, NIDS[0])
        if sym == 7:
            read_status(run, "BANK0", "BANK1")
            for lab in range(4):
                reads.record(0, lab)
        reads.drain(run.t + symbol - 300)

    def slot4(sym, marker):
        ahb.wait(marker)
        if sym == 8:
            read_status(run, "SLOT", "BANK0", "BANK1", "NUM_COUNTS", "FLOOR")
            reads.grid(1, indices[100:200])
        reads.drain(run.t + symbol - 300)

    for k, hook in enumerate((slot0, slot1, slot2, slot3, slot4)):
        if k == 3:
            # the host learnt the slot number 9 and set it
            carrier.ns = 9
        emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=hook)
        require(not reads.items, "reads of slot %d done in it" % k)
    run.idle(rm.REC_LIMIT + 200)
    tail = run.marker()
    ahb.wait(tail)
    read_status(run, "SLOT", "BANK0", "BANK1", "FLOOR", "NUM_COUNTS")
    for lab in range(6):
        read_record(run, 0, lab)
    read_grid(run, 0, indices)
    read_grid(run, 1, indices[::7])
    run.end()
    require(run.block.slot_meta[4]["ns"] == 9, "SLOT_SET applied at the next slot marker")
    require(run.block.slot_meta[5]["matched_dmrs"] > 0, "the write after COMMIT stays out of it")


def run_backpressure(run):
    nprb = 16
    slot_len = 14 * (12 * nprb + GAP30)
    carrier = Carrier(ns=2)
    start(run, regs(nprb30=nprb, slot_set=2, slot_len=slot_len))
    run.ready(1)
    users = [User.rect(range(p, p + 1), range(s, s + 2), NIDS[(p + s) % 4], 3000)
             for p in range(0, 16, 2) for s in range(0, 14, 4)]
    cycles = short_cycles(nprb, GAP30)
    plan = {(2, 10): 2, (4, 3): 0, (6, 0): 1, (7, 10): 2, (10, 2): 0, (11, 0): 1}
    for k in range(13):
        def on_symbol(sym, marker, k=k):
            if (k, sym) in plan:
                run.ready(plan[(k, sym)])
            run.ahb.wait(marker)
            if sym == 12:
                read_status(run, "DROPPED_RECORDS", "BANK0", "BANK1")
                for lab in range(3):
                    read_record(run, (k + 1) % 2, lab)

        emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=on_symbol)

    # rec_ready low from slot 13's end into slot 14: the record window reads other labels of slot 13
    # while its second record waits for rec_ready
    def window_while_held(sym, marker):
        run.ahb.wait(marker)
        if sym == 1:
            half = run.block.par ^ 1
            for lab in (3, 4, 6):
                read_record(run, half, lab)
        if sym == 5:
            run.ready(0)
            read_status(run, "DROPPED_RECORDS")

    def hold_from(sym, marker):
        if sym == 10:
            run.ready(2)
        run.ahb.wait(marker)

    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=hold_from)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=window_while_held)

    # rec_ready low from slot 15's end: slot 16's fold waits behind slot 15's records; slot 17 is one element,
    # so slot 18 reuses slot 16's half while that fold is still queued, and all its records are dropped.
    # rec_ready stays low until slot 19 has dropped slot 17's EMPTY record.
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=hold_from)
    emit_slot(run, carrier, nprb, users, cycles=cycles)
    queued = run.block.seq

    def count_drops(sym, marker):
        run.ahb.wait(marker)
        if sym == 3:
            read_status(run, "DROPPED_RECORDS")

    def release(sym, marker):
        run.ahb.wait(marker)
        if sym == 1:
            run.ready(0)
        if sym == 3:
            read_status(run, "DROPPED_RECORDS")

    run.element(3, random_sample(run))
    carrier.next_slot()
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=count_drops)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=release)
    emit_slot(run, carrier, nprb, users, cycles=cycles)
    run.ready(0)
    run.end()
    dropped = run.block.counters["DROPPED_RECORDS"]
    per_slot = run.block.slot_meta[3]["records"]
    require(run.block.slot_meta[queued]["records"] == per_slot, "slot 16 is a full slot")
    require(dropped == 3 * (per_slot - 1) + 2 * per_slot + 1,
            "drops of slots 2, 7, 8, 15, 16 and 17, got %d" % dropped)


def run_resets(run):
    nprb = 16
    slot_len = 14 * (12 * nprb + GAP30)
    reset_cycles = 20
    carrier = Carrier(ns=6)
    config = regs(nprb30=nprb, slot_set=6, slot_len=slot_len)
    start(run, config)
    ahb = run.ahb
    users = [User.rect(range(1, 7), range(14), NIDS[0], 3000), User.rect(range(9, 15), range(2, 12), NIDS[3], 3000)]
    cycles = short_cycles(nprb, GAP30)

    def watch(sym, marker):
        ahb.wait(marker)
        read_status(run, "SLOT", "FLOOR")

    def recommit(ns):
        ahb.write(rm.REG_SLOT_SET, 0x100 | ns)
        ahb.commit()

    def after_sample_reset(ns):
        marker = run.marker()
        ahb.wait(marker)
        # first access after the reset: ERROR while the handshake still sees the reset
        read_status(run, "FLOOR", "MARKER_ERRORS", "BANK0")
        read_grid(run, 0, [0])
        read_record(run, 1, 0)
        run.idle(300)
        marker = run.marker()
        ahb.wait(marker)
        read_status(run, "FLOOR", "SLOT", "BANK0", "BANK1")
        recommit(ns)

    for k in range(2):
        emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)

    # rst_n alone in mid-symbol, AHB reading across it
    def mid_slot(sym, marker):
        ahb.wait(marker)
        if sym == 4:
            read_status(run, "FLOOR", "BANK0")

    def cut_by_reset():
        # configuration accesses are served while the sample domain is in reset
        marker = run.marker()
        ahb.wait(marker)
        ahb.write(rm.REG_CTRL, 0)
        ahb.read(rm.REG_CTRL)
        ahb.read(rm.REG_NID0)
        run.reset(reset_cycles)
        after_sample_reset(carrier.ns + 1)

    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=mid_slot, interrupt=(5, 100, cut_by_reset))
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)

    # hresetn alone inside a commit and just after a read
    def host_reset(sym, marker):
        ahb.wait(marker)
        if sym == 3:
            ahb.commit()
            ahb.hreset(HRESET_CYCLES)
            ahb.read(rm.REG_ID)
            ahb.read(rm.REG_NPRB)
            ahb.read(rm.REG_NID0)
            read_status(run, "FLOOR", "SLOT")
        if sym == 7:
            read_status(run, "BANK0")
            ahb.hreset(HRESET_CYCLES)
            read_status(run, "BANK1")
            ahb.configure(regs(nprb30=nprb, slot_set=carrier.ns + 1, slot_len=slot_len))
            ahb.commit()
        if sym == 11:
            ahb.read(rm.REG_NID0)
            read_status(run, "SLOT")

    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=host_reset)

    # both resets together in a symbol gap
    def both(sym, marker):
        ahb.wait(marker)
        if sym == 7:
            ahb.hreset(HRESET_CYCLES)
            run.reset(reset_cycles)
            run.idle(2)
            after = run.marker()
            ahb.wait(after)
            ahb.read(rm.REG_ID)
            read_status(run, "FLOOR")
            ahb.configure(regs(nprb30=nprb, slot_set=carrier.ns + 1, slot_len=slot_len))
            ahb.commit()

    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=both)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)

    # rst_n while the last slot's records leave
    def during_records(sym, marker):
        ahb.wait(marker)
        if sym == 13:
            run.idle(40)
            run.reset(reset_cycles)
            after_sample_reset(carrier.ns + 1)

    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=during_records)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)

    # rst_n in a symbol gap, with reads running into it
    def in_gap(sym, marker):
        ahb.wait(marker)
        if sym == 4:
            for _ in range(3):
                read_status(run, "MBIST", "FIND_ERRORS")
                read_grid(run, 1, [5])
            run.idle(40)
            run.reset(reset_cycles)
            run.idle(400)
            after_sample_reset(carrier.ns + 1)

    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=in_gap)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)

    # rst_n, then a slot marker one cycle before the sample domain takes inputs: the whole slot is ignored
    run.reset(reset_cycles)
    run.idle(rm.SMP_FIRST_EDGE - 1)
    ignored = len(run.block.tags)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    require(len(run.block.tags) == ignored, "a slot marker before the reset ends starts no slot")

    # rst_n, then a slot marker in the first cycle that the sample domain takes: the slot is served
    def first_after_reset(sym, marker):
        watch(sym, marker)
        if sym == 4:
            recommit(carrier.ns + 1)

    run.reset(reset_cycles)
    run.idle(rm.SMP_FIRST_EDGE)
    served = len(run.block.tags)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=first_after_reset)
    require(len(run.block.tags) == served + 14 * nprb, "a slot marker in the first cycle after the reset is served")
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    run.end()
    require(sum(1 for t in run.block.tags if t[0] == "X") == 7, "seven resets of the sample domain")


# SHORT RESETS


def sample_pulse(run, length_ps):
    """rst_n pulse at a random phase of clk_smp; returns the cycle of edge r."""
    return run.pulse_reset(clear_phase(run.rng, SMP_PERIOD_PS, length_ps), length_ps)


def bus_pulse(run, length_ps, low_ps=0, high_ps=HCLK_PERIOD_PS, resume=rm.BUS_FIRST_EDGE, victim=None):
    """hresetn pulse from the AHB thread at a random phase of hclk within [low_ps, high_ps) of its line."""
    delay = clear_phase(run.rng, HCLK_PERIOD_PS, length_ps, low_ps, high_ps)
    return run.ahb.pulse(delay, length_ps, resume, victim)


def random_length(run, longest=SMP_PERIOD_PS):
    return run.rng.randrange(rm.RESET_MIN_PULSE_PS, longest)


def pulse_inside(run, low_ps, high_ps, longest=SMP_PERIOD_PS):
    """(delay, length) of an rst_n pulse that falls in [low_ps, high_ps) after its line, clear of clk_smp's edges."""
    while True:
        length = random_length(run, longest)
        delay = run.rng.randrange(low_ps, high_ps)
        try:
            pulse_edges(delay, length, SMP_PERIOD_PS)
        except rm.ModelError:
            continue
        return delay, length


def short_resets_cases(run):
    """Pulses of any length on each pin from a running start, and the first accesses after each."""
    nprb = 4
    cycles = short_cycles(nprb, GAP30)
    # the slot timer never counts a missed marker in the long idle stretches below
    config = regs(nprb30=nprb, slot_len=0x1FFFF)
    ahb = run.ahb
    block = run.block
    carrier = Carrier(ns=0)
    users = [User.rect(range(0, 2), range(14), NIDS[0], 3000), User.rect(range(3, 4), range(1, 13), NIDS[1], 3500)]

    def commit_config(ns):
        ahb.configure(config)
        ahb.write(rm.REG_SLOT_SET, 0x100 | ns)
        ahb.commit()

    def resync(delay=64):
        run.idle(delay)
        marker = run.marker()
        ahb.wait(marker)
        return marker

    def watch(sym, marker):
        ahb.wait(marker)
        read_status(run, "SLOT", "FLOOR")

    def quiet(margin=200):
        # until the AHB thread has surely finished, and a commit among its lines has arrived
        run.idle(int(ahb.hi) + margin - run.t)

    # POWER-ON FROM THE START STATE
    # with +start=running both pins start high on the start state of every flip-flop; the first resets are pulses
    # shorter than a clk_smp cycle, hresetn falling while rst_n is low, both before the first clock edges
    run.start_running()
    run.ready(0)
    run.pulse_hreset(run.rng.randrange(0, 1000), random_length(run, 2500))
    while True:
        length = random_length(run, 1500)
        delay = run.rng.randrange(0, 2600 - length)
        try:
            pulse_edges(delay, length, SMP_PERIOD_PS, run.line_skew_ps())
        except rm.ModelError:
            continue
        break
    edge_r = run.pulse_reset(delay, length)
    require(edge_r == 0, "the first rst_n pulse rises before the first clk_smp edge")
    run.idle(edge_r + 64 - run.t)
    resync(0)
    ahb.read(rm.REG_ID)
    for addr in (rm.REG_NPRB, rm.REG_THR, rm.REG_SLOT_LEN):
        ahb.read(addr)
    read_status(run, "SLOT", "FLOOR", "MARKER_ERRORS", "BANK0", "BANK1")
    commit_config(carrier.ns)
    run.idle(2400)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)

    # EACH RESET ALONE IN MID-TRAFFIC, PULSE LENGTHS FROM 170 PS TO 160 NS
    # rst_n inside a symbol of a slot: the slot is abandoned and the block waits for a slot marker under the
    # reset configuration, until the host commits again
    for length in PULSE_LENGTHS_PS:
        sym = run.rng.randrange(1, 13)
        at = run.rng.randrange(1, 12 * nprb)
        emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, symbols=sym + 1,
                  interrupt=(sym, at, lambda length=length: sample_pulse(run, length)))
        resync()
        read_status(run, "SLOT", "BANK0", "BANK1", "MARKER_ERRORS")
        commit_config(carrier.ns)
        quiet()

    # hresetn in the data phase of a status read in a symbol gap, and the hclk registers back at their reset values
    lengths = list(PULSE_LENGTHS_PS)

    def host_pulses(sym, marker):
        ahb.wait(marker)
        if lengths and 0 < sym < 13:
            length = lengths.pop(0)
            bus_pulse(run, length, 0, 12 * HCLK_PERIOD_PS, victim=lambda: read_status(run, "FLOOR"))
            ahb.read(rm.REG_NPRB)
            read_status(run, "SLOT", "BANK0")

    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=host_pulses)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=host_pulses)
    require(not lengths, "an hresetn pulse of each length")
    ahb.configure(config)

    # FIRST ACCESS AFTER EACH RESET
    # clk_smp: a slot marker at edge r + 21 is ignored, one at r + 22 starts a slot whose first PRB gives a tag;
    # hclk: a transfer at edge r + 9 is not served, one at r + 10 is
    for length in (170, 2500, 9000, 60000, 160000):
        edge_r = sample_pulse(run, length)
        run.idle(edge_r + rm.SMP_FIRST_EDGE - 1 - run.t)
        ignored = len(block.tags)
        run.symbol([random_sample(run) for _ in range(12)], 3)
        require(len(block.tags) == ignored, "a slot marker at edge r + 21 is ignored")
        run.idle(200)
        edge_r = sample_pulse(run, length)
        run.idle(edge_r + rm.SMP_FIRST_EDGE - run.t)
        run.symbol([random_sample(run) for _ in range(12)], 3)
        require(len(block.tags) == ignored + 2, "a slot marker at edge r + 22 starts a slot")
        run.idle(200)
    resync(100)
    for length in (170, 4000, 13000, 45000, 160000):
        bus_pulse(run, length, resume=rm.BUS_FIRST_EDGE - 1)
        ahb.write(rm.REG_NID0, 0x1234)
        ahb.read(rm.REG_NID0)
        bus_pulse(run, length)
        ahb.write(rm.REG_NID0, 0x5678)
        ahb.read(rm.REG_NID0)
        bus_pulse(run, length, resume=rm.BUS_FIRST_EDGE - 1)
        ahb.read(rm.REG_ID)
        bus_pulse(run, length)
        ahb.read(rm.REG_ID)
        bus_pulse(run, length)
        read_status(run, "FLOOR")
    quiet()
    resync()
    commit_config(carrier.ns)
    quiet()

    # BOTH RESETS IN MID-TRAFFIC, OVERLAPPING IN EACH ORDER
    # both pins fall together; rst_n first and hresetn while it is low; hresetn first and rst_n while it is low;
    # hresetn inside the stretched sample reset after rst_n has risen. The hresetn line comes first, so that
    # both lines start in the same cycle.
    cases = []
    for length in (300, 5000, 40000, 160000):
        cases += [("together", length), ("sample first", length), ("host first", length), ("host in stretch", length)]
    for order, length in cases:
        sym = run.rng.randrange(1, 13)
        at = run.rng.randrange(1, 12 * nprb)

        def both(order=order, length=length):
            other = random_length(run, max(length, rm.RESET_MIN_PULSE_PS + 1))
            if order == "together":
                delay = clear_phase(run.rng, SMP_PERIOD_PS, length)
                run.pulse_hreset(delay, length)
                run.pulse_reset(delay, length)
            elif order == "sample first":
                delay = clear_phase(run.rng, SMP_PERIOD_PS, length)
                run.pulse_hreset(delay + length // 2, other)
                run.pulse_reset(delay, length)
            elif order == "host first":
                run.pulse_hreset(0, length)
                run.pulse_reset(*pulse_inside(run, 1, length, max(length, rm.RESET_MIN_PULSE_PS + 1)))
            else:
                edge_r = sample_pulse(run, length)
                run.idle(edge_r + 8 - run.t)
                run.pulse_hreset(run.rng.randrange(0, SMP_PERIOD_PS), other)

        emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, symbols=sym + 1, interrupt=(sym, at, both))
        resync()
        ahb.read(rm.REG_ID)
        ahb.read(rm.REG_NPRB)
        read_status(run, "SLOT", "BANK0", "BANK1")
        commit_config(carrier.ns)
        quiet()
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)

    # HRESETN IN EACH CYCLE OF A TRANSFER BETWEEN THE CLOCKS
    # bank and half of the last slot readable, records gone; the pulse falls from the victim's address phase to
    # past its answer in steps of a clk_smp period; a read of another address checks that the crossing is clean
    run.idle(rm.REC_LIMIT + 400)
    resync()
    bank = block.par ^ 1
    grid = block.grids[block.parity_seq[bank]]
    occupied = [i for i in range(14 * rm.GRID_STRIDE) if grid[i] >> 31]
    empty = [i for i in range(14 * rm.GRID_STRIDE) if not grid[i] >> 31][:TRANSFER_OFFSETS]
    labels = sorted(slot_records(run, block.parity_seq[bank]))
    require(len(occupied) >= TRANSFER_OFFSETS and len(labels) >= 2, "an occupied slot in the readable bank")
    base_grid = 0x8000 | (bank << 14)
    base_record = 0x2000 | (bank << 12)
    victims = [("status", lambda j: ahb.read(status_addr("FLOOR")), lambda j: ahb.read(status_addr("SLOT"))),
               ("grid", lambda j: ahb.read(base_grid | (occupied[j] << 2)), lambda j: ahb.read(base_grid | (empty[j] << 2))),
               ("record", lambda j: ahb.read(base_record | ((labels[0] & 0xFF) << 4)),
                lambda j: ahb.read(base_record | ((labels[1] & 0xFF) << 4) | 0x8))]
    for name, victim, check in victims:
        for j in range(TRANSFER_OFFSETS):
            bus_pulse(run, random_length(run, 3 * SMP_PERIOD_PS), j * SMP_PERIOD_PS, (j + 1) * SMP_PERIOD_PS,
                      victim=lambda j=j: victim(j))
            check(j)
        resync(int(ahb.hi) + 100 - run.t)
    # COMMIT: each cut commit is discarded, so the next slot marker keeps counting from the last slot
    expected_ns = (block.ns + 1) % 20
    for j in range(TRANSFER_OFFSETS):
        ahb.write(rm.REG_SLOT_SET, 0x100 | ((expected_ns + 1 + j % 18) % 20))
        bus_pulse(run, random_length(run, 3 * SMP_PERIOD_PS), j * SMP_PERIOD_PS, (j + 1) * SMP_PERIOD_PS, victim=ahb.commit)
        ahb.read(rm.REG_SLOT_SET)
    run.idle(int(ahb.hi) + 400 - run.t)
    ahb.configure(config)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    require(block.slot_meta[block.seq]["ns"] == expected_ns, "every commit cut by hresetn is discarded")

    # RST_N IN EACH CYCLE OF A TRANSFER BETWEEN THE CLOCKS
    # the block runs under its reset configuration from here; a slot of two PRBs, ended by the next slot marker,
    # fills a bank; the pulse falls from the victim's start to past its answer, one clk_smp cycle further each time
    edge_r = sample_pulse(run, random_length(run))
    run.idle(edge_r + 200 - run.t)
    reset_config = rm.config_reset(block.n_cand)

    def two_prbs():
        run.symbol([random_sample(run) for _ in range(24)], 3)

    for name in ("status", "grid", "record", "commit"):
        if name == "commit":
            # the staged bank differs from the reset configuration in ENERGY_SHIFT, which scales every tag's energy
            thr = dict(reset_config)
            thr[rm.REG_THR] = 0x40 | (0x30 << 8) | (20 << 16)
            ahb.configure(thr)
            quiet()
        for j in range(TRANSFER_OFFSETS):
            if name in ("grid", "record"):
                two_prbs()
                run.idle(600)
                two_prbs()
                run.idle(300)
            resync(0)
            if name == "status":
                read_status(run, "FLOOR")
            elif name == "grid":
                ahb.read(0x8000 | ((block.par ^ 1) << 14))
            elif name == "record":
                ahb.read(0x2000 | ((block.par ^ 1) << 12))
            else:
                ahb.commit()
            run.idle(j)
            length = random_length(run, 2 * SMP_PERIOD_PS)
            edge_r = sample_pulse(run, length)
            run.idle(edge_r + rm.SMP_FIRST_EDGE + 60 - run.t)
            resync(0)
            read_status(run, "FLOOR")
            if name == "commit":
                # the first slot after the reset takes the reset configuration: the lost commit would scale energies
                run.idle(200)
                two_prbs()
                run.idle(200)
        resync(int(ahb.hi) + 100 - run.t)
    require(sum(1 for t in block.tags if t[0] == "X") > 2 * TRANSFER_OFFSETS, "rst_n pulses in every offset")


def pulse_length(run, longest=5 * HCLK_PERIOD_PS):
    """A reset pulse from the flip-flops' minimum width to longest ps, evenly spread in its logarithm."""
    return int(rm.RESET_MIN_PULSE_PS * (longest / rm.RESET_MIN_PULSE_PS) ** run.rng.random())


def sample_pulse_exact(run):
    """rst_n pulse whose fall and release keep clear of hclk's edges; returns hclk edges f + 1 and h + 1."""
    while True:
        length = pulse_length(run)
        delay = clear_phase(run.rng, SMP_PERIOD_PS, length)
        first, edge_r = pulse_edges(delay, length, SMP_PERIOD_PS)
        fall_ps = stream_ps(run.t) + DRIVE_SKEW_PS + delay
        released_ps = stream_ps(run.t + edge_r + rm.SMP_FIRST_EDGE - 1)
        if min(hclk_edge_after(fall_ps)[1], hclk_edge_after(released_ps)[1]) >= CROSS_MARGIN_PS:
            break
    run.pulse_reset(delay, length)
    require(run.sample_edges is not None, "an rst_n pulse at known hclk edges")
    return run.sample_edges


def overlapping_pulses(run, after, resume, back, longest=12 * HCLK_PERIOD_PS):
    """rst_n from the stream and hresetn from the AHB thread, low together, such that the hclk side takes the
    sample domain as in reset at edges r to r + back - 2 and as running from r + back; the AHB thread's next
    transfer comes at r + resume. Both pins and the sample domain's release keep clear of hclk's edges. Returns
    hclk edges r and h + 1."""
    rng = run.rng
    ahb = run.ahb
    line_ps = stream_ps(run.t) + run.line_skew_ps()
    start = max(hclk_edge_after(stream_ps(max(after, ahb.hi + 2)))[0] + 1, hclk_edge_after(line_ps)[0] + 4)
    while True:
        edge = start + rng.randrange(3)
        length_h = pulse_length(run, longest)
        delay_h = clear_phase(rng, HCLK_PERIOD_PS, length_h)
        fall_h = hclk_edge_ps(edge - 1) + DRIVE_SKEW_PS + delay_h
        edge_r = edge - 1 + pulse_edges(delay_h, length_h, HCLK_PERIOD_PS)[1]
        h1 = edge_r + back - 3

        # the sample domain leaves reset after its own edge r + 21, which falls just before hclk edge h + 1
        low = (hclk_edge_ps(h1 - 1) + CROSS_MARGIN_PS) / SMP_PERIOD_PS + 0.5
        high = (hclk_edge_ps(h1) - CROSS_MARGIN_PS) / SMP_PERIOD_PS + 0.5
        ends = range(int(low) + 1, int(high) + 1)
        if not ends:
            continue
        edge_r_smp = rng.choice(ends) - (rm.SMP_FIRST_EDGE - 1)
        rise_s = int(stream_ps(edge_r_smp - 1)) + rng.randrange(EDGE_MARGIN_PS, SMP_PERIOD_PS - EDGE_MARGIN_PS)

        # rst_n falls at f + 1 = r - 3 or earlier, so that the hclk side takes it as in reset from r (f + 4) on
        fall_lo = max(int(line_ps), fall_h - 3 * HCLK_PERIOD_PS)
        fall_hi = min(hclk_edge_ps(edge_r - 3) - CROSS_MARGIN_PS, rise_s - rm.RESET_MIN_PULSE_PS)
        if fall_hi <= fall_lo or rise_s <= fall_h:
            continue
        fall_s = rng.randrange(fall_lo, fall_hi)
        f1, fall_margin = hclk_edge_after(fall_s)
        try:
            sample_r = pulse_edges(fall_s - int(line_ps), rise_s - fall_s, SMP_PERIOD_PS, run.line_skew_ps())[1]
        except rm.ModelError:
            continue
        if fall_margin >= CROSS_MARGIN_PS and f1 <= edge_r - 3 and run.t + sample_r == edge_r_smp:
            break
    run.pulse_reset(fall_s - int(line_ps), rise_s - fall_s)
    require(run.sample_edges == (f1, h1), "rst_n at hclk edges f + 1 = %d and h + 1 = %d" % (f1, h1))
    ahb.align(edge)
    ahb.pulse(delay_h, length_h, resume)
    require(ahb.pulse_r == edge_r, "edge r of the hresetn pulse")
    return edge_r, h1


def run_bus_release(run):
    nprb = 4
    cycles = short_cycles(nprb, GAP30)
    config = regs(nprb30=nprb, slot_len=0x1FFFF)
    ahb = run.ahb
    block = run.block
    rng = run.rng
    carrier = Carrier(ns=0)
    users = [User.rect(range(0, 2), range(14), NIDS[0], 3000), User.rect(range(3, 4), range(1, 13), NIDS[1], 3500)]
    def free_edge(after):
        # an edge whose line runs after stream time after, once the AHB thread has surely finished
        return hclk_edge_after(stream_ps(max(after, ahb.hi + 2)))[0] + 1

    def commit_config():
        ahb.configure(config)
        ahb.commit()

    def resync(delay=64):
        run.idle(delay)
        marker = run.marker()
        ahb.wait(marker)

    def addresses(kind):
        """Candidate addresses of a kind, in random order."""
        if kind == "status":
            names = ["SLOT", "BANK0", "BANK1", "FLOOR", "MARKER_ERRORS", "NUM_COUNTS", "DROPPED_RECORDS"]
            rng.shuffle(names)
            return [status_addr(name) for name in names]
        if kind == "grid":
            banks = [0, 1]
            rng.shuffle(banks)
            return [0x8000 | (bank << 14) | (rng.randrange(14 * rm.GRID_STRIDE) << 2) for bank in banks]
        if kind == "record":
            out = []
            for half in (0, 1):
                seq = block.parity_seq[half]
                labels = sorted(block.slot_records.get(seq, {})) if seq is not None else []
                label = rng.choice(labels) if labels else rng.randrange(256)
                out.append(0x2000 | (half << 12) | ((label & 0xFF) << 4) | (rng.randrange(4) << 2))
            rng.shuffle(out)
            return out
        return [None]

    def transfer(kind, addr):
        if kind == "config":
            register = rm.REG_NID0 + 4 * rng.randrange(block.n_cand)
            ahb.bounded(register, rng.randrange(1, 1 << 16))
            return ahb.bounded(register)
        if kind == "id":
            return ahb.bounded(rm.REG_ID)
        if kind == "commit clear":
            return ahb.bounded(rm.REG_COMMIT, rng.choice((0, 2, 0xFFFFFFFE)))
        if kind == "commit":
            return ahb.bounded(rm.REG_COMMIT, 1)
        return ahb.bounded(addr)

    def host_case(kind, k, after):
        """hresetn from an aligned line at a random phase and length, then the transfer at edge r + k; False where
        no address of the kind has one answer then."""
        edge = free_edge(after)
        length = pulse_length(run)
        victim = rng.random() < 0.5
        delay = clear_phase(rng, HCLK_PERIOD_PS, length, 0, (3 if victim else 1) * HCLK_PERIOD_PS)
        edge_r = edge - 1 + pulse_edges(delay, length, HCLK_PERIOD_PS)[1]
        addr = None
        if kind in rm.CROSSING_READS:
            send = hclk_edge_time(edge_r + max(k, rm.BUS_FIRST_EDGE))
            for candidate in addresses(kind):
                answer = ahb.answer_at(candidate, send)
                if answer is not None and answer != rm.ERROR:
                    addr = candidate
                    break
            if addr is None:
                return False
        ahb.align(edge)
        if victim:
            victims = [lambda: ahb.read(rm.REG_ID), lambda: ahb.read(status_addr("SLOT"))]
            ahb.pulse(delay, length, k, victim=rng.choice(victims))
        else:
            ahb.pulse(delay, length, k)
        require(ahb.pulse_r == edge_r, "edge r of an aligned pulse")
        transfer(kind, addr)
        return True

    def host_cases_in(start, end, cases):
        at = start
        while cases and at < end:
            for index, (kind, k) in enumerate(cases):
                if host_case(kind, k, at):
                    cases.pop(index)
                    break
            else:
                at += 200
                continue
            at = ahb.hi + rng.randrange(0, 40)

    # SHORT PULSES FROM THE START STATE
    # the pulses of any length of release 1.1 come first, from the running start; then hresetn from the AHB
    # thread at an absolute edge, so that its first transfer comes at a known edge after r
    short_resets_cases(run)
    run.idle(int(ahb.hi) + 3000 - run.t)
    resync(0)
    ahb.align(free_edge(run.t))
    ahb.pulse(rng.randrange(200, 1500), random_length(run, 1700), rng.choice(RELEASE_EDGES))
    transfer("config", None)
    ahb.bounded(rm.REG_ID)
    run.idle(200)
    resync(0)
    read_status(run, "SLOT", "FLOOR", "BANK0")
    commit_config()
    run.idle(2400)
    emit_slot(run, carrier, nprb, users, cycles=cycles)

    # HRESETN IN MID-TRAFFIC, EACH KIND OF TRANSFER AT EACH EDGE FROM R + 1
    # the stream of a slot comes first, so that the answers of the crossing reads inside it are known
    cases = [(kind, k) for k in RELEASE_EDGES for kind in RELEASE_KINDS if kind != "commit"]
    rng.shuffle(cases)
    while cases:
        start_t = run.t
        emit_slot(run, carrier, nprb, users, cycles=cycles)
        host_cases_in(start_t, run.t - 300, cases)
        require(block.slot is None or not block.commits, "no commit in flight across a slot of cases")

    # COMMIT AT EACH EDGE FROM R + 1
    # after hresetn the staging bank holds its reset values: a COMMIT served at r + 2 or later sends them, so the
    # next slot runs under the reset configuration (NPRB30 273: every symbol cut); one at r + 1 gets ERROR
    for k in RELEASE_EDGES:
        run.idle(int(ahb.hi) + 100 - run.t)
        gap = run.t
        run.idle(3000)
        host_case("commit", k, gap)
        require(ahb.hi + 400 < run.t, "the COMMIT ends before the slot marker")
        emit_slot(run, carrier, nprb, users, cycles=cycles)
        require((block.cfg.nprb30 == 273) == (k > 1), "the COMMIT at r + %d applied exactly when served" % k)
        if k > 1:
            run.idle(200)
            gap = run.t
            run.idle(3000)
            ahb.align(free_edge(gap))
            commit_config()
            require(ahb.hi + 400 < run.t, "the configuration is back before the slot marker")
            emit_slot(run, carrier, nprb, users, cycles=cycles)
            require(block.cfg.nprb30 == nprb, "the traffic configuration is back")

    # RST_N: EACH KIND OF TRANSFER AT EDGES F + 1 AND H + 1 ON
    # the stream is idle; after rst_n the sample domain holds no slot, so grid and record reads answer ERROR
    for kind in RELEASE_KINDS:
        for side in ("f", "h"):
            for k in SAMPLE_EDGES:
                # A COMMIT sent at h + 2 is written at h + 3, where the hclk side takes the sample domain either
                # way: whether it is applied is not specified, so the model cannot give one outcome.
                if kind == "commit" and side == "h" and k == 2:
                    continue
                run.idle(max(0, int(ahb.hi) + 40 - run.t))
                f1, h1 = sample_pulse_exact(run)
                edge = (f1 if side == "f" else h1) + k - 1
                ahb.align(edge)
                addr = addresses(kind)[0]
                transfer(kind, addr)
                run.idle(int(ahb.hi) + 40 - run.t)
                run.idle(max(0, int(hclk_edge_time(h1 + 8)) - run.t))

    # BOTH RESETS: A CROSSING ACCESS AT EACH EDGE FROM R + 2 TO R + 9
    # rst_n and hresetn low together, the hclk side taking the sample domain as in reset at edge r. In the first
    # set it does so through r + 10 (h + 2 at r + 10 to r + 13), so that every access ends with the sample reset's
    # ERROR; in the second it takes it as running from r + 7, so that the later accesses are held until r + 10
    # and then sent
    outcomes = {}
    for back in (None, SAMPLE_BACK_EDGE):
        for k in HELD_EDGES:
            for kind in CROSSING_KINDS:
                run.idle(max(0, int(ahb.hi) + 40 - run.t))
                edge_r, h1 = overlapping_pulses(run, run.t, k, back or rng.randrange(12, 16))
                answer, least, most = transfer(kind, addresses(kind)[0])
                if back is None:
                    require(answer == rm.ERROR and least == most, "ERROR at one edge for %s at r + %d" % (kind, k))
                outcomes.setdefault(back, set()).add(answer if answer in (rm.ERROR, rm.EITHER) else rm.OKAY)
                run.idle(int(ahb.hi) + 40 - run.t)
                run.idle(max(0, int(hclk_edge_time(h1 + 8)) - run.t))
    require(rm.OKAY in outcomes[SAMPLE_BACK_EDGE] and rm.EITHER in outcomes[SAMPLE_BACK_EDGE],
            "accesses held and served, and one at the edge taken either way, once the sample domain runs again")

    # BACK TO TRAFFIC
    sample_pulse(run, random_length(run))
    run.idle(200)
    resync(0)
    read_status(run, "SLOT", "BANK0", "BANK1")
    commit_config()
    run.idle(2400)
    for _ in range(2):
        emit_slot(run, carrier, nprb, users, cycles=cycles,
                  on_symbol=lambda sym, marker: (ahb.wait(marker), read_status(run, "SLOT")))

    # BACK TO BACK AFTER A COMMIT
    # a staging write and a second COMMIT right behind a COMMIT wait for its acknowledge, at most 5 wait states
    run.idle(200)
    resync(0)
    timeout = ahb.staging.get(rm.REG_NUM_TIMEOUT, 0x10)
    ahb.commit()
    ahb.bounds(0, 5)
    ahb.write(rm.REG_NUM_TIMEOUT, timeout)
    ahb.commit()
    ahb.bounds(1, 5)
    ahb.commit()
    ahb.bounds(0, 0)
    ahb.read(rm.REG_NUM_TIMEOUT)
    run.idle(400)
    emit_slot(run, carrier, nprb, users, cycles=cycles)
    run.end()


def run_mbist(run):
    # the bench starts March C- once this reset has settled and reads status MBIST when it ends
    run.reset(RESET_CYCLES)
    run.ahb.hreset(HRESET_CYCLES)
    run.idle(64)
    marker = run.marker()
    run.ahb.wait(marker)
    run.ahb.read(rm.REG_ID)
    run.ahb.read(status_addr("FIND_ERRORS"))
    run.idle(20000)
    run.end(tail=0)
    # flags [14:0] of status MBIST and mbist_fail: no macro fails
    run.mbist = ["F %04x %x" % (0, 0)]


def run_noise(run):
    nprb = 24
    slot_len = 14 * (12 * nprb + GAP30)
    carrier = Carrier(ns=10)
    start(run, regs(nprb30=nprb, nf_lock=16, nf_step=0x60, slot_set=10, slot_len=slot_len))
    cycles = short_cycles(nprb, GAP30)
    half = [User.rect(range(2, 8), range(14), NIDS[0], 3000), User.rect(range(14, 20), range(14), NIDS[1], 3000)]
    full = [User.rect(range(0, 12), range(14), NIDS[2], 5000), User.rect(range(12, 24), range(14), NIDS[3], 5000)]
    step = [User.rect(range(2, 8), range(14), NIDS[0], 5000), User.rect(range(14, 20), range(14), NIDS[1], 5000)]
    loud = int(round(SIGMA * 10 ** 0.5))
    plan = [(half, SIGMA), (half, SIGMA), (full, SIGMA), (half, SIGMA)]
    plan += [(step, loud)] * 4 + [((), loud), (half, SIGMA), (half, SIGMA)]
    floors = []
    for k, (users, sigma) in enumerate(plan):
        def on_symbol(sym, marker):
            run.ahb.wait(marker)
            if sym in (0, 6, 13):
                read_status(run, "FLOOR")
            if sym == 10:
                read_status(run, "NUM_COUNTS", "BANK0", "BANK1")

        emit_slot(run, carrier, nprb, users, sigma=sigma, cycles=cycles, on_symbol=on_symbol)
        floors.append(run.block.noise.floor)
    run.end()
    empty = slot_records(run, 9)
    require(len(empty) == 1 and empty[0][0] >> 62 == rm.KIND_EMPTY, "noise-only slot gives one EMPTY record")
    require(len(slot_records(run, 3)) == 1, "fully loaded carrier is one occupied region")
    require(floors[2] == floors[1], "floor holds under a full load shorter than NF_LOCK_SYMS: %s" % floors)
    require(floors[7] > 5 * floors[3], "floor recovers after the noise step: %s" % floors)


def run_markers(run):
    nprb = 16
    carrier = Carrier(ns=0)
    # timer at 30,000 cycles: after a slot of 16,856 or 25,156, before a lost marker's 33,712
    start(run, regs(nprb30=nprb, slot_set=7, slot_len=20000))
    cycles = short_cycles(nprb, GAP30)
    users = [User.rect(range(1, 6), range(14), NIDS[0], 3000),
             User.rect(range(9, 14), list(range(0, 6)) + list(range(8, 14)), NIDS[1], 3000)]

    def watch(sym, marker):
        run.ahb.wait(marker)
        if sym == 10:
            read_status(run, "SLOT", "MARKER_ERRORS")

    def set_slot(sym, marker):
        watch(sym, marker)
        if sym == 4:
            run.ahb.write(rm.REG_SLOT_SET, 0x100 | (carrier.ns + 1))
            run.ahb.commit()

    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    # early slot marker after ten symbols
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, symbols=10)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=set_slot)
    # symbol 6 cut short by the next re_sym_start
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, cut={6: 12 * 7 + 5})
    # one element past the end of symbol 3
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, extra={3: 1})
    # late marker: a symbol after symbol 13
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, late_symbol=1)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    # lost slot marker
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, slot_marker=False)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    # records of this slot may take 8,192 cycles, and the short slot brings its half back early
    emit_slot(run, carrier, nprb, users, cycles=cycles[:13] + [cycles[13] + 8300], on_symbol=watch)
    # slot shorter than 1,024 cycles: the next one has no references
    emit_slot(run, carrier, nprb, users, cycles=[12 * nprb + 600] * 14, on_symbol=watch, symbols=1)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch)
    # symbols cut after six complete PRBs and each count of elements of the seventh, the next symbol in the
    # next cycle, so that its first PRB's find meets the last complete PRB's writes; PRB 5 is empty and
    # PRB 0 and PRB 7 belong to different regions
    strips = [User.rect([0], range(14), NIDS[0]), User.rect(range(2, 4), range(14), NIDS[1]),
              User.rect([7], range(14), NIDS[2]), User.rect(range(10, 14), range(14), NIDS[3])]
    cut_at = 12 * 6
    chained = run.block.seq + 1
    emit_slot(run, carrier, nprb, strips, cycles=cycles, on_symbol=watch,
              chain={3: cut_at + 1, 4: cut_at + 2, 5: cut_at + 3, 6: cut_at + 4, 7: cut_at + 5, 8: cut_at + 6,
                     9: cut_at + 7, 12: cut_at + 8})
    emit_slot(run, carrier, nprb, strips, cycles=cycles, on_symbol=watch,
              chain={3: cut_at + 9, 4: cut_at + 10, 5: cut_at + 11, 6: cut_at, 7: 12 * nprb - 1})
    # markers and data while re_valid is low are not taken, also in the cycle before a symbol's first element
    strobed = run.block.seq + 1
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, strobe=True)
    emit_slot(run, carrier, nprb, users, cycles=cycles, on_symbol=watch, strobe=True)
    # symbol 9 joins strips and is cut by the next marker, so no flattening pass runs before symbol 10's finds:
    # chains of 6 labels at PRB 0 (one read over the bound of the first PRB after a cut), of 7 at PRB 1 (over
    # FIND_MAX) and of 6 at PRB 3 (within it)
    joined = 9
    find_rows = row_cells(joined, range(nprb)) + row_cells(joined + 1, range(nprb))
    found = []

    def read_find_records(bank):
        for lab in (0, 1, 2, 7, 255):
            read_record(run, bank, lab)

    for first, strips in ((0, 6), (1, 7), (3, 6)):
        before = (run.block.counters["FIND_ERRORS"], run.block.counters["OVERFLOW_CELLS"])

        def find_watch(sym, marker, again=bool(found)):
            watch(sym, marker)
            # the grid bank is readable from the slot end, the record half once the records have left
            if sym == 3 and again:
                read_grid(run, run.block.par ^ 1, find_rows)
            if sym == 8 and again:
                read_find_records(run.block.par ^ 1)
            if sym == 12:
                read_status(run, "FIND_ERRORS", "OVERFLOW_CELLS", "BANK0", "BANK1")

        emit_slot(run, carrier, nprb, [cut_staircase(first, strips, joined)], cycles=cycles, on_symbol=find_watch,
                  cut={joined: 12 * (first + 2 * strips - 1) + 5})
        found.append((run.block.counters["FIND_ERRORS"] - before[0], run.block.counters["OVERFLOW_CELLS"] - before[1]))
    run.idle(rm.REC_LIMIT + 200)
    tail = run.marker()
    run.ahb.wait(tail)
    read_status(run, "MARKER_ERRORS", "FIND_ERRORS", "BANK0", "BANK1")
    read_grid(run, run.block.par, find_rows)
    read_find_records(run.block.par)
    run.end()
    require(found == [(1, 1), (1, 1), (0, 0)], "find errors at PRB 0 and PRB 1 after the cut, none at PRB 3: %s" % found)
    meta = run.block.slot_meta
    require(meta[3]["error"] and meta[5]["error"] and meta[6]["error"], "marker errors flag their slots")
    require(meta[9]["ns"] == (meta[8]["ns"] + 2) % 20, "slot number right after the lost marker")
    require(meta[11]["end"] - meta[11]["start"] < rm.REF_MIN_SLOT, "a slot shorter than 1,024 cycles")
    require(meta[12]["matched_dmrs"] == 0 and meta[13]["matched_dmrs"] > 0, "short slot leaves no references")
    require(meta[chained]["error"] and meta[chained + 1]["error"], "symbols cut and followed at once flag their slots")
    require(not meta[strobed]["error"] and not meta[strobed + 1]["error"] and meta[strobed + 1]["matched_dmrs"] > 0,
            "markers with re_valid low are no marker errors, and DMRS symbols still match")


def equivalent_prbs(ns, sym, nid, others, prbs):
    """PRBs where another candidate's six DMRS points equal nid's up to a common rotation (same metric)."""
    s_i, s_q = gold.reference(nid, ns, sym)
    found = []
    for other in others:
        o_i, o_q = gold.reference(other, ns, sym)
        for p in prbs:
            a = [complex(s_i[6 * p + j], s_q[6 * p + j]) for j in range(6)]
            b = [complex(o_i[6 * p + j], o_q[6 * p + j]) for j in range(6)]
            if any(all(x * rot == y for x, y in zip(a, b)) for rot in (1, 1j, -1, -1j)):
                found.append((other, p))
    return found


def run_votes(run):
    # first slot number whose third slot keeps every DMRS cell of the majority user on its own candidate
    candidates = NIDS[:run.block.n_cand]
    for first in range(20):
        ns = (first + 2) % 20
        clash = (equivalent_prbs(ns, 2, NIDS[1], [n for n in candidates if n != NIDS[1]], range(273))
                 + equivalent_prbs(ns, 11, NIDS[1], [n for n in candidates if n != NIDS[1]], range(127))
                 + equivalent_prbs(ns, 11, NIDS[0], [n for n in candidates if n != NIDS[0]], range(127, 273)))
        if not clash:
            break
    require(not clash, "a slot number without equivalent DMRS points")
    carrier = Carrier(ns=first)
    start(run, regs(energy_shift=20, slot_set=first))
    cycles = short_cycles(273, GAP30)
    full_scale = [User.rect(range(273), range(14), NIDS[0], FULL_SCALE)]
    bridge = User.cells([(s, 120) for s in range(9, 14)], NIDS[1], 8000)
    # two users of different IDs, apart until PRB 120 joins them at symbol 9
    adjacent = [User.rect(range(20, 120), range(14), NIDS[0], 8000),
                User.rect(range(121, 181), range(14), NIDS[1], 8000), bridge]
    # 400 cells voting 1, then 146 voting 0
    majority = [User.rect(range(273), range(14), NIDS[1], 8000), User.rect(range(127, 273), [11], NIDS[0], 8000)]

    def shift16(sym, marker):
        run.ahb.wait(marker)
        if sym == 6:
            run.ahb.write(rm.REG_THR, 0x40 | (0x30 << 8) | (16 << 16))
            run.ahb.commit()
        if sym == 9:
            read_status(run, "FLOOR", "NUM_COUNTS")

    def watch(sym, marker):
        run.ahb.wait(marker)
        if sym == 9:
            read_status(run, "FLOOR", "NUM_COUNTS")
            for lab in range(3):
                read_record(run, (run.block.par + 1) % 2, lab)

    emit_slot(run, carrier, 273, full_scale, sigma=300, cycles=cycles, on_symbol=watch)
    emit_slot(run, carrier, 273, adjacent, cycles=cycles, on_symbol=watch)
    emit_slot(run, carrier, 273, majority, cycles=cycles, on_symbol=shift16)
    emit_slot(run, carrier, 273, full_scale, sigma=300, cycles=cycles, on_symbol=watch)
    run.idle(rm.REC_LIMIT + 200)
    tail = run.marker()
    run.ahb.wait(tail)
    for lab in range(2):
        read_record(run, 1, lab)
    run.end()
    vote = slot_records(run, 3)[0]
    require((vote[0] >> 15) & 7 == 1 and (vote[1] >> 34) & 0x3FF == 254, "400 votes for 1 then 146 for 0 give 1")
    merged = slot_records(run, 2)
    require(len(merged) == 2 and merged[1][0] >> 62 == rm.KIND_MAP, "adjacent users join in one region")


RUNS = {
    "full": run_full,
    "virus": run_virus,
    "numerology": run_numerology,
    "labels": run_labels,
    "ahb": run_ahb,
    "backpressure": run_backpressure,
    "resets": run_resets,
    "mbist": run_mbist,
    "noise": run_noise,
    "markers": run_markers,
    "votes": run_votes,
    "bus_release": run_bus_release,
}

SEEDS = {name: index + 1 for index, name in enumerate(RUNS)}
