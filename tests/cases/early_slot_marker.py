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
class EndedSlots:
    """Reads of each ended slot's status, last cells and record window, made in the next slot."""

    def __init__(self, run):
        self.run = run
        self.reads = sc.Reads(run)
        self.waiting = None
        self.seqs = []

    def slot_ended(self, nprb):
        block = self.run.block
        slot = block.slot
        records = sc.slot_records(self.run, slot.seq)
        maps = sum(1 for beat0, _ in records.values() if beat0 >> 62 == rm.KIND_MAP)
        sc.require(len(records) == 6 and maps == 2, "slot %d gives four USER and two MAP records, got %d and %d"
                   % (slot.seq, len(records), maps))
        self.waiting = (slot.seq, slot.par, block.slot_meta[slot.seq]["end"], nprb)
        self.seqs.append(slot.seq)

    def queue(self):
        seq, bank, _, nprb = self.waiting
        self.waiting = None
        sc.read_status(self.run, "SLOT", "BANK0", "BANK1", "NUM_COUNTS")
        self.reads.grid(bank, sc.row_cells(0, range(3)) + sc.row_cells(13, range(nprb - 7, nprb)))
        for label in sorted(sc.slot_records(self.run, seq)):
            self.reads.record(bank, label & 0xFF)

    def on_symbol(self, deadline, host):
        def action(sym, marker):
            self.run.ahb.wait(marker)
            if host is not None:
                host(sym)
            if self.waiting is not None and self.run.markers[marker] >= self.waiting[2] + READ_AFTER:
                self.queue()
            self.reads.drain(deadline)
        return action

    def emit(self, carrier, nprb, gap=None, full=False, host=None):
        """One slot, its last symbol followed by gap idle cycles before the next marker when gap is given;
        host(sym) adds AHB transfers at each symbol's marker."""
        if full:
            cycles = sc.full_rate_cycles(carrier)
        else:
            cycles = sc.short_cycles(nprb, sc.GAP60 if carrier.mu else sc.GAP30)
        if gap is not None:
            cycles[13] = 12 * nprb + gap
        index = len(self.seqs)
        deadline = self.run.t + sum(cycles[:13]) + 12 * nprb
        sc.emit_slot(self.run, carrier, nprb, slot_users(nprb, index), cycles=cycles,
                     on_symbol=self.on_symbol(deadline, host))
        sc.require(not self.reads.items, "reads of slot %d done before its bank fills again" % (index - 1))
        sc.require(self.waiting is None or index == 0, "slot %d read in the slot after it" % (index - 1))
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
# After the switch CTRL releases the override, and the commit applies at an early marker. With 13 idle cycles
# the ended slot is counted under its own configuration, which holds the override; with 12 or fewer the
# released configuration decides that it is counted (interface specification, section Numerology and slot
# numbering). The tracker state in SLOT, read in every slot, shows which.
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


# VECTORS
RUNS = {
    NAME: (run_early_slot_marker, 71),
    NAME + "_users": (run_users, 72),
    NAME + "_grid30": (run_grid30, 73),
    NAME + "_grid60": (run_grid60, 74),
    NAME + "_release13": (released_at(13), 75),
    NAME + "_release12": (released_at(12), 76),
    NAME + "_release0": (released_at(0), 77),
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
