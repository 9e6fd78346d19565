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


# VECTORS
sc.RUNS[NAME] = run_early_slot_marker
sc.SEEDS[NAME] = 71
sys.exit(gen_vectors.main([sys.argv[0], vector_dir, NAME]))
