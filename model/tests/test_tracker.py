import unittest

import support
from support import rm, Feeder, small_config


def config(num_m=4, num_k=3, timeout=16):
    regs = rm.config_reset()
    regs[rm.REG_NUM_CFG] = num_m | (num_k << 4) | (0xC0 << 8) | (0x40 << 16) | (0x40 << 24)
    regs[rm.REG_NUM_TIMEOUT] = timeout
    return rm.Config(regs)


MATCHED = (400, 380)
COLLAPSED = (410, 20)
UNKNOWN = (546, 3)


class TrackerTest(unittest.TestCase):
    def run_slots(self, cfg, slots, tracker=None):
        tracker = tracker or rm.Tracker()
        decisions = [tracker.slot_end(cfg, o, a) for o, a in slots]
        return tracker, decisions

    def test_unknown_id_never_switches(self):
        tracker, decisions = self.run_slots(config(), [UNKNOWN] * 60)
        self.assertEqual(tracker.state, rm.UNARMED)
        self.assertEqual(sum(decisions), 0)

    def test_true_change_switches_once(self):
        slots = [MATCHED] * 4 + [COLLAPSED] * 3 + [MATCHED] * 10
        tracker, decisions = self.run_slots(config(), slots)
        self.assertEqual(decisions.count(True), 1)
        self.assertEqual(decisions.index(True), 6)
        self.assertEqual(tracker.state, rm.ARMED)

    def test_mean_and_tolerance(self):
        tracker, _ = self.run_slots(config(), [(400, 400), (404, 400), (396, 396), (408, 408)])
        # 400, then 400 + 4 >> 2 = 401, 401 + (-5 >> 2) = 399, 399 + (9 >> 2) = 401
        self.assertEqual(tracker.mean, 401)
        self.assertEqual(tracker.state, rm.ARMED)
        # 26 % away from the mean is not a collapse: the count restarts
        _, decisions = self.run_slots(config(), [COLLAPSED, COLLAPSED, (505, 0), COLLAPSED], tracker)
        self.assertEqual(decisions, [False, False, False, False])
        self.assertEqual(tracker.collapsed_run, 1)

    def test_armed_matched_slot_moves_mean(self):
        tracker, _ = self.run_slots(config(), [(400, 400)] * 4)
        # 400 + (480 - 400 >> 2) = 420; 505 is then within 25 % of the mean
        _, decisions = self.run_slots(config(), [(480, 480), (505, 0)], tracker)
        self.assertEqual(tracker.mean, 420)
        self.assertEqual(tracker.collapsed_run, 1)

    def test_timeout_returns(self):
        slots = [MATCHED] * 4 + [COLLAPSED] * 3 + [UNKNOWN] * 3
        tracker, decisions = self.run_slots(config(timeout=3), slots)
        self.assertEqual([i for i, d in enumerate(decisions) if d], [6, 9])
        self.assertEqual(tracker.state, rm.UNARMED)

    def test_empty_slot_breaks_counts(self):
        tracker, _ = self.run_slots(config(), [MATCHED] * 3 + [(0, 0)] + [MATCHED] * 3)
        self.assertEqual(tracker.state, rm.UNARMED)
        self.assertEqual(tracker.matched_run, 3)


class SwitchTimingTest(unittest.TestCase):
    def test_override_and_odd_slot_rule(self):
        regs = small_config(nprb30=4, nprb60=2)
        regs[rm.REG_CTRL] = 0x3
        regs[rm.REG_SLOT_SET] = 0x100 | 4
        feeder = Feeder(regs)
        rows = ["#..."] * 14
        feeder.slot(rows)
        feeder.slot(rows)
        self.assertEqual(feeder.block.nsb, [(1, 1)])
        # the FFT follows at its next slot boundary
        feeder.slot(rows, nprb=2)
        regs[rm.REG_CTRL] = 0x1
        regs[rm.REG_SLOT_SET] = 0
        feeder.block.commit(feeder.t, feeder.t + 10, regs)
        feeder.t += 200
        for _ in range(4):
            feeder.slot(rows, nprb=2 if feeder.block.nsb_mu else 4)
        meta = feeder.block.slot_meta
        self.assertEqual([(meta[s]["ns"], meta[s]["mu"]) for s in sorted(meta)],
                         [(4, 0), (5, 0), (12, 1), (13, 1), (14, 1), (15, 1), (8, 0)])
        # decided after slot 13; slot 14 is even, so the pulse waits for slot 15
        self.assertEqual(feeder.block.nsb, [(1, 1), (5, 0)])


if __name__ == "__main__":
    unittest.main()
