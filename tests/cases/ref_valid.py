import os
import sys

# MODEL OF ONE RELEASE
if len(sys.argv) < 3:
    print("usage: ref_valid.py MODEL_DIR VECTOR_DIR [RUN ...]", file=sys.stderr)
    sys.exit(2)
model_dir, vector_dir = sys.argv[1], sys.argv[2]
if not os.path.isfile(os.path.join(model_dir, "scenarios.py")):
    print("ref_valid: no scenarios.py in %s" % model_dir, file=sys.stderr)
    sys.exit(2)
sys.path.insert(0, os.path.abspath(model_dir))

import gen_vectors  # noqa: E402
import rgm_model as rm  # noqa: E402
import scenarios as sc  # noqa: E402

NAME = "ref_valid"
NPRB = 16
GAPS = range(13, -1, -1)
SLOT_LEN = 14 * (12 * NPRB + sc.GAP30)
# a slot timer of this length counts a missed marker 15,000 cycles after the marker, inside a slot of 16 PRBs
MISSED_SLOT_LEN = 10000
# a grid bank is readable once its slot has ended, a record half once its records have surely left
GRID_AFTER = 320
READ_AFTER = rm.REC_LIMIT + 64
# the slot before a short one waits this long after symbol 13, so that its records have left when its half
# comes back early
RECORDS_OUT = rm.REC_LIMIT + 108
SHORT_SYMBOLS = 3
SHORT_GAP = 100


# SLOTS
# Two users on candidate IDs NIDS[0] and NIDS[1], both on every DMRS symbol; the second one holds the last PRB
# of symbol 13, the element just before an early marker.
def users():
    return [sc.User.rect(range(2, 8), range(1, 14), sc.NIDS[0]),
            sc.User.rect(range(10, NPRB), range(14), sc.NIDS[1])]


def tracker_state(block):
    tracker = block.tracker
    return (tracker.state, tracker.matched_run, tracker.collapsed_run, tracker.mean, tracker.timeout)


class Slots:
    """Slots of NPRB PRBs with SLOT and NUM_COUNTS read in each. The bank and the record window of a slot
    marked full are read in the slot after it: every written cell, both bank words and every used label."""

    def __init__(self, run, carrier):
        self.run = run
        self.carrier = carrier
        self.reads = sc.Reads(run)
        self.ended = None
        self.gap = None

    def where(self, seq):
        meta = self.run.block.slot_meta.get(seq, {})
        return "slot %d (n_s %s, gap %s, cycle %d)" % (seq, meta.get("ns", "?"), self.gap, self.run.t)

    def require(self, condition, seq, message):
        sc.require(condition, "%s: %s" % (self.where(seq), message))

    def emit(self, full=False, gap=None, host=None, symbols=14, cycles=None, tail=0):
        run = self.run
        block = run.block
        if cycles is None:
            cycles = sc.short_cycles(NPRB, sc.GAP30)
        cycles = list(cycles)
        if gap is not None:
            cycles[13] = 12 * NPRB + gap
        cycles[symbols - 1] += tail
        self.gap = gap
        deadline = run.t + sum(cycles[:symbols - 1]) + 12 * NPRB
        ended = self.ended
        self.ended = None
        queued = {"grid": False, "records": False}
        first_tag = len(block.tags)
        start = {}

        def action(sym, marker):
            run.ahb.wait(marker)
            if sym == 0:
                start["tracker"] = tracker_state(block)
            if sym == 1:
                sc.read_status(run, "SLOT", "NUM_COUNTS")
            if ended is not None:
                seq, bank, end = ended
                at = run.markers[marker]
                if not queued["grid"] and at >= end + GRID_AFTER:
                    queued["grid"] = True
                    self.reads.grid(bank, [c for s in range(14) for c in sc.row_cells(s, range(NPRB))])
                if not queued["records"] and at >= end + READ_AFTER:
                    queued["records"] = True
                    sc.read_status(run, "BANK0", "BANK1")
                    for label in sorted(sc.slot_records(run, seq)):
                        self.reads.record(bank, label & 0xFF)
            if host is not None:
                host(sym)
            self.reads.drain(deadline)

        sc.emit_slot(run, self.carrier, NPRB, users(), cycles=cycles, on_symbol=action, symbols=symbols)
        slot = block.slot
        self.require(not self.reads.items and (ended is None or (queued["grid"] and queued["records"])),
                     slot.seq, "the slot before read in this slot")
        if full and not slot.open:
            self.ended = (slot.seq, slot.par, block.slot_meta[slot.seq]["end"])
        return slot.seq, first_tag, start.get("tracker")

    def finish(self):
        run = self.run
        run.idle(rm.REC_LIMIT + 200)
        tail = run.marker()
        run.ahb.wait(tail)
        sc.read_status(run, "SLOT", "NUM_COUNTS")
        self.reads.flush()


