References valid in release 2.1
===============================

Release 2.0 makes a slot's references during the slot before, with the n_s
and configuration that the slot before expected, and flags them valid
whenever the slot before started after a reset and lasted at least 1,024
cycles.
After a SLOT_SET load, a counted missed marker or a change of candidate IDs
or DMRS positions at the marker, the slot therefore correlates against
references made for another slot number or configuration, shows bit 1 of
its cells set, and is counted by the tracker (design review DR-44). The
interface specification now gives the outcome (section Per-PRB computation,
References valid): such a slot has cand 7 everywhere, no cell votes, and
the tracker does not count it.

Fix
---

Release 2.1 is a metal-only ECO on 2.0's routed database, so the RTL change
is three next-state functions of existing registers and no register is
added. ``eco/ref_valid.patch`` applies them to a copy of 2.0's sources under
``build/eco/src`` (``make eco-src``).

=============================== ================================================================
Register                        Next state in 2.1
=============================== ================================================================
``u_gold.ref_ok``               (``fe_slot_start`` ? ``started & slot_long`` : ``ref_ok``) and
                                not (``cfg_slot_load`` or ``cfg_track_clear``)
``u_gold.started``              ``fe_slot_start`` ? 1 : (``timer_due`` ? 0 : ``started``)
``u_numerology.ended_error``    at ``fe_slot_end``: ``slot_error`` or ``fe_marker_err`` or
                                ``lab_find_err`` or not ``ref_ok``; otherwise as in 2.0
=============================== ================================================================

``rgm_gold`` takes the AHB unit's two registered pulses and
``rgm_numerology``'s ``timer_due``, which is now an output of that module,
and ``rgm_numerology`` takes ``ref_ok``. Synthesis of the patched RTL with
2.0's script and constraints gives 40,504 cells and 7,086 flip-flops, the
flip-flop count of release 2.0 (``make eco-synth``).

The model's slot start applies the specification's list: a slot's
references are not valid after a counted missed marker since the slot
before started, a SLOT_SET load at its marker, or new IDs or DMRS positions
at its marker. The tracker skips a slot whose references are not valid, as
it skips a slot with its error flag. ``model/tests/test_ref_valid.py`` in the
patch has eight tests of the rule; six of them fail on 2.0's model (the
first slot after a reset and the short slot already hold there). The bench
changes only in the folder that it reads its vectors from,
``build/eco/vectors``.

Runs
----

``tests/cases/ref_valid.py`` holds twelve runs of 16 PRBs at 30 kHz with two
users, on NIDS[0] and NIDS[1], both on every DMRS symbol. The second holds
symbol 13's last PRB. The bank and record window of the slot with references
not valid (E) and of the slot after it (V) are read in the next slot:
every written cell, BANK0, BANK1 and every used label. SLOT and NUM_COUNTS
are read in every slot.

An event run has rounds of four slots. P1 sets CTRL.override, which returns
the tracker to UNARMED. P2 is counted and commits the event, E applies it,
and V commits the next override. NUM_M is 2 for a load or a missed marker,
so that E counted would break or complete P2's run. It is 1 for an ID or
DMRS change, whose clear comes at E's marker, so that E counted would arm
the tracker. V arms it in either case. A regular run has two rounds with
the contract's 1,108 idle cycles after symbol 13. An early run has
fourteen, in which every slot ends 13 down to 0 idle cycles after symbol
13, so that the markers of E and of V are both early.

====================== =====================================================================
Run                    Event
====================== =====================================================================
ref_valid_load         SLOT_SET load at E's marker, alternately to the n_s that E would
                       have had anyway and to P2's n_s plus 7
ref_valid_missed       no slot for one slot length after P2, so that the timer counts a
                       missed marker in the gap; in the early run P2 has SLOT_LEN 10,000,
                       so that the count comes 15,000 cycles into P2
