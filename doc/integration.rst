Holyoke-RGM integration notes
=============================

These notes are for the chip team that places ``holyoke_rgm``. The ports,
registers and formats are in the interface specification; the budgets and
floorplan are in the plan.

Block at a glance
-----------------

=========================== ===================================================
Item                        Value
=========================== ===================================================
Top module                  ``holyoke_rgm``, parameter ``N_CAND`` = 2
Kit                         IHP SG13G2, slow 1.08 V 125 C, fast 1.32 V -40 C
Macros                      13: 9 x 512x64 single-port, 2 x 512x16 and 2 x
                            512x32 two-port, all with BIST ports
Core                        2,655.84 x 1,776.60 um (run ``place-n2``)
Signal layers               Metal1 to Metal5
Supply layers               Metal5, TopMetal1, TopMetal2
=========================== ===================================================

Clocks and resets
-----------------

* ``clk_smp`` is 122.88 MHz and enters at the west edge's centre. ``hclk`` is
  50 MHz and enters at the north edge. They are asynchronous to each other.
  In scan shift both carry the 25 MHz shift clock.
* ``rst_n`` and ``hresetn`` are active low and asynchronous. Each must stay
  low for at least 8 hclk cycles (160 ns). Either may be asserted alone.
* ``test_mode`` and ``mbist_en`` are static in each mode. ``mbist_start`` is
  synchronised inside.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every
port is driven or loaded by one ``sg13g2_buf_2`` and 20 fF in the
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
south edge at 1/3 and 2/3. The drop limit is 2% a rail at 1.25 times the
power virus's power, shared with the chip level; the block's own share is
not yet agreed. The block's own worst static drop is in the README's table.

Test
----

Eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``): chain 7 on
``hclk``, chains 0 to 6 on ``clk_smp``. ``scan_en`` has its own buffer tree.
MBIST runs March C- on every macro at ``clk_smp`` and reports on
``mbist_done`` and ``mbist_fail`` and in status register MBIST.

Hand-off views
--------------

``make final`` writes the routed database, DEF, GDS, netlist, SDC and the
flow's SPEF into the flow's results folder (``6_final.*``). The whole
sign-off writes the extracted parasitics of each corner, the power of the
power-virus run and the per-pin voltages of the IR analysis into its own
folder. LEF and Liberty views of the block are not produced yet.