# OUTCOMES
# interface specification, section Per-PRB computation, References valid
def cells_of(block, seq):
    grid = block.grids[seq]
    return [grid[s * rm.GRID_STRIDE + p] for s in range(14) for p in range(NPRB)]


def expect_not_valid(slots, seq, first_tag, tracker):
    block = slots.run.block
    cells = cells_of(block, seq)
    slots.require(all(not (cell >> 1) & 1 for cell in cells), seq, "bit 1 of every cell is 0")
    slots.require(all((cell >> 28) & 7 == rm.CAND_NONE for cell in cells), seq, "every cell has cand 7")
    tags = [entry for entry in block.tags[first_tag:] if entry[0] == "T"]
    slots.require(len(tags) == 14 * NPRB and all(entry[4] == rm.CAND_NONE for entry in tags), seq,
                  "every tag has cand 7")
    users = [(beat0, beat1) for beat0, beat1 in sc.slot_records(slots.run, seq).values()
             if beat0 >> 62 == rm.KIND_USER]
    slots.require(len(users) == 2 and all((beat0 >> 15) & 7 == rm.CAND_NONE and (beat1 >> 34) & 0x3FF == 0
                                          for beat0, beat1 in users), seq,
                  "both USER records have vote_cand 7 and vote_count 0")
    occupied = block.slot_meta[seq]["occupied_dmrs"]
    slots.require(occupied > 0 and block.num_counts == (occupied, 0), seq, "NUM_COUNTS shows O and A = 0")
    slots.require(tracker_state(block) == tracker, seq,
                  "the tracker is not counted: %s before the slot's count, %s after" % (tracker, tracker_state(block)))


def expect_valid(slots, seq, first_tag):
    block = slots.run.block
    cells = cells_of(block, seq)
    slots.require(all((cell >> 1) & 1 for cell in cells), seq, "bit 1 of every cell is 1")
    nids = block.slot.cfg.nids
    found = {entry[4] for entry in block.tags[first_tag:] if entry[0] == "T" and entry[3]}
    wanted = {nids.index(sc.NIDS[0]), nids.index(sc.NIDS[1])}
    slots.require(block.slot.seq == seq and wanted <= found, seq,
                  "both users found: candidates %s, found %s" % (sorted(wanted), sorted(found - {rm.CAND_NONE})))


# commit of the given registers at symbol 4's marker, each read back
def commit_values(run, values):
    def host(sym):
        if sym == 4 and values:
            for addr, value in values.items():
                run.ahb.write(addr, value)
            run.ahb.commit()
            for addr in values:
                run.ahb.read(addr, 0x3F if addr == rm.REG_SLOT_SET else 0xFFFFFFFF)
    return host


