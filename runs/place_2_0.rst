Placement of release 2.0
========================

Run ``place-2.0`` took release 2.0's RTL at commit 0828c01 (N_CAND 4, 14
macros) through synthesis, the floorplan, global placement, the scan stitch,
the spare cells, repair and detailed placement, and then on through the clock
tree and global route, where we judged congestion. Clocks are ideal up to the
placement report, with the SDC's uncertainty and 5% derates in.

Cells
-----

Synthesis at N_CAND 4 against release 1.0's table (run ``place-n2``, N_CAND 2):

=============== ======= ======= ========== ======= ======= ========== ============
Unit            Cells   Flops   Area um2   1.0     1.0     1.0 area   Growth
                                           cells   flops   um2        (cells)
=============== ======= ======= ========== ======= ======= ========== ============
u_frontend      18,182  1,890   244,924    12,100  1,183   160,301    +6,082
u_gold          2,268   475     41,690     1,807   312     30,931     +461
u_gridwriter    6,885   1,514   122,989    6,830   1,514   122,548    +55
u_labeler       2,486   595     46,299     2,467   595     46,286     +19
u_clusterer     5,179   1,273   97,023     5,149   1,273   96,522     +30
u_numerology    1,417   226     21,971     1,272   184     19,045     +145
u_ahb           3,479   913     70,379     3,052   816     61,965     +427
u_mbist         280     57      4,730      274     56      4,641      +6
top             387     143     8,943      350     133     8,027      +37
total           40,563  7,086   658,947    33,301  6,066   550,265    +7,262
=============== ======= ======= ========== ======= ======= ========== ============

The front end is the growth: two more candidates' correlators and two more
magnitude squarers. The Gold generator makes two more sequences and drives a
second reference macro. The AHB slave carries releases 1.1 and 1.2's reset
and bus-side logic and two more candidate ID registers. The tracker keeps the
ended slot's configuration (42 flip-flops, design review DR-41). The spare
cells (336) are placed later and are not in this count.

Outline and floorplan
---------------------

.. code-block:: text

   OUTLINE: 7086 flops at 68.95 um2, cells 800573 um2, macros 1979288 um2, core 2803.20 x 1871.10 um, utilization 53.00%
   SPARES: 336 cells in 24 groups
   CHECK utilization at the start           52.99% (40563 cells)

The die is 2,903.04 x 1,969.38 um, 5.717 mm2, against release 1.x's 5.167
mm2. The floorplan check passed every item: 14 macros R0 or MX with halos, 40
um narrowest channel, 7 soft blockages, ports on their sides, 8 chains (967
or 968 flip-flops on clk_smp, 313 on hclk), the 336 spare cells in their 24
regions, 10 supply taps on their wires.

.. image:: ../doc/images/placed_2.0.png

Timing
------

Worst func setup slack at slow after detailed placement: +0.386 ns (5% of the
period is 0.407 ns, so no RTL change was needed), no negative slack. The
worst paths end in the front end's correlation sums:

.. code-block:: text

   max_delay/setup group clk_smp
   u_frontend.corr_sum[0][20]$_DFFE_PP_/D (sg13g2_sdfrbp_1)    7.520    7.134    0.386 (MET)

After the tree the slack is +0.646 ns at slow (setup) and +0.145 ns at fast
(hold); at global route +0.703 ns and +0.098 ns.

Congestion
----------

Global route ended with no edge short of tracks. The congestion report's
overflow (3,102 tracks, 2,286 of them on Metal2 where pin access derates
the layer) is the same kind as release 1.0's 1,236; the tightest spot is the
crossing of the grid store's column channel and the channel between its
pairs, at 119% of what detailed routing fills, and 0.4% of the die is above
100%. Detailed routing ended with no violation.

.. code-block:: text

   Metal2          319774         77191           24.14%             0 /  6 / 2286
   Total          3276692        451752           13.79%             9 /  8 / 3102
   [INFO GRT-9011] Tightest area (2001.6, 1224.0) (2030.4, 1252.8) um: 119% of what detailed routing can fill; 0.4% of the die is above 100%.

============================= ==================== ====================
Figure                        Release 1.0          Release 2.0
============================= ==================== ====================
cells (synthesis)             33,301               40,563
core                          2,655.84 x 1,776.60  2,803.20 x 1,871.10
die area                      5,166,570 um2        5,717,190 um2
setup after placement, slow   +0.648 ns            +0.386 ns
edges short at global route   0                    0
============================= ==================== ====================

Not checked in this run: extracted timing, IR drop, DRC and LVS (run
``first-pass-2.0``).
