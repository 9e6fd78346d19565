Run eco-ref-valid: the reference valid ECO on release 2.0
=========================================================

Release 2.1 changes three next states of the gold tracker and the numerology
block, with the logic taken from release 2.0's spare cells alone:

* ``u_gold.ref_ok`` clears on a SLOT_SET load or a track clear:
  D = old D & ~(``cfg_slot_load`` | ``cfg_track_clear``).
* A counted missed marker restarts ``u_gold.started`` from the slot start:
  D = ``timer_due`` ? ``fe_slot_start`` : old D.
* ``u_numerology.ended_error`` also rises on a slot end without valid
  references: D = old D | (``fe_slot_end`` & ~``ref_ok``).

``make eco-layout`` runs ``eco/ref_valid.tcl`` on release 2.0's routed
database (``base/6_final.odb``, whose DEF is ``7efec2ade618...``) as the flow
variant ``eco``, then the flow's final report and GDS steps. Its only inputs
are that database, its SDC and the ECO's scripts. The ECO takes 23 s and the
whole target 70 s. Run ``eco-ref-valid`` is that target at 6cdca0d, from an
empty variant: ``6_final.def`` ``70421a899d8e...``, ``6_final.gds``
``01107278276a...``, ``6_1_fill.odb`` ``188d12a2e139...``, byte for byte the
same as the earlier build of the same scripts at ff3ec63.

Cause and fix
-------------

Every object is found by query. The eight flops by name pattern, each of
which must match exactly once; a copy of a flop's output is any net of its
buffer tree, and the script takes, for each spare pin, the copy with a pin
nearest to it and fewer than 8 loads. For each function it sums the Manhattan
distances from every spare pin to the nearest pin that it joins, over all 24
groups, and takes the lowest sum:

.. code-block:: text

   ECO function A (and2, nor2): g8 1041.5 um; g9 1091.0 um; g15 2447.4 um; g14 2730.9 um
   ECO function B (mux2): g8 919.8 um; g9 1664.8 um; g7 2108.0 um; g2 2437.2 um
   ECO function C (a21oi, inv): g8 1298.9 um; g9 1449.8 um; g7 2482.2 um; g2 3066.5 um

A pattern that matches no instance (``u_gold.ref_okx$*``) or several
(``u_gold.*$*``, 548) stops the script, as a one-off session showed. Group 8
at (1232, 748) um wins all three. The functions use different kinds
of cell, so no cell is asked for twice. Each used input leaves its tie net,
and the spares and tie nets are held with dont_touch again afterwards.

======== ====== ===================================== ======= ========
Cell     Pin    Net                                   Nearest Farthest
======== ====== ===================================== ======= ========
nor2     A      ``_0737_`` (cfg_slot_load Q)           64.6    80.6
nor2     B      ``_0750_`` (cfg_track_clear Q)         334.3   602.8
nor2     Y      ``ref_valid_keep`` (new)               10.9    10.9
and2     A      ``u_gold._1663_`` (old D of ref_ok)    310.4   310.4
and2     X      ``ref_valid_ref_ok_next`` (new)        321.2   321.2
mux2     A0     ``u_gold._1664_`` (old D of started)   289.1   289.1
mux2     A1     ``net7994`` (fe_slot_start copy)       153.0   443.5
mux2     S      ``u_numerology.timer_due``             184.3   202.8
mux2     X      ``ref_valid_started_next`` (new)       293.4   293.4
a21oi    A1     ``net17603`` (fe_slot_end copy)        401.7   405.4
a21oi    A2     ``ref_valid_ref_ok_n`` (new, Q_N)      325.8   325.8
a21oi    B1     ``u_numerology._1172_`` (old D)        278.0   278.0
a21oi    Y      ``ref_valid_skip_n`` (new)             8.6     8.6
inv      Y      ``ref_valid_ended_error_next`` (new)   284.7   284.7
======== ====== ===================================== ======= ========

Distances are in um from the spare pin to the net's nearest and farthest pin
(``eco_ref_valid.txt`` in the variant's reports). The pins of 17 nets change:
the six new nets, the three old D nets, five copies that gain a spare input
and group 8's three low tie nets. The tie nets keep 3, 3 and 4 loads, so no
tie cell is left without a load, and sign-off's structure check passes (run
``eco-structure``, 7 of 7 items).

Routing
-------

We first routed the edits on the routed database itself (``make eco-probe``,
run ``eco-ref-valid-probe`` at ff3ec63). The router moved one net that the ECO
did not touch and put the new wires on every layer up to Metal5:

.. code-block:: text

   layers changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   nets whose wiring changed: 18, of them not touched: 1
     NETS        net14040  (not touched)

The ECO therefore routes in a scratch session built from the patched DEF. In
that session every other net becomes special, with its wire and via shapes as
special wires, and the touched nets are routed on Metal1 to Metal3 only. Their
DEF paths are then written back into the ECO's database. A net that lost a
pin is routed anew. A net that only gained a spare input keeps its wire, so
the Metal4 of ``_0750_`` and ``net7994`` stays. The first held route ended with
one short on Metal2, at (1219.58, 749.14) um, between ``net14040`` and
``ref_valid_ended_error_next``.

The spare gates' outputs had no net in release 2.0, so ``net14040`` runs on
Metal2 over the inverter's output, and a held wire there leaves the router
no way into the pin. This is the net that the probe moved. The scratch
session now releases every net with a Metal2 shape over a used spare's
output and routes it with the touched nets. That is ``net14040`` alone, so
18 nets are routed, with 0 violations and 0 antenna faults. The router puts
5.5% of the 4,230 um of their wire off the design's tracks, and the routing
check passes with it.

``eco/layer_changes.py`` compares release 2.0's final DEF with the ECO's,
shape by shape on each layer. It reports no change when a DEF is compared
with itself, and stops on a file without nets:

