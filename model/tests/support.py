import os
import sys

MODEL = os.environ.get("RGM_MODEL_DIR", os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if MODEL not in sys.path:
    sys.path.insert(0, MODEL)

import rgm_model as rm  # noqa: E402


def small_config(nprb30=4, nprb60=2, **fields):
    regs = rm.config_reset()
    regs[rm.REG_NPRB] = nprb30 | (nprb60 << 16)
    for addr, value in fields.items():
        regs[int(addr, 16) if isinstance(addr, str) else addr] = value
    return regs


class Feeder:
    """Slots of a small grid into the block model: occupancy given per symbol as a string of '#' and '.'."""

    GAP = 1200

    def __init__(self, regs, amp=2000):
        self.block = rm.Block()
        self.t = 100
        self.amp = amp
        self.markers = 0
        self.block.commit(10, 20, regs)
        self.nprb = rm.Config(regs).nprb30

    def element(self, flags, sample):
        marker = None
        if flags & 3 == 3:
            marker = self.markers
            self.markers += 1
        result = self.block.element(self.t, flags, sample, marker)
        self.t += 1
        return result

    def slot(self, rows, nprb=None, samples=None):
        nprb = nprb or self.nprb
        for sym in range(14):
            row = rows[sym] if sym < len(rows) else "." * nprb
            for p in range(nprb):
                for k in range(12):
                    flags = 0
                    if p == 0 and k == 0:
                        flags = 3 if sym == 0 else 1
                    if samples is not None:
                        sample = samples(sym, p, k)
                    else:
                        a = self.amp if row[p] == "#" else 0
                        sample = (a, -a, a, -a)
                    self.element(flags, sample)
            self.t += self.GAP
