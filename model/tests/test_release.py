import unittest

import support
from support import rm, small_config

import gen_vectors
import pulses
import scenarios

SAMPLE = (2000, -2000, 2000, -2000)
P = pulses.SMP_PERIOD_PS


def slot_marker(block, t):
    return block.element(t, 3, SAMPLE, 0)[0]


class PulseEdgesTest(unittest.TestCase):
    # interface specification, section Clocks and resets: edge r is the first edge that samples the pin high

    def test_pulse_between_two_edges_has_the_next_edge_as_r(self):
        self.assertEqual(pulses.pulse_edges(0, rm.RESET_MIN_PULSE_PS, P), (1, 1))

    def test_pulse_over_an_edge(self):
        # falls 7.5 ns after the line's edge, rises 0.36 ns after the next one
        self.assertEqual(pulses.pulse_edges(6500, 1000, P), (1, 2))

    def test_fall_after_the_next_edge(self):
        self.assertEqual(pulses.pulse_edges(8000, 1000, P), (2, 2))

    def test_eight_hclk_cycles(self):
        self.assertEqual(pulses.pulse_edges(1000, 160000, pulses.HCLK_PERIOD_PS), (1, 9))

    def test_running_start_line_half_a_period_before_the_first_edge(self):
        run = gen_vectors.Run("release", 1)
        run.start_running()
        self.assertEqual(run.line_skew_ps(), P // 2)
        # falls 0.5 ns and rises 2 ns after time 0, both before edge 1 at 4.069 ns
        self.assertEqual(run.pulse_reset(500, 1500), 0)
        self.assertEqual(run.lines, ["Q 500 1500 1"])
        run.idle(1)
        self.assertEqual(run.line_skew_ps(), pulses.DRIVE_SKEW_PS)

    def test_pin_change_near_an_edge_is_refused(self):
        with self.assertRaises(rm.ModelError):
            pulses.pulse_edges(6000, P - 7000, P)
        with self.assertRaises(rm.ModelError):
            pulses.pulse_edges(P // 2 - 1000 - 50, 1000, P)

    def test_pulse_below_the_minimum_width_is_refused(self):
        with self.assertRaises(rm.ModelError):
            pulses.pulse_edges(1000, rm.RESET_MIN_PULSE_PS - 1, P)

    def test_random_phase_keeps_clear_of_edges(self):
        import random
        rng = random.Random(5)
        for _ in range(200):
            length = rng.randrange(rm.RESET_MIN_PULSE_PS, 3 * P)
            delay = pulses.clear_phase(rng, P, length)
            self.assertLess(delay, P)
            pulses.pulse_edges(delay, length, P)


class SampleReleaseTest(unittest.TestCase):
    # interface specification, section Clocks and resets: an element or marker sampled at edge r + 22 is taken,
    # one at r + 21 or earlier is ignored

    def test_marker_at_edge_r_plus_21_is_ignored(self):
        block = rm.Block()
        block.reset(100, 0)
        self.assertFalse(slot_marker(block, 100 + 21))
        self.assertTrue(slot_marker(block, 100 + 60))

    def test_marker_at_edge_r_plus_22_is_taken(self):
        block = rm.Block()
        block.reset(100, 0)
        self.assertTrue(slot_marker(block, 100 + 22))

    def test_held_reset_counts_from_edge_r(self):
        block = rm.Block()
        block.reset(100, 24)
        self.assertFalse(slot_marker(block, 124 + 21))
        self.assertTrue(slot_marker(block, 124 + 22))

    def test_second_pulse_restarts_the_count(self):
        block = rm.Block()
        block.reset(100, 0)
        block.reset(110, 3)
        self.assertFalse(slot_marker(block, 113 + 21))
        self.assertTrue(slot_marker(block, 113 + 22))

    def test_hclk_side_takes_the_sample_domain_as_in_reset_until_after_its_release(self):
        block = rm.Block()
        block.reset(100, 0)
        floor = 0x08C
        self.assertIn(rm.ERROR, block.read_outcomes(floor, 101, 100 + 22))
        self.assertNotIn(rm.ERROR, block.read_outcomes(floor, 100 + 22 + 40, 300))


class CommitAcrossResetTest(unittest.TestCase):
    # interface specification, section Clocks and resets: rst_n loses a commit that the sample side has not
    # applied, and a COMMIT written while the hclk side takes the sample domain as in reset has no effect

    def test_commit_written_before_the_release_is_lost(self):
        block = rm.Block()
        block.commit(100, 150, small_config(nprb30=2), 100, 110)
        block.reset(105, 0)
        slot_marker(block, 400)
        self.assertEqual(block.cfg.nprb30, 273)

    def test_commit_written_during_the_reset_has_no_effect(self):
        block = rm.Block()
        block.reset(100, 0)
        block.commit(105, 160, small_config(nprb30=2), 105, 115)
        slot_marker(block, 400)
        self.assertEqual(block.cfg.nprb30, 273)

    def test_commit_written_after_the_release_is_kept(self):
        block = rm.Block()
        block.reset(100, 0)
        after = 100 + rm.SMP_FIRST_EDGE + 3 * rm.HCLK + 3
        block.commit(after, after + 60, small_config(nprb30=2), after, after + 5)
        slot_marker(block, 400)
        self.assertEqual(block.cfg.nprb30, 2)

    def test_commit_written_as_the_release_reaches_hclk_is_refused(self):
        block = rm.Block()
        block.reset(100, 0)
        edge = 100 + rm.SMP_FIRST_EDGE - 1 + 2 * rm.HCLK
        with self.assertRaises(rm.ModelError):
            block.commit(edge, edge + 60, small_config(nprb30=2), edge - 1, edge + 1)

    def test_load_bit_of_a_commit_that_may_have_had_no_effect_is_refused(self):
        block = rm.Block()
        regs = small_config(nprb30=2)
        regs[rm.REG_SLOT_SET] = 0x105
        block.commit(100, 150, regs, 100, 110)
        with self.assertRaises(rm.ModelError):
            block.reset(104, 0)


class CommitAcrossHresetTest(unittest.TestCase):
    # interface specification, section Clocks and resets: hresetn discards a commit that the sample side has
    # not yet applied

    def test_commit_before_hresetn_is_discarded(self):
        block = rm.Block()
        block.commit(100, 150, small_config(nprb30=2))
        block.hreset(160, 165)
        slot_marker(block, 400)
        self.assertEqual(block.cfg.nprb30, 273)

    def test_commit_applied_before_hresetn_stays(self):
        block = rm.Block()
        block.commit(100, 150, small_config(nprb30=2))
        slot_marker(block, 300)
        block.hreset(400, 405)
        self.assertEqual(block.cfg.nprb30, 2)

    def test_commit_after_hresetn_is_applied(self):
        block = rm.Block()
        block.hreset(50, 55)
        block.commit(100, 150, small_config(nprb30=2))
        slot_marker(block, 300)
        self.assertEqual(block.cfg.nprb30, 2)

    def test_hresetn_at_the_slot_marker_is_refused(self):
        block = rm.Block()
        block.commit(10, 50, small_config(nprb30=2))
        block.hreset(200, 205)
        with self.assertRaises(rm.ModelError):
            slot_marker(block, 203)


class BusReleaseTest(unittest.TestCase):
    # interface specification, section Clocks and resets: a transfer whose address phase is at hclk edge r + 10
    # is served; the hclk domain is in reset up to edge r + 9

    def run_pulse(self, resume):
        run = gen_vectors.Run("release", 1)
        ahb = run.ahb
        ahb.write(rm.REG_NID0, 0x11)
        ahb.pulse(1000, 160000, resume)
        ahb.write(rm.REG_NID0, 0x22)
        ahb.read(rm.REG_NID0)
        return ahb

    def test_write_at_the_first_served_edge_takes_effect(self):
        ahb = self.run_pulse(10)
        self.assertEqual(ahb.lines[1], "Q 1000 160000 9 10 0")
        self.assertEqual(ahb.lines[-1], "R 0020 00000022 ffffffff 0")

    def test_write_at_edge_r_plus_2_takes_effect(self):
        ahb = self.run_pulse(2)
        self.assertEqual(ahb.lines[-2], "W 0020 00000022")
        self.assertEqual(ahb.lines[-1], "R 0020 00000022 ffffffff 0")

    def test_write_at_edge_r_plus_1_gets_error_without_effect(self):
        ahb = self.run_pulse(1)
        # hresetn returned the register to 0, and the write did not reach it
        self.assertEqual(ahb.lines[-2], "W 0020 00000022 1")
        self.assertEqual(ahb.lines[-1], "R 0020 00000000 ffffffff 0")

    def test_read_at_edge_r_plus_9_is_served(self):
        run = gen_vectors.Run("release", 1)
        run.ahb.pulse(1000, 170, 9)
        run.ahb.read(rm.REG_ID)
        self.assertEqual(run.ahb.lines[-1], "R 0000 %08x ffffffff 0" % (rm.ID_VALUE + rm.N_CAND))

    def test_read_at_edge_r_plus_1_gets_error(self):
        run = gen_vectors.Run("release", 1)
        run.ahb.pulse(1000, 170, 1)
        run.ahb.read(rm.REG_ID)
        self.assertEqual(run.ahb.lines[-1], "R 0000 00000000 ffffffff 1")

    def test_crossing_read_waits_for_edge_r_plus_10(self):
        run = gen_vectors.Run("release", 1)
        ahb = run.ahb
        ahb.pulse(1000, 170, 2)
        held_from = ahb.link[0]
        ahb.read(0x08C)
        self.assertGreaterEqual(ahb.lines[-1]["lo"], held_from)

    def test_commit_at_edge_r_plus_1_is_not_sent(self):
        run = gen_vectors.Run("release", 1)
        ahb = run.ahb
        ahb.pulse(1000, 170, 1)
        ahb.commit()
        self.assertEqual(ahb.lines[-1], "W 0008 00000001 1")
        self.assertEqual(run.block.commits, [])

    def test_thread_resumes_at_the_first_served_edge(self):
        run = gen_vectors.Run("release", 1)
        ahb = run.ahb
        first, edge_r = pulses.pulse_edges(5000, 30000, pulses.HCLK_PERIOD_PS)
        ahb.pulse(5000, 30000)
        self.assertEqual(edge_r, 2)
        self.assertAlmostEqual(ahb.lo, (2 + 10 - 1) * 20.0 / 8.138)

    def test_stream_pulse_needs_a_parked_thread(self):
        run = gen_vectors.Run("release", 1)
        run.ahb.read(rm.REG_ID)
        with self.assertRaises(rm.ModelError):
            run.pulse_hreset(0, 1000)

    def test_commit_cut_by_a_pulse_is_discarded(self):
        run = gen_vectors.Run("release", 1)
        ahb = run.ahb
        ahb.configure(small_config(nprb30=2))
        ahb.pulse(3000, 170, victim=ahb.commit)
        run.idle(600)
        run.element(3, SAMPLE)
        self.assertEqual(run.block.cfg.nprb30, 273)


class WaitStateTableTest(unittest.TestCase):
    # interface specification, section Clocks and resets, tables AHB transfers around a reset and Wait states

    def test_any_transfer_at_edge_r_plus_1_is_a_one_cycle_error(self):
        for kind in ("config", "id", "status", "grid", "record", "commit"):
            self.assertEqual(rm.after_hreset(kind, 1), (rm.ERROR, 1, 1))

    def test_commit_waits_exactly_until_edge_r_plus_10(self):
        self.assertEqual(rm.after_hreset("commit", 2), (rm.OKAY, 8, 8))
        self.assertEqual(rm.after_hreset("commit", 9), (rm.OKAY, 1, 1))
        self.assertEqual(rm.after_hreset("commit", 12), (rm.OKAY, 1, 1))
        self.assertEqual(rm.after_hreset("commit", 3, bit0=0), (rm.OKAY, 1, 1))

    def test_crossing_read_is_held_then_bounded(self):
        self.assertEqual(rm.after_hreset("status", 4), (rm.OKAY, 7, 13))
        self.assertEqual(rm.after_hreset("grid", 10), (rm.OKAY, 1, 9))
        self.assertEqual(rm.after_hreset("record", 11, answer=rm.ERROR), (rm.ERROR, 1, 17))

    def test_configuration_access_has_no_wait_state(self):
        self.assertEqual(rm.after_hreset("config", 2), (rm.OKAY, 0, 0))
        self.assertEqual(rm.after_hreset("id", 5), (rm.OKAY, 0, 0))

    def test_no_address_phase_at_edge_r(self):
        with self.assertRaises(rm.ModelError):
            rm.after_hreset("id", 0)


class SampleViewTest(unittest.TestCase):
    # interface specification, section Clocks and resets: the hclk side takes the sample domain as running up to
    # f + 2, either way at f + 3, in reset from f + 4 to h + 2, either way at h + 3 and running from h + 4

    def block_with_reset(self):
        block = rm.Block()
        self.f1 = 100.5
        self.h1 = 150.5
        block.reset(100, 0, (100.2, self.f1, self.h1))
        return block

    def edge(self, base, k):
        return base + (k - 1) * rm.HCLK

    def test_view_edge_by_edge(self):
        block = self.block_with_reset()
        views = [block.hclk_view(self.edge(self.f1, k), self.edge(self.f1, k)) for k in (1, 2, 3, 4)]
        self.assertEqual(views, [{"running"}, {"running"}, {"running", "reset"}, {"reset"}])
        views = [block.hclk_view(self.edge(self.h1, k), self.edge(self.h1, k)) for k in (2, 3, 4)]
        self.assertEqual(views, [{"reset"}, {"running", "reset"}, {"running"}])

    def test_read_refused_while_taken_as_in_reset(self):
        block = self.block_with_reset()
        self.assertEqual(block.read_across_reset("status", self.edge(self.h1, 2), 5), (rm.ERROR, 1, 1))
        self.assertEqual(block.read_across_reset("status", self.edge(self.h1, 3), 5), (rm.EITHER, 1, 7))
        self.assertEqual(block.read_across_reset("status", self.edge(self.h1, 4), 5), (5, 1, 7))

    def test_read_sent_into_the_sample_reset_ends_with_error(self):
        block = self.block_with_reset()
        self.assertEqual(block.read_across_reset("grid", self.edge(self.f1, 1), 5), (rm.ERROR, 1, 12))

    def test_commit_refused_at_the_end_of_its_wait_state(self):
        block = self.block_with_reset()
        self.assertEqual(block.commit_across_reset(self.edge(self.f1, 2)), (rm.OKAY, 1, 1))
        self.assertEqual(block.commit_across_reset(self.edge(self.f1, 3)), (rm.EITHER, 1, 2))
        self.assertEqual(block.commit_across_reset(self.edge(self.f1, 4)), (rm.ERROR, 2, 2))
        self.assertEqual(block.commit_across_reset(self.edge(self.h1, 4)), (rm.OKAY, 1, 1))

    def test_refused_commit_leaves_the_load_bit_staged(self):
        run = gen_vectors.Run("release", 1)
        ahb = run.ahb
        run.idle(100)
        run.reset(24)
        ahb.lo = ahb.hi = 100 + 6 * rm.HCLK
        ahb.write(rm.REG_SLOT_SET, 0x105)
        ahb.commit()
        self.assertEqual(run.block.commits, [])
        self.assertEqual(ahb.staging[rm.REG_SLOT_SET], 0x105)
        self.assertEqual(ahb.resolve()[-1], "W 0008 00000001 1")


class BothResetsTest(unittest.TestCase):
    # interface specification, section Clocks and resets: with both resets, a crossing access is refused with
    # ERROR at the first edge at which it waits and the hclk side takes the sample domain as in reset, ahead of
    # the hold for the crossing end

    def start(self, k, back):
        run = gen_vectors.Run("release", 1)
        run.start_running()
        run.idle(400)
        self.edge_r, self.h1 = scenarios.overlapping_pulses(run, run.t, k, back)
        return run

    def test_hclk_side_takes_the_sample_domain_as_in_reset_from_edge_r(self):
        for back in (5, 7, 11, 14):
            run = self.start(2, back)
            block = run.block
            self.assertEqual(self.h1, self.edge_r + back - 3)
            views = [block.hclk_view(t, t) for t in (pulses.hclk_edge_time(self.edge_r + n) for n in range(back + 1))]
            self.assertEqual(views[:back - 1], [{"reset"}] * (back - 1))
            self.assertEqual(views[back - 1], {"running", "reset"})
            self.assertEqual(views[back], {"running"})

    def test_read_is_refused_at_its_address_edge(self):
        for k in range(2, 10):
            run = self.start(k, 12)
            run.ahb.bounded(scenarios.status_addr("SLOT"))
            self.assertEqual(run.ahb.lines[-2:], ["T 1 1", "R 0080 00000000 ffffffff 1"])

    def test_commit_is_refused_at_the_end_of_its_first_wait_state(self):
        for k in range(2, 10):
            run = self.start(k, 12)
            run.ahb.bounded(rm.REG_COMMIT, 1)
            self.assertEqual(run.ahb.lines[-2:], ["T 2 2", "W 0008 00000001 1"])
            self.assertEqual(run.block.commits, [])

    def test_read_is_refused_before_an_edge_taken_either_way(self):
        # back = 11 puts h + 3 at r + 10, the edge that would send the held read
        run = self.start(9, 11)
        run.ahb.bounded(0x8000)
        self.assertEqual(run.ahb.lines[-2:], ["T 1 1", "R 8000 00000000 ffffffff 1"])

    def test_access_is_held_and_sent_once_the_sample_domain_runs(self):
        run = self.start(8, 7)
        run.ahb.bounded(rm.REG_COMMIT, 1)
        self.assertEqual(run.ahb.lines[-2:], ["T 2 2", "W 0008 00000001"])
        self.assertEqual(len(run.block.commits), 1)
        self.assertAlmostEqual(run.block.commits[0]["write_lo"], pulses.hclk_edge_time(self.edge_r + 10))
        run = self.start(7, 7)
        run.ahb.bounded(scenarios.status_addr("SLOT"))
        self.assertEqual(run.ahb.lines[-2:], ["T 4 a", "R 0080 00000000 ffffffff 0"])

    def test_edge_taken_either_way_allows_both_outcomes(self):
        # h + 3 at r + 6: a read sampled there, or a COMMIT whose first wait state ends there
        run = self.start(6, 7)
        run.ahb.bounded(scenarios.status_addr("SLOT"))
        self.assertEqual(run.ahb.lines[-2:], ["T 1 b", "R 0080 00000000 ffffffff 2"])
        run = self.start(5, 7)
        run.ahb.bounded(rm.REG_COMMIT, 1)
        self.assertEqual(run.ahb.lines[-2:], ["T 2 5", "W 0008 00000001 2"])

    def test_wait_refused_at_its_first_edge_taken_as_in_reset(self):
        block = rm.Block()
        block.reset(100, 0, (100.2, 110.5, 150.5))
        edges = [110.5 + n * rm.HCLK for n in range(8)]
        sent = (rm.OKAY, 8, 8)
        # f + 1 to f + 8: running, running, either way, then in reset, so the access is never sent
        self.assertEqual(block.refused_in_wait(edges, 2, sent), (rm.ERROR, 4, 5))
        self.assertEqual(block.refused_in_wait(edges[3:], 2, sent), (rm.ERROR, 2, 2))
        self.assertEqual(block.refused_in_wait(edges[:2], 2, sent), sent)


if __name__ == "__main__":
    unittest.main()
