import unittest

import support
from support import rm, Feeder, small_config

ENERGY = (4 * 2000 * 2000 * 12) >> 16


class RecordTest(unittest.TestCase):
    def setUp(self):
        regs = small_config(nprb30=4)
        regs[rm.REG_SLOT_SET] = 0x100 | 5
        self.feeder = Feeder(regs)

    def records(self):
        return [r for r in self.feeder.block.recs if r is not None]

    def test_user_and_map(self):
        self.feeder.slot(["#..#", "#..#", "####"])
        recs = self.records()
        self.assertEqual(len(recs), 2)
        user = ((5 << 56) | (0 << 35) | (3 << 26) | (0 << 22) | (2 << 18) | (7 << 15) | (8 << 3))
        self.assertEqual(recs[0]["beat0"], user)
        # 8 cells of 2929: 23432 is exact
        self.assertEqual(ENERGY, 2929)
        self.assertEqual(recs[0]["beat1"], 23432 << 44)
        self.assertEqual(recs[1]["beat0"], (1 << 62) | (5 << 56) | (1 << 44) | (0 << 35))
        self.assertEqual(recs[1]["beat1"], 0)
        self.assertEqual([r["last"] for r in recs], [0, 1])

    def test_map_to_nonzero_root(self):
        # label 2 starts at symbol 1 PRB 1 and joins label 1 at PRB 2
        self.feeder.slot(["#.#.", ".###"])
        recs = self.records()
        kinds = [(r["beat0"] >> 62, (r["beat0"] >> 44) & 0x1FF) for r in recs]
        self.assertEqual(kinds, [(0, 0), (0, 1), (1, 2)])
        self.assertEqual(recs[2]["beat0"], (1 << 62) | (5 << 56) | (2 << 44) | (1 << 35))
        self.assertEqual((recs[1]["beat0"] >> 3) & 0xFFF, 4)

    def test_order_and_overflow_last(self):
        regs = small_config(nprb30=273)
        feeder = Feeder(regs)
        rows = ["".join("#" if (s + p) % 2 == 0 else "." for p in range(273)) for s in range(14)]
        feeder.slot(rows)
        recs = [r for r in feeder.block.recs if r is not None]
        labels = [(r["beat0"] >> 44) & 0x1FF for r in recs]
        self.assertEqual(labels, list(range(255)) + [0x1FF])
        last = recs[-1]["beat0"]
        # overflow flag on every record; the overflow label holds 1656 cells over PRBs 0 to 272
        self.assertTrue(all((r["beat0"] >> 53) & 1 for r in recs))
        self.assertEqual((last >> 3) & 0xFFF, 1656)
        self.assertEqual(((last >> 35) & 0x1FF, (last >> 26) & 0x1FF), (0, 272))
        self.assertEqual(((last >> 22) & 0xF, (last >> 18) & 0xF), (1, 13))
        self.assertEqual(feeder.block.counters["OVERFLOW_CELLS"], 1656)

    def test_empty_slot(self):
        self.feeder.slot(["#..."])
        self.feeder.slot([])
        recs = self.records()
        self.assertEqual(recs[-1]["beat0"], (2 << 62) | (6 << 56))
        self.assertEqual((recs[-1]["beat1"], recs[-1]["last"]), (0, 1))
        window = self.feeder.block.record_window(2, 0)
        self.assertEqual(window, (recs[-1]["beat0"], 0))

    def test_none_in_window(self):
        self.feeder.slot(["#..."])
        self.assertEqual(self.feeder.block.record_window(1, 9), (3 << 62, 0))
        self.assertEqual(self.feeder.block.record_window(1, 255), (3 << 62, 0))
        self.assertEqual(self.feeder.block.record_window(1, 0)[0] >> 62, rm.KIND_USER)

    def test_tags_and_cells(self):
        self.feeder.slot(["#..#", "#..#", "####"])
        tags = [t for t in self.feeder.block.tags if t[0] == "T"]
        self.assertEqual(len(tags), 56)
        self.assertEqual(tags[3], ("T", 0, 3, 1, 7, 1, ENERGY))
        self.assertEqual(tags[1], ("T", 0, 1, 0, 7, 0, 0))
        cells = self.feeder.block.grids[1]
        # symbol 2 is a DMRS symbol; the first slot after reset has no references
        self.assertEqual(cells[2 * 273 + 3], (1 << 31) | (7 << 28) | (0 << 19) | (ENERGY << 3) | 1)
        self.assertEqual(cells[273 + 1], (7 << 28))
        self.assertEqual(cells[4], 0)


