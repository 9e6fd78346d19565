Early slot marker
=================

The interface specification (section Numerology and slot numbering, Early
slot marker) takes a ``re_slot_start`` that follows symbol 13's last element
after fewer idle cycles than the input contract asks as usual. Directed
probe runs for the mutant survivors of release 1.2 tried such markers and
found that the ended slot's record is lost after one idle cycle or none. We
kept the case as ``tests/cases/early_slot_marker.py`` and ``make
early-slot-marker`` (commit 8c99143), which runs it on the RTL and bench of
release 1.0 and of release 1.2. Release 1.1's front end and labeler are
release 1.0's.

The case runs 16 short slots of 16 PRBs at 30 kHz, each with one block of
occupied cells (PRBs 3 to 8, symbols 1 to 12), so that each slot ends with
one record. Slots 1 to 14 end with an early marker after 13, 12, ... 0 idle
cycles, slot 0 and slot 15 with the usual gap. The bench stops at its first
miss.

.. code-block:: text

   test=early_slot_marker           FAIL        1.3
       record check failed: test early_slot_marker, clk_smp edge 243218, beat 26 (recs.txt line 15, beat 0):
       expected 0d00001820700240 last 0, got 8e00000000000000 last 0

======= ================================ ===============================
Slot    Idle cycles before the next      Releases 1.0 and 1.2
        slot's marker
======= ================================ ===============================
0       1,108 (contract)                 record as expected
1 to 12 13 down to 2                     records as expected
13      1                                record lost; an EMPTY record
                                         of slot 14 comes in its place
14      0                                not reached in this run; a
                                         one-off probe run missed there
                                         too
======= ================================ ===============================

Cause. The front end raises ``fe_slot_start`` from the marker at its input
and ``fe_slot_end`` from the last PRB's pipeline, two edges after that PRB is
done. With one idle cycle or none, the new slot's start reaches the labeler
first. The labeler moves ``current_par`` to the new slot's half, and the
slot end that follows sets ``fold_pending`` on that half. The ended slot's
half is never folded, and the new one is folded at once, before any cell of
it has arrived.

Fix. None landed in releases 1.0 to 1.2. The slot end must mark the half of the slot that
ended, whatever the order in which the two signals arrive, for example by
carrying the ended slot's parity with ``fe_slot_end``. Releases 1.0 to 1.2
stay as they are, and the case stands open as design review DR-40.

Not checked: 60 kHz slots, the full 273-PRB grid, slots with several
records, tags after the first miss, and gap 0 in the kept run.

Release 2.0
-----------

Release 2.0's RTL carries the ended slot's parity with the slot end, so the
end marks the half of the slot that ended whatever the order of the two
signals, and the tracker keeps the ended slot's configuration (design review
DR-40 and DR-41). The case grew in three steps.

* Run ``early-slot-marker-2.0`` (commit 0828c01): seven runs, adding 60 kHz,
  the full 273-PRB grid at both spacings, six records a slot, a 30 to 60 kHz
  switch, gap 0 and the override released at the marker. All seven pass on
  release 2.0's RTL, and six fail on release 1.2's sources.
* Run ``early-slot-marker-2.0b`` (commit f428157): four more
  runs, each over gaps 13 down to 0. They cover an ID change applied at the
  marker, a 60 to 30 kHz switch, ``rec_ready`` held low across two early
  markers, and label overflow. One of them reads every written cell of each
  ended bank. All eleven pass on release 2.0's RTL in 38.5 s of simulation,
  and ten of eleven fail on release 1.2's sources.
* Run ``early-slot-marker-2.0c`` (commit dbde51a): one more run,
  ``early_slot_marker_config``. Every slot commits the next of seven
  configurations and ends with the gap, 13 down to 0, so that NPRB30 (16 or
  28) and the DMRS positions (2/11, 3/12 or 1/13) change at early markers,
  alone and together. Users sit inside both geometries and inside 28 PRBs
  only, and every ended bank is read over PRBs 0 to 28. All twelve pass on
  release 2.0's RTL in 63.6 s of simulation, and eleven of twelve fail on
  release 1.2's sources.

.. code-block:: text

   test=early_slot_marker_ids       PASS        4.5
   test=early_slot_marker_back60    PASS        5.6
   test=early_slot_marker_backpressure PASS        2.9
   test=early_slot_marker_overflow  PASS        1.9

Each of the four was seen to fail on vectors from a broken copy of the
model. The copies had no tracker clear on an ID change, the 60 to 30 kHz slot
number halved, the held record dropped, and no overflow flag.

The configuration run passes on release 2.0's RTL, 101 slots and 43,604 AHB
transfers with every tag, record and read as the model gives them.

.. code-block:: text

   test=early_slot_marker_config    PASS       17.2
   RUN early_slot_marker_config: 32256 tags, 632 record beats, 0 nsb pulses, 43604 AHB transfers (0 cut by hresetn), 1 rst_n and 1 hresetn resets, 0 tags and 0 records dropped at resets, 2544381 clk_smp cycles
   FIGURE record_latency_cycles 80

On release 1.2's sources it stops at the first DMRS change (gap 13, slot
n_s 4), where SLOT shows the tracker ARMED and the model UNARMED. Run
``early_slot_marker_ids`` fails on that release with the same read. ARMED is
what a missing clear or a clear made before the ended slot's count gives
(design review DR-41). We did not trace which one release 1.2's RTL does.
The run does not reach the gaps of DR-40.

.. code-block:: text

   test=early_slot_marker_config    FAIL        2.3
       AHB read data check failed: test early_slot_marker_config, hclk edge 44878, ahb.txt line 1769 (read 0080, hsize 2): expected 00000004 under mask ffffffff, got 00000084

It was seen to fail on vectors from three broken copies of the model, none
of them committed. In the second copy the case file's own checks stopped
the generation first (slot 4 found no candidate 1, then the tracker was not
armed before a DMRS change), so they were switched off in that copy to reach
the bench. That copy keeps the old NPRB only where NPRB grows, since a slot
modelled with 28 PRBs when 16 arrive never ends and writes no vectors.

=========================================== ====================================
Broken model                                First failing bench check
=========================================== ====================================
DMRS flag of the slot at which new          tag 1122, symbol 2 PRB 2 of the
positions apply taken from the old ones     first DMRS change: expected cand 0,
                                            got 7
old NPRB kept for that slot when NPRB       tag 688: PRB 16 of symbol 0 in the
grows                                       first 28-PRB slot, not expected
cells past a smaller geometry keep the      grid read 0xC040 (symbol 0, PRB 16):
bank's slot before                          expected 700003FA, got 0
=========================================== ====================================

============================== ================== ==================
Runs                           Release 2.0 RTL    Release 1.2 sources
============================== ================== ==================
first seven (2.0)              7 pass             6 fail
all eleven (2.0b)              11 pass            10 fail
all twelve (2.0c)              12 pass            11 fail
============================== ================== ==================

Not checked: NPRB60, an NPRB change together with a numerology switch, NPRB
values other than 16 and 28, DMRS_POS0 equal to DMRS_POS1, the waiting
60 kHz pulse at gaps other than 0, and the record windows of a held slot.
The interface specification gives no time for the last of these with
``rec_ready`` low.