ref_valid_ids          the four IDs rotated by one place
ref_valid_dmrs         DMRS positions 2/11 to 3/12 and back
ref_valid_reset_missed a missed marker counted in the first slot after a reset, so that
                       the second slot is not valid either (DR-52); after the run's reset
                       and after a second reset of both domains, the second marker then
                       with no idle cycle
ref_valid_reset_commit a commit written in the first slot and applied at the second
                       marker: a SLOT_SET load after the first reset, an ID change after
                       the second
ref_valid_short_slot   NUM_M 4: two matched slots, a slot of three symbols (876 cycles,
                       ended by a marker error), the slot after it and two matched slots,
                       which arm the tracker (DR-53)
ref_valid_meet         a SLOT_SET load and an ID change at one marker and a DMRS change at
                       the next; then a missed marker counted in a slot whose successor's
                       marker, with no idle cycle, applies a load
====================== =====================================================================

The case file stops a run unless the model gives the specification's
outcome. In E every tag and every cell has cand 7, bit 1 of every cell
is 0, both USER records have vote_cand 7 and vote_count 0, NUM_COUNTS holds
E's O with A = 0, and the tracker's state, runs, MEAN and timeout after E's
count are those at E's start. In V bit 1 of every cell is 1 and both users'
candidates are found, and the tracker arms with V's count (with the next
slot's in the reset and short-slot runs). The case file also stops if the
event did not happen as planned (the loaded n_s, n_s + 2 after the missed
marker, the new IDs or positions, UNARMED after a change). The bench then
compares the RTL with the model's vectors in every cycle: tags, records,
``nsb`` and every AHB read.

``make ref-valid`` makes the vectors from the patched model and runs the
bench on the patched RTL. ``make ref-valid-2.0`` runs the same case file on
2.0's model, then 2.0's RTL and bench on 2.1's vectors (a copy of the bench
whose one changed line names ``build/eco/vectors``). ``make ref-valid-both``
runs both and prints the outcome of each run.

Results
-------

Run ``ref-valid-2.1`` (``make ref-valid-both`` at commit 1c7047b) had the
first eleven runs, and run ``ref-valid-2.1b`` (the same at commit f3c7325)
all twelve. In both every run passes on 2.1's sources and fails on 2.0's, in
both halves. The lines of ``ref-valid-2.1b``:

.. code-block:: text

   test=ref_valid_load              PASS        1.8
   test=ref_valid_load_early        PASS        7.8
   test=ref_valid_missed            PASS        1.1
   test=ref_valid_missed_early      PASS        6.3
   test=ref_valid_ids               PASS        1.0
   test=ref_valid_ids_early         PASS        5.5
   test=ref_valid_dmrs              PASS        1.1
   test=ref_valid_dmrs_early        PASS        6.8
   test=ref_valid_reset_missed      PASS        1.2
   test=ref_valid_reset_commit      PASS        1.6
   test=ref_valid_short_slot        PASS        1.5
   test=ref_valid_meet              PASS        1.8
   RUN ref_valid_load_early: 12768 tags, 228 record beats, 0 nsb pulses, 6818 AHB transfers (0 cut by hresetn), 1 rst_n and 1 hresetn resets, 0 tags and 0 records dropped at resets, 998910 clk_smp cycles

On 2.0's model the case file stops at the first E of each run:

.. code-block:: text

   ref_valid: ref_valid_load FAIL in the model: scenario intent not met: slot 3 (n_s 2, gap None, cycle 57088): bit 1 of every cell is 0
   ref_valid: ref_valid_missed_early FAIL in the model: scenario intent not met: slot 3 (n_s 3, gap 13, cycle 53803): bit 1 of every cell is 0
   ref_valid: ref_valid_short_slot FAIL in the model: scenario intent not met: slot 5 (n_s 4, gap None, cycle 84464): the tracker is not counted: (0, 2, 0, 24, 0) before the slot's count, (0, 0, 0, 24, 0) after

