Holyoke-RGM integration notes
=============================

``holyoke_rgm`` is one flat IHP SG13G2 block that maps the resource grid of
one NR carrier into tags and allocation records. These notes are for the chip
team that places release 2.1 (``N_CAND`` 4, 14 macros). Release 2.1 is
release 2.0 with design review DR-44 fixed by a metal-only ECO: the slot
after a SLOT_SET load, a counted missed marker or a change of candidate IDs
or DMRS positions shows its references as not valid, and the tracker does
not count it. The ports, registers and formats are in the interface
specification, the budgets and floorplan in the plan, and the views and
their generators in the hand-off note. The committed views (``views/``) are
release 2.1's.

Figures come from the release run ``release-2.1`` (``make signoff`` from a
fresh clone, runs/release_2_1.rst), which rebuilt release 2.0's layout,
signed it off, applied the ECO and signed off release 2.1, and from ``make
eco-handoff`` on the ECO's layout (6_final.def 70421a899d8e) for the views,
power and IR drop. Other sources are named where they are used. Cells,
outline, pins, clock tree and the floorplan are release 2.0's.

Block at a glance
-----------------

=========================== ===================================================
Item                        Value
=========================== ===================================================
Top module                  ``holyoke_rgm``, parameter ``N_CAND`` = 4
Kit                         IHP SG13G2, slow 1.08 V 125 C, fast 1.32 V -40 C
                            (views also at typical 1.20 V 25 C)
Cells                       40,563, and 336 spare cells
Macros                      14, all with BIST ports: 10 x 512x64 single-port
                            (grid store 8, reference store 2), 2 x 512x16
                            two-port (label buffer, merge table), 2 x 512x32
                            two-port (stats store)
Die                         2,903.04 x 1,969.38 um (5,717,190 um2)
Core                        2,803.20 x 1,871.10 um, 49.92 um and 49.14 um in
                            from the die edges
Signal layers               Metal1 to Metal5
Supply layers               Metal5 (over the macros), TopMetal1, TopMetal2
=========================== ===================================================

Pins
----

The 303 signal pins sit on Metal2 on the north and south edges and on Metal3
on the east and west edges, each edge's group in the widest stretch that no
macro meets (``flow/pins.tcl``). The LEF abstract keeps their shapes. The
spans below are the pin centres in the final DEF, along the edge from the
die's lower left corner.

