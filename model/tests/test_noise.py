import unittest

import support
from support import rm


def config(alpha=3, lock=14, step=0x40, ceil=0xFFFF):
    regs = rm.config_reset()
    regs[rm.REG_NF_CFG] = alpha | (lock << 8) | (step << 16)
    regs[rm.REG_NF_LIMITS] = 0x100 | (ceil << 16)
    return rm.Config(regs)


class NoiseFloorTest(unittest.TestCase):
    def test_full_load_holds(self):
        cfg = config()
        floor = rm.NoiseFloor(100)
        for _ in range(13):
            floor.update(cfg, 0, 0, 5000)
            self.assertEqual(floor.floor, 100)
        # the fourteenth full symbol climbs by NF_STEP
        floor.update(cfg, 0, 0, 5000)
        self.assertEqual(floor.floor, 164)

    def test_climb_bounded_by_lowest_energy(self):
        cfg = config(lock=1)
        floor = rm.NoiseFloor(100)
        floor.update(cfg, 0, 0, 120)
        self.assertEqual(floor.floor, 120)
        floor.update(cfg, 0, 0, 90)
        self.assertEqual(floor.floor, 120)

    def test_unoccupied_symbol_resets_busy(self):
        cfg = config(lock=2)
        floor = rm.NoiseFloor(100)
        floor.update(cfg, 0, 0, 5000)
        floor.update(cfg, 3, 300, 100)
        floor.update(cfg, 0, 0, 5000)
        self.assertEqual(floor.floor, 100)

    def test_step_recovers(self):
        cfg = config()
        floor = rm.NoiseFloor(100)
        # ten times the noise: each symbol rises by min(D >> 3, 64)
        floor.update(cfg, 10, 10000, 500)
        self.assertEqual(floor.floor, 164)
        for _ in range(40):
            floor.update(cfg, 10, 10000, 500)
        self.assertGreater(floor.floor, 990)
        self.assertLessEqual(floor.floor, 1000)

    def test_fall_rounds_toward_minus_infinity(self):
        cfg = config()
        floor = rm.NoiseFloor(100)
        # D = -50: -50 >>> 3 = -7
        floor.update(cfg, 2, 101, 40)
        self.assertEqual(floor.floor, 93)

    def test_clamp(self):
        cfg = config(ceil=150)
        floor = rm.NoiseFloor(1)
        floor.update(cfg, 1, 0, 0)
        self.assertEqual(floor.floor, 1)
        floor = rm.NoiseFloor(140)
        floor.update(cfg, 1, 4000, 4000)
        self.assertEqual(floor.floor, 150)


if __name__ == "__main__":
    unittest.main()
