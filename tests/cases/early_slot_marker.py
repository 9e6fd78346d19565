import os
import sys

# MODEL OF ONE RELEASE
if len(sys.argv) != 3:
    print("usage: early_slot_marker.py MODEL_DIR VECTOR_DIR", file=sys.stderr)
    sys.exit(2)
model_dir, vector_dir = sys.argv[1], sys.argv[2]
if not os.path.isfile(os.path.join(model_dir, "scenarios.py")):
    print("early_slot_marker: no scenarios.py in %s" % model_dir, file=sys.stderr)
    sys.exit(2)
sys.path.insert(0, os.path.abspath(model_dir))

import gen_vectors  # noqa: E402
import rgm_model as rm  # noqa: E402
import scenarios as sc  # noqa: E402

NAME = "early_slot_marker"
NPRB = 16
GAPS = range(13, -1, -1)
# reads of an ended slot's windows start once its records are surely readable
READ_AFTER = rm.REC_LIMIT + 64


# SLOTS
# A slot marker after symbol 13 with fewer idle cycles than the input contract asks is taken as usual
# (interface specification, section Numerology and slot numbering). One block of occupied cells in every slot,
# so that each slot ends with one record. The gaps fall from 13 idle cycles to none, so that the run passes every
# gap down to the first one that the design misses.
def run_early_slot_marker(run):
    carrier = sc.Carrier(ns=0)
    sc.start(run, sc.regs(nprb30=NPRB, slot_set=0, slot_len=20000))
    cycles = sc.short_cycles(NPRB, sc.GAP30)
    block = sc.User.rect(range(3, 9), range(1, 13), sc.NIDS[0])
    sc.emit_slot(run, carrier, NPRB, [block], cycles=cycles)
    for gap in range(13, -1, -1):
        short = list(cycles)
        short[13] = 12 * NPRB + gap
        sc.emit_slot(run, carrier, NPRB, [block], cycles=short)
    sc.emit_slot(run, carrier, NPRB, [block], cycles=cycles)
    run.idle(rm.REC_LIMIT + 200)
    run.end()


# USERS OF A SLOT
# Four regions, six records: two plain users and two whose arms join late. The last one's arms join on the
# slot's last PRB, the element just before an early marker. The first cells of symbol 0 are occupied, so the
# marker's own element opens a region of the new slot. Only candidates 0 and 1 are used, which every release's
# N_CAND holds, so the tracker sees matched slots and decides no switch of its own.
def slot_users(nprb, index):
    shift = index % 4
    corner = sc.User.rect(range(0, 2), [0], sc.NIDS[1])
    block = sc.User.rect(range(2 + shift, 6 + shift), range(1, 13), sc.NIDS[0])
    middle = [(sym, p) for sym in range(2, 6) for p in (11, 14)] + [(5, p) for p in (12, 13)]
    left, right = nprb - 6, nprb - 1
    late = [(sym, left) for sym in range(6, 13)] + [(sym, right) for sym in range(8, 13)]
    late += [(13, p) for p in range(left, right + 1)]
    return [corner, block, sc.User.cells(middle, sc.NIDS[1]), sc.User.cells(late, sc.NIDS[0])]


# CHECKS OF AN ENDED SLOT
STATUS = ("SLOT", "BANK0", "BANK1", "NUM_COUNTS")
# a grid bank is readable once its slot has ended
GRID_AFTER = 320


def six_records(run, slot):
    records = sc.slot_records(run, slot.seq)
    maps = sum(1 for beat0, _ in records.values() if beat0 >> 62 == rm.KIND_MAP)
    sc.require(len(records) == 6 and maps == 2, "slot %d gives four USER and two MAP records, got %d and %d"
               % (slot.seq, len(records), maps))