====== =================================================== ======= ====== =====================
Edge   Ports                                               Layer   Pins   Span (um)
====== =================================================== ======= ====== =====================
west   ``clk_smp`` (at the edge's centre, y = 984.90),     Metal3  70     y 306.18 to 1,437.24
       ``re_*`` in, ``nsb_*`` out
east   ``tag_*``, ``rec_valid``, ``rec_last``,             Metal3  110    y 288.96 to 512.82
       ``rec_data`` out, ``rec_ready`` in
north  ``hclk``, ``hresetn`` and the AHB-Lite ports        Metal2  100    x 854.88 to 1,224.00
south  ``rst_n``, ``test_mode``, ``scan_en``,              Metal2  23     x 915.36 to 1,421.76
       ``scan_in``, ``scan_out``, ``mbist_*``
====== =================================================== ======= ====== =====================

Clocks and resets
-----------------

* ``clk_smp`` is 122.88 MHz and ``hclk`` 50 MHz, asynchronous to each other.
  In scan shift both carry the 25 MHz shift clock.
* At slow, the ``clk_smp`` tree's latest sink is at 2.132 ns, against the
  3.0 ns that the neighbours' latency budget allows. Skew over all 6,833
  sinks (6,797 register clock pins, the 24 spare flip-flops included, and 36
  macro clock pins) is 0.342 ns (limit 0.6 ns), and no macro clock pin is
  ahead of its leaf's registers by more than 0.001 ns (limit 0.1 ns). The
  latest sink is a spare flip-flop (``spare_g23_flop``). These figures come
  from the clock check of run ``signoff-2.1-open`` (the same as release
  2.0's in run ``signoff-2.0c``), in the mbist mode, which
  opens the MBIST clock gates, on sign-off's slow extraction and without
  derates.
* Port budgets count from the mean clock arrival at the block's registers,
  so the chip balances its clock to the block's port against that arrival.
  The first line of each Liberty view gives it: at slow, ``clk_smp`` 1.8752
  ns and ``hclk`` 0.6317 ns. The views also carry each clock's least and
  greatest insertion, at slow ``clk_smp`` 1.732 ns and 2.073 ns and ``hclk``
  0.625 ns and 0.646 ns (func mode, the hand-off SPEF).
* ``rst_n`` and ``hresetn`` are active low and asynchronous. A low pulse of
  any length, down to the minimum pulse width of the cells' ``RESET_B``
  (0.17 ns at slow with a sharp edge, 0.85 ns with a 0.5 ns transition), alone
  or together with the other reset, resets its domain as a long one does.
  The chip's driver and wire decide the figure at the pin.
* With r the first edge that samples the pin high, the sample domain leaves
  reset after edge r+21: the first element or marker taken is the one sampled
  at edge r+22. On the hclk side the bus side leaves reset after edge r+1 and
  the crossing end after edge r+9 (interface specification, section Clocks
  and resets, for every figure in this list).
* No AHB transfer after ``hresetn`` gets OKAY without its effect. A transfer
  sampled at r+1 gets ERROR. Configuration, ID and unmapped accesses are
  served from r+2 as at any time. A status, grid or record read or a COMMIT
  with bit 0 set sampled at r+2 to r+9 is held with ``hreadyout`` low and
  sent at edge r+10, at most 8 extra wait states. While ``hresetn`` is low
  the slave holds ``hreadyout`` high, ``hresp`` low and ``hrdata`` at 0.
* The block relies on AHB-Lite's reset rules. Every master that can address
  the block is reset by the same ``hresetn`` pulse, stretched for any master
  whose own minimum pulse is longer than the block's. ``hresetn`` rises
  synchronously to ``hclk``, and the chip times that rise at the block's pin
  (recovery and removal of ``u_bus_reset_sync.meta`` and ``held``, with its
  clock skew to the masters), so that the block and the masters take the
  same first edge r. A master that leaves reset one edge before the block
  can lose its first transfer with OKAY.
* While the sample domain is in reset, as the hclk side sees it, a crossing
  access gets ERROR and a COMMIT with bit 0 set is refused with ERROR; the
  staged configuration keeps its values and its SLOT_SET load bit. A COMMIT
  write always takes at least one wait state, since its data decides whether
  it crosses.
* The chip bounds its own path to ``rst_n`` and ``hresetn``. Inside the block
  the fall of ``rst_n`` reaches the hclk domain's synchroniser
  (``u_ahb.u_sample_running_sync.meta``) in 4.583 ns at slow, and the fall of
  ``hresetn`` the sample domain's (``u_ahb.u_bus_running_sync.meta``) in
  3.962 ns, each through the clear arcs of its own synchroniser's ``held``
  and ``done`` and the reset tree behind ``done``. Against the 8.0 ns bound
  of the asynchronous inputs that leaves 3.058 ns and 3.607 ns of slack
  after the first stage's setup time. ``make check-reset-fall`` times both
  on each release's routed database at slow, on the flow's extraction at
  max RC, with the clear arcs enabled, and fails above 8.0 ns; it is one of
  the own checks that ``make signoff`` runs on releases 2.0 and 2.1.
* ``test_mode`` and ``mbist_en`` are static in each mode. ``mbist_start`` is
  synchronised inside; a tester raises it no earlier than 22 ``clk_smp``
  cycles after ``rst_n`` rises (edge r+22).

Crossings
---------

Every crossing between ``hclk`` and ``clk_smp`` lies inside the block.

=============================== ==========================================
Crossing                        Scheme
=============================== ==========================================
configuration commit            toggle through a two-flop synchroniser; the
                                staging bank is held while it crosses
grid, record and status reads   request and acknowledge toggles; address
                                and answer held until the other side takes
                                them
each reset into the other       the domain's counted reset (asynchronous
domain                          assertion, release after the count) through
                                a two-flop synchroniser, used there as a
                                synchronous clear
``mbist_start``                 two-flop synchroniser into ``clk_smp``
=============================== ==========================================

Each is bounded by ``set_max_delay 8.0 -ignore_clock_latency`` with no hold
check. The chip needs no exception for them.

Port timing
-----------

Every port is driven or loaded by one ``sg13g2_buf_2`` and 20 fF in the
constraints.

=============== =========== ================================================
Ports           Clock       Budget
=============== =========== ================================================
``re_*``        clk_smp     input 3.6 ns
``nsb_*``       clk_smp     output 3.2 ns
``tag_*``       clk_smp     output 3.7 ns
``rec_*``       clk_smp     3.7 ns in and out
AHB             hclk        10 ns in and out
test pins       clk_smp     2.4 ns in func and mbist; 12 ns in shift
=============== =========== ================================================

Every output comes from a register. The tag stream has a fixed latency of
16 clk_smp cycles from a PRB's last element.

Power
-----

The grid takes supply from the chip's TopMetal2 straps at five taps a rail:
three on the north edge at 1/6, 1/2 and 5/6 of the width and two on the
south edge at 1/3 and 2/3, VDD and VSS side by side, VSS on the inner track
of the ring. The sign-off configuration's supply sources place them at
these centres (um):

==== ================================= ============ ==================== ==========
Rail North taps, x                     North, y     South taps, x        South, y
==== ================================= ============ ==================== ==========
VDD  483.84, 1,451.52, 2,419.20        1,956.74     967.68, 1,935.36     12.64
VSS  483.84, 1,451.52, 2,419.20        1,934.74     967.68, 1,935.36     34.64
==== ================================= ============ ==================== ==========

The block's grid (``flow/pdn.tcl``) is a ring 4.5 um outside the core,
TopMetal2 20 um wide along the north and south sides and TopMetal1 5 um
wide along the east and west sides, with TopMetal1 north-south and
TopMetal2 east-west straps 4 um wide at a 75.6 um pitch, Metal1 rails, and
Metal5 stripes (2 um at 20 um) across the macros' Metal4 supply pins. VDD
and VSS are pins on TopMetal2 alone.

The drop limit is 2% a rail at 1.25 times the power virus's power. It is
shared with the chip level, since the drops add. The virus (``+test=virus``
of the bench, full-scale alternating samples, labels merging at nearly every
cell and continuous grid readback) ran on the routed netlist, and its SAIF
set the activity of 179,716 of 187,066 pins. The other 7,350 drive nothing:
the scan flip-flops' 7,086 ``Q_N`` outputs and the spare cells' 264 outputs.
At slow the virus draws 40.30 mW. The block's own worst static drop is
0.255% on VDD and 0.246% on VSS at that power, and at 1.25 times 0.319% and
0.307%, with 0.317% at a clock cell and 0.165% at an SRAM clock pin, so the
chip keeps at least 1.68% of the 2%. The hand-off note gives the table.
Sign-off's IR check in run ``signoff-2.1-open``, with its own run of the virus,
passed, and its clock-drop check read 0.32% at a clock cell and 0.20% at an
SRAM clock pin at 1.25 times.

Test
----

Eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``): chain 7 on
``hclk``, chains 0 to 6 on ``clk_smp``. Chains 0, 2 and 4 hold 967
flip-flops, chains 1, 3, 5 and 6 hold 968, and chain 7 holds 313, the block's
7,086 flip-flops in all; the flow's
``build/flow/results/ihp-sg13g2/holyoke_rgm/base/scan_chains.txt`` lists
them in order, position 0 next to ``scan_in``. It is rebuilt with the layout
and is not among the hand-off views. The spare flip-flops join no chain.
``u_ahb.early_transfer`` (chain 7) has no reset, so it shifts like any other
flop and needs no test-mode control. ``scan_en`` has its own buffer tree.
``test_mode`` bypasses the reset synchronisers and opens every clock gate.

