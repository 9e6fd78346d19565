Release 2.0
===========

Release 2.0 is commit f5f5c29. Run ``release-2.0`` was ``make signoff
SIGNOFF_FLAGS=--release`` once, in a fresh clone of that commit with an
empty build folder and an empty home folder, started at 23:05 UTC on
2026-12-24. It rebuilt the layout from the frozen RTL (commit 8f794e2),
built the hand-off views, ran the sign-off with the release bars, and then
the own checks. It took 3,610 s of wall time, with the kit's extra DRC rules
on the same layout running beside it, and ended with exit 2, from the
sign-off's verdict.

* Final ``6_final.def`` SHA-256 ``7efec2ade618...``, byte for byte the layout
  of runs ``signoff-2.0``, ``signoff-2.0b`` and ``signoff-2.0c``, and the one
  that the committed views and ``views/manifest.tsv`` name.
* Sign-off: 31 checks passed, one failed, two not applicable. The failed
  check is the mutant draw, the one row of ``signoff/pending``. With
  ``--release`` a pending row does not open its item, so the verdict is
  FAIL, where run ``signoff-2.0c`` without it ended OPEN on the same item.
* ``rebuilt`` passed 14 of 14: every committed view in ``views/`` equals
  the one this run built. ``record`` passed 19 of 19 against
  ``runs/signoff.csv``, and ``faults`` 12 of 12, the new
  ``min_view_is_max_view`` included.
* Every own check passed: clock, hold buffers, clock drop, scan flush,
  reset X-check at both levels, MBIST on the netlist, the timing-model
  check, the twelve early slot marker runs, the record-window run, the
  power-up assertions (24 runs to the bench's pass line) and the five
  mutant proofs.

Release 2.0 is therefore not signed off, on the mutant draw alone.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  slack        60 of 60 items passed, 272 s
   PASS  ir           2 of 2 items passed, 708 s
   FAIL  mutants      1 of 2 items passed, 788 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
   PASS  lvs          12 of 12 items passed, 1133 s
   PASS  rtl          7 of 7 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 1185 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 875 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL holyoke_rgm (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
   CHECK-CLOCK PASS: 0 misses
   CHECK-HOLD PASS: 0 misses
   CHECK-DROP PASS: 0 misses
   SCAN FLUSH PASS: 8 chains in order and flushed
   netlist: RESET XCHECK PASS: 17 control outputs known over 512 clk_smp and 208 hclk samples, 4 release checks
   TIMING MODEL PASS: 1698 figures at 3 corners within 10 ps or 2% of the routed netlist, 6 slacks under set_max_delay not compared
   POWER-UP ASSERTIONS PASS: 24 runs to the bench's pass line, no assertion fired
   MUTANT PROOF PASS: u_ahb.response_error inverted on entering the grid read is unseen with the specified clocks and seen with free ones
   RELEASE RUN rc=2 wall=3610 s

Without the release bars
------------------------

Run ``release-2.0-open`` was ``make signoff`` without flags, once more in a
fresh clone of commit f5f5c29 with empty build and home folders. It took
3,563 s and ended with exit 0. Its final DEF is again 7efec2ade618, the
sign-off ended OPEN on the mutant row alone, and every own check passed.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 794 s
   SIGNOFF OPEN holyoke_rgm (not signed off): 31 passed; open: mutants; not applicable: frozen, levels
   RUN rc=0 wall=3563 s

Figures of release 2.0
----------------------

=========================================== ===================================
Figure                                      Release 2.0 (release-2.0)
=========================================== ===================================
Cells                                       40,563 and 336 spare cells
Die                                         2,903.04 x 1,969.38 um, 5,717,190 um2
Setup slack, slow, every mode               +0.702 ns
Hold slack, every mode, slow and fast       +0.066 ns
clk_smp latest sink and skew (own check)    2.132 ns and 0.342 ns
Hold cells                                  2.14% of cell area
Power of the virus                          40.15 mW
IR drop, worst rail                         0.256% (2.76 mV, VDD)
Drop at clock cells, 1.25 times             0.32% (VDD)
Drop at SRAM clock pins, 1.25 times         0.20%
Tag latency                                 16 cycles
Worst record latency in the bench           3,031 cycles
Mutants caught                              25 of 30 (bar 26), 19 of 20
=========================================== ===================================

Skipped or open
---------------

* Mutant draw: open under a ``tool:`` row. A run at patience 20 gave the
  same draw (``runs/mutants_patience_2_0.rst``). The tool's proofs of
  mutants 9, 11 and 24 stop at 8 time frames and those of 5 and 18 leave
  empty logs. ``make mutant-proof`` proves all five unseen (verification
  plan, section Mutants).
* ``frozen`` is not applicable (no ECO), and ``levels`` has no hardened
  block below the top.
* The kit's extra DRC rules are not part of the sign-off configuration
  (``[decks] extra_rules = false``); their run on this layout is in
  ``runs/extra_drc.rst``. Density rules were not run.
* Sign-off's rtl check leaves 449 of 25,232 compare points to random
  simulation, as in every run on the frozen RTL.
* Releases 1.0 to 1.2 were not rebuilt in this run; ``make releases-1x``
  does that from commit 961d552.