# EVENTS
# Each round has four slots: P1 (CTRL.override set, which returns the tracker to UNARMED), P2 (counted), E (the
# event applies at its marker) and V. P2 commits the event, so that it applies at E's marker; V commits the
# override of the next round, and in the first round the first slot after the reset stands in for P1. In an early run every slot of a round ends with the round's gap, 13 down to 0
# idle cycles, so that both E's marker and V's come early. E's references are not valid and V's are valid
# again. NUM_M is 2 for a SLOT_SET load and a missed marker, so that E counted would break or complete P2's run
# of matched slots, and 1 for an ID or DMRS change, whose clear returns the tracker to UNARMED at E's marker,
# so that E counted would arm it. V then arms it in either case, which SLOT shows in the slot after V.
def event_run(event, gaps):
    def run_event(run):
        carrier = sc.Carrier(ns=0)
        block = run.block
        num_m = 2 if event in ("load", "missed") else 1
        early_missed = event == "missed" and gaps[0] is not None
        sc.start(run, sc.regs(nprb30=NPRB, num_m=num_m, slot_set=0, slot_len=SLOT_LEN))
        slots = Slots(run, carrier)
        nids = list(sc.NIDS)
        dmrs = (2, 11)

        def commit(values):
            return commit_values(run, values)

        first = True
        for index, gap in enumerate(gaps):
            # P1
            values = {rm.REG_CTRL: 0x0}
            if early_missed:
                values[rm.REG_SLOT_LEN] = MISSED_SLOT_LEN
            slots.emit(gap=gap, host=commit({} if first and not early_missed else values))
            first = False

            # P2
            values = {}
            if event == "load":
                loaded = (carrier.ns + 1) % 20 if index % 2 == 0 else (carrier.ns + 7) % 20
                values[rm.REG_SLOT_SET] = 0x100 | loaded
            elif event == "missed" and early_missed:
                values[rm.REG_SLOT_LEN] = SLOT_LEN
            elif event == "ids":
                nids = nids[1:] + nids[:1]
                for c in range(rm.N_CAND):
                    values[rm.REG_NID0 + 4 * c] = nids[c]
            elif event == "dmrs":
                dmrs = (3, 12) if dmrs == (2, 11) else (2, 11)
                values[rm.REG_DMRS] = dmrs[0] | (dmrs[1] << 8)
            before, _, _ = slots.emit(gap=gap, host=commit(values))
            if num_m == 2:
                counted = (block.tracker.state, block.tracker.matched_run) == (rm.UNARMED, 1)
            else:
                counted = block.tracker.state == rm.ARMED
            slots.require(counted, before, "P2 counted as matched: tracker %s" % (tracker_state(block),))
            if event == "load":
                carrier.ns = loaded
            elif event == "missed":
                if not early_missed:
                    # no slot comes for one slot length: the timer counts the missed marker in the gap
                    run.idle(SLOT_LEN)
                carrier.ns = (carrier.ns + 1) % 20
            elif event == "dmrs":
                carrier.dmrs = dmrs

            # E
            seq, first_tag, tracker = slots.emit(full=True, gap=gap)
            meta = block.slot_meta
            if event == "load":
                slots.require(meta[seq]["ns"] == loaded, seq, "SLOT_SET load to %d applied" % loaded)
            elif event == "missed":
                slots.require(meta[seq]["ns"] == (meta[before]["ns"] + 2) % 20, seq, "a missed marker counted")
            elif event == "ids":
                slots.require(list(block.slot.cfg.nids) == nids and tracker[0] == rm.UNARMED, seq,
                              "new candidate IDs applied, the tracker returned to UNARMED")
            else:
                cfg = block.slot.cfg
                slots.require((cfg.dmrs0, cfg.dmrs1) == dmrs and tracker[0] == rm.UNARMED, seq,
                              "new DMRS positions applied, the tracker returned to UNARMED")
            expect_not_valid(slots, seq, first_tag, tracker)

            # V
            last = index == len(gaps) - 1
            seq, first_tag, _ = slots.emit(full=True, gap=gap, host=commit({} if last else {rm.REG_CTRL: 0x1}))
            expect_valid(slots, seq, first_tag)
            slots.require(block.tracker.state == rm.ARMED, seq, "V arms the tracker")
        slots.emit()
        slots.finish()
        run.end()
    return run_event