class EndedSlots:
    """Reads of each ended slot's status, last cells and record window, made in the next slot.

    users(nprb, index) and expect(run, slot) give each slot's users and the check of its records; labels(seq)
    picks the record windows to read, every used label by default. full_grid reads every cell that the slot
    wrote and the first one past the geometry in each symbol, in place of ten; grid_width widens that read to
    PRBs 0 to grid_width - 1 of every symbol, whatever the slot's geometry."""

    def __init__(self, run, users=slot_users, expect=six_records, status=STATUS, labels=None, full_grid=False,
                 symbol_gap=None, grid_width=None):
        self.run = run
        self.reads = sc.Reads(run)
        self.waiting = None
        self.grid_waiting = None
        self.seqs = []
        self.users = users
        self.expect = expect
        self.status = status
        self.labels = labels
        self.full_grid = full_grid
        self.symbol_gap = symbol_gap
        self.grid_width = grid_width

    def slot_ended(self, nprb):
        block = self.run.block
        slot = block.slot
        self.expect(self.run, slot)
        self.waiting = (slot.seq, slot.par, block.slot_meta[slot.seq]["end"], nprb)
        if self.full_grid:
            self.grid_waiting = self.waiting
        self.seqs.append(slot.seq)

    def queue_grid(self):
        _, bank, _, nprb = self.grid_waiting
        self.grid_waiting = None
        width = nprb + 1 if self.grid_width is None else self.grid_width
        self.reads.grid(bank, [c for sym in range(14) for c in sc.row_cells(sym, range(width))])

    def queue(self):
        seq, bank, _, nprb = self.waiting
        self.waiting = None
        if self.grid_waiting is not None:
            self.queue_grid()
        sc.read_status(self.run, *self.status)
        if not self.full_grid:
            self.reads.grid(bank, sc.row_cells(0, range(3)) + sc.row_cells(13, range(nprb - 7, nprb)))
        labels = sorted(sc.slot_records(self.run, seq)) if self.labels is None else self.labels(seq)
        for label in labels:
            self.reads.record(bank, label & 0xFF)

    def on_symbol(self, deadline, host):
        def action(sym, marker):
            self.run.ahb.wait(marker)
            if host is not None:
                host(sym)
            at = self.run.markers[marker]
            if self.grid_waiting is not None and at >= self.grid_waiting[2] + GRID_AFTER:
                self.queue_grid()
            if self.waiting is not None and at >= self.waiting[2] + READ_AFTER:
                self.queue()
            self.reads.drain(deadline)
        return action

    def emit(self, carrier, nprb, gap=None, full=False, host=None):
        """One slot, its last symbol followed by gap idle cycles before the next marker when gap is given;
        host(sym) adds AHB transfers at each symbol's marker."""
        if full:
            cycles = sc.full_rate_cycles(carrier)
        elif self.symbol_gap is not None:
            cycles = sc.short_cycles(nprb, self.symbol_gap)
        else:
            cycles = sc.short_cycles(nprb, sc.GAP60 if carrier.mu else sc.GAP30)
        if gap is not None:
            cycles[13] = 12 * nprb + gap
        index = len(self.seqs)
        deadline = self.run.t + sum(cycles[:13]) + 12 * nprb
        sc.emit_slot(self.run, carrier, nprb, self.users(nprb, index), cycles=cycles,
                     on_symbol=self.on_symbol(deadline, host))
        sc.require(not self.reads.items, "reads of slot %d done before its bank fills again" % (index - 1))
        sc.require((self.waiting is None and self.grid_waiting is None) or index == 0,
                   "slot %d read in the slot after it" % (index - 1))
        self.slot_ended(nprb)

    def finish(self):
        self.run.idle(rm.REC_LIMIT + 200)
        tail = self.run.marker()
        self.run.ahb.wait(tail)
        self.queue()
        self.reads.flush()
        self.run.end()


