First full pass of release 2.0
==============================

Run ``first-pass-2.0`` was ``make signoff`` at commit 0828c01: the layout of
run ``place-2.0`` through the clock tree, routing, fill and GDS, the worst
paths, the hand-off views into ``build/`` (not committed), ``signoff run
signoff/holyoke_rgm.toml`` in every mode at slow and fast, and every own
check. It took 3,462 s. A pass before it (at the working tree of commit
24cfbee's parent) was stopped after the sign-off tool could not read its
netlist: the spare tie nets had the names of their tie cells, which a
Verilog netlist cannot hold; the nets were renamed (``spare_gN_tie_netK``).

Sign-off
--------

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1 s
           error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
   ERROR rtl          0 of 1 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  slack        60 of 60 items passed, 384 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  lvs          12 of 12 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1368 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2/max: 5.7172e+06 (at most 5.22e+06)
   ERROR faults       9 of 11 items passed, 973 s
           error reset_xcheck_reset_cut: the command fails without the fault
   FAIL  record       11 of 19 items passed, 0 s
   SIGNOFF FAIL holyoke_rgm (not signed off): 26 passed; failed: mutants, rtl, goals, faults, record

The failures by class, with their causes:

* RTL read (mutants, rtl). The assertion enable ``checks_on`` was written as
  an asynchronous set with no else branch, which the RTL reader refuses
  ("simple if-else pattern expected in modeling an asynchronous load").
  Fixed at commit 8f794e2 with an else that holds; the reader then took the
  RTL and sign-off's ``rtl`` check passed (7 of 7, 539 s), with the same
  netlist of 40,563 cells.
* Own check (faults). The reset X-check bench expected the ID of N_CAND 2
  (``52474d02``) and failed on both RTL and netlist, so the two faults of
  that check could not be judged. Fixed at commit 8f794e2 (ID from N_CAND
  4); ``make reset-xcheck`` then passed at both levels.
* Outline goal. The locked die area is release 1.x's; release 2.0's is
  5,717,190 um2, listed in ``signoff/pending`` until the lock carries it.
* Record. ``runs/signoff.csv`` held release 1.0's figures (33,301 cells,
  35.01 mW); it is renewed by a run with ``--record``.

Every other check passed: timing in every mode at slow and fast, clocks,
electrical, sdc, crossings, equivalence, gate-level simulation, placement,
routing, antennas, the grid, IR drop, DRC (main rules) and LVS.

Figures
-------

============================================= ============ ================
Figure                                        Limit        first-pass-2.0
============================================= ============ ================
setup slack, every mode, slow                 0 ns         +0.702 ns
hold slack, every mode, slow and fast         0 ns         +0.066 ns
power, virus                                  none         40.15 mW
static IR drop at the virus's power           1.6%         0.256% (2.77 mV)
drop at clock cells, 1.25 times               1.5%         0.32%
drop at SRAM clock pins, 1.25 times           1.5%         0.21%
sample-clock skew, every sink                 0.6 ns       0.342 ns
sample-clock insertion                        3.0 ns       2.132 ns
macro pin ahead of its leaf                   0.1 ns       0.001 ns
hold cells, share of cell area                10%          2.14%
scan flush                                    8 chains     8 in order
MBIST on the netlist                          pass         pass
reset X-check (RTL and netlist)               pass         fail, then pass
timing models against the netlist             10 ps or 2%  1,698 within
early slot marker, seven runs                 pass         pass
power-up assertions, 24 runs                  none fired   none fired
============================================= ============ ================

The plan's drop estimate for the virus at N_CAND 4 was 45 mW and about
0.48%; the measured 40.15 mW and 0.256% replace it. The worst clock cell is
a leaf buffer at the front end's west side (143.5, 968.2 um), far from the
south taps, as the plan expected.

Not checked: the kit's extra DRC rules and density rules (left out of a
design of this size), mutants on the RTL of this pass (the read failed; run
``function-2.0`` below drew them on the frozen RTL), and the record, which
had no figures of release 2.0.
