import os
import sys

# MODEL OF ONE RELEASE
if len(sys.argv) != 3:
    print("usage: record_window.py MODEL_DIR VECTOR_DIR", file=sys.stderr)
    sys.exit(2)
model_dir, vector_dir = sys.argv[1], sys.argv[2]
if not os.path.isfile(os.path.join(model_dir, "scenarios.py")):
    print("record_window: no scenarios.py in %s" % model_dir, file=sys.stderr)
    sys.exit(2)
sys.path.insert(0, os.path.abspath(model_dir))

import gen_vectors  # noqa: E402
import rgm_model as rm  # noqa: E402
import scenarios as sc  # noqa: E402

NAME = "record_window"
SEED = 91
NPRB = 40
# slot B's gap holds a read past the 8,192 cycles in which a fold that does not wait surely ends; slot E's
# holds rec_ready's rise and, after both bounds, a read of E's half
GAP_B = rm.REC_LIMIT + 2000
RISE_E = 1000
GAP_E = RISE_E + 2 * rm.REC_LIMIT + 2000
SLOT_LEN = 30000
# a read just before a slot marker starts this many cycles ahead of it, one just after a marker 16 cycles
# after it, each past the model's window for the change
LEAD = 150
AFTER = 16
# beat 0, bits 63:32: kind, n_s, mu, flags, label and prb_first
HIGH_WORD = (1,)
ALL_WORDS = (0, 1, 2, 3)
UNUSED = 9

DATA = "data"
ERROR = "ERROR"
EITHER = "either"


# USERS
# Six records (four USER, two MAP) in a slot of 40 PRBs, or a checkerboard of 280 isolated cells: labels 0 to
# 254, 25 cells on label 255, 256 records
def six_users(index):
    shift = index % 4
    corner = sc.User.rect(range(0, 2), [0], sc.NIDS[1])
    block = sc.User.rect(range(2 + shift, 6 + shift), range(1, 13), sc.NIDS[0])
    middle = [(sym, p) for sym in range(2, 6) for p in (11, 14)] + [(5, p) for p in (12, 13)]
    left, right = NPRB - 6, NPRB - 1
    late = [(sym, left) for sym in range(6, 13)] + [(sym, right) for sym in range(8, 13)]
    late += [(13, p) for p in range(left, right + 1)]
    return [corner, block, sc.User.cells(middle, sc.NIDS[1]), sc.User.cells(late, sc.NIDS[0])]


def checkerboard():
    cells = [(sym, p) for sym in range(14) for p in range(NPRB) if (sym + p) % 2 == 0]
    return [sc.User.cells(cells, sc.NIDS[0])]


# READS WITH THEIR INTENDED ANSWER
class Windows:
    """Record-window and BANK reads, each with the answer that the phase gives: ERROR, the record of a named
    slot, or either of them. check() compares every intent with the vectors that the model wrote."""

    def __init__(self, run):
        self.run = run
        self.intents = []

    def record(self, half, label, answer, seq=None, words=HIGH_WORD):
        for word in words:
            addr = 0x2000 | (half << 12) | (label << 4) | (word << 2)
            self.intents.append((self.run.ahb.counts["R"], addr, answer, seq, label, word))
            self.run.ahb.read(addr)

    def records(self, half, labels, seq):
        for label in labels:
            self.record(half, label, DATA, seq, ALL_WORDS)
        self.record(half, UNUSED, DATA, seq, ALL_WORDS)

    def bank(self, half, seq, readable):
        addr = sc.status_addr("BANK%d" % half)
        self.intents.append((self.run.ahb.counts["R"], addr, "bank", seq, readable, None))
        self.run.ahb.read(addr)

    def check(self, path):
        with open(path) as handle:
            reads = [line.split() for line in handle if line.startswith("R ")]
        block = self.run.block
        failures = []
        for index, addr, answer, seq, label, word in self.intents:
            _, line_addr, value, _, mode = reads[index]
            value = int(value, 16)
            where = "read %d of %04x" % (index, addr)
            if int(line_addr, 16) != addr:
                failures.append("%s: vectors have %s" % (where, line_addr))
            elif answer == "bank":
                meta = block.slot_meta[seq]
                if mode != "0" or value & 0x3F != meta["ns"] or (value >> 8) & 1 != label:
                    failures.append("%s: BANK of slot %d with records readable %d, model gives %08x mode %s"
                                    % (where, seq, label, value, mode))
            elif answer == ERROR:
                if mode != "1":
                    failures.append("%s: ERROR due, model gives %08x mode %s" % (where, value, mode))
            else:
                due = (block.record_window(seq, label)[word >> 1] >> (32 * (word & 1))) & 0xFFFFFFFF
                modes = ("0",) if answer == DATA else ("0", "1", "2")
                if mode not in modes or (mode != "1" and value != due):
                    failures.append("%s: %s of slot %d (%08x) due, model gives %08x mode %s"
                                    % (where, answer, seq, due, value, mode))
        return failures


