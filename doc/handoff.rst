Holyoke-RGM hand-off views
==========================

The hand-off views describe the routed block for the chip that places it.
``make handoff`` builds all of them from the routed layout into
``build/handoff/``. The small views are committed under ``views/``; the
sign-off configuration holds each equal to the one built (``[[rebuilt]]``).
The large views are rebuilt and named, with size and SHA-256, in the
manifest.

The committed views are release 2.1's, built by ``make eco-handoff`` from
the ECO's final layout (``6_final.def`` with SHA-256 ``70421a899d8e...``,
which every ``make`` rebuilds byte for byte from the committed sources, by
way of release 2.0's ``7efec2ade618...``) into ``build/eco/handoff/``. The
generators are those of release 2.0, and ``make handoff`` still builds 2.0's
views into ``build/handoff/``. Release 2.1's sign-off configuration
(``signoff/holyoke_rgm_eco.toml``) holds each committed view equal to the
one built; the release run ``release-2.1`` checked them
(``runs/release_2_1.rst``).

Release 1.2's views (``N_CAND`` 2, 13 macros) are no longer committed on
this line. ``make releases-1x`` clones commit 961d552 into
``build/releases-1x/`` and runs its ``make signoff`` there, where ``make
eco2-handoff`` builds them into ``build/eco2/handoff/`` and release 1.2's
sign-off configuration holds them equal to the views committed at that
commit.

