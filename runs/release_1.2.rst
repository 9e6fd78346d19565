Release 1.2
===========

Release 1.2 is commit 3f4cce6. ``make signoff`` ran once in a fresh clone of
that commit with an empty build folder and an empty home folder. It rebuilt
release 1.0's layout and signed it off with ``signoff/holyoke_rgm.toml
--release``, ran the ECO of release 1.1 on it and signed that off with
``signoff/holyoke_rgm_eco.toml --release``, then applied the second patch,
ran the bus-side release ECO on release 1.1's layout, built release 1.2's
hand-off views and signed them off with ``signoff/holyoke_rgm_eco2.toml
--release``. The own checks ran after each. It took 6,013 s (100
minutes) of wall time and ended with exit 2, from release 1.2's verdict.

* Release 1.0: SIGNOFF PASS, 31 checks passed, frozen, rebuilt and levels not
  applicable. ``6_final.def`` SHA-256 ``1e5c6b817447...``, as in release 1.0.
* Release 1.1: SIGNOFF PASS, 32 checks passed, rebuilt and levels not
  applicable (the committed views are release 1.2's). ``6_final.def``
  ``6d09bf2874b4...``, as in release 1.1.
* Release 1.2: SIGNOFF FAIL, 32 checks passed, mutants failed, levels not
  applicable. ``6_final.def`` ``30aa359aba6e...``, the layout of run ``eco-2``
  and the one that the committed manifest names.
* Every own check of the three releases passed, the proof that stands in for
  mutant 11 included.

The one failed check is the pending item of ``signoff/pending``. The "all"
draw caught 25 of 30 against a bar of 26 (85%); mutant 11 counts as a
survivor because the tool's equivalence proof stops short of the 9-cycle
release count (verification plan, section Mutants). The row is marked as a
fault of the tool. The tool, still signoff 1.6d, gave the same draw and
verdict as on 2026-12-23. Release 1.2 is therefore not signed off.

.. code-block:: text

   SIGNOFF PASS holyoke_rgm: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS holyoke_rgm-eco: 32 passed; not applicable: rebuilt, levels
   FAIL  mutants      1 of 2 items passed, 587 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
   PASS  faults       4 of 4 items passed, 190 s
   SIGNOFF FAIL holyoke_rgm-eco2 (not signed off): 32 passed; failed: mutants; not applicable: levels
   SCAN FLUSH PASS: 8 chains in order and flushed
   netlist: RESET XCHECK PASS: 17 control outputs known over 512 clk_smp and 208 hclk samples, 4 release checks
   TIMING MODEL PASS: 1698 figures at 3 corners within 10 ps or 2% of the routed netlist, 6 slacks under set_max_delay not compared
   MUTANT PROOF PASS: u_ahb.u_read_ack_sync.q never reset differs only before the bus side's first edge
   RELEASE RUN rc=2 wall=6013 s

Figures of release 1.2
----------------------

=========================================== ===================================
Figure                                      Release 1.2 (release-1.2)
=========================================== ===================================
Setup slack, slow, func and mbist           +0.635 ns
Setup slack, slow, shift                    +2.754 ns
Hold slack, every mode, fast                +0.059 ns
clk_smp latest sink and skew (own check)    1.760 ns and 0.284 ns
Macro lead (own check)                      0.002 ns
Hold cells                                  2.40% of cell area
Power of the virus                          35.06 mW
IR drop, worst rail                         0.209% (2.26 mV)
Drop at clock cells, 1.25 times             0.26%
Drop at SRAM clock pins, 1.25 times         0.18%
Cells after synthesis                       33,401
Cell area                                   754,774 um2
Cells added and removed by the ECO          281 and 53; none moved or resized
Nets rerouted                               514 (goal at most 540)
Tag latency; worst record latency           16 cycles; 5,832 cycles (run bus_release)
Bench                                       16 of 16 items
Mutants caught                              25 of 30 (bar 26), 18 of 20
Scan flush                                  8 of 8 chains in order and flushed
Reset X-check                               17 outputs known, 4 release checks, RTL and netlist
MBIST on the routed netlist                 pass
Timing model                                1,698 figures within 10 ps or 2%
rtl check                                   163 of 21,921 points on random runs
=========================================== ===================================

Earlier tries
-------------

The first complete run, in a fresh clone of commit 63a2cd0, took 5,500 s and
gave the same verdicts for releases 1.0 and 1.1 and the same figures, but
two faults of our own make targets showed on release 1.2:

.. code-block:: text

   ERROR faults       3 of 4 items passed, 182 s
           error eco2_sync_first_stage_reset_dropped: the command prints 'MUTANT PROOF FAIL' without the fault too
   SIGNOFF FAIL holyoke_rgm-eco2 (not signed off): 31 passed; failed: mutants, faults; not applicable: levels
   make[1]: *** [eco/bus_release.mk:174: eco2-signoff] Error 1

* ``make eco2-mutant-proof`` passed in the fault's clean copy, but make
  echoed its recipe, and the echo holds the text ``MUTANT PROOF FAIL`` that
  the fault looks for. The recipe is now silent. With that change the faults
  group passed 4 of 4 in a run of its own on the lead build, and the damaged
  synchroniser still prints the failure.
* Make runs each recipe with the shell's ``-e`` flag, so a failing verdict of
  the sign-off tool ended the recipe before the own checks that follow it.
  Releases 1.0 and 1.1 pass and never showed it; on release 1.2 the own checks
  did not run. The three sign-off targets now keep the tool's exit code in a
  variable and run the checks whatever it is.

Three earlier starts of the run did not finish: one was stopped to add the
both-resets bench cases, one to name the new commit in the manifest, and one
was invalid because a sign-off process of a stopped run kept writing into the
same output folder (``SIGNOFF ERROR: ... holds files that signoff did not
write``). Since then each try has its own clone, build folder and log, and no
other sign-off run shares its folders.

Not run or not judged
---------------------

* The kit's extra DRC rules are left out of a release of over 10,000 cells;
  they ran alone on release 1.2's layout (``runs/extra_drc.rst``). The kit's
  density rules were not run on any layout.
* ``make equivalence`` (eqcheck) is not part of ``make signoff``; CI runs it on
  release 1.0's placed netlist. Sign-off's equiv check proves release 1.2's
  routed netlist equal to the patched synthesis, and its rtl check leaves 163 of
  21,921 compare points to random runs (release 1.1: 166 of 21,918).

Second run, commit 66ffe51
--------------------------

``make signoff`` ran again in a fresh clone of commit 66ffe51, which adds
the early slot marker case (``make early-slot-marker``) after the three
releases, with an empty build folder and an empty home folder (run
``release-1.2b``). It took 6,249 s and ended with exit 2.

* The three layouts came out byte for byte as before: ``6_final.def``
  ``1e5c6b817447...``, ``6d09bf2874b4...`` and ``30aa359aba6e...``.
* Releases 1.0 and 1.1: SIGNOFF PASS, 31 and 32 checks passed.
* Release 1.2: SIGNOFF FAIL, 32 checks passed, mutants failed with the same
  draw (25 of 30; control 18 of 20), still signoff 1.6d.
* Every own check of the three releases passed, the proof for mutant 11
  included.
* ``make early-slot-marker`` failed on releases 1.0 and 1.2 at the slot
  that ends one idle cycle before the next marker, as in run
  ``early-slot-marker`` (design review DR-40).

.. code-block:: text

   SIGNOFF PASS holyoke_rgm: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS holyoke_rgm-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL holyoke_rgm-eco2 (not signed off): 32 passed; failed: mutants; not applicable: levels
   MUTANT PROOF PASS: u_ahb.u_read_ack_sync.q never reset differs only before the bus side's first edge
   test=early_slot_marker           FAIL        1.2
       record check failed: ... beat 26 (recs.txt line 15, beat 0): expected 0d00001820700240 last 0, got 8e00000000000000
   RELEASE RUN rc=2 wall=6249 s
