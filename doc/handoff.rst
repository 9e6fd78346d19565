Holyoke-RGM hand-off views
==========================

The hand-off views describe the routed block for the chip that places it.
``make handoff`` builds all of them from the routed layout into
``build/handoff/``. The small views are committed under ``views/``; the
sign-off configuration holds each equal to the one built (``[[rebuilt]]``).
The large views are rebuilt and named, with size and SHA-256, in the
manifest.

The committed views are release 1.2's, the released design, and stay so
until release 2.0's hand-off replaces them. Release 1.2's layout and views
are built at commit 961d552 (``make releases-1x`` runs its ``make signoff``
in ``build/releases-1x/``, where ``make eco2-handoff`` built them into
``build/eco2/handoff/`` and release 1.2's sign-off configuration held them
equal). On this line of the repository ``make handoff`` builds release 2.0's
views into ``build/handoff/`` only; they are not committed, and release 2.0's
sign-off configuration does not compare them with ``views/``.

Figures in this note come from the run ``make handoff`` on release 1.0's
layout, whose ``6_final.def`` has SHA-256 ``1e5c6b817447...``, unless 1.1 is
named. ``views/manifest.tsv`` names release 1.2's layout, the make target that
built the views, and the last commit that changed the layout's sources:
``rtl/``, ``constraints/``, ``flow/``, the synthesis script and settings,
``design.json``, and for an ECO's views ``eco/`` as well (for release 1.1 its
own files there).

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
``handoff/``. From nothing the build takes about 10 minutes on 4 threads; the
power virus on the netlist takes 3 of them. After a new layout: ``make
handoff``, ``make check-timing-model``, ``make views``, then commit
``views/``.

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
  ``hrdata[15]`` at slow, seen by the timing-model check).
* Derates are left out of the views, as ``write_timing_model`` sets them
  aside. The chip applies its own to the block's arcs.
* Inputs have scalar setup and hold arcs; outputs have clock-to-output
  tables against load; ``clk_smp`` and ``hclk`` carry the tree's least and
  greatest insertion (``min_clock_tree_path``, ``max_clock_tree_path``).
* A clock-to-output arc holds one table, which ``write_timing_model`` takes
  from the latest path. In release 1.2 ``hreadyout`` and ``hresp`` also
  have a shorter path, from their registers through one gate, beside the
  first-edge ERROR logic (interface specification, section Clocks and
  resets). At slow ``hresp`` rises 1.859 ns after the edge by the short path
  and 3.078 ns by the long one. A view with the latest path alone read hold
  at the chip 0.74 ns too late (timing-model check, ``output_min`` off at
  both ports and all three corners). Each corner therefore has two views.
  ``handoff/timing_model.tcl`` finds every output edge whose earliest path
  is more than 10 ps shorter than its latest, disables the other inputs of
  the gates on the earliest path, and writes a model of that path alone.
  ``handoff/min_view.py`` copies the main view with those edges' delay and
  transition tables taken from these models. The chip reads
  ``lib/holyoke_rgm.CORNER.lib`` for max delays and
  ``lib/min/holyoke_rgm.CORNER.lib`` for min delays (OpenSTA:
  ``read_liberty -max`` and ``read_liberty -min``). In releases 1.0 and 1.1
  no output has such a path, and the two views differ only in their first
  line and library name.
* The first line gives the mean clock arrival at the registers, from which
  the port budgets count (interface specification, section Clocks and
  resets). At slow: ``clk_smp`` 1.5089 ns, ``hclk`` 0.5703 ns.
* In the func mode these ports have no arc: ``test_mode``, ``scan_en`` and
  ``mbist_en`` (held by case analysis), ``mbist_start``, ``mbist_done`` and
  ``mbist_fail`` (idle with ``mbist_en`` low), and the AHB-Lite inputs that
  the block does not read.
* ``rst_n`` and ``hresetn`` have setup arcs against both clocks, with the
  clock latency in them. Sign-off bounds these asynchronous inputs by
  ``set_max_delay 8.0 -ignore_clock_latency``, which a Liberty arc cannot
  hold. Timed by the view, their slack reads up to 1.52 ns (slow), 0.97 ns
  (typical) and 0.66 ns (fast) better than on the netlist. The chip bounds
  the path to these pins itself. In release 1.0 the block took at most 1.361
  ns at slow from the pin to the synchronisers (``rst_n`` to the ``hclk``
  synchroniser), 0.816 ns at typical and 0.527 ns at fast, setup included. In
  release 1.1 the other domain's synchroniser takes the counted reset, and the
  fall from the pin reaches it through two clear arcs in 3.092 ns (``rst_n``)
  and 2.387 ns (``hresetn``) at slow (report of the ECO paths).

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