# FIRST SLOT AFTER A RESET
# An event of the first slot after a reset makes the second slot's references not valid too (design review
# DR-52): a missed marker counted in the first slot, or a commit written in it that applies at the second
# marker. Each case runs twice, after the run's first reset with the contract's gap and after a second reset of
# both domains with no idle cycle before the second marker.
def reset_run(case):
    def run_reset(run):
        carrier = sc.Carrier(ns=0)
        block = run.block
        for phase, gap in enumerate((None, 0)):
            carrier.ns = 0
            carrier.dmrs = (2, 11)
            slot_len = MISSED_SLOT_LEN if case == "missed" else SLOT_LEN
            sc.start(run, sc.regs(nprb30=NPRB, num_m=2, slot_set=0, slot_len=slot_len))
            slots = Slots(run, carrier)
            if case == "missed":
                values = {rm.REG_SLOT_LEN: SLOT_LEN}
            elif phase == 0:
                values = {rm.REG_SLOT_SET: 0x100 | 1}
            else:
                values = {rm.REG_NID0 + 4 * c: sc.NIDS[(c + 1) % rm.N_CAND] for c in range(rm.N_CAND)}

            def host(sym, values=values):
                if sym == 4:
                    for addr, value in values.items():
                        run.ahb.write(addr, value)
                    run.ahb.commit()

            seq, first_tag, tracker = slots.emit(full=True, gap=gap, host=host)
            expect_not_valid(slots, seq, first_tag, tracker)
            if case == "missed":
                carrier.ns = (carrier.ns + 1) % 20
            seq, first_tag, tracker = slots.emit(full=True)
            expect_not_valid(slots, seq, first_tag, tracker)
            if case == "missed":
                slots.require(block.slot_meta[seq]["ns"] == 2, seq, "a missed marker counted in the first slot")
            seq, first_tag, _ = slots.emit(full=True)
            expect_valid(slots, seq, first_tag)
            slots.require((block.tracker.state, block.tracker.matched_run) == (rm.UNARMED, 1), seq,
                          "the third slot is the first counted")
            slots.emit()
            slots.require(block.tracker.state == rm.ARMED, seq, "the fourth slot arms the tracker")
            slots.emit()
            slots.finish()
            # the next reset waits for the last read
            run.idle(int(run.ahb.hi + gen_vectors.READ_MAX) + 1000 - run.t)
        run.end()
    return run_reset


# SHORT SLOT
# With NUM_M 4, two matched slots, a slot of three symbols that lasts under 1,024 cycles and ends with a marker
# error, the slot after it, whose references are not valid, and two more matched slots (design review DR-53).
# Neither of the middle two is counted, so the last two arm the tracker, which SLOT shows in the slot after them.
def run_short_slot(run):
    carrier = sc.Carrier(ns=0)
    block = run.block
    sc.start(run, sc.regs(nprb30=NPRB, num_m=4, slot_set=0, slot_len=SLOT_LEN))
    slots = Slots(run, carrier)
    slots.emit()
    slots.emit()
    seq, _, _ = slots.emit(tail=RECORDS_OUT)
    slots.require((block.tracker.state, block.tracker.matched_run) == (rm.UNARMED, 2), seq, "two matched slots")
    short, _, _ = slots.emit(symbols=SHORT_SYMBOLS, cycles=[12 * NPRB + SHORT_GAP] * 14)
    seq, first_tag, tracker = slots.emit(full=True)
    slots.require(block.slot_meta[short]["end"] - block.slot_meta[short]["start"] < rm.REF_MIN_SLOT
                  and block.slot_meta[short]["error"], short, "a short slot with its error flag")
    expect_not_valid(slots, seq, first_tag, tracker)
    seq, first_tag, _ = slots.emit(full=True)
    expect_valid(slots, seq, first_tag)
    slots.emit()
    slots.require(block.tracker.state == rm.ARMED, seq, "two more matched slots arm the tracker")
    slots.emit()
    slots.finish()
    run.end()