Figures in this note come from ``make handoff`` on release 2.0's layout
(6_final.def 7efec2ade618), followed by ``make check-timing-model``, unless
the sign-off run ``signoff-2.0c`` (a ``make signoff`` at commit d85ffff) or
release 2.1 is named. The ECO changes 18 nets and no cell, so 2.1's views
give the same figures: its Liberty views differ from 2.0's in 167 to 324 of
9,430 numbers at each corner, by at most 2.2 ps (slow), and its LEF abstract
and SDC files are 2.0's byte for byte. ``views/manifest.tsv`` names the
layout (``6_final.def 70421a899d8e``), the make target that built the views
(``make eco-handoff``), the last commit that changed the layout's sources
(``rtl/``, ``constraints/``, ``flow/``, the synthesis script and settings,
``design.json`` and the ECO's files in ``eco/`` and ``tools/``), and, in its
last column, whether each view equals release 2.0's.

Views
-----

=============== ================================== ================= ================================== =============================
View            File under ``build/handoff/``      Committed         Generator                          Use
=============== ================================== ================= ================================== =============================
Layout          ``gds/holyoke_rgm.gds``            no                the flow's ``6_final.gds``, copied GDS as signed off, with fill
Netlist         ``netlist/holyoke_rgm.v``          no                ``write_verilog``                  timing and simulation
Netlist, supply ``netlist/holyoke_rgm.pg.v``       no                ``write_verilog -include_pwr_gnd`` LVS and power-aware checks
Parasitics      ``spef/holyoke_rgm.CORNER.spef``   no                ``extract_parasitics``,            timing at each corner
                                                                     ``adjust_rc``
Liberty, max    ``lib/holyoke_rgm.CORNER.lib``     ``views/lib``     ``write_timing_model``             func-mode timing at the chip,
                                                                                                        max delays (setup)
Liberty, min    ``lib/min/holyoke_rgm.CORNER.lib`` ``views/lib/min`` ``write_timing_model``, then       func-mode timing at the chip,
                                                                     ``handoff/min_view.py``            min delays (hold)
Abstract        ``lef/holyoke_rgm.lef``            ``views/lef``     ``write_abstract_lef``, then       placement and routing
                                                                     ``handoff/abstract_lef.py``
Constraints     ``sdc/holyoke_rgm.MODE.sdc``       ``views/sdc``     ``constraints/MODE.sdc``, copied   func, shift and mbist
Activity        ``activity/virus.saif``            no                the simulator's SAIF option        power virus on the netlist
                                                                     (``tools/run_activity.sh``)
Power           ``ir/power.rpt``                   no                ``report_power``                   power of the virus
IR drop         ``ir/ir_summary.tsv``              ``views/ir``      ``analyze_power_grid``, then       worst drop a rail
                                                                     ``handoff/ir_report.py``
Drop maps       ``ir/VDD_drop.png``,               ``views/ir``      ``handoff/ir_report.py``           picture of each rail's drop
                ``ir/VSS_drop.png``
Manifest        ``manifest.tsv``                   ``views``         ``handoff/manifest.py``            view, generator, run, commit,
                                                                                                        size, SHA-256
=============== ================================== ================= ================================== =============================

Each committed view begins with a line or comment that names its generator;
each PNG names it in its ``Software`` text chunk. No generated view holds a
date or a path of this machine: ``write_spef``'s date line is blanked. The
SDCs source sign-off's ``sdc.tcl`` by its path, as ``constraints/`` does.

Rebuilding
----------

============================================ ===============================================================
Command                                      Does
============================================ ===============================================================
``make handoff``                             every view into ``build/handoff``; prints the IR summary
``make check-timing-model``                  the Liberty views against the routed netlist (below)
``make views``                               the small views into ``views/``, for commit
``signoff run signoff/holyoke_rgm.toml``     ``[[rebuilt]]``: each committed view equals the one built
``--only rebuilt --out build/signoff/NAME``
============================================ ===============================================================

A step runs again only when the SHA-256 of its inputs changes: the routed
DEF, the kit's LEF and Liberty files, the constraints, the sign-off
configuration's supply taps, the bench and vectors, and the scripts under
``handoff/``. On release 2.0's layout the whole build took 873 s with 4
threads; the power virus on the netlist took about 7 minutes of it and the
IR analysis about 3. After a new layout: ``make handoff``, ``make
check-timing-model``, ``make views``, then commit ``views/``.

OpenROAD reads ``6_final.def``, which the flow writes from ``6_final.odb``,
with the technology, cell and SRAM LEFs: it cannot read the router's
database schema. The manifest step fails when the DEF differs from the one
that the views were made from.

Corners
-------

Sign-off extracts with the flow's IHP RCX rules and takes max and min RC as
the nominal capacitance times 1.12 and 0.88. ``handoff/extract.tcl`` does the
same in one OpenROAD session a corner: ``extract_parasitics``, then
``adjust_rc`` on ground and coupling capacitance, resistance nominal.

=============== ================================== =================== ===============
Corner          Cells                              SRAMs               Capacitance
=============== ================================== =================== ===============
slow_1p08V_125C ``sg13g2_stdcell_slow_1p08V_125C`` ``slow_1p08V_125C`` x 1.12 (max RC)
typ_1p20V_25C   ``sg13g2_stdcell_typ_1p20V_25C``   ``typ_1p20V_25C``   x 1.00
fast_1p32V_m40C ``sg13g2_stdcell_fast_1p32V_m40C`` ``fast_1p32V_m55C`` x 0.88 (min RC)
=============== ================================== =================== ===============

Netlists
--------

Both netlists leave out the physical-only cells (fill and decap masters,
which have no signal pin). ``holyoke_rgm.v`` has no supply pins and serves
timing and simulation. ``holyoke_rgm.pg.v`` has VDD and VSS on every cell and
macro and serves LVS and power-aware checks.

Liberty views
-------------

Each corner's view comes from an OpenROAD session with that corner alone
loaded, the routed DEF, that corner's SPEF and the func mode's SDC, with
propagated clocks.

* The SDC has no ``set_driving_cell``: ``write_timing_model`` counts the
  driving cell into every arc (closing notes). The view assumes an ideal
  transition at its inputs; the chip's own driver counts at the chip.
* The SDC has no ``set_load``: with it, ``write_timing_model`` counted the
  20 fF load into the clock-to-output tables a second time (+103 ps on
  ``hrdata[15]`` at slow in release 1.0's views, seen by the timing-model
  check).
* Derates are left out of the views, as ``write_timing_model`` sets them
  aside. The chip applies its own to the block's arcs.
* Inputs have scalar setup and hold arcs; outputs have clock-to-output
  tables against load; ``clk_smp`` and ``hclk`` carry the tree's least and
  greatest insertion (``min_clock_tree_path``, ``max_clock_tree_path``).
* A clock-to-output arc holds one table, which ``write_timing_model`` takes
  from the latest path. ``hreadyout`` and ``hresp`` also have a shorter
  path, from their registers through one gate, beside the first-edge ERROR
  logic (interface specification, section Clocks and resets). In the
  timing-model check at slow, ``hresp`` changes 1.613 ns after the edge by
  the short path and 2.730 ns by the long one, and ``hreadyout`` 1.773 ns
  and 2.658 ns. A view with the latest path alone reads hold at the chip
  too late; on release 1.2's layout it failed the timing-model check at
  both ports and all three corners. Each corner therefore has two views.
  ``handoff/timing_model.tcl`` finds every output edge whose earliest path
  is more than 10 ps shorter than its latest, disables the other inputs of
  the gates on the earliest path, and writes a model of that path alone.
  ``handoff/min_view.py`` copies the main view with those edges' delay and
  transition tables taken from these models. The chip reads
  ``lib/holyoke_rgm.CORNER.lib`` for max delays and
  ``lib/min/holyoke_rgm.CORNER.lib`` for min delays (OpenSTA:
  ``read_liberty -max`` and ``read_liberty -min``).
* On release 2.0's layout the two views of a corner differ in their first
  line, their library name and eight tables, the delay and transition
  tables of both edges at ``hreadyout`` and ``hresp``; every other arc is
  the same. The view for min delays is earlier by these amounts, the same
  at every load to within 1 ps:

  ================ =========== =========== =========== ===========
  Corner           hreadyout   hreadyout   hresp       hresp
                   rise        fall        rise        fall
  ================ =========== =========== =========== ===========
  slow_1p08V_125C  0.535 ns    0.885 ns    1.045 ns    0.700 ns
  typ_1p20V_25C    0.286 ns    0.502 ns    0.593 ns    0.382 ns
  fast_1p32V_m40C  0.171 ns    0.302 ns    0.355 ns    0.223 ns
  ================ =========== =========== =========== ===========

  The transition tables differ by 3 ps at most.
* The first line gives the mean clock arrival at the registers, from which
  the port budgets count (interface specification, section Clocks and
  resets). At slow: ``clk_smp`` 1.8752 ns, ``hclk`` 0.6317 ns. The least and
  greatest insertion of the rising edge are ``clk_smp`` 1.732 ns and 2.073
  ns and ``hclk`` 0.625 ns and 0.646 ns at slow, and ``clk_smp`` 0.729 ns
  and 0.875 ns and ``hclk`` 0.285 ns and 0.296 ns at fast.
* The cell's ``area`` is the die's, 5,717,188.915 um2 (2,903.04 x 1,969.38
  um), read from the routed DEF by ``handoff/timing_model.tcl`` in place of
  ``write_timing_model``'s own figure (4,949,253 um2). The timing-model
  check fails on a view with any other area.
* In the func mode these ports have no arc: ``test_mode``, ``scan_en`` and
  ``mbist_en`` (held by case analysis), ``mbist_start``, ``mbist_done`` and
  ``mbist_fail`` (idle with ``mbist_en`` low), and the AHB-Lite inputs that
  the block does not read.
* ``rst_n`` has a setup arc against ``clk_smp`` and ``hresetn`` one against
  ``hclk``, with the clock latency in them. Sign-off bounds these
  asynchronous inputs by ``set_max_delay 8.0 -ignore_clock_latency``, which
  a Liberty arc cannot hold. Timed by the view, their slack reads up to
  1.838 ns (slow), 1.153 ns (typical) and 0.768 ns (fast) better than on the
  netlist, each time at ``rst_n``. The chip bounds the path to these pins itself. Inside the block
  the fall from the pin reaches the other domain's synchroniser through the
  clear arcs of ``held`` and ``done`` in 4.583 ns (``rst_n``) and 3.962 ns
  (``hresetn``) at slow, within the 8.0 ns bound, as ``make
  check-reset-fall`` times it on each release's routed database.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` writes the block's outline,
pins and obstructions; ``handoff/abstract_lef.py`` then narrows it.

* Signal pins keep their shapes: Metal2 on the north and south edges,
  Metal3 on the east and west edges.
* Metal1 to Metal5 are obstructed over the whole block (limits file,
  ``[routing] top_layer``).
* TopMetal1 is obstructed where the block's straps lie; the rest of it is
  free.
* VDD and VSS are pins on TopMetal2 alone: the ring and the straps
  (``[routing] top_supply_layer``). TopMetal2 has no obstruction.
* The abstract has no antenna figures. The closing notes' rule for IHP
  applies at the chip: an antenna diode beside each of the block's inputs.

On release 2.0's layout the abstract has 305 pins (the 303 signal pins, VDD
and VSS) and 82 TopMetal1 straps as obstructions, in a 2,903.04 x 1,969.38
um outline.