.. code-block:: text

   layer        added  removed  nets
   Metal1          38       35    18
   Metal2         177       85    18
   Metal3         184       45    18
   Via1            32       22    18
   Via2            69       26    18
   layers changed: Metal1 Metal2 Metal3 Via1 Via2
   components: 628350 and 628350; added 0, removed 0, moved or changed 0

We also routed the new wires on Metal1 and Metal2 alone, in a scratch variant
that was not kept (run ``eco-ref-valid-m2``). It routed clean, but Via2 and
Metal3 changed all the same. The old wiring of the tie nets, of two old D nets
and of ``net14040`` left them, and the router still added Metal3 to nets that
only gained a load. Metal1 took 527 new shapes in place of 38. The number of
changed masks stays at five either way, so the ECO keeps Metal3 as its top
layer.

Sign-off
--------

``[frozen]`` in ``signoff/holyoke_rgm_eco.toml`` holds release 2.0's ports,
pin shapes, pin order, outline, base layers, clock tree and placement. Its
``layers`` key names the masks that must not change. In the first run
(``eco-frozen-1``) it listed the five layers that the ECO changes, and each
of them failed:

.. code-block:: text

   FAIL  frozen       7 of 12 items passed, 142 s
           fail layer/Metal1: 17 changes: _0737_ (Via1_YY new at 1214.4 746.34), ...

It now lists the eight that the ECO leaves alone: Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2. The design file and synthesized
netlist of the patched RTL do not exist yet, so both runs read release 2.0's
(``-D design=design.json -D synth=build/synth/holyoke_rgm.v``). Run
``eco-frozen`` (``--only frozen,layout``):

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 124 s
   PASS  routing      6 of 6 items passed, 327 s
   SIGNOFF PARTIAL holyoke_rgm_eco (not signed off): 8 passed; ...

It reports cells_added, cells_removed, cells_resized and cells_moved at 0 and
nets_rerouted at 18, the goals' bounds. Placement, antenna, grid, macros,
power and IR pass too. Run ``eco-timing`` (``--only slack,electrical``)
passes electrical (28 of 28) and slack (60 of 60). Run ``eco-decks``
(``--only drc,lvs``) passes the kit's DRC deck (3 of 3, 991 s) and LVS
(12 of 12, 921 s) on the ECO's GDS.

Paths through the spares
------------------------

These are the worst paths through the five nets that the spare gates drive,
from ``make eco-paths`` (run ``eco-ref-valid-paths``). Every new path ends at
one of the three flops:

===== ====== ===== ======= ==========================================================
Mode  Corner Check Slack   Path
===== ====== ===== ======= ==========================================================
func  slow   setup 3.655   u_frontend.fe_slot_end Q -> u_numerology.ended_error D
func  slow   setup 4.619   u_frontend.fe_slot_start Q -> u_gold.started D
func  slow   setup 4.648   u_frontend.fe_slot_start Q -> u_gold.ref_ok D
func  fast   hold  0.327   u_ahb.cfg_slot_load Q -> u_gold.ref_ok D
func  fast   hold  0.354   u_numerology.timer_due Q -> u_gold.started D
func  fast   hold  0.361   u_frontend.fe_slot_end Q -> u_numerology.ended_error D
===== ====== ===== ======= ==========================================================

mbist gives the same figures and shift gives the same hold figures. The
worst paths through the touched nets are older paths on the copies
(``cfg_slot_load`` to ``u_gold.seq_a[9]``, +1.758 ns setup at slow, and to
``u_ahb.cfg_apply`` SCD, +0.190 ns hold at fast). None of these paths is
among the block's five worst in any mode.

Before and after
----------------

=========================================== ====================== =====================
Figure                                      release 2.0            eco-ref-valid
=========================================== ====================== =====================
Placed cells                                50,350                 50,350
Cell area (um2)                             895,699                895,699
Wire length (um)                            3,318,850              3,322,113
Metal1 wire (um)                            91,393                 91,390
Metal2 wire (um)                            773,769                774,088
Metal3 wire (um)                            1,405,520              1,408,467
Metal4 wire (um)                            616,447                616,447
Metal5 wire (um)                            431,722                431,722
Vias                                        363,347                363,400
Router violations                           0                      0
Setup, func and mbist, slow (ns)            +0.702                 +0.702
Setup, shift, slow (ns)                     +1.895                 +1.882
Hold, every mode, fast (ns)                 +0.066                 +0.066
Power of the virus (mW)                     40.15                  40.15
Static IR drop, worst rail                  0.256%                 0.256%
=========================================== ====================== =====================

Release 2.0's figures are from its sign-off report (run ``release-2.0-open``).
The ECO's come from runs ``eco-frozen`` and ``eco-timing``.

Not checked
-----------

* The logic. No synthesis of the patched RTL exists yet, so equiv, rtl,
  gatesim and the bench were not run on the ECO's netlist. The gate
  functions above are the whole of what was built.
* The goals check itself. Its locked rows need the bench's figures, so the
  zero-cell and rerouted-net figures were read from the frozen check's report
  only.
* Crossings, sdc, constrained, exceptions, clocks, corners, parasitics,
  rebuilt (no views of release 2.1), faults, the project's own checks and
  the hand-off views.
* The kit's extra DRC rules and density, as for every release of this size,
  and the SRAMs' insides, which DRC and LVS take as black boxes.
* The probe and the Metal2 trial are records only. Their layouts are not
  release candidates.

Every check in this list but the extra DRC rules and density ran later on
the same layout (final DEF 70421a899d8e), in runs ``signoff-2.1-open`` and
``release-2.1``, with the patched RTL's synthesis, and passed
(``runs/release_2_1.rst``).
