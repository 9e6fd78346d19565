Run eco-1: the reset release ECO on route-5
===========================================

Release 1.1 adds a release counter to each reset synchroniser (interface
specification, section Clocks and resets). We made the change as an ECO on
release 1.0's routed database, the layout of run ``route-5`` as ``make final``
rebuilds it (``6_final.def`` SHA-256 ``1e5c6b817447...``). ``make
eco-layout`` synthesizes the patched RTL, copies the synchronisers' new cells
into the database with ``eco/reset_release.tcl``, and runs the flow's final
report and GDS steps on the result as the flow variant ``eco``. The whole ECO
takes under 30 s and gives the same DEF on every run (SHA-256
``c8eb805735e7...`` twice from scratch).

Cause and fix
-------------

The synthesis of the patched RTL gives 31 cells in ``u_smp_reset_sync`` and
``u_bus_reset_sync`` that release 1.0 lacks: per domain the count and
``done`` flip-flops, the incrementer and compare gates, and a mux that resets
the counter from ``held``, or from the pin in test mode. The script finds each
domain from its ``held`` flip-flop and the test-mode mux that ``held`` drives,
and maps the new cells' outside nets by role: ``done``'s output takes the net
on the mux's A0 that ``held`` drove, ``held`` gets a net of its own, and the
reset pin, ``test_mode`` and the clock come from the start database. The
other domain's first synchroniser stage moves from the pin to the domain's
mux output. On the hclk side of the sample reset a buffer (``load_slew12871``)
fed that stage alone; its input moves to the mux output, 6 um away. On the
clk_smp side of the hclk reset the stage takes the mux output directly.

The fillers go, every start cell is locked, and the detailed placer puts the
new cells on the nearest free sites. The script then hangs each new
flip-flop on the nearest leaf of its clock with fewer than 8 sinks and on the
nearest scan-enable net with room, and splices it into the nearest chain of
its clock after the nearest member, keeping the clk_smp chains within two
flip-flops of each other. The 54 nets whose pins changed are routed in one
incremental global route and a detailed route; fillers come back, the same
cells in the same places except beside the new cells.

.. code-block:: text

   ECO new cells: 31, of them flip-flops: 10
   ECO u_ahb.u_sample_running_sync.meta$_DFF_P_ D: buffer load_slew12871 now fed from _0705_
   ECO u_ahb.u_bus_running_sync.meta$_DFF_P_ D: now on u_ahb._0807_
   ECO scan chain lengths: 0 827 1 829 2 829 3 829 4 827 5 827 6 828 7 280
   ECO nets with changed pins: 54
   [INFO DRT-0199]   Number of violations = 0.
   ECO fillers replaced: 357; new fillers: 93

Where the new flip-flops went:

============================ ======================== =================================================
Flip-flop                    Clock leaf (distance)    Chain, after
============================ ======================== =================================================
u_smp_reset_sync.count[0]    leaf 393 (28 um)         2, after u_gridwriter.prb_index[4]
u_smp_reset_sync.count[1]    leaf 393 (24 um)         3, after u_smp_reset_sync.held
u_smp_reset_sync.count[2]    leaf 395 (36 um)         3, after u_smp_reset_sync.held
u_smp_reset_sync.count[3]    leaf 392 (23 um)         2, after u_smp_reset_sync.count[0]
u_smp_reset_sync.count[4]    leaf 397 (42 um)         1, after u_frontend.fe_prb[6] (262 um away)
u_smp_reset_sync.done        leaf 140 (45 um)         1, after u_smp_reset_sync.count[4]
u_bus_reset_sync.count[0]    hclk leaf 32 (29 um)     7, after u_bus_reset_sync.held
u_bus_reset_sync.count[1]    hclk leaf 32 (37 um)     7, after u_bus_reset_sync.held
u_bus_reset_sync.count[2]    hclk leaf 30 (100 um)    7, after u_bus_reset_sync.count[1]
u_bus_reset_sync.done        hclk leaf 19 (195 um)    7, after u_ahb.bus_state[0]
============================ ======================== =================================================

The hclk leaves beside the synchroniser had two places free, so two of the
four hclk flip-flops hang on leaves 100 and 195 um away. The clock check and
the sign-off clock and electrical checks pass with them.

Frozen check
------------

