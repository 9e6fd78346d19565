Release 2.1
===========

Release 2.1 is commit da9be62: release 2.0 with design review DR-44 fixed as
a metal-only ECO on 2.0's routed database. Run ``release-2.1`` was ``make
signoff ECO_SIGNOFF_FLAGS=--release`` once, in a fresh clone of that commit
with an empty build folder and an empty home folder, started at 07:45 UTC on
2026-12-25. It rebuilt release 2.0's layout from the frozen RTL, built 2.0's
views and signed 2.0 off as before (``make signoff-2.0``, no release bars),
then built 2.1's patched sources, applied the ECO, built 2.1's views, ran
2.1's sign-off with the release bars and every own check of 2.1.
It took 5,499 s of wall time, with the kit's DRC runner on 2.0's layout
beside it, and ended with exit 2, from release 2.1's sign-off verdict.

* Release 2.0: final ``6_final.def`` 7efec2ade618, byte for byte 2.0's
  release layout. Its sign-off ended OPEN on its mutant row alone, with 30
  checks passing (``faults`` 14 of 14, the two new faults among them;
  ``record`` 19 of 19), and ``frozen`` and ``rebuilt`` not applicable, since
  the committed views are now 2.1's. Every own check of 2.0 passed, the new
  reset-fall check among them.
* Release 2.1: final ``6_final.def`` 70421a899d8e, the layout that the
  committed views and ``views/manifest.tsv`` name. Its sign-off passed 32
  checks and failed one, the mutant draw, whose row is in
  ``signoff/pending``: with ``--release`` a pending row does not open its
  item, so the verdict is FAIL, where run ``signoff-2.1-open`` below ended
  OPEN on the same item.
* ``frozen`` passed 15 of 15 (ports, pins, pin order, outline, base layers,
  clock tree, placement, and the eight held masks Via3 to TopMetal2: 0
  changes each); ``goals`` 11 of 11 (0 cells added, removed, resized or
  moved, 18 nets rerouted against 18); ``rebuilt`` 14 of 14; ``equiv``,
  ``rtl`` and ``gatesim`` on the ECO's netlist against 2.1's RTL; ``record``
  19 of 19; ``faults`` 1 of 1.
* Every own check of 2.1 passed: clock, hold buffers, clock drop, reset fall
  (``rst_n`` 4.584 ns, ``hresetn`` 3.962 ns against 8.0 ns), scan flush (8
  chains), reset X-check at both levels, MBIST on the netlist, the
  timing-model check with the die's area, the twelve references-valid runs,
  the twelve early slot marker runs, the record-window run, the power-up
  assertions and the five mutant proofs, all on 2.1's sources.

Release 2.1 is therefore not signed off, on the mutant draw alone.

.. code-block:: text

   SIGNOFF OPEN holyoke_rgm (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels
   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  slack        60 of 60 items passed, 194 s
   PASS  frozen       15 of 15 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 376 s
   PASS  ir           2 of 2 items passed, 671 s
   FAIL  mutants      1 of 2 items passed, 725 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
   PASS  lvs          12 of 12 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  rtl          7 of 7 items passed, 1133 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 51 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL holyoke_rgm_eco (not signed off): 32 passed; failed: mutants; not applicable: levels
   CHECK-RESET-FALL PASS: 2 paths within the 8.0 ns bound
   SCAN FLUSH PASS: 8 chains in order and flushed
   TIMING MODEL PASS: 1698 figures at 3 corners within 10 ps or 2% of the routed netlist, 6 slacks under set_max_delay not compared, 6 views with the die's area
   POWER-UP ASSERTIONS PASS: 24 runs to the bench's pass line, no assertion fired
   RELEASE RUN rc=2 wall=5499 s

Without the release bars
------------------------

Run ``signoff-2.1-open`` was ``make eco-signoff`` without flags at the same
commit, in the clone of run ``eco-signoff-2.1`` (a clone of main whose build
folder held release 2.0's build of run ``release-2.0`` and the ECO's earlier
stages; every stage whose inputs were unchanged was kept). It took 1,668 s
and ended with exit 0: release 2.1's sign-off ended OPEN on the mutant row
alone, with 32 checks passing, and every own check passed.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  slack        60 of 60 items passed, 273 s
   PASS  frozen       15 of 15 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 434 s
   PASS  ir           2 of 2 items passed, 704 s
   OPEN  mutants      1 of 2 items passed, 797 s
   PASS  lvs          12 of 12 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  rtl          7 of 7 items passed, 1157 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 50 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN holyoke_rgm_eco (not signed off): 32 passed; open: mutants; not applicable: levels
   CHECK-CLOCK PASS: 0 misses
   CHECK-HOLD PASS: 0 misses
   CHECK-DROP PASS: 0 misses
   CHECK-RESET-FALL PASS: 2 paths within the 8.0 ns bound
   SCAN FLUSH PASS: 8 chains in order and flushed
   netlist: RESET XCHECK PASS: 17 control outputs known over 512 clk_smp and 208 hclk samples, 4 release checks
   TIMING MODEL PASS: 1698 figures at 3 corners within 10 ps or 2% of the routed netlist, 6 slacks under set_max_delay not compared, 6 views with the die's area
   POWER-UP ASSERTIONS PASS: 24 runs to the bench's pass line, no assertion fired
   MUTANT PROOF PASS: u_ahb.response_error inverted on entering the grid read is unseen with the specified clocks and seen with free ones

The bench on the final netlist (``gatesim``, 24 items) and the MBIST run on
it (``make mbist-netlist``, ``test=mbist PASS``) passed; the twelve
references-valid runs passed in both halves, and so did the early slot
marker, record-window and power-up runs on 2.1's sources.

The first whole run of 2.1's sign-off (``eco-signoff-2.1``, at commit 548c898,
before the views were renewed) failed ``rebuilt``, since ``views/`` was still
release 2.0's, and ``record``, since ``runs/signoff.csv`` had no row for the
new configuration. Both were fixed at their cause before the release: the
views were copied from that run's ``build/eco/handoff`` (commit a7c8356),
and the row was written by ``signoff --record`` on the same build
(``--only`` with the checks that give the recorded figures, commit da9be62).
Every other check of that run passed, as above.

