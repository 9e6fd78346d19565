import unittest

import gold
import support
from support import rm, Feeder, small_config


def feeder_with(thr, nids=(0, 0, 0, 0)):
    regs = small_config(nprb30=2)
    regs[rm.REG_THR] = thr
    for c, nid in enumerate(nids):
        regs[rm.REG_NID0 + 4 * c] = nid
    regs[rm.REG_SLOT_SET] = 0x100 | 3
    return Feeder(regs)


def tags_of(feeder, sym):
    return [t for t in feeder.block.tags if t[0] == "T" and t[1] == sym]


class EnergyTest(unittest.TestCase):
    def test_exact_sum_shift_and_saturation(self):
        feeder = feeder_with(0x40 | (0x30 << 8) | (4 << 16))

        def samples(sym, p, k):
            if p == 0:
                return (3, -4, 100, 0) if k == 0 else (0, 0, 0, 0)
            return (-32768, -32768, -32768, -32768)

        feeder.slot([], samples=samples)
        tags = tags_of(feeder, 0)
        # 9 + 16 + 10000 = 10025 >> 4 = 626; full scale saturates
        self.assertEqual(tags[0][6], 626)
        self.assertEqual(tags[1][6], 0xFFFF)

    def test_occupancy_is_strict(self):
        # shift 0, F = 256 on the first symbol, OCC_THR 4.0: occupied above 1024
        feeder = feeder_with(0x40 | (0x30 << 8))

        def samples(sym, p, k):
            if k == 0:
                return (32, 1, 0, 0) if p == 1 else (32, 0, 0, 0)
            return (0, 0, 0, 0)

        feeder.slot([], samples=samples)
        tags = tags_of(feeder, 0)
        self.assertEqual([t[3] for t in tags], [0, 1])


class CorrelationTest(unittest.TestCase):
    def test_metric_by_hand(self):
        s_i = [1, -1, 1, 1, -1, -1] + [1] * 6
        s_q = [1, 1, -1, 1, -1, 1] + [-1] * 6
        elems = []
        for k in range(12):
            j = k // 2
            elems.append((-1001 * s_i[j], -1001 * s_q[j], 40 * s_q[j], 0) if k % 2 == 0 else (7, 7, 7, 7))
        # antenna 0: Re = 6 x -2002 = -12012, >>> 5 = -376; Im = 0
        # antenna 1: Re = 40 x sum(s_q s_i) = 0; Im = -40 x 6 = -240, >>> 5 = -8
        self.assertEqual(rm.correlate(elems, [(s_i, s_q)], 0), [376 ** 2 + 8 ** 2])

    def dmrs_slot(self, thr, nids, sent):
        feeder = feeder_with(thr, nids)
        feeder.slot([])
        ns = feeder.block.ns + 1
        s_i, s_q = gold.reference(sent, ns, 2)

        def samples(sym, p, k):
            if sym == 2 and k % 2 == 0:
                m = 6 * p + k // 2
                return (1000 * s_i[m], 1000 * s_q[m], 1000 * s_i[m], 1000 * s_q[m])
            return (0, 0, 0, 0)

        feeder.slot([], samples=samples)
        return tags_of(feeder, 2)[-2:]

    def test_threshold_is_strict(self):
        # Re = 6 x 2000 = 12000, >>> 5 = 375; M = 2 x 375^2 = 281250; E = 24e6, >> 6 = 375000
        # M x 256 = 72e6 equals 375000 x 192
        tags = self.dmrs_slot(0x40 | (0xC0 << 8), (17, 421, 752, 999), 421)
        self.assertEqual([t[4] for t in tags], [7, 7])
        tags = self.dmrs_slot(0x40 | (0xBF << 8), (17, 421, 752, 999), 421)
        self.assertEqual([t[4] for t in tags], [1, 1])

    def test_lowest_index_wins_a_tie(self):
        tags = self.dmrs_slot(0x40 | (0x30 << 8), (5, 9, 5, 9), 9)
        self.assertEqual([t[4] for t in tags], [1, 1])

    def test_no_candidate_off_dmrs_or_without_references(self):
        feeder = feeder_with(0x40 | (0x30 << 8), (17, 421, 752, 999))
        s_i, s_q = gold.reference(17, 3, 2)

        def samples(sym, p, k):
            m = 6 * p + k // 2
            return (1000 * s_i[m], 1000 * s_q[m], 1000 * s_i[m], 1000 * s_q[m])

        # first slot after reset: no references
        feeder.slot([], samples=samples)
        self.assertEqual({t[4] for t in feeder.block.tags if t[0] == "T"}, {7})


if __name__ == "__main__":
    unittest.main()