The sign-off's frozen check compares the ECO's layout with release 1.0's, with
ports, pin shapes, pin order, outline and placement held. Fillers are not
start cells to it. From the sign-off run of the ECO configuration with
``--record`` (run ``signoff-eco-1``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 281 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: cells_added=31 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=64

Of the 64 nets rerouted, 54 are those whose pins the ECO changed; the router
moved the wires of 10 neighbours to make way.

Worst paths through the touched logic
-------------------------------------

``make eco-paths`` reports the five worst setup paths at slow and hold paths at
fast in every mode that run through one of the 54 nets, on the ECO's layout
with the flow's extraction scaled as sign-off reads it. The worst of each:

.. code-block:: text

   mode  corner check    slack    start     data  capture     skew  startpoint -> endpoint
   func  slow   setup    2.600    2.232    4.343    1.497    0.266  u_gridwriter.prb_index[4]$_DFFE_PP_/Q -> u_gridwriter.unocc_sum[0]$_DFFE_PP_/D
   func  slow   setup    2.673    2.194    4.375    1.492    0.278  u_smp_reset_sync.done$_DFF_PP0_/Q -> u_ahb.active[135]$_DFFE_PP1P_/RESET_B
   func  fast   hold     0.154    0.750    0.001    0.665   -0.082  u_smp_reset_sync.count[4]$_DFFE_PP0P_/Q -> u_smp_reset_sync.done$_DFF_PP0_/SCD
   shift slow   setup    2.713    0.021    5.031    0.000    0.000  rst_n -> u_ahb.active[58]$_DFFE_PP0P_/RESET_B
   shift fast   hold     0.154    0.750    0.001    0.665   -0.082  u_smp_reset_sync.count[4]$_DFFE_PP0P_/Q -> u_smp_reset_sync.done$_DFF_PP0_/SCD
   mbist slow   setup    2.600    2.232    4.343    1.497    0.266  u_gridwriter.prb_index[4]$_DFFE_PP_/Q -> u_gridwriter.unocc_sum[0]$_DFFE_PP_/D
   mbist fast   hold     0.154    0.750    0.001    0.665   -0.082  u_smp_reset_sync.count[4]$_DFFE_PP0P_/Q -> u_smp_reset_sync.done$_DFF_PP0_/SCD

The first func path runs through ``prb_index[4]``'s output net, which gained
the scan splice of ``count[0]``. The recovery paths from ``done`` into the
sample domain's reset tree keep 2.67 ns. We did not compare them with those
from ``held`` in release 1.0. The fall of each reset pin into the other domain's first
synchroniser stage runs through two clear arcs, which the timer skips unless
told; with them in, ``eco/report_reset_assertion.tcl`` holds it to the 8.0 ns
bound of the asynchronous inputs:

.. code-block:: text

   RESET ASSERTION rst_n    -> u_ahb.u_sample_running_sync.meta$_DFF_P_/D arrival  3.092 ns  slack  4.513 ns  ok
   RESET ASSERTION hresetn  -> u_ahb.u_bus_running_sync.meta$_DFF_P_/D    arrival  2.387 ns  slack  5.229 ns  ok

The same report on the synthesized netlist of the patch, timed without wires,
where the sample reset net is not yet buffered, fails as it should:
``rst_n`` arrives at 22.245 ns (slack -19.420 ns).

Before and after
----------------

=============================== ============= ============= =====================
Figure                          route-5 (1.0) eco-1 (1.1)   Source
=============================== ============= ============= =====================
Cells after synthesis           33,301        33,375        synthesis
Cells added to the layout       --            31            frozen
Start cells moved or removed    --            0             frozen
Nets rerouted                   --            64            frozen
Cell area                       751,853 um2   752,789 um2   sign-off placement
Wire length                     2,820,980 um  2,822,940 um  sign-off
Setup slack, func and mbist     +0.635 ns     +0.635 ns     sign-off slack
Hold slack, fast                +0.059 ns     +0.059 ns     sign-off slack
Timed endpoints                 47,383        47,477        sign-off constrained
Power of the virus              35.01 mW      35.05 mW      sign-off power
clk_smp chains                  827, 828      827 to 829    chain list
hclk chain                      276           280           chain list
rtl compare points on random    162 of 21,888 166 of 21,918 sign-off rtl
=============================== ============= ============= =====================

The rtl check leaves 4 more compare points to its random runs than in
release 1.0, and not the same ones: ``u_clusterer.drop_left[7:9]`` join the
list, and some bits of ``u_frontend.elem_square`` and ``square`` trade places,
all behind the same adders and squarers as before (verification plan, section
Equivalence). None is in the synchronisers. The equiv check proves the ECO's netlist equal to
the patched synthesis, 6 of 6 items.

Not checked here
----------------

* The clock, hold-cell, drop, scan flush, reset X-check and MBIST checks on
  the ECO's layout ran in the release run (``runs/release_1.1.rst``), not in
  this one.
* The kit's extra DRC rules and its density rules were not run on the ECO's
  GDS.
* No timing repair ran; nothing needed it, and the frozen goals would show a
  resize.
