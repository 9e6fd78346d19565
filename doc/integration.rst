Holyoke-RGM integration notes
=============================

These notes are for the chip team that places ``holyoke_rgm``. The ports,
registers and formats are in the interface specification; the budgets and
floorplan are in the plan; the views and their generators are in the
hand-off note. They describe release 1.2, the released design (N_CAND 2,
13 macros), whose views are committed. Release 2.0 (N_CAND 4, 14 macros, a
5.717 mm2 die, the same ports and budgets) is not yet handed off; its notes
follow with its views. Figures come from the release run named in the README
unless a run is named here.

Block at a glance
-----------------

=========================== ===================================================
Item                        Value
=========================== ===================================================
Top module                  ``holyoke_rgm``, parameter ``N_CAND`` = 2
Kit                         IHP SG13G2, slow 1.08 V 125 C, fast 1.32 V -40 C
Macros                      13: 9 x 512x64 single-port, 2 x 512x16 and 2 x
                            512x32 two-port, all with BIST ports
Die                         2,755.68 x 1,874.88 um (5,166,569 um2)
Core                        2,655.84 x 1,776.60 um
Signal layers               Metal1 to Metal5
Supply layers               Metal5 (over the macros), TopMetal1, TopMetal2
=========================== ===================================================

Pins
----

Signal pins sit on Metal2 on the north and south edges and on Metal3 on the
east and west edges. The LEF abstract keeps their shapes.