# NUMEROLOGY SWITCH
# CTRL asks for 60 kHz under override in the first slot; the commit applies at the second slot's marker, that
# slot decides the switch, the third gives the nsb_switch pulse and the fourth has 60 kHz geometry. gaps holds
# the idle cycles after symbol 13 of these four slots.
def switch_to_60(run, checks, carrier, nprb30, nprb60, gaps, full):
    def commit_override(sym):
        if sym == 4:
            run.ahb.write(rm.REG_CTRL, 0x3)
            run.ahb.commit()
            run.ahb.read(rm.REG_CTRL)

    pulses = len(run.block.nsb)
    checks.emit(carrier, nprb30, gaps[0], full, host=commit_override)
    checks.emit(carrier, nprb30, gaps[1], full)
    checks.emit(carrier, nprb30, gaps[2], full)
    sc.require(run.block.nsb[pulses:] == [(run.slot_markers - 1, 1)], "one pulse to 60 kHz at the third slot")
    sc.require(carrier.mu == 1, "the transmitter follows nsb_mu")
    checks.emit(carrier, nprb60, gaps[3], full)
    sc.require(run.block.slot.mu == 1 and run.block.slot.nprb == nprb60, "the fourth slot has 60 kHz geometry")


# SEVERAL RECORDS A SLOT, SHORT SLOTS
# 32 PRBs at 30 kHz with every gap, a switch whose slots end early, then 24 PRBs at 60 kHz with every gap.
def run_users(run):
    nprb30, nprb60 = 32, 24
    carrier = sc.Carrier(ns=0)
    slot30 = 14 * (12 * nprb30 + sc.GAP30)
    sc.start(run, sc.regs(nprb30=nprb30, nprb60=nprb60, slot_set=0, slot_len=slot30))
    checks = EndedSlots(run)
    checks.emit(carrier, nprb30)
    for gap in GAPS:
        checks.emit(carrier, nprb30, gap)
    switch_to_60(run, checks, carrier, nprb30, nprb60, (13, 0, 1, 0), full=False)
    for gap in GAPS:
        checks.emit(carrier, nprb60, gap)
    checks.emit(carrier, nprb60)
    checks.finish()


# FULL GRID AT 30 KHZ
# 273 PRBs in slots of the full length, every gap.
def run_grid30(run):
    carrier = sc.Carrier(ns=0)
    sc.start(run, sc.regs(slot_set=0))
    checks = EndedSlots(run)
    checks.emit(carrier, 273, full=True)
    for gap in GAPS:
        checks.emit(carrier, 273, gap, full=True)
    checks.emit(carrier, 273, full=True)
    checks.finish()


# FULL GRID AT 60 KHZ
# A switch from 273 PRBs at 30 kHz to 135 at 60 kHz, every slot around it ending early, then every gap at
# 60 kHz, all slots of the full length.
def run_grid60(run):
    carrier = sc.Carrier(ns=0)
    sc.start(run, sc.regs(slot_set=0))
    checks = EndedSlots(run)
    checks.emit(carrier, 273, full=True)
    switch_to_60(run, checks, carrier, 273, 135, (13, 0, 0, 1), full=True)
    for gap in GAPS:
        checks.emit(carrier, 135, gap, full=True)
    checks.emit(carrier, 135, full=True)
    checks.finish()


# OVERRIDE RELEASED AT AN EARLY MARKER
# After the switch CTRL releases the override, and the commit applies at an early marker. Whatever the gap, the
# ended slot goes to the tracker under its own configuration, which still holds the override, so only the slots
# after it count towards arming (interface specification, section Numerology and slot numbering). The tracker
# state in SLOT, read in every slot, shows this.
def released_at(gap):
    def run_release(run):
        nprb30, nprb60 = 32, 24
        carrier = sc.Carrier(ns=0)
        slot30 = 14 * (12 * nprb30 + sc.GAP30)
        sc.start(run, sc.regs(nprb30=nprb30, nprb60=nprb60, slot_set=0, slot_len=slot30))
        checks = EndedSlots(run)
        checks.emit(carrier, nprb30)
        switch_to_60(run, checks, carrier, nprb30, nprb60, (13, 13, 13, 13), full=False)
        for _ in range(3):
            checks.emit(carrier, nprb60)

        def release(sym):
            if sym == 4:
                run.ahb.write(rm.REG_CTRL, 0x2)
                run.ahb.commit()

        checks.emit(carrier, nprb60, gap, host=release)
        for _ in range(6):
            checks.emit(carrier, nprb60)
        sc.require(run.block.tracker.state == rm.ARMED, "matched slots arm the tracker after the release")
        checks.finish()
    return run_release


