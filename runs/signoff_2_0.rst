Sign-off of release 2.0's frozen commit
=======================================

Run ``signoff-2.0`` was ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 54c0344 (RTL, constraints and flow as at the freeze, commit
8f794e2), in a clean environment. It took 3,430 s. The layout is the same as
run ``first-pass-2.0``'s, figure for figure: 40,563 cells, setup +0.702 ns,
hold +0.066 ns, 40.15 mW. The run renewed ``runs/signoff.csv``, which had
held release 1.0's figures.

Sign-off
--------

.. code-block:: text

   PASS  slack        60 of 60 items passed, 279 s
   PASS  ir           2 of 2 items passed, 742 s
   OPEN  mutants      1 of 2 items passed, 800 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  lvs          12 of 12 items passed, 1244 s
   PASS  rtl          7 of 7 items passed, 1245 s
           note: not a full proof: 449 of 25232 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1294 s
   FAIL  goals        5 of 7 items passed, 0 s
           fail die_area_um2/max: 5.7172e+06 (at most 5.22e+06)
           fail pending/die_area_um2: nothing fails under the pending row holyoke_rgm:goals:die_area_um2: remove the row
   PASS  faults       11 of 11 items passed, 969 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL holyoke_rgm (not signed off): 28 passed; failed: goals; open: mutants

The own checks that follow the tool's run all passed: clock, hold buffers,
clock drop, scan flush (8 chains), reset X-check at both levels, MBIST on
the netlist, the timing-model check, the seven early slot marker runs and
the power-up assertions.

Causes and fixes
----------------

* Goals. The die area fails against release 1.x's locked outline, as
  expected, but the row in ``signoff/pending`` was keyed
  ``goals:die_area_um2`` while the item is ``die_area_um2/max``, so the row
  matched nothing and the failure counted. The key now names the item
  (commit f5e8a6e). A run of ``--only bench,placement,goals`` on the same
  layout then gave ``OPEN goals`` with the row's reason.
* Mutants. The draw and its survivors are those of run ``function-2.0``.
  For mutant 5 the open question was whether a better bench run could catch it at
  N_CAND 4. Reading the tool's mutated netlist answered it: the tool inverts
  the register's output at every reader, the register's own hold path
  included, so the register toggles in each cycle of a request round
  before the one cycle that reads it. With N_CAND - 1 such cycles, the read
  is the RTL's value at every even N_CAND. A PDR proof on the front end
  (``tests/proofs/request_second.sby``, commit c17a000) shows that nothing
  leaving the request block changes at N_CAND 4 (112 s) and finds the
  difference at N_CAND 3 (step 19). The tool's own proof of mutant 5 left
  an empty log and counted it a survivor. The row in ``signoff/pending``
  now says this, and ``make mutant-proof`` runs in CI and after ``make
  signoff``.

Figures
-------

================================ ===================== ===================
Figure                           runs/signoff.csv       signoff-2.0
                                 before (release 1.0)
================================ ===================== ===================
synth_cells                      33,301                40,563
die_area_um2                     5,166,570             5,717,190
cell_area_um2                    751,853               895,699
power_mw                         35.01                 40.15
setup_slack_ns                   0.635                 0.702
hold_slack_ns                    0.059                 0.066
timed_endpoints                  47,383                54,180
wire_length_um                   2,820,980             3,318,850
================================ ===================== ===================

Second run
----------

Run ``signoff-2.0b`` was the same command on a clean clone of commit
87e2800, with the pending key fixed, the mutant-5 proof in ``make
mutant-proof`` and the bench's exact ``nsb_switch`` edge. It took 3,707 s.
Its final DEF is byte for byte that of ``signoff-2.0`` (sha256 7efec2ade618),
and every figure is the same.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 911 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail die_area_um2/max: 5.7172e+06 (at most 5.22e+06) [open: 5,717,190 um2 ...]
   PASS  faults       11 of 11 items passed, 1038 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN holyoke_rgm (not signed off): 28 passed; open: mutants, goals
   MUTANT PROOF PASS: u_ahb.u_read_ack_sync.q never reset differs only before the bus side's first edge
   MUTANT PROOF PASS: u_frontend.request_second inverted is unseen at N_CAND 4 and seen at N_CAND 3

Every own check passed, and ``make signoff`` ended with status 0. The
``runs/signoff.csv`` in the repository is this run's.

============================== ================ ================
Check                          signoff-2.0      signoff-2.0b
============================== ================ ================
verdict                        FAIL             OPEN
goals                          FAIL (row key)   OPEN (die area)
mutants                        OPEN             OPEN
own checks                     pass             pass
============================== ================ ================

Not checked in either run: the kit's extra DRC rules and density rules
(density is not set, and the layout has filler cells and no metal fill).

Run signoff-2.0c: release 2.0's outline in the lock
---------------------------------------------------

The locked limits now carry release 2.0's outline (``die_area_um2`` 5,660,000
to 5,774,000 um2), so the die-area row left ``signoff/pending``. Run
``signoff-2.0c`` was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit d85ffff, which changed only the limits file and the pending list.
It took 4,001 s, with a run of the function group and the kit's extra DRC
rules on the same machine. Its final DEF is again 7efec2ade618, and
``runs/signoff.csv`` was rewritten with the same bytes.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1121 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1039 s
   SIGNOFF OPEN holyoke_rgm (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
   CHECK-CLOCK insertion_ns               2.132 at spare_g23_flop/CLK                                target <= 3.0       ok
   CHECK-CLOCK skew_ns                    0.342                                                      target <= 0.6       ok
   TIMING MODEL PASS: 1698 figures at 3 corners within 10 ps or 2% of the routed netlist, 6 slacks under set_max_delay not compared

The mutant draw is the only open item, as expected. Every own check, the
eleven early slot marker runs of that commit, the power-up assertions and
both mutant proofs of that commit passed, and ``make signoff`` ended with
status 0. The record-window run, the twelfth early slot marker run and the
proofs of mutants 9, 18 and 24 came after this commit and ran in the
release run.
