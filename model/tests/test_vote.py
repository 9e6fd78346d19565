import unittest

import support
from support import rm


class VoteTest(unittest.TestCase):
    def test_majority_survives_minority_run(self):
        v, n = rm.CAND_NONE, 0
        for cand in [1] * 400 + [2] * 146:
            v, n = rm.vote_cell(v, n, cand)
        self.assertEqual((v, n), (1, 254))

    def test_cells_without_candidate_do_not_vote(self):
        self.assertEqual(rm.vote_cell(3, 2, rm.CAND_NONE), (3, 2))
        self.assertEqual(rm.vote_cell(rm.CAND_NONE, 0, rm.CAND_NONE), (rm.CAND_NONE, 0))

    def test_counter_restarts_at_zero(self):
        self.assertEqual(rm.vote_cell(1, 0, 4), (4, 1))
        self.assertEqual(rm.vote_cell(1, 1, 4), (1, 0))

    def test_fold_combination(self):
        self.assertEqual(rm.vote_merge(2, 5, 2, 3), (2, 8))
        self.assertEqual(rm.vote_merge(2, 5, 3, 5), (2, 0))
        self.assertEqual(rm.vote_merge(2, 4, 3, 9), (3, 5))
        self.assertEqual(rm.vote_merge(rm.CAND_NONE, 0, 3, 2), (3, 2))

    def test_record_shows_seven_without_votes(self):
        st = rm.stats_new(2, 10, 100, 3)
        rm.stats_cell(st, 2, 11, 100, 1)
        b0, b1 = rm.record_user(0, 0, 0, 0, 0, st)
        self.assertEqual((b0 >> 15) & 7, rm.CAND_NONE)
        self.assertEqual((b1 >> 34) & 0x3FF, 0)


if __name__ == "__main__":
    unittest.main()