MBIST runs March C- on all 14 macros in parallel at ``clk_smp`` through the
macros' BIST ports; a two-port macro writes through port A and reads through
port B. With ``mbist_en`` high, which is static in the mode, a rising edge of
``mbist_start`` starts a run. Results are on ``mbist_done`` and
``mbist_fail`` and per macro in status register MBIST, bits 0 to 13 (grid
store 0 to 7, reference store 0 and 1, label buffer, merge table, stats 0
and 1).

Spare cells
-----------

The layout holds 24 groups of spare cells for metal-only ECOs, one group in
each region of a 6 x 4 grid over the core (regions of 467.2 x 467.8 um), so
that any spot has a group within about 330 um (plan, section Spare cells).
``flow/spares.tcl`` places them after global placement, at the free spot
nearest each region's centre and clear of the macros' keep-out; detailed
placement then legalises them. The groups' rows lie near y = 299, 747, 1,215
and 1,683 um and their columns near x = 280, 747, 1,214, 1,682, 2,149 and
2,616 um, four of them 20 um lower where a macro's keep-out meets the
centre (the flow log's ``SPARE GROUP`` lines).

A group ``spare_gN`` (N from 0, west to east and south to north) holds ten
logic cells, ``spare_gN_inv``, ``_nand2``, ``_nor2``, ``_and2``, ``_or2``,
``_xor2``, ``_a21oi``, ``_mux2``, ``_buf`` (``sg13g2_buf_2``) and ``_flop``
(``sg13g2_sdfrbp_1``), and four tie cells. Three ``sg13g2_tielo`` drive the
group's 21 idle inputs over nets ``spare_gN_tie_net0`` to ``2``, at most 8
each, and one ``sg13g2_tiehi`` holds the flip-flop's ``RESET_B``. The
flip-flop's clock is on ``clk_smp``, a leaf of the tree like any register.
The gates and tie cells are ``dont_touch``. That is 336 cells, counted apart
from the function's 40,563.

A metal-only ECO keeps every cell where it is and changes only metal and
via layers. It takes a spare's inputs off their tie net, connects them and
the spare's output to the nets of the fix, and routes those nets again. The
block's outline, pins and LEF abstract stay as they are; the GDS, netlists,
SPEF, Liberty views and IR result are rebuilt by ``make handoff`` and must be
taken again. A spare flip-flop that an ECO uses is in no scan chain unless
the ECO stitches it in, which changes a chain's length and order.

Release 2.1's ECO (plan, section Release 2.1: reference-valid ECO) uses five
cells of group 8, at about (1,232, 748) um, and no flip-flop:

========================= ========================================== ==========
Spare cell                Serves                                     Longest
                                                                     new net
========================= ========================================== ==========
``spare_g8_nor2``         ``cfg_slot_load`` or ``cfg_track_clear``    603 um
``spare_g8_and2``         next state of ``u_gold.ref_ok``            321 um
``spare_g8_mux2``         next state of ``u_gold.started``           444 um
``spare_g8_a21oi``        ``fe_slot_end`` and not ``ref_ok``         405 um
``spare_g8_inv``          next state of ``u_numerology.ended_error`` 285 um
========================= ========================================== ==========

The distances are from the spare pin to the farthest pin of its net (run
record of ``eco-ref-valid``). Group 8 keeps its nand2, or2, xor2, buf and
flip-flop, and the other 23 groups are untouched, so 235 of the 240 logic
spares stay free, all 24 flip-flops among them. Group 8's three low tie nets
keep 3, 3 and 4 loads.

Masks of release 2.1
--------------------

Release 2.1 is a metal-only ECO on release 2.0's routed database. Every cell
keeps its place, size and orientation, fill included, and the outline, pins,
pin order and clock tree are 2.0's; sign-off's ``[frozen]`` check holds all
of them against 2.0's final DEF. Five masks change and the rest are 2.0's:

============================ ===================================================
Layers                       In release 2.1
============================ ===================================================
base layers (wells, active,  unchanged
poly, implants, contact)
Metal1, Via1                 changed: the spare cells' pins and the old D nets'
                             pin connections are on Metal1
Metal2, Via2, Metal3         changed: the new nets run up to 600 um, so they
                             need one layer in each direction
Via3 to TopMetal2            unchanged: the new wiring stays below Metal4, and
                             the nets that only gained a load keep their wires
============================ ===================================================

18 nets are routed again: the 17 whose pins changed, and one neighbour whose
Metal2 wire lay over a spare output (run record of ``eco-ref-valid``). Every
other net keeps its wiring.

Modes
-----

The Liberty views are of the func mode, two for each corner: the chip reads
``views/lib/holyoke_rgm.CORNER.lib`` for max delays and
``views/lib/min/holyoke_rgm.CORNER.lib`` for min delays (OpenSTA:
``read_liberty -max`` and ``read_liberty -min``). They differ at
``hreadyout`` and ``hresp`` alone, which the clock reaches over a short path
from their registers and a longer one through the first-edge ERROR logic.
In the timing-model check at slow, ``hresp`` changes 1.613 ns to 2.730 ns
after the ``hclk`` edge at the block's port, and ``hreadyout`` 1.773 ns to
2.658 ns. The view for min delays takes those two ports' delays from the
short path, 0.54 ns to 1.05 ns earlier than the view for max delays at slow
(0.17 ns to 0.36 ns at fast). A single view would give the chip's hold
check the later figure.

For the shift and mbist modes the chip applies the block's own SDC of that
mode (``views/sdc``) around the block, or constrains the test pins at the
chip with the budgets above: in shift, ``scan_in`` and ``scan_out`` at 12 ns
of the 40 ns shift clock on both clocks; in mbist, ``mbist_start``,
``mbist_done`` and ``mbist_fail`` on ``clk_smp`` at 2.4 ns, with
``mbist_en`` held at 1.

Hand-off views
--------------

``make eco-handoff`` builds release 2.1's GDS, both netlists, SPEF at the
three corners, the Liberty views, the LEF abstract, the SDC of each mode, the
IR result with the power virus's activity, and a manifest, from the ECO's
layout; ``make handoff`` builds release 2.0's the same way. The small views
are committed under ``views/``, and release 2.1's sign-off configuration
holds each equal to the one built. ``views/manifest.tsv`` gives each file's
size and SHA-256, the layout (``6_final.def`` 70421a899d8e), the last commit
that changed the layout's sources, and whether the view equals release
2.0's. The LEF abstract and the three SDC files are release 2.0's, byte for
byte, since the ECO changes no pin, outline or obstruction of the abstract;
the GDS, netlists, SPEF, Liberty views, activity and IR result are new and
must be taken again. The Liberty views give the block the die's area,
5,717,188.915 um2 (2,903.04 x 1,969.38 um).

Release 1.2's views (``N_CAND`` 2, 13 macros, a 5.167 mm2 die) are no longer
committed on this line. ``make releases-1x`` rebuilds them with releases 1.0
and 1.1 from commit 961d552.

Open items
----------

Release 2.1 is not signed off on one item, the mutant draw. The release run
``release-2.1`` (``make signoff ECO_SIGNOFF_FLAGS=--release`` on a fresh
clone of commit da9be62) signed off release 2.0 as before, open on its
mutant row, and ended ``SIGNOFF FAIL`` for release 2.1 on the mutant draw
alone: 32 checks passed, ``frozen`` and ``rebuilt`` among them. Run
``signoff-2.1-open`` without ``--release`` ended ``SIGNOFF OPEN`` on the same
item. The project's own checks passed in both: clock, hold buffers, clock
drop, reset fall, scan flush (8 chains), reset X-check at both levels,
MBIST on the netlist, the timing-model check, the references-valid runs,
the early slot marker runs, the record-window run, the power-up assertions
and the mutant proofs.

* Design review DR-44 is closed in release 2.1. The slot after a SLOT_SET
  load, a counted missed marker, or a change of candidate IDs or DMRS
  positions at its marker shows its references as not valid: bit 1 of
  every grid cell is 0, ``cand`` and ``tag_cand`` are 7, no cell votes, so
  each record has ``vote_count`` 0 and ``vote_cand`` 7, and the tracker does
  not count the slot (interface specification, section Per-PRB
  computation). The chip's software therefore no longer discards the
  candidates of that slot by its own rule: it reads bit 1, or finds no
  candidate there. It no longer needs NUM_K at 2 or more to keep such a
  slot from deciding a switch, since the slot is not counted; the reset
  value of 3 stays.
* The tracker counts no slot whose references are not valid, and that
  includes the first slot after a reset of the sample domain and the slot
  after one shorter than 1,024 cycles, which release 2.0 counted. The first
  changes nothing that software sees unless SHARE_HI is 0; the second can
  leave the tracker ARMED where 2.0 left it UNARMED (design review DR-53).
* Release 2.1's own runs of the change (``make ref-valid``) pass and each
  fails on release 2.0's model and RTL (run ``ref-valid-2.1b``). They do not
  cover an event together with a numerology switch or the host override, 60
  kHz, a reset of one domain alone, the bus-reset edge of DR-54, MBIST during
  traffic, or other candidate counts.
* Sign-off's mutant draw on release 2.1's RTL is release 2.0's: 25 of 30
  against a bar of 26, with survivors 5, 9, 11, 18 and 24 and one other
  proved equivalent (run ``function-2.1``). None lies in the changed logic.
  The row in the sign-off's pending list is marked as the tool's: its proofs
  of 5, 9, 11 and 18 stop at 8 time frames and that of 24 at its conflict
  limit after 3. The project's own proofs (``make eco-mutant-proof``) show
  each of the five unseen at the ports on 2.1's RTL, 24 under the
  element-stream contract and 9 with the specified clock periods
  (verification plan, section Mutants).
* The kit's extra DRC rules have no verdict on release 2.0's layout, and
  release 2.1 keeps its base layers, so the latch-up part (LU.c, LU.c1)
  reads the same shapes. One more attempt, with the kit's own runner in its
  deep mode on 2.0's GDS, had no verdict either: its main tables ended with
  16 markers, all inside the kit's SRAM cell (Metal1 pin shapes off the
  grid), and its extra rules had not ended after 13,650 s (run record Kit's
  extra DRC rules, section Release 2.1). Sign-off runs the main rules
  alone, which pass. Density rules were not run: the layout has filler cells
  and no metal fill.
