import unittest

import support  # noqa: F401
import float20


class Float20Test(unittest.TestCase):
    def test_exact_below_two_to_sixteen(self):
        self.assertEqual(float20.add((100, 0), (200, 0)), (300, 0))
        self.assertEqual(float20.add((65000, 0), (535, 0)), (65535, 0))

    def test_normalise(self):
        # 65536 = 32768 x 2^1
        self.assertEqual(float20.add((65535, 0), (1, 0)), (32768, 1))
        # 131070 has 17 bits: (131070 + 1) >> 1 = 65535
        self.assertEqual(float20.add((65535, 0), (65535, 0)), (65535, 1))

    def test_round_half_away_from_zero(self):
        # 131074 = 32768.5 x 4: the tie goes up to 32769 x 4
        self.assertEqual(float20.add((65536 - 1, 1), (4, 0)), (32769, 2))
        # 196607 = 49151.75 x 4 goes to 49152
        self.assertEqual(float20.add((65535, 1), (65537, 0)), (49152, 2))
        # 196605 = 49151.25 x 4 goes to 49151
        self.assertEqual(float20.add((65535, 1), (65535, 0)), (49151, 2))

    def test_mantissa_carry(self):
        # 131071 rounds to 65536 x 2, which becomes 32768 x 4
        self.assertEqual(float20.add((65535, 1), (1, 0)), (32768, 2))

    def test_saturation(self):
        self.assertEqual(float20.add((65535, 15), (65535, 15)), (65535, 15))
        self.assertEqual(float20.add((32768, 15), (32768, 15)), (65535, 15))
        # 2^31 - 1 rounds to 65536 x 2^15, so the exponent would be 16
        self.assertEqual(float20.add((65535, 15), (32767, 0)), (65535, 15))

    def test_pack(self):
        self.assertEqual(float20.pack((0xABCD, 0x9)), 0x9ABCD)


if __name__ == "__main__":
    unittest.main()