====== =================================================== ===============
Edge   Ports                                               Layer
====== =================================================== ===============
west   ``clk_smp`` (at the edge's centre), ``re_*`` in,    Metal3
       ``nsb_*`` out
east   ``tag_*`` and ``rec_valid``, ``rec_last``,          Metal3
       ``rec_data`` out, ``rec_ready`` in
north  ``hclk``, ``hresetn`` and the AHB-Lite ports        Metal2
south  ``rst_n``, ``test_mode``, ``scan_en``,              Metal2
       ``scan_in``, ``scan_out``, ``mbist_*``
====== =================================================== ===============

Clocks and resets
-----------------

* ``clk_smp`` is 122.88 MHz and ``hclk`` 50 MHz, asynchronous to each other.
  In scan shift both carry the 25 MHz shift clock.
* The ``clk_smp`` tree's mean arrival at the registers is 1.608 ns at the
  slow corner, and its latest sink 1.761 ns, against the 3.0 ns that the
  neighbours' latency budget allows. Skew over all sinks, macro clock pins
  included, is 0.284 ns (limit 0.6 ns). The ``hclk`` tree arrives at 0.686
  ns. The Liberty views carry each clock's least and greatest insertion.
* Port budgets count from the mean clock arrival at the block's registers,
  so the chip balances its clock to the block's port against that arrival.
* ``rst_n`` and ``hresetn`` are active low and asynchronous. From release 1.1
  a low pulse of any length, down to the minimum pulse width of the cells'
  ``RESET_B`` (0.17 ns at slow with a sharp edge), alone or together with the
  other reset, resets its domain as a long one does. The sample domain leaves
  reset 21 ``clk_smp`` cycles and the hclk domain 9 ``hclk`` cycles after the
  first edge that samples the pin high, so the first element is taken at edge
  r+22 and the first AHB transfer served at edge r+10 (interface
  specification, section Clocks and resets). Release 1.0 needed each reset low
  for at least 8 ``hclk`` cycles (160 ns) and left a shorter pulse
  unspecified.
* From release 1.2 no AHB transfer after ``hresetn`` gets OKAY without its
  effect. The bus side leaves reset after edge r+1: a transfer sampled at r+1
  gets ERROR, and configuration, ID and unmapped accesses are served from
  r+2 with no wait state. A status, grid or record read or a COMMIT with bit
  0 set sampled at r+2 to r+9 is held with ``hreadyout`` low and sent at edge
  r+10, at most 8 extra wait states (interface specification, section Clocks
  and resets, for every figure). In release 1.1 the slave answered OKAY with
  no effect up to edge r+9.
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
  staged configuration keeps its values and its SLOT_SET load bit. Every
  COMMIT write now takes at least one wait state.
* The chip bounds its own path to ``rst_n`` and ``hresetn``. Inside the block
  the fall of ``rst_n`` reaches the hclk domain's synchroniser in 3.092 ns
  at slow, and the fall of ``hresetn`` the sample domain's in 3.679 ns
  (release 1.1: 2.387 ns; 1.0: 1.361 ns by the raw pin).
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
south edge at 1/3 and 2/3, VDD and VSS side by side. The block's grid is a
TopMetal1 and TopMetal2 ring (TopMetal2 20 um wide along the north and
south sides, where the taps are), TopMetal1 and TopMetal2 straps 4 um wide
at a 75.6 um pitch, Metal1 rails, and Metal5 stripes across the macros'
Metal4 supply pins. VDD and VSS are pins on TopMetal2 alone.

The drop limit is 2% a rail at 1.25 times the power virus's power. It is
shared with the chip level, since the drops add. The block's own worst
static drop at 1.25 times is 0.26% on VDD and 0.24% on VSS, and 0.26% at any
clock cell or SRAM clock pin, so the chip keeps at least 1.7% of the 2%.

Test
----

Eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``): chain 7 on
``hclk``, chains 0 to 6 on ``clk_smp``. Release 1.2 has 827 to 829 flops in
each ``clk_smp`` chain (829 in chains 1 to 3, which took the six new
flip-flops of the sample domain's release counter in release 1.1) and 281 on
``hclk``, where ``u_ahb.early_transfer`` follows ``u_ahb.request_address[8]``;
``build/releases-1x/build/flow/results/ihp-sg13g2/holyoke_rgm/eco2/scan_chains.txt`` lists them
in order. ``u_ahb.early_transfer`` has no reset, so it shifts like any
other flop and needs no test-mode control. ``scan_en`` has its own buffer tree. ``test_mode``
bypasses the reset synchronisers and opens every clock gate.

MBIST runs March C- on all 13 macros in parallel at ``clk_smp`` through the
macros' BIST ports; a two-port macro writes through port A and reads through
port B. With ``mbist_en`` high, which is static in the mode, a rising edge of
``mbist_start`` starts a run. Results are on ``mbist_done`` and
``mbist_fail`` and per macro in status register MBIST.

Modes
-----

The Liberty views are of the func mode, two for each corner: the chip reads
``views/lib/holyoke_rgm.CORNER.lib`` for max delays and
``views/lib/min/holyoke_rgm.CORNER.lib`` for min delays (OpenSTA:
``read_liberty -max`` and ``read_liberty -min``). In release 1.2 they differ at
``hreadyout`` and ``hresp``, which the clock reaches over a short path from
their registers and a longer one through the first-edge ERROR logic: at slow
``hresp`` changes 1.859 ns to 3.078 ns after the ``hclk`` edge at the block's
port. A single view would give the chip's hold check the later figure.

For the shift and mbist modes the
chip applies the block's own SDC of that mode (``views/sdc``) around the
block, or constrains the test pins at the chip with the budgets above: in
shift, ``scan_in`` and ``scan_out`` at 12 ns of the 40 ns shift clock on
both clocks; in mbist, ``mbist_start``, ``mbist_done`` and ``mbist_fail`` on
``clk_smp`` at 2.4 ns, with ``mbist_en`` held at 1.

Hand-off views
--------------

``make handoff`` builds the GDS, both netlists, SPEF at the three corners,
the Liberty views, the LEF abstract, the SDC of each mode, the IR result
with the power virus's activity, and a manifest. The hand-off note lists
each with its generator; ``views/manifest.tsv`` gives each file's size and
SHA-256.