Power: 35.10 mW (sequential 22.70, combinational 1.58, clock 10.20, macros
0.67). Activity is on 149,443 of 155,509 pins; the other 6,066 are the
unconnected ``Q_N`` outputs of scan flip-flops.

=============== ==== ======== ========= ================== ================================
Place           Rail At power At x 1.25 Limit              Worst at
=============== ==== ======== ========= ================== ================================
Whole block     VDD  2.253 mV 2.816 mV  1.6%, 2% at x 1.25 ``clkbuf_leaf_326_clk_smp``
                     0.209%   0.261%
Whole block     VSS  2.038 mV 2.547 mV  1.6%, 2% at x 1.25 ``u_ahb.pending[26]``
                     0.189%   0.236%
Clock cells     VDD  2.253 mV 2.816 mV  1.5% at x 1.25     ``clkbuf_leaf_326_clk_smp``
Clock cells     VSS  2.038 mV 2.547 mV  1.5% at x 1.25     ``clkbuf_leaf_179_clk_smp``
SRAM clock pins VDD  1.119 mV 1.399 mV  1.5% at x 1.25     ``u_labeler.u_lbuf_mem.u_macro``
SRAM clock pins VSS  0.973 mV 1.216 mV  1.5% at x 1.25     ``u_labeler.u_lbuf_mem.u_macro``
=============== ==== ======== ========= ================== ================================

Limits: the limits file's ``ir_drop_pct`` (1.6% at the virus's power, 2% at
1.25 times) and the plan's 1.5% at clock buffers and SRAM clock pins, section
Power grid. Clock cells are the 1,160 cells that drive a clock; SRAM clock
pins are the 34 macro inputs that a clock reaches. A macro's drop is that of
its supply pin's node. The maps show the worst drop in each 8 um square,
taps as squares and the worst pin as a cross.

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
``hresetn``, 12 figures) are printed and not compared, as stated above. It
prints ``TIMING MODEL PASS`` or ``TIMING MODEL FAIL`` and writes
``build/handoff/check/comparison.tsv``.

================== ====================== ======== ===================
Corner             Figure                 Count    Worst difference
================== ====================== ======== ===================
slow_1p08V_125C    setup at the input     133      0.0 ps
slow_1p08V_125C    hold at the input      129      0.0 ps
slow_1p08V_125C    clock to output, late  153      -7.0 ps
slow_1p08V_125C    clock to output, early 153      -6.0 ps
typ_1p20V_25C      setup, hold            133, 129 0.0 ps
typ_1p20V_25C      clock to output        153, 153 -6.3 ps, -6.0 ps
fast_1p32V_m40C    setup, hold            133, 129 0.0 ps
fast_1p32V_m40C    clock to output        153, 153 -7.1 ps, -7.7 ps
================== ====================== ======== ===================

Result: ``TIMING MODEL PASS: 1704 figures at 3 corners``. The worst output
is ``scan_out[0]``.

The sign-off configuration's fault ``liberty_view_setup_arc`` turns the slow
view's first setup arc into a hold arc. The check then prints ``TIMING MODEL
FAIL`` with ``missing arc: setup at the input hready against hclk``; sign-off's
faults check catches it.

On release 1.2's views (``make eco2-check-timing-model``) the check prints
``TIMING MODEL PASS: 1698 figures at 3 corners``, the worst again at
``scan_out[0]`` (-7.6 ps, clock to output, early, at fast). With the views
for max delays alone, before the views for min delays existed, it failed on
six figures: ``output_min`` of ``hreadyout`` and ``hresp`` at every corner,
the view up to 739.9 ps late (``hresp`` at slow). Release 1.2's fault
``eco2_min_view_is_max_view`` copies the slow view for max delays over the
one for min delays and expects that failure.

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
* A rebuilt GDS of an unchanged layout differs in its header's time stamp;
  its SHA-256 in the manifest changes with it.