# SLOTS
class Slots:
    """Slots of NPRB PRBs with reads at chosen points: actions[sym] at each symbol's stream marker, after() 16
    cycles after the slot marker, and marks [(lead, action), ...] in the gap after symbol 13, lead cycles ahead
    of the next slot marker."""

    def __init__(self, run):
        self.run = run
        self.carrier = sc.Carrier(ns=0)

    def slot(self, users, actions=None, after=None, gap=0, marks=()):
        run = self.run
        cycles = sc.short_cycles(NPRB, sc.GAP30)
        cycles[13] += gap
        last_gap = cycles[13] - 12 * NPRB
        # the marks' idle cycles come out of the gap that emit_slot adds after symbol 13's marker
        if marks:
            cycles[13] -= last_gap - marks[-1][0] - sc.MARK_AT
        actions = actions or {}

        def on_symbol(sym, marker):
            run.ahb.wait(marker)
            if sym in actions:
                actions[sym]()
            if sym == 13:
                at = sc.MARK_AT
                for lead, action in marks:
                    run.idle(last_gap - lead - at)
                    at = last_gap - lead
                    run.ahb.wait(run.marker())
                    action()

        def just_after():
            run.ahb.wait(run.marker())
            after()

        interrupt = None if after is None else (0, AFTER, just_after)
        sc.emit_slot(run, self.carrier, NPRB, users, cycles=cycles, on_symbol=on_symbol, interrupt=interrupt)
        return run.block.seq