Figures against release 2.0
---------------------------

=========================================== ===================================== =====================================
Figure                                      Release 2.0 (release-2.0)             Release 2.1 (release-2.1)
=========================================== ===================================== =====================================
Cells                                       40,563 and 336 spare cells            the same; 5 spares used, none added,
                                                                                  removed, resized or moved
Final DEF                                   7efec2ade618                          70421a899d8e
Masks changed                               (start)                               Metal1, Via1, Metal2, Via2, Metal3
Nets rerouted                               (start)                               18
Wire length                                 3,318,850 um                          3,322,113 um
Setup slack, slow, every mode               +0.702 ns                             +0.702 ns; +3.655 ns through the
                                                                                  spares
Hold slack, every mode, slow and fast       +0.066 ns                             +0.066 ns; +0.327 ns through the
                                                                                  spares
Setup slack, shift, slow                    +1.895 ns                             +1.882 ns
Reset fall, rst_n and hresetn, slow         4.583 ns and 3.962 ns (by hand)       4.584 ns and 3.962 ns (own check)
clk_smp latest sink and skew (own check)    2.132 ns and 0.342 ns                 2.132 ns and 0.342 ns
Hold cells                                  2.14% of cell area                    2.14%
Power of the virus                          40.15 mW                              40.15 mW
IR drop, worst rail                         0.256% (2.76 mV, VDD)                 0.256% (2.76 mV, VDD)
Drop at clock cells, 1.25 times             0.32% (VDD)                           0.32% (VDD)
Drop at SRAM clock pins, 1.25 times         0.20%                                 0.20%
Tag latency                                 16 cycles                             16 cycles
Worst record latency over the bench runs    5,832 cycles                          5,832 cycles
Liberty area                                4,949,253 um2 (the writer's)          5,717,188.915 um2 (the die's)
Mutants caught                              25 of 30 (bar 26), 19 of 20           25 of 30 (bar 26), 19 of 20
=========================================== ===================================== =====================================

Skipped or open
---------------

* Mutant draw: open under its own ``tool:`` row (``holyoke_rgm_eco``). The
  draw on 2.1's RTL is release 2.0's, none in the changed logic, with the
  same five survivors, which ``make eco-mutant-proof`` proves unseen
  (verification plan, section Mutants). With ``--release`` a pending row
  does not open its item, so the release run's verdict is FAIL on it.
* ``levels`` has no hardened block below the top.
* The kit's extra DRC rules are not part of either configuration
  (``[decks] extra_rules = false``). Release 2.1 keeps 2.0's base layers
  (``frozen``, ``base_layers``: 0 changes), so the latch-up part reads the
  same shapes as on 2.0 (``runs/extra_drc.rst``). Density rules were not
  run.
* Sign-off's rtl check leaves compare points to random simulation, as in
  every run since the RTL freeze.
* Releases 1.0 to 1.2 were not rebuilt; ``make releases-1x`` does that from
  commit 961d552.