On 2.0's RTL every run stops at the first DMRS PRB of E that passes with
stale references, or for the short slot at the SLOT read that shows the
tracker still UNARMED:

.. code-block:: text

   tag check failed: test ref_valid_load, clk_smp edge 41598, tag 482 (tags.txt line 484, PRB end at stim.txt line 5891): expected T 2 002 1 7 001 1932, got T 2 002 1 0 001 1932
   tag check failed: test ref_valid_dmrs_early, clk_smp edge 40720, tag 499 (tags.txt line 501, PRB end at stim.txt line 6096): expected T 3 003 1 7 001 19c6, got T 3 003 1 0 001 19c6
   AHB read data check failed: test ref_valid_short_slot, hclk edge 49900, ahb.txt line 604 (read 0080, hsize 2): expected 00000087 under mask ffffffff, got 00000007

====================== ============================================ ================================ =========
Run                    2.0's model                                  2.0's RTL, first failing check   2.1
====================== ============================================ ================================ =========
ref_valid_load         slot 3, gap none: bit 1 of a cell set        tag 482, cand 0 for 7            pass
ref_valid_load_early   slot 3, gap 13: bit 1 set                    tag 482, cand 0                  pass
ref_valid_missed       slot 3, gap none: bit 1 set                  tag 485, cand 1                  pass
ref_valid_missed_early slot 3, gap 13: bit 1 set                    tag 485, cand 1                  pass
ref_valid_ids          slot 3, gap none: bit 1 set                  tag 482, cand 0                  pass
ref_valid_ids_early    slot 3, gap 13: bit 1 set                    tag 482, cand 0                  pass
ref_valid_dmrs         slot 3, gap none: bit 1 set                  tag 499, cand 0                  pass
ref_valid_dmrs_early   slot 3, gap 13: bit 1 set                    tag 499, cand 0                  pass
ref_valid_reset_missed slot 2: bit 1 set                            tag 260, cand 1                  pass
ref_valid_reset_commit slot 2: bit 1 set                            tag 258, cand 0                  pass
ref_valid_short_slot   slot 5 counted: matched run 2 to 0           SLOT 0x07 for 0x87               pass
ref_valid_meet         slot 3: bit 1 set                            tag 482, cand 1                  pass
====================== ============================================ ================================ =========

Both halves stop at their first miss, so on 2.0 only the first round of an
early run is reached, at gap 13. The gaps below 13 pass on 2.1 only.

``make ref-valid-model-fault`` runs the case file on two broken copies of
the patched model and passes only when each stops it: with the load rule
taken out, ``ref_valid_load`` stops at slot 3 (``bit 1 of every cell is
0``), and with a tracker that counts slots not valid, ``ref_valid_short_slot``
stops at slot 5 (the matched run goes from 2 to 0). ``make ref-valid-both``
was seen to fail with 2.1's model in place of 2.0's
(``RELEASE_20_MODEL=build/eco/src/model``): ``ref_valid_load: MISS: 2.1
model 1 bench PASS, 2.0 model failed 0 bench FAIL``, exit 1.

Existing runs on 2.1
--------------------

Run ``existing-2.1`` at commit 1c7047b:

=============================================== ===============================================
Target (patched sources, ``build/eco/vectors``) Result
=============================================== ===============================================
``make eco-model-test``                         120 tests pass (112 of 2.0 and 8 new)
``make eco-bench``                              12 of 12 design.json runs pass, 27.0 s
``make eco-early-slot-marker``                  12 of 12 pass, 47.8 s
``make eco-record-window``                      pass, 1.4 s
``make eco-power-up-assertions``                24 of 24 to the pass line, no assertion fired
``make eco-mutant-proof``                       five MUTANT PROOF PASS lines, each failing task
                                                failing as it must
=============================================== ===============================================