IR drop
-------

``tools/run_activity.sh`` runs the bench's ``+test=virus`` on the hand-off
netlist in the simulator, which writes SAIF of the block's nets over the
whole run. ``handoff/ir.tcl`` reads the slow corner's views and SPEF and the
func mode's SDC. ``read_saif`` annotates the ports; the simulator leaves the
kit's cells (``celldefine`` modules) out of the file, so the script puts each
net's toggles on every pin of the net. ``report_power`` gives the power.
``analyze_power_grid`` solves each rail with the ten TopMetal2 supply taps of
the sign-off configuration's ``[power]`` as 20 um voltage sources, VDD at
1.08 V. Static drop is linear in current: the figures at 1.25 times the
virus's power are those at its power times 1.25.

Power: 40.30 mW (sequential 26.20, combinational 1.87, clock 11.60, macros
0.67). Activity is on 179,716 of 187,066 pins. The other 7,350 drive
nothing: the 7,086 unconnected ``Q_N`` outputs of scan flip-flops and the
264 outputs of the spare cells. We listed them in a one-off read-only
session with ``handoff/ir.tcl``'s inputs and annotation, ending in
``report_activity_annotation -report_unannotated``.

=============== ==== ======== ========= ================== =========================================
Place           Rail At power At x 1.25 Limit              Worst at
=============== ==== ======== ========= ================== =========================================
Whole block     VDD  2.756 mV 3.445 mV  1.6%, 2% at x 1.25 ``u_frontend.in_i[1][1]``
                     0.255%   0.319%