class NumberingTest(unittest.TestCase):
    def test_first_slot_after_reset_is_zero(self):
        feeder = Feeder(small_config(nprb30=4))
        feeder.slot(["#..."])
        feeder.slot(["#..."])
        meta = feeder.block.slot_meta
        self.assertEqual([meta[s]["ns"] for s in sorted(meta)], [0, 1])

    def test_lost_marker_keeps_slot_number(self):
        regs = small_config(nprb30=4)
        regs[rm.REG_SLOT_SET] = 0x100 | 2
        # 14 symbols of 1248 cycles: the timer runs out at 26208 cycles, between the lost and the next marker
        regs[rm.REG_SLOT_LEN] = 14 * 1248
        feeder = Feeder(regs)
        rows = ["#..."] * 14
        feeder.slot(rows)
        start = feeder.t
        for sym in range(14):
            for i in range(48):
                feeder.element(1 if i == 0 else 0, (0, 0, 0, 0))
            feeder.t += feeder.GAP
        feeder.slot(rows)
        meta = feeder.block.slot_meta
        self.assertEqual([meta[s]["ns"] for s in sorted(meta)], [2, 4])
        self.assertEqual(feeder.block.counters["MARKER_ERRORS"], 14)
        # the errors came while no slot was open: they flag the next one
        self.assertEqual([meta[s]["error"] for s in sorted(meta)], [0, 1])
        self.assertGreater(feeder.t, start)


if __name__ == "__main__":
    unittest.main()


class FoldWaitTest(unittest.TestCase):
    """Record window of a slot whose fold waits behind held records (interface specification, section
    Statistics and records)."""

    def setUp(self):
        regs = small_config(nprb30=4)
        regs[rm.REG_SLOT_SET] = 0x100 | 5
        self.feeder = Feeder(regs)
        self.block = self.feeder.block
        self.block.ready_mode(self.feeder.t, 2)

    def answers(self, half, lo, hi):
        return self.block.read_outcomes(0x2004 | (half << 12), lo, hi)

    def marker(self):
        self.feeder.element(3, (0, 0, 0, 0))

    def test_waits_until_next_marker(self):
        self.feeder.slot(["#.#."])
        self.feeder.slot(["#.#."])
        end_b = self.block.slot_meta[2]["end"]
        self.feeder.t += 3 * rm.REC_LIMIT
        late = self.feeder.t
        self.assertEqual(self.answers(1, late - 100, late), {rm.ERROR})
        self.assertEqual(self.answers(0, late - 100, late), {5 << 24})
        self.assertGreater(late - end_b, 2 * rm.REC_LIMIT)
        self.marker()
        self.assertEqual(self.answers(0, late + 20, late + 60), {rm.ERROR})
        self.assertIn(rm.ERROR, self.answers(1, late + 20, late + 60))
        after = late + rm.REC_LIMIT + 20
        self.assertEqual(self.answers(1, after, after + 40), {6 << 24})
        self.assertEqual(self.block.counters["DROPPED_RECORDS"], 1)

    def test_waits_until_records_offered(self):
        self.feeder.slot(["#.#."])
        self.feeder.slot(["#.#."])
        self.feeder.t += 2 * rm.REC_LIMIT
        rise = self.feeder.t
        self.assertEqual(self.answers(1, rise - 100, rise), {rm.ERROR})
        self.block.ready_mode(rise, 0)
        self.assertIn(rm.ERROR, self.answers(1, rise + 20, rise + 60))
        after = rise + 3 * rm.REC_LIMIT
        self.assertEqual(self.answers(1, after, after + 40), {6 << 24})
        self.assertEqual(self.block.counters["DROPPED_RECORDS"], 0)

    def test_one_offered_record_does_not_hold(self):
        self.feeder.slot(["#..."])
        self.feeder.slot(["#.#."])
        end_b = self.block.slot_meta[2]["end"]
        after = end_b + rm.REC_LIMIT + 20
        self.assertEqual(self.answers(1, after, after + 40), {6 << 24})