# SCRAMBLING IDS CHANGED AT AN EARLY MARKER
# Every other slot commits the four candidate IDs rotated by one place and ends with the next gap, so that the
# new IDs apply at an early marker. The ended slot is counted first and the change then returns the tracker to
# UNARMED (interface specification, section Numerology and slot numbering). With NUM_M 1 the order shows in
# SLOT: UNARMED through the slot after the change, ARMED again once that slot is counted. A clear before the
# count would leave ARMED, no clear at all too. Up to release 2.0 the slot after the change correlates against
# references made with the old IDs, and the one after it follows the new ones, which the tags and cells show in
# their cand. From release 2.1 the slot after the change has its references not valid (interface
# specification, section Per-PRB computation): it finds no candidate and is not counted, so one more slot
# arms the tracker again before the next change. This run reads every cell of each ended bank.
def run_ids(run):
    nprb = 16
    carrier = sc.Carrier(ns=0)
    slot_len = 14 * (12 * nprb + sc.GAP30)
    sc.start(run, sc.regs(nprb30=nprb, num_m=1, slot_set=0, slot_len=slot_len))
    checks = EndedSlots(run, full_grid=True)
    checks.emit(carrier, nprb)
    checks.emit(carrier, nprb)

    def rotate(turn):
        def host(sym):
            if sym == 4:
                sc.require(run.block.tracker.state == rm.ARMED, "the tracker is armed before the change")
                for c in range(rm.N_CAND):
                    run.ahb.write(rm.REG_NID0 + 4 * c, sc.NIDS[(c + turn) % rm.N_CAND])
                run.ahb.commit()
                run.ahb.read(rm.REG_NID0)
        return host

    def unarmed(sym):
        if sym == 0:
            sc.require(run.block.tracker.state == rm.UNARMED, "the change returns the tracker to UNARMED")

    # Candidates of the occupied cells; a noise PRB can pass by chance. With six reference points a PRB, another
    # candidate's sequence can match a user's up to a phase, so one or two cells may pass with that candidate.
    def found(turn):
        tags = run.block.tags[-14 * nprb:]
        passed = [entry[4] for entry in tags if entry[0] == "T" and entry[3] and entry[4] != rm.CAND_NONE]
        wanted = {(-turn) % rm.N_CAND, (1 - turn) % rm.N_CAND}
        return wanted <= set(passed) and sum(cand not in wanted for cand in passed) <= 2

    def found_none():
        tags = run.block.tags[-14 * nprb:]
        return all(entry[4] == rm.CAND_NONE for entry in tags if entry[0] == "T")

    for turn, gap in enumerate(GAPS, 1):
        checks.emit(carrier, nprb, gap, host=rotate(turn))
        sc.require(found(turn - 1), "the slot of the change finds the IDs before it")
        checks.emit(carrier, nprb, host=unarmed)
        if run.block.slot.refs_valid:
            sc.require(found(turn - 1), "the slot after the change still finds the old IDs")
        else:
            sc.require(found_none(), "the slot after the change, its references not valid, finds no candidate")
            checks.emit(carrier, nprb)
            sc.require(found(turn) and run.block.tracker.state == rm.ARMED, "the next slot finds the new IDs and arms")
    checks.emit(carrier, nprb)
    sc.require(found(len(GAPS)), "the next slot finds the new IDs")
    checks.finish()