The early slot marker ID run asserted 2.0's outcome for the slot after an
ID change (old IDs found). On 2.1's model that slot has its references not
valid, so the case file now asks for no candidate there and adds one slot,
which re-arms the tracker, before the next change. The added slot moves
the slot numbers of later rounds, and one round then had a cell of a third
candidate on a user's PRB, so a slot now finds its IDs with at most two
cells of another candidate, as the configuration run already allows. On
2.0's model all twelve early-marker runs give the same vectors as before,
byte for byte, and pass on 2.0's RTL (``make early-slot-marker``). With the
mutant proofs' RTL folder as a variable, ``make mutant-proof`` on 2.0 runs
copies of the scripts equal to them and passes as before.

In a one-off run (``tools/run_bench.sh`` with the file list and bench copy
of ``make ref-valid-2.0``), release 2.0's RTL and bench on 2.1's vectors of
the twelve sign-off runs fail four of them, ``ahb``, ``resets``, ``bus_release`` and ``markers``, each
at a tag with a candidate where 2.1 gives 7, so the sign-off's own bench
sees the change too. The twelve runs above stay outside it, since its
twelve runs are the most the sign-off takes.

Function group on 2.1
---------------------

Run ``function-2.1``: ``signoff run signoff/holyoke_rgm_eco.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_function``
at commit 1c7047b, with a configuration of our own that is not committed (a
copy of the release's with ``eco/design.json``, the patched synthesis and
no views or faults).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 51 s
   FAIL  mutants      1 of 2 items passed, 512 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control draw passes with 19 of 20 (survivor 110). Both draws are those
of release 2.0 with the line numbers of the patched files; the patch's logic
holds none of them. An earlier run of the same group gave the same
``mutants.csv``, byte for byte.

====== ======================================================================= =============================
Mutant Change                                                                  Answer
====== ======================================================================= =============================
5      ``u_frontend.request_second`` inverted                                  proof ``request_second``
9      ``u_ahb.response_error`` inverted where ``sample_grid`` enters the      proof ``grid_read_error``
       grid read
11     ``u_ahb.u_read_ack_sync.q`` never reset                                 proof ``read_ack_reset``
18     ``u_labeler.decide`` inverted as the load of ``write_union_min``        proof ``union_min_load``
24     ``u_gridwriter.gw_occ`` stuck at 1 in the select of ``cell_label``      proof ``unoccupied_label``
====== ======================================================================= =============================

The tool's proofs of 5, 9, 11 and 18 stop at its fixed 8 time frames, and
that of 24 at its conflict limit after 3 frames. The project's proofs read
only modules that the patch does not change, and ``make eco-mutant-proof``
passes on the patched copy. The configuration's name is the file's, so the
pending row of release 2.0 (``holyoke_rgm:mutants:all``) does not cover it
and the group ends SIGNOFF FAIL, not OPEN.

Not checked
-----------

* An event together with a numerology switch (slots p and p+1) or with the
  host override applied at the same marker. Of the events that meet,
  ``ref_valid_meet`` holds a load with an ID change and a missed marker with
  a load; a missed marker with a load and an ID change is in the model
  tests only.
* FLOOR is not read. The status reads wait behind the grid reads, so a read
  of it spans several symbol updates and the case file refuses it for
  having more than one answer; F shows only through the occupancy of every
  tag.
* The synthesized netlist of the patch was run on the twelve runs in a
  one-off probe (``tools/run_bench.sh -n build/eco/synth/holyoke_rgm.v -r
  1``). Every run stopped at clk_smp edge 50 on the bench's record idle
  check (``rec_data a49a30d20250450c``, expected 0). Release 2.0's
  synthesized netlist stops there too (``votes`` and ``markers``), so the
  stop belongs to that way of running a netlist from a random start and
  not to the patch. We did not trace it.
* 60 kHz, other candidate counts, and an MBIST run during traffic.
* A reset of one domain alone in the slot, and the bus reset at the edge
  that design review DR-54 names: no run holds a commit across ``hresetn``.
* Gate-level runs of the patched RTL and the ECO's netlist, and its
  equivalence with the patched RTL; those belong to the layout ECO.
