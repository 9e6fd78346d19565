import unittest

import support
from support import rm, small_config

SAMPLE = (2000, -2000, 2000, -2000)


def released_block(reset_at=100, length=24):
    block = rm.Block()
    block.commit(10, 20, small_config(nprb30=2))
    block.reset(reset_at, length)
    return block, reset_at + length


class ReleaseTimingTest(unittest.TestCase):
    # interface specification, section Clocks and resets: rst_n sampled high first at cycle r, inputs taken from r + 22

    def test_marker_one_cycle_before_the_first_cycle_is_ignored(self):
        block, first_high = released_block()
        accepted = block.element(first_high + rm.SMP_FIRST_EDGE - 1, 3, SAMPLE, 0)[0]
        self.assertFalse(accepted)
        # the rest of that symbol has no slot to join and counts no marker error
        for k in range(1, 24):
            self.assertFalse(block.element(first_high + rm.SMP_FIRST_EDGE - 1 + k, 0, SAMPLE)[0])
        self.assertEqual(block.counters["MARKER_ERRORS"], 0)
        self.assertEqual([t for t in block.tags if t[0] == "T"], [])

    def test_marker_in_the_first_cycle_is_taken(self):
        block, first_high = released_block()
        t = first_high + rm.SMP_FIRST_EDGE
        self.assertTrue(block.element(t, 3, SAMPLE, 0)[0])
        for k in range(1, 24):
            block.element(t + k, 0, SAMPLE)
        self.assertEqual([(e[1], e[2]) for e in block.tags if e[0] == "T"], [(0, 0), (0, 1)])

    def test_element_during_reset_is_ignored(self):
        block, first_high = released_block()
        self.assertFalse(block.element(first_high, 3, SAMPLE, 0)[0])


if __name__ == "__main__":
    unittest.main()