# RECORD WINDOW WHILE RECORDS WAIT
# Slots 1 to 9 alternate between halves 0 and 1. rec_ready falls at symbol 12 of slot A (3). A folds as usual
# and its first record is offered and waits. B (4, checkerboard) ends while A's other five records wait, so its
# fold waits: B's half answers ERROR through a gap of 10,192 cycles, past the 8,192 in which a fold that does
# not wait surely ends. C's marker (5) reuses A's half: A's offered record completes, its other five are
# dropped, and B's fold starts. rec_ready rises at symbol 6 of C, well after B's half is surely readable, and
# B's 256 records leave over some 1,500 cycles while its half is read (measured in a probe of this run). The
# second case has the other event: rec_ready falls at symbol 12 of D (6), E (7) ends and waits, rec_ready rises
# 1,000 cycles after E's end and D's last records leave before F's marker; E's fold then starts.
def run_record_window(run):
    sc.start(run, sc.regs(nprb30=NPRB, slot_set=0, slot_len=SLOT_LEN))
    windows = Windows(run)
    slots = Slots(run)
    h0, h1 = 0, 1

    # warm-up, then slot A
    slots.slot(six_users(0))
    s1 = slots.slot(six_users(1), marks=[(LEAD, lambda: windows.record(h0, 0, DATA, 1))])
    a = s1 + 1
    b, c, d, e, f = a + 1, a + 2, a + 3, a + 4, a + 5

    def a_middle():
        windows.record(h0, 0, ERROR)
        windows.bank(h0, a, 0)

    slots.slot(six_users(2), after=lambda: windows.record(h0, 0, ERROR),
               actions={6: a_middle, 12: lambda: run.ready(2), 13: lambda: windows.record(h0, 0, EITHER, a)},
               marks=[(LEAD, lambda: windows.record(h1, 0, DATA, s1))])

    # slot B: its fold waits behind A's records
    def a_waiting():
        windows.records(h0, (0, 5), a)
        windows.bank(h0, a, 1)
        windows.record(h1, 0, ERROR)

    def b_ended():
        windows.record(h1, 0, ERROR)
        windows.record(h0, 5, DATA, a)

    def b_waiting():
        windows.record(h1, 0, ERROR)
        windows.record(h1, 255, ERROR)
        windows.bank(h1, b, 0)

    def before_c():
        windows.record(h1, 0, ERROR)
        windows.record(h0, 0, DATA, a)

    slots.slot(checkerboard(), after=lambda: windows.record(h1, 0, ERROR),
               actions={6: a_waiting, 12: lambda: windows.record(h1, 0, ERROR), 13: b_ended}, gap=GAP_B,
               marks=[(GAP_B - sc.MARK_AT - rm.REC_LIMIT - 300, b_waiting), (LEAD, before_c)])

    # slot C: A's records dropped at its marker, B folds, then rec_ready rises
    def c_started():
        windows.record(h0, 0, ERROR)
        windows.record(h1, 0, EITHER, b)

    def b_readable():
        windows.records(h1, (0, 255), b)
        windows.bank(h1, b, 1)
        windows.record(h0, 0, ERROR)

    def b_delivering():
        run.ready(0)
        windows.records(h1, (128, 254), b)

    def b_delivered():
        windows.records(h1, (0, 255), b)

    slots.slot(six_users(3), after=c_started,
               actions={2: lambda: windows.record(h1, 0, EITHER, b), 5: b_readable, 6: b_delivering,
                        12: b_delivered},
               marks=[(LEAD, lambda: windows.record(h1, 255, DATA, b))])

    # slot D: held from symbol 12
    def d_started():
        windows.record(h1, 0, ERROR)
        windows.record(h0, 0, EITHER, c)

    slots.slot(six_users(4), after=d_started,
               actions={6: lambda: windows.records(h0, (0,), c), 12: lambda: run.ready(2)},
               marks=[(LEAD, lambda: windows.record(h0, 5, DATA, c))])

    # slot E: its fold waits until D's last record is offered after rec_ready rises
    def e_waiting():
        windows.record(h0, 0, ERROR)
        windows.bank(h0, e, 0)
        windows.records(h1, (0,), d)

    def rise():
        run.ready(0)
        windows.record(h0, 0, EITHER, e)

    def e_readable():
        windows.records(h0, (0, 5), e)
        windows.bank(h0, e, 1)

    slots.slot(six_users(5), after=lambda: windows.record(h0, 0, ERROR),
               actions={6: lambda: windows.records(h1, (0, 5), d), 13: lambda: windows.record(h0, 0, ERROR)},
               gap=GAP_E,
               marks=[(GAP_E - RISE_E + 600, e_waiting), (GAP_E - RISE_E, rise),
                      (GAP_E - RISE_E - 2 * rm.REC_LIMIT - 200, e_readable),
                      (LEAD, lambda: windows.record(h1, 5, DATA, d))])

    # slots F and G: the last half changes
    slots.slot(six_users(6), after=lambda: windows.record(h1, 0, ERROR),
               marks=[(LEAD, lambda: windows.record(h0, 5, DATA, e))])
    slots.slot(six_users(7), after=lambda: windows.record(h0, 0, ERROR))
    run.idle(rm.REC_LIMIT + 200)
    run.end()

    sc.require(run.block.slot_meta[b]["records"] == 256, "slot B gives 256 records")
    sc.require(run.block.counters["DROPPED_RECORDS"] == 5, "five of A's records dropped, none of D's")
    sc.require(f == run.block.seq - 1, "slots A to G")
    return windows


# VECTORS
run = gen_vectors.Run(NAME, SEED)
windows = run_record_window(run)
sizes, tags, recs = run.write(vector_dir)
print("%s cycles %d  tags %d  records %d  ahb R %d (mode 0/1/2 %d/%d/%d)  intended answers %d"
      % (NAME, run.t, sum(1 for x in tags if x != "X"), sum(1 for x in recs if x != "X"), run.ahb.counts["R"],
         run.ahb.modes[0], run.ahb.modes[1], run.ahb.modes[2], len(windows.intents)))

# ANSWERS AS THE PHASES GIVE THEM
failures = windows.check(os.path.join(vector_dir, NAME, "ahb.txt"))
for failure in failures:
    print("record_window: %s" % failure, file=sys.stderr)
if failures:
    sys.exit(1)