# SWITCH BACK FROM 60 KHZ
# CTRL keeps the override and flips override_mu, each commit applying at an early marker. A round is two
# 60 kHz slots and two 30 kHz slots, all four ending with the round's gap: the first 60 kHz slot decides the
# switch to 30 kHz, the second (odd n_s) gives the pulse, the first 30 kHz slot decides the switch back and the
# second gives its pulse. Each gap from 13 to 0 has a round. After the round at gap 0 a second one at gap 0
# decides the switch before an even n_s, so that the pulse waits one slot. The other gaps are left out of that
# case to keep the run short.
def run_back60(run):
    nprb30, nprb60 = 16, 24
    carrier = sc.Carrier(ns=0)
    block = run.block
    slot30 = 14 * (12 * nprb30 + sc.GAP30)
    sc.start(run, sc.regs(nprb30=nprb30, nprb60=nprb60, slot_set=0, slot_len=slot30))
    checks = EndedSlots(run)

    def commit_ctrl(value):
        def host(sym):
            if sym == 4:
                run.ahb.write(rm.REG_CTRL, value)
                run.ahb.commit()
                run.ahb.read(rm.REG_CTRL)
        return host

    def expect_pulse(mu):
        sc.require(block.nsb[-1] == (run.slot_markers - 1, mu), "pulse to mu %d at this slot's marker" % mu)

    def to_30(gap, wait):
        sc.require(carrier.mu == 1 and block.slot.mu == 0, "a 60 kHz slot comes next")
        if wait:
            checks.emit(carrier, nprb60, gap, host=commit_ctrl(0x1))
            sc.require(block.switch_pending is None, "no switch decided under override_mu 1")
        checks.emit(carrier, nprb60, gap)
        sc.require(block.switch_pending == 0, "the switch to 30 kHz is decided")
        if wait:
            checks.emit(carrier, nprb60, gap)
            sc.require(block.switch_log[-1][0] == "wait", "the pulse waits for an odd slot")
        checks.emit(carrier, nprb60, gap, host=commit_ctrl(0x3))
        expect_pulse(0)
        sc.require(block.slot.ns % 2 == 1, "the pulse comes at an odd slot")

    def to_60(gap, commit):
        sc.require(carrier.mu == 0, "a 30 kHz slot comes next")
        checks.emit(carrier, nprb30, gap)
        sc.require(block.slot.mu == 0 and block.slot.nprb == nprb30, "the slot has 30 kHz geometry")
        sc.require(block.switch_pending == 1, "the switch to 60 kHz is decided")
        checks.emit(carrier, nprb30, gap, host=commit_ctrl(0x1) if commit else None)
        expect_pulse(1)

    checks.emit(carrier, nprb30, host=commit_ctrl(0x3))
    to_60(None, True)
    for gap in GAPS:
        waits = gap == 0
        to_30(gap, False)
        to_60(gap, not waits)
        if waits:
            to_30(gap, True)
            to_60(gap, True)
    checks.emit(carrier, nprb60)
    sc.require(block.slot.mu == 1 and block.slot.nprb == nprb60, "the run ends at 60 kHz")
    checks.finish()