Whole block     VSS  2.654 mV 3.318 mV  1.6%, 2% at x 1.25 ``u_frontend.in_q[0][2]``
                     0.246%   0.307%
Clock cells     VDD  2.736 mV 3.420 mV  1.5% at x 1.25     ``clkbuf_leaf_179_clk_smp``
                     0.253%   0.317%
Clock cells     VSS  2.586 mV 3.232 mV  1.5% at x 1.25     ``clkbuf_leaf_178_clk_smp``
                     0.239%   0.299%
SRAM clock pins VDD  1.422 mV 1.778 mV  1.5% at x 1.25     ``u_labeler.u_lbuf_mem.u_macro``
                     0.132%   0.165%
SRAM clock pins VSS  1.274 mV 1.593 mV  1.5% at x 1.25     ``u_labeler.u_lbuf_mem.u_macro``
                     0.118%   0.148%
=============== ==== ======== ========= ================== =========================================

Limits: the limits file's ``ir_drop_pct`` (1.6% at the virus's power, 2% at
1.25 times) and the plan's 1.5% at clock buffers and SRAM clock pins, section
Power grid. Clock cells are the 1,232 cells that drive a clock; SRAM clock
pins are the 36 macro inputs that a clock reaches. A macro's drop is that of
its supply pin's node. The maps show the worst drop in each 8 um square,
taps as squares and the worst pin as a cross. The worst spots lie in the
front end, near the middle of the west edge (x about 120 to 220 um, y about
950 to 1,090 um).

Sign-off's own ``ir`` group in run ``signoff-2.0c`` passed with its own run
of the virus (40.15 mW). Its clock-drop check read, at 1.25 times, 3.42 mV
(0.32%) at ``clkbuf_leaf_179_clk_smp`` on VDD and 2.21 mV (0.20%) at the
``A_CLK`` pin of grid store 3 on VDD, against 16.20 mV (1.5%).

Timing-model check
------------------

``make check-timing-model`` times each corner twice in OpenROAD, func mode,
with the port budgets of ``constraints/func.sdc`` less ``set_driving_cell``,
budgets counted from the clock's edge at the block's clock port, and no
derates:

* the routed netlist: the DEF with that corner's SPEF;
* a wrapper: a Verilog top (``handoff/wrapper.py``) that instantiates the
  block's Liberty cell, with the abstract LEF, ports as in the netlist, and
  the views for max and min delays read as such.

``handoff/interface_timing.tcl`` takes from each, per port and clock, what
an arc holds: setup (data delay less clock latency plus setup time) and hold
at each input, the worst over the port's paths, and each output's latest and
earliest arrival after the launching edge. It also takes each figure's
slack. ``handoff/check_timing_model.py`` compares the two. A figure agrees
when the view is within 10 ps of the netlist, or within 2% of the netlist's
figure. A figure or arc on one side alone fails, and so does a slack apart
by more than that. The slacks under ``set_max_delay`` (``rst_n`` and
``hresetn`` at three corners, 6 figures) are printed and not compared, as
stated above. It prints ``TIMING MODEL PASS`` or ``TIMING MODEL FAIL`` and
writes ``build/handoff/check/comparison.tsv``.

