Run eco-2: the bus-side release ECO on eco-1
============================================

Release 1.2 serves every AHB transfer after ``hresetn`` with its effect, with
wait states or with ERROR (interface specification, section Clocks and
resets). We made the change as an ECO on release 1.1's routed database, the
layout of run ``eco-1`` as ``make eco-layout`` rebuilds it (``6_final.def``
SHA-256 ``6d09bf2874b4...``). ``make eco2-layout`` synthesizes the RTL with
both patches, lists the changed cones with ``eco/bus_release_plan.py``, copies
them into the database with ``eco/bus_release.tcl`` and runs the flow's final
report and GDS steps on the result as the flow variant ``eco2``. The ECO
takes about 4 minutes and gave the same database twice from scratch
(``6_1_fill.odb`` SHA-256 ``c7759154de2a...``); its DEF is ``30aa359aba6e...``.

Cause and fix
-------------

Release 1.1 held the whole hclk domain, bus state machine included, for the
release count, so the slave answered OKAY with no effect up to edge r+9. The
patch releases the bus side on ``held`` and keeps only the crossing end on
the count. A synthesis of the patched RTL differs from release 1.1's all over
the block, since the optimizer restructures freely, so a netlist comparison
cannot find the change. We listed instead, from the patch, the registers whose
next state it changes, and the plan takes each one's whole fan-in cone from
the new synthesis, back to register outputs and ports: the three state bits,
``hreadyout``, ``hresp``, ``read_req``, the three commit flags, the staged
load bit, the two outputs, the new ``early_transfer`` and the reset pins of
the crossing end.

The first layout of that list failed sign-off's equivalence check on one
register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 63 s
           fail registers: 1 of 6077 registers' next states differ from the synthesised netlist: u_ahb.hrdata[8]

A SLOT_SET read returns the next load bit, and a COMMIT clears that bit, so the
read data's bit 8 depends on the COMMIT decision that moved into the wait
state. With ``hrdata[8]`` on the list the cones come to 270 cells, and the
check passes. The same layout broke the fanout limit of 8 on three nets and
left new logic on two address ports, where the flow's repair had put an
inverter and no buffer:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 3 pins over; worst u_ahb.bus_state[2]$_DFFE_PP0P_/Q 11 (at most 8), u_ahb.bus_eco_18/X 9 (at most 8)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: haddr[11], haddr[8]

The script now moves the new loads of a net past the limit behind a buffer of
their own (seven buffers), and gives the new logic a buffer of its own on a
port that drives logic (three: ``haddr[8]``, ``haddr[11]`` and
``test_mode``).

The steps of the final script:

* The start's hclk test-mode mux takes ``held`` in place of ``done`` on A0, so
  the existing reset tree becomes the bus side's.
* The 270 cone cells are created with the flip-flop as its scan twin, and
  connected by the plan; register outputs and ports come from the start. Each
  changed D pin, the eight reset pins of the crossing end, the sample side's
  synchroniser of the hclk reset and the two output buffers take their new
  nets.
* Start gates whose outputs lost every load go, 53 of them, each time looking
  again at the gates that fed them.
* New cells start at the mean place of what they connect to and get the
  nearest free sites from the detailed placer, every start cell locked; the
  largest move was 24.7 um.
* Every hclk leaf of the start drives 8 sinks, the limit, so
  ``early_transfer`` gets a new leaf buffer (``clkbuf_leaf_35_hclk``,
  ``sg13g2_buf_8``) on branch net ``clknet_3_5__f_hclk``, whose driver lies
  223 um away. It joins chain 7 after ``u_ahb.request_address[8]`` (154 um).
* The 390 nets whose pins changed are routed incrementally; detailed routing
  ends with 0 violations and fillers come back.

.. code-block:: text

   ECO bus side reset: u_ahb._3043_ takes u_bus_reset_sync.held, driving u_ahb._0807_
   ECO new cells: 273, of them flip-flops: 1
   ECO fanout: u_ahb.bus_state\[2\] had 14 loads; 7 of them now behind u_ahb.bus_eco_fanout_5
   ECO start cells removed: 53
   ECO clock: every hclk leaf is full; new leaf clkbuf_leaf_35_hclk on clknet_3_5__f_hclk, 222.9 um from the branch driver
   ECO scan chain lengths: 0 827 1 829 2 829 3 829 4 827 5 827 6 828 7 281
   ECO nets with changed pins: 390

Frozen figures
--------------

Sign-off's frozen check against release 1.1's DEF, with the 53 removed gates
under ``except``:

============== ======= =====
Figure         Value   Goal
============== ======= =====
cells_added    281     281
cells_removed  53      53
cells_resized  0       0
cells_moved    0       0
nets_rerouted  514     540
============== ======= =====