# RECORDS HELD AT AN EARLY MARKER
# rec_ready falls at symbol 12 of slot A. A and the slot B after it both end with the gap. A's first record is
# offered and waits through both markers, B's records wait behind it, and when slot C starts A's half is reused:
# A's offered record completes and its other five are dropped and counted (interface specification, section
# Statistics and records). rec_ready rises at symbol 3 of C and B's records follow. C is the next gap's A. The
# symbol gaps are 1,200 cycles, so that B's records are surely out before rec_ready falls again in C.
# The record windows and BANK0 and BANK1 are not read. The specification bounds the fold only with rec_ready
# high, so it gives no time at which a held slot's half becomes readable.
def run_backpressure(run):
    nprb = 16
    symbol_gap = 1200
    carrier = sc.Carrier(ns=0)
    block = run.block
    sc.start(run, sc.regs(nprb30=nprb, slot_set=0, slot_len=14 * (12 * nprb + symbol_gap)))
    checks = EndedSlots(run, status=("SLOT", "NUM_COUNTS", "DROPPED_RECORDS"), labels=lambda seq: (),
                        symbol_gap=symbol_gap)

    def hold(release):
        def host(sym):
            if sym == 3 and release:
                run.ready(0)
            if sym == 12:
                run.ready(2)
        return host

    def release(sym):
        if sym == 3:
            run.ready(0)

    checks.emit(carrier, nprb)
    for index, gap in enumerate(GAPS):
        dropped = block.counters["DROPPED_RECORDS"]
        checks.emit(carrier, nprb, gap, host=hold(index > 0))
        checks.emit(carrier, nprb, gap)
        sc.require(block.counters["DROPPED_RECORDS"] == dropped + (5 if index > 0 else 0),
                   "five records of the slot before dropped at this slot's start")
    checks.emit(carrier, nprb, host=release)
    sc.require(block.counters["DROPPED_RECORDS"] == 5 * len(GAPS), "five records dropped for every gap")
    checks.finish()


# LABEL OVERFLOW AT AN EARLY MARKER
# A checkerboard of 40 PRBs has 280 isolated cells a slot: labels 0 to 254, then 25 cells labeled 255. Every
# record of the slot carries the overflow flag, the record of label 255 comes last with those 25 cells, and
# OVERFLOW_CELLS and the bank's overflow flag follow (interface specification, sections Labeling and
# Statistics and records). The checkerboard's phase alternates, so that the last PRB before the early marker
# is an overflow cell in one slot and unoccupied in the next, and the marker's own element the other way round.
OVERFLOW_NPRB = 40


def checkerboard_users(nprb, index):
    cells = [(sym, p) for sym in range(14) for p in range(nprb) if (sym + p + index) % 2 == 0]
    return [sc.User.cells(cells, sc.NIDS[0])]


def overflow_records(run, slot):
    records = sc.slot_records(run, slot.seq)
    overflow = records.get(rm.LABEL9_OVF)
    cells = 14 * OVERFLOW_NPRB // 2 - rm.LABEL_OVF
    sc.require(len(records) == 256 and overflow is not None and (overflow[0] >> 3) & 0xFFF == cells,
               "slot %d gives 256 records, the last of label 255 with %d cells" % (slot.seq, cells))
    sc.require(all((beat0 >> 53) & 1 for beat0, _ in records.values()), "every record has the overflow flag")


def run_overflow(run):
    nprb = OVERFLOW_NPRB
    carrier = sc.Carrier(ns=0)
    block = run.block
    slot_len = 14 * (12 * nprb + sc.GAP30)
    sc.start(run, sc.regs(nprb30=nprb, slot_set=0, slot_len=slot_len))
    checks = EndedSlots(run, users=checkerboard_users, expect=overflow_records,
                        status=STATUS + ("OVERFLOW_CELLS", "FIND_ERRORS"), labels=lambda seq: (0, 1, 254, 255))
    checks.emit(carrier, nprb)
    for gap in GAPS:
        checks.emit(carrier, nprb, gap)
    checks.emit(carrier, nprb)
    cells = 14 * nprb // 2 - rm.LABEL_OVF
    sc.require(block.counters["OVERFLOW_CELLS"] == cells * (len(GAPS) + 2), "every slot overflows")
    sc.require(block.counters["FIND_ERRORS"] == 0, "no find error in a checkerboard")
    checks.finish()


