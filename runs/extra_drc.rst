Kit's extra DRC rules
=====================

The kit's extra DRC rules ran alone on the layout of run ``route-5``
(``6_final.def`` 1e5c6b817447; its GDS as streamed, before the dates were
zeroed, with the same shapes), at commit 0bc7546, with
``signoff/extra_drc.toml``: ``--only drc`` with the extra rules on and ten
times the time-outs (the commands that ``make extra-drc`` now runs). The run
is a record beside the sign-off and does not gate it. It took 14,942 s (4 h
9 min) and passed with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 14939 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   extra drc: 14942.18 s

The main rules ran first in the same run, as in every sign-off: front end,
back end and wells, 0 markers.

The sign-off tool splits the extra rules into six parts, each a KLayout run
on one core over the whole die:

====== ==================================== ========= =================
Part   Rules                                Markers   Time
====== ==================================== ========= =================
extra0 194 rules (NW.a onwards)             0         6,313 s
extra1 LU.a                                 0         996 s
extra2 LU.d                                 0         703 s
extra3 LU.d1                                0         826 s
extra4 LU.c, LU.c1                          0         14,441 s
extra5 93 rules (M1.c onwards)              0         393 s
====== ==================================== ========= =================

Every part ends ``Number of DRC errors for maximum rule set: 0``. The
latch-up rules LU.c and LU.c1 took four hours on one core; the other parts
ran beside them. The kit's density rules were not run (``[decks] density``
is not set): the layout has filler cells and no metal fill.

Release 1.2
-----------

The same rules ran on their own (``--only drc``) on release 1.2's layout, the ECO of run ``eco-2``
(``6_final.def`` 30aa359aba6e, the DEF that the release run rebuilt), with
``make extra-drc
EXTRA_DRC_RESULTS=build/flow/results/ihp-sg13g2/holyoke_rgm/eco2`` at commit
63a2cd0 (``signoff/extra_drc.toml`` and the target are unchanged since). The
run took 12,627 s (3 h 30 min), with the release runs and two CI runs on the
same machine beside it, and passed with no marker in 862 rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12624 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   extra drc: 12627.32 s

====== ==================================== ========= =================
Part   Rules                                Markers   Time
====== ==================================== ========= =================
extra0 194 rules (NW.a onwards)             0         5,679 s
extra1 LU.a                                 0         725 s
extra2 LU.d                                 0         553 s
extra3 LU.d1                                0         562 s
extra4 LU.c, LU.c1                          0         12,283 s
extra5 93 rules (M1.c onwards)              0         298 s
====== ==================================== ========= =================

The part times are from the logs' dates. The front-end, back-end and well
rules ran first in the same run with 0 markers, and the GDS held every shape
and cell of the database. Density was not checked, as on release 1.0.

Release 2.0
-----------

The same command ran on release 2.0's final layout, the DEF of runs
``signoff-2.0`` and ``signoff-2.0b`` (sha256 7efec2ade618, byte for byte the
same in both), with ``make extra-drc`` in the clone of commit 54c0344. It
started at 16:17 UTC beside run ``signoff-2.0b`` and two CI runs. Five of
the six parts have ended, with no marker in 290 rules:

====== ==================================== ========= =================
Part   Rules                                Markers   Time
====== ==================================== ========= =================
extra0 194 rules (NW.a onwards)             0         8,481 s
extra1 LU.a                                 0         1,017 s
extra2 LU.d                                 0         892 s
extra3 LU.d1                                0         891 s
extra4 LU.c, LU.c1                          running   over 16,000 s
extra5 93 rules (M1.c onwards)              0         442 s
====== ==================================== ========= =================

The times are KLayout's own, from each part's log. The part of LU.c and
LU.c1 took 12,283 s on release 1.2's smaller die, and had not ended when
this record was written, so the run has no verdict yet. Density was not
checked, as on release 1.x.

Release 2.0, second run
-----------------------

The first run on release 2.0 started late in a working session and was
stopped with it, so its latch-up part had no verdict. We ran the same
command once more on the same layout (``make extra-drc`` in a clean clone of
commit 0e12786, final DEF rebuilt as 7efec2ade618) at the start of a
session, with over five hours before its end: release 1.x's latch-up part
took 14,441 s and 12,283 s. The parts started at 22:01:58 UTC on
2026-12-24, beside the release run and the other runs of that session.

====== ==================================== ========= =================
Part   Rules                                Markers   Time
====== ==================================== ========= =================
extra0 194 rules (NW.a onwards)             0         8,318 s
extra1 LU.a                                 0         1,142 s
extra2 LU.d                                 0         946 s
extra3 LU.d1                                0         882 s
extra4 LU.c, LU.c1                          running   over 17,500 s
extra5 93 rules (M1.c onwards)              0         449 s
====== ==================================== ========= =================

The times are KLayout's own, from each part's log. Five of the six parts
ended with no marker, 290 rules in all. The latch-up part (LU.c and LU.c1)
had no verdict after 17,500 s, when the work had to land (02:54 UTC), and
the end of the session stops it. So the kit's extra rules on release 2.0's
layout have no verdict: the latch-up part ran past 16,000 s in the first
run and past 17,500 s in the second, against 14,441 s and 12,283 s on
release 1.x's smaller dies. A verdict needs a run of over five hours that
the session's own limit does not cut.

Release 2.1
-----------

Release 2.1 is a metal-only ECO: sign-off's ``frozen`` check finds 0 changes
in the base layers and in placement against release 2.0's final DEF (run
``signoff-2.1-open``). The latch-up rules read only base layers (Activ,
NWell, the implants, GatPoly, Cont), so on 2.1 they read exactly the shapes
of 2.0, and the verdict of either release is the other's.

Both sign-off runs on release 2.0 split the deck into parts and ran each
flat on one core, and the latch-up part outran the session. We made one
more attempt with a different method: the kit's own runner
(``run_drc.py``) in its default deep mode, which takes each cell's shapes
once per cell where flat mode takes every instance, with two threads, on
release 2.0's final GDS (ea101521d109, the layout of run ``release-2.0``),
started at 04:31 UTC on 2026-12-25 beside the session's other runs. The
runner checks the SRAM macros' insides, which sign-off leaves as black
boxes.

* The main rule tables ended after 3,542 s with 16 markers, all of one rule
  (``metal1_pin_Offgrid``, Metal1 pin shapes off the 5 nm grid) and all
  inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, at its four
  orientations. None is in the block's own layout, in line with sign-off's
  main rules, which pass with the macros as black boxes.
* The maximal deck, with the extra rules and the latch-up rules, started at
  05:31 UTC as one KLayout process. It writes no result until it ends,
  and it had not ended after 13,650 s (at 09:19 UTC), when the work had to
  land; the end of the session stops it. Its time is not comparable with
  sign-off's split parts, since it holds all 862 rules in one run.

So the kit's extra rules still have no verdict on this layout, for either
release.