================== ====================== ======== ===================
Corner             Figure                 Count    Worst difference
================== ====================== ======== ===================
slow_1p08V_125C    setup at the input     131      0.0 ps
slow_1p08V_125C    hold at the input      129      0.0 ps
slow_1p08V_125C    clock to output, late  153      -6.8 ps
slow_1p08V_125C    clock to output, early 153      -5.8 ps
typ_1p20V_25C      setup, hold            131, 129 0.0 ps
typ_1p20V_25C      clock to output        153, 153 -6.1 ps, -5.7 ps
fast_1p32V_m40C    setup, hold            131, 129 0.0 ps
fast_1p32V_m40C    clock to output        153, 153 -6.4 ps, -6.6 ps
================== ====================== ======== ===================

Result: ``TIMING MODEL PASS: 1698 figures at 3 corners within 10 ps or 2% of
the routed netlist, 6 slacks under set_max_delay not compared``. The worst
output at every corner is ``scan_out[5]``, the view a few picoseconds early.
The setup count includes ``rst_n`` and ``hresetn``, whose figures agree;
their slacks read 0.630 ns and 1.838 ns better in the view at slow.

The sign-off configuration's fault ``liberty_view_setup_arc`` turns the slow
view's first setup arc, that of ``hready`` against ``hclk``, into a hold arc,
and expects ``TIMING MODEL FAIL``. In run ``signoff-2.0c`` the faults check
passed 11 of 11, this one included: the check exited with 2 and printed
``TIMING MODEL FAIL``. That run's own timing-model check printed the same
result line and the same worst figures as the table above.

On release 1.2's views, before the views for min delays existed, the check
failed on six figures (``output_min`` of ``hreadyout`` and ``hresp`` at
every corner), which is why each corner has two views. The fault
``min_view_is_max_view`` copies the slow view for max delays over the one
for min delays. With that copy made by hand in the build above, the check
failed on two figures and exited with 2:

.. code-block:: text

   slow_1p08V_125C: clock to output, early hreadyout against hclk: view 2.3509 ns, netlist 1.7731 ns (+577.8 ps, at most 35.5)
   slow_1p08V_125C: clock to output, early hresp against hclk: view 2.3100 ns, netlist 1.6129 ns (+697.1 ps, at most 32.3)
   TIMING MODEL FAIL: 2 of 1698 figures at 3 corners off or missing (tolerance 10 ps or 2%), see build/handoff/check/comparison.tsv

Shift and mbist modes
---------------------

The Liberty views are the func mode's; their arcs were not compared with
shift or mbist timing. Those modes are timed with the routed netlist, its
SPEF and ``views/sdc``, flat at the chip, or with views written from those
SDCs in the same way. The chip's own constraints need, at the block's pins:

========================= ================================================ ==============================================
Item                      shift                                            mbist
========================= ================================================ ==============================================
Static pins               ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0   ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
Clocks                    ``clk_smp`` and ``hclk`` 40 ns (25 MHz)          ``clk_smp`` 8.138 ns, ``hclk`` 20 ns
Uncertainty               setup 0.25 ns, hold 0.05 ns, both clocks         as func: setup 0.25 ns (``clk_smp``) and
                                                                           0.6 ns (``hclk``), hold 0.05 ns
Port budgets              every port 12 ns of the period, in and out,      as func; ``mbist_done`` and ``mbist_fail``
                          0.1 ns least in; ``scan_in[7]``, ``scan_out[7]`` 2.4 ns on ``clk_smp``
                          and the AHB pins on ``hclk``, the rest on
                          ``clk_smp``
Asynchronous inputs       ``rst_n``, ``hresetn``, ``mbist_start``: 8.0 ns  as in shift, without the bypass
                          from the pin, no hold relation (units note,
                          section Crossings); ``test_mode`` 1 takes the
                          resets past their synchronisers
Paths the func view lacks those that ``test_mode`` 1 and ``scan_en`` 1     those from ``mbist_start`` and to
                          open, which func case analysis removes           ``mbist_done`` and ``mbist_fail``
========================= ================================================ ==============================================

Limits
------

* The Liberty views are func mode only.
* The asynchronous inputs' bound is not in the views (above).
* The abstract has no antenna figures.
* The figures at 1.25 times the virus's power are scaled, not solved.
* The GDS is not committed. The flow zeroes its date records
  (``flow/gds_timestamps.py``), so a rebuilt GDS of an unchanged layout
  keeps its SHA-256: the flow's ``6_final.gds`` of ``make handoff`` on
  release 2.0's layout and of run ``signoff-2.0c`` are the same file
  (``ea101521d109...``).