# NPRB AND DMRS POSITIONS CHANGED AT AN EARLY MARKER
# Every slot commits the next configuration of a round of seven and ends with the gap, so that each change
# applies at an early marker (interface specification, section AHB-Lite slave). A round changes NPRB30 up and
# down, the DMRS positions alone, and both at once, and each gap from 13 to 0 has a round. The transmitter
# follows the new geometry and DMRS positions from the slot at which they apply. A slot whose DMRS positions
# changed at its marker correlates against references made with the old ones; the slot after it finds its
# users on the new DMRS symbols. Positions 1 and 13 put a DMRS symbol right before the early marker, with its
# last PRB occupied. With NUM_M 1, SLOT shows a DMRS change returning the tracker to UNARMED after the ended
# slot's count, and an NPRB change leaving it ARMED. Every ended bank is read over PRBs 0 to 28 of each symbol,
# past both geometries.
CONFIG_SMALL = 16
CONFIG_LARGE = 28
CONFIG_ROUND = ((CONFIG_SMALL, (2, 11)), (CONFIG_LARGE, (2, 11)), (CONFIG_LARGE, (3, 12)),
                (CONFIG_SMALL, (3, 12)), (CONFIG_LARGE, (1, 13)), (CONFIG_SMALL, (1, 13)),
                (CONFIG_LARGE, (1, 13)))
CONFIG_SYMBOL_GAP = 1600


# Inner and edge users sit inside both geometries, outer and far edge only inside the larger one. Only
# candidates 0 and 1 are used, which every release's N_CAND holds.
def config_users(nprb, index):
    inner = sc.User.rect(range(2, 8), range(1, 14), sc.NIDS[0])
    outer = sc.User.rect(range(18, 25), range(1, 14), sc.NIDS[1])
    edges = [(13, p) for p in (CONFIG_SMALL - 2, CONFIG_SMALL - 1, CONFIG_LARGE - 2, CONFIG_LARGE - 1)]
    return [inner, outer, sc.User.cells(edges, sc.NIDS[1])]


def config_records(run, slot):
    records = sc.slot_records(run, slot.seq)
    users = sum(1 for beat0, _ in records.values() if beat0 >> 62 == rm.KIND_USER)
    regions = 2 if slot.nprb == CONFIG_SMALL else 4
    sc.require(len(records) == regions and users == regions, "slot %d gives %d USER records, got %d of %d"
               % (slot.seq, regions, users, len(records)))