# EVENTS THAT MEET
# A SLOT_SET load and an ID change at one marker, a DMRS change at the next one, then a missed marker counted in
# a slot whose successor's marker also applies a load, that marker with no idle cycle. Each of the three slots
# with events is the only one not valid for them, and the slot after the last of each group is valid again.
def run_meet(run):
    carrier = sc.Carrier(ns=0)
    block = run.block
    sc.start(run, sc.regs(nprb30=NPRB, num_m=2, slot_set=0, slot_len=SLOT_LEN))
    slots = Slots(run, carrier)
    slots.emit()
    nids = list(sc.NIDS[1:] + sc.NIDS[:1])
    values = {rm.REG_SLOT_SET: 0x100 | 9}
    values.update({rm.REG_NID0 + 4 * c: nids[c] for c in range(rm.N_CAND)})
    slots.emit(host=commit_values(run, values))
    carrier.ns = 9
    seq, first_tag, tracker = slots.emit(full=True, host=commit_values(run, {rm.REG_DMRS: 3 | (12 << 8)}))
    slots.require(block.slot_meta[seq]["ns"] == 9 and list(block.slot.cfg.nids) == nids, seq,
                  "load and ID change at one marker")
    expect_not_valid(slots, seq, first_tag, tracker)
    carrier.dmrs = (3, 12)
    seq, first_tag, tracker = slots.emit(full=True)
    expect_not_valid(slots, seq, first_tag, tracker)
    seq, first_tag, _ = slots.emit(full=True, host=commit_values(run, {rm.REG_SLOT_LEN: MISSED_SLOT_LEN}))
    expect_valid(slots, seq, first_tag)
    load = commit_values(run, {rm.REG_SLOT_SET: 0x100 | 2, rm.REG_SLOT_LEN: SLOT_LEN})
    counted = {}

    # the timer's count comes 15,000 cycles into the slot, between the markers of symbols 11 and 12
    def load_after_count(sym):
        load(sym)
        if sym == 12:
            counted["ns"] = block.ns
            sc.read_status(run, "SLOT")

    before, _, _ = slots.emit(gap=0, host=load_after_count)
    carrier.ns = 2
    seq, first_tag, tracker = slots.emit(full=True)
    slots.require(counted["ns"] == (block.slot_meta[before]["ns"] + 1) % 20 and block.slot_meta[seq]["ns"] == 2,
                  seq, "a missed marker counted in the slot before and a load at this marker")
    expect_not_valid(slots, seq, first_tag, tracker)
    seq, first_tag, _ = slots.emit(full=True)
    expect_valid(slots, seq, first_tag)
    slots.emit()
    slots.finish()
    run.end()


# VECTORS
REGULAR = (None, None)
RUNS = {
    NAME + "_load": (event_run("load", REGULAR), 101),
    NAME + "_load_early": (event_run("load", list(GAPS)), 102),
    NAME + "_missed": (event_run("missed", REGULAR), 103),
    NAME + "_missed_early": (event_run("missed", list(GAPS)), 104),
    NAME + "_ids": (event_run("ids", REGULAR), 105),
    NAME + "_ids_early": (event_run("ids", list(GAPS)), 106),
    NAME + "_dmrs": (event_run("dmrs", REGULAR), 107),
    NAME + "_dmrs_early": (event_run("dmrs", list(GAPS)), 108),
    NAME + "_reset_missed": (reset_run("missed"), 109),
    NAME + "_reset_commit": (reset_run("commit"), 110),
    NAME + "_short_slot": (run_short_slot, 111),
    NAME + "_meet": (run_meet, 112),
}
for name, (scenario, seed) in RUNS.items():
    sc.RUNS[name] = scenario
    sc.SEEDS[name] = seed

names = sys.argv[3:] or list(RUNS)
unknown = [name for name in names if name not in RUNS]
if unknown:
    print("ref_valid: unknown runs %s" % " ".join(unknown), file=sys.stderr)
    sys.exit(2)

# Each run on its own, so that a miss in one leaves the others to run
failed = []
for name in names:
    try:
        status = gen_vectors.main([sys.argv[0], vector_dir, name])
    except rm.ModelError as error:
        print("ref_valid: %s FAIL in the model: %s" % (name, error))
        failed.append(name)
        continue
    if status:
        print("ref_valid: %s FAIL: vectors not written (status %d)" % (name, status))
        failed.append(name)
        continue

    # READS WITH ONE ANSWER
    # a read that may also see ERROR or reset would let a bank that is not yet readable pass
    with open(os.path.join(vector_dir, name, "ahb.txt")) as handle:
        loose = [number for number, line in enumerate(handle, 1) if line.startswith("R ") and line.split()[4] != "0"]
    if loose:
        print("ref_valid: %s FAIL: %d reads without one answer, first at ahb.txt line %d" % (name, len(loose), loose[0]))
        failed.append(name)
        continue
    print("ref_valid: %s model PASS" % name)

print("ref_valid: %d passed, %d failed" % (len(names) - len(failed), len(failed)))
if failed:
    sys.exit(1)
