import unittest

import support  # noqa: F401
import gold


def serial_bits(cinit, count):
    # TS 38.211, section 5.2.1, one bit a step
    nc = 1600
    x1 = [1] + [0] * 30
    x2 = [(cinit >> i) & 1 for i in range(31)]
    for n in range(nc + count - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(count)]


class GoldTest(unittest.TestCase):
    def test_c_init_by_hand(self):
        # 2^17 x (0 + 2 + 1) x 1 + 0
        self.assertEqual(gold.c_init(0, 0, 2), 393216)
        # 2^17 x (14 + 11 + 1) x 3 + 2 = 131072 x 78 + 2
        self.assertEqual(gold.c_init(1, 1, 11), 10223618)
        # 2^17 x 278 x 2015 + 2014 = 73422604254, less 34 x 2^31 = 73014444032
        self.assertEqual(gold.c_init(1007, 19, 11), 408160222)

    def test_first_bits_against_serial(self):
        for cinit in (0, 1, 393216, 10223618, 408160222, 0x7FFFFFFF):
            bits = gold.sequence(cinit)
            serial = serial_bits(cinit, gold.SEQ_BITS)
            self.assertEqual([(bits >> n) & 1 for n in range(64)], serial[:64], "c_init %d" % cinit)
            self.assertEqual([(bits >> n) & 1 for n in range(3200, gold.SEQ_BITS)], serial[3200:],
                             "c_init %d" % cinit)

    def test_reference_points(self):
        bits = serial_bits(gold.c_init(421, 7, 2), 2 * gold.REF_LEN)
        s_i, s_q = gold.reference(421, 7, 2)
        for m in (0, 1, 5, 817, gold.REF_LEN - 1):
            self.assertEqual(s_i[m], 1 - 2 * bits[2 * m])
            self.assertEqual(s_q[m], 1 - 2 * bits[2 * m + 1])


if __name__ == "__main__":
    unittest.main()