def run_config(run):
    carrier = sc.Carrier(ns=0, dmrs=CONFIG_ROUND[0][1])
    block = run.block
    slot_len = 14 * (12 * CONFIG_LARGE + CONFIG_SYMBOL_GAP)
    sc.start(run, sc.regs(nprb30=CONFIG_SMALL, dmrs=CONFIG_ROUND[0][1], num_m=1, slot_set=0, slot_len=slot_len))
    checks = EndedSlots(run, users=config_users, expect=config_records, full_grid=True,
                        symbol_gap=CONFIG_SYMBOL_GAP, grid_width=CONFIG_LARGE + 1)

    # commit of the next configuration, and the tracker after the change that applied at this marker
    def host(config, following, before):
        def action(sym):
            if sym == 0:
                previous, state = before
                if previous[1] != config[1]:
                    sc.require(state == rm.ARMED, "the tracker is armed before the DMRS change")
                    sc.require(block.tracker.state == rm.UNARMED, "the DMRS change returns the tracker to UNARMED")
                else:
                    sc.require(block.tracker.state == state, "an NPRB change leaves the tracker as it was")
            if sym == 4 and following is not None:
                nprb, dmrs = following
                run.ahb.write(rm.REG_NPRB, nprb | (135 << 16))
                run.ahb.write(rm.REG_DMRS, dmrs[0] | (dmrs[1] << 8))
                run.ahb.commit()
                run.ahb.read(rm.REG_NPRB)
                run.ahb.read(rm.REG_DMRS)
        return action

    # symbols and candidates of the occupied cells that pass
    def found(first_tag):
        passed = [entry for entry in block.tags[first_tag:]
                  if entry[0] == "T" and entry[3] and entry[4] != rm.CAND_NONE]
        return {entry[1] for entry in passed}, [entry[4] for entry in passed]

    def emit(config, gap, action):
        first_tag = len(block.tags)
        checks.emit(carrier, config[0], gap, host=action)
        slot = block.slot
        sc.require(slot.nprb == config[0] and (slot.cfg.dmrs0, slot.cfg.dmrs1) == config[1],
                   "slot %d has NPRB %d and DMRS %s" % (slot.seq, config[0], config[1]))
        return first_tag

    # A slot whose DMRS positions are those of the slot before finds its users on its own DMRS symbols. With
    # six reference points a PRB, another candidate's sequence can match a user's up to a phase, so one or two
    # cells may pass with that candidate.
    def expect_found(first_tag, config):
        nprb, dmrs = config
        cands = {0} | ({1} if nprb == CONFIG_LARGE or 13 in dmrs else set())
        symbols, passed = found(first_tag)
        others = [cand for cand in passed if cand not in cands]
        sc.require(symbols == set(dmrs) and cands <= set(passed) and len(others) <= 2,
                   "slot %d finds candidates %s on symbols %s, got %s on %s"
                   % (block.slot.seq, sorted(cands), dmrs, sorted(set(passed)), sorted(symbols)))

    checks.emit(carrier, CONFIG_SMALL)
    config = CONFIG_ROUND[0]
    expect_found(emit(config, None, None), config)
    before = (config, block.tracker.state)
    moves = 0
    for gap in GAPS:
        for step, config in enumerate(CONFIG_ROUND):
            following = CONFIG_ROUND[(step + 1) % len(CONFIG_ROUND)]
            first_tag = emit(config, gap, host(config, following, before))
            if before[0][1] == config[1]:
                expect_found(first_tag, config)
            moves += before[0][1] != config[1]
            before = (config, block.tracker.state)
            carrier.dmrs = following[1]
    config = CONFIG_ROUND[0]
    emit(config, None, host(config, None, before))
    checks.emit(carrier, CONFIG_SMALL)
    sc.require(moves == 3 * len(GAPS) - 1, "three DMRS moves a round")
    sc.require(not block.switch_log, "no switch decided")
    sc.require(block.counters["MARKER_ERRORS"] == 0, "no marker error")
    checks.finish()


# VECTORS
RUNS = {
    NAME: (run_early_slot_marker, 71),
    NAME + "_users": (run_users, 72),
    NAME + "_grid30": (run_grid30, 73),
    NAME + "_grid60": (run_grid60, 74),
    NAME + "_release13": (released_at(13), 75),
    NAME + "_release12": (released_at(12), 76),
    NAME + "_release0": (released_at(0), 77),
    NAME + "_ids": (run_ids, 78),
    NAME + "_back60": (run_back60, 79),
    NAME + "_backpressure": (run_backpressure, 80),
    NAME + "_overflow": (run_overflow, 81),
    NAME + "_config": (run_config, 82),
}
for name, (scenario, seed) in RUNS.items():
    sc.RUNS[name] = scenario
    sc.SEEDS[name] = seed
status = gen_vectors.main([sys.argv[0], vector_dir] + list(RUNS))
if status:
    sys.exit(status)

# READS WITH ONE ANSWER
# The model marks a read that may also see ERROR or reset (mode 1 or 2) only when it writes the vectors, and
# such a read would let a bank that is not yet readable pass.
for name in RUNS:
    with open(os.path.join(vector_dir, name, "ahb.txt")) as handle:
        loose = [number for number, line in enumerate(handle, 1) if line.startswith("R ") and line.split()[4] != "0"]
    if loose:
        print("early_slot_marker: %s has %d reads without one answer, first at ahb.txt line %d"
              % (name, len(loose), loose[0]), file=sys.stderr)
        sys.exit(1)