No start cell moved or changed; the ports, pin shapes, pin order and outline
are those of release 1.1.

Paths through the touched logic
-------------------------------

The worst setup path at slow and hold path at fast of each mode through a net
whose pins the ECO changed, and the worst to ``hreadyout`` and ``hresp``
(north edge, 10 ns output delay), from ``make eco2-paths`` on the routed
database:

===== ====== ===== ======= ====================================================================
Mode  Corner Check Slack   Path
===== ====== ===== ======= ====================================================================
func  slow   setup 1.759   haddr[9] -> u_ahb.hrdata[8] D
func  slow   setup 6.870   u_bus_reset_sync.count[2] Q -> hreadyout
func  slow   setup 6.658   u_bus_reset_sync.count[2] Q -> hresp
func  fast   hold  0.168   u_ahb.stage[201] Q -> u_ahb.stage[195] SCD
func  fast   hold  0.508   u_ahb.early_transfer Q -> hreadyout
func  fast   hold  0.414   u_ahb.hresp Q -> hresp
shift slow   setup 3.676   hresetn -> u_ahb.bus_state[0] D
shift fast   hold  0.168   u_ahb.stage[201] Q -> u_ahb.stage[195] SCD
mbist slow   setup 1.759   haddr[9] -> u_ahb.hrdata[8] D
mbist fast   hold  0.168   u_ahb.stage[201] Q -> u_ahb.stage[195] SCD
===== ====== ===== ======= ====================================================================

The outputs arrive 3.21 ns (``hreadyout``) and 3.42 ns (``hresp``) after the
hclk edge at slow, against the 10 ns that the north edge's budget leaves. The
fall of ``hresetn`` now reaches the sample side's synchroniser through the
new mux and its buffer in 3.679 ns (release 1.1: 2.387 ns), inside the 8.0 ns
bound; the fall of ``rst_n`` is unchanged at 3.092 ns.

Before and after
----------------

============================================ =============== ===============
Figure                                       eco-1 (1.1)     eco-2 (1.2)
============================================ =============== ===============
Placed cells                                 41,666          41,894
Cell area (um2)                              752,789         754,774
Wire length (um)                             2,822,938       2,847,669
Setup, func and mbist, slow (ns)             +0.635          +0.635
Hold, every mode, fast (ns)                  +0.059          +0.059
Worst setup through touched nets, func (ns)  +2.600          +1.759
Worst hold through touched nets, fast (ns)   +0.154          +0.168
hresetn fall to the sample side (ns)         2.387           3.679
hclk chain 7 length                          280             281
Power of the virus (mW)                      35.05           35.10
Static IR drop, worst rail                   0.209%          0.209%
============================================ =============== ===============

The worst paths of the block stay the SRAM reads of ``u_clusterer`` and the
grid store's input hold; the ECO's paths are not among the five worst of any
mode.

Hand-off views
--------------

The first views of release 1.2 failed the timing-model check on six figures:

.. code-block:: text

   slow_1p08V_125C: clock to output, early hresp against hclk: view 2.6961 ns, netlist 1.9562 ns (+739.9 ps, at most 39.1)
   TIMING MODEL FAIL: 6 of 1698 figures at 3 corners off or missing (tolerance 10 ps or 2%)

``hreadyout`` and ``hresp`` now come from their registers through one gate,
and also from ``early_transfer`` and the reset synchroniser through the
first-edge ERROR logic. A Liberty edge arc holds one table, and
``write_timing_model`` fills it from the latest path, so the view gave the
chip's hold check a clock-to-output up to 0.74 ns too late. The ECO is not at
fault; the view cannot hold both paths. ``handoff/timing_model.tcl`` now also
writes a view for min delays, in which each output edge whose earliest path
is more than 10 ps shorter than its latest takes its tables from a model of
that path alone (hand-off note, section Liberty views). The check reads the
two views as ``-max`` and ``-min`` libraries.

====================================== ============ ==================
Figure (slow)                          One view     Views for max, min
====================================== ============ ==================
``hresp`` clock to output, early       +739.9 ps    -0.8 ps
``hreadyout`` clock to output, early   +310.4 ps    +3.6 ps
Figures off, three corners             6 of 1698    0 of 1698
====================================== ============ ==================

Not checked
-----------

* The new leaf breaks the physical rule that a new flip-flop goes on an
  existing leaf; no existing leaf had room under the fanout limit. Its branch
  wire is 223 um long; sign-off's clock checks and hold slack pass with it.
* The register list that the plan copies is written from the patch, not
  found by a tool; sign-off's equivalence check is what holds it complete.
* No timing repair ran; the slacks above come from the routed result.
