Placement at N_CAND 2
=====================

Run ``place-n2`` took the full RTL at commit 0020a3a through synthesis,
floorplan, global placement, the scan swap and stitch, and detailed
placement. Clocks are ideal and parasitics are placement estimates.

Candidate count
---------------

Synthesis was run at every candidate count the specification accepts.

======= ======= ========= ============== ========
N_CAND  Cells   Flops     Cell area um2  Macros
======= ======= ========= ============== ========
2       33,301  6,066     550,265        13
3       36,512  6,642     603,257        14
4       39,048  6,902     637,786        14
5       44,500  7,602     716,921        15
6       46,332  7,977     748,687        15
======= ======= ========= ============== ========

N_CAND 2 is nearest to the planned 30,000 cells. The front end is the unit
that grows: 12,100 cells at N_CAND 2 and 18,173 at N_CAND 4. The N_CAND 4
figure is from the first synthesis of the full RTL (run ``place-n4``); the
others are from the RTL of commit 42c3195 with the top's default changed.

Cells by unit at N_CAND 2:

=============== ======= ======= ==========
Unit            Cells   Flops   Area um2
=============== ======= ======= ==========
u_frontend      12,100  1,183   160,301
u_gold          1,807   312     30,931
u_gridwriter    6,830   1,514   122,548
u_labeler       2,467   595     46,286
u_clusterer     5,149   1,273   96,522
u_numerology    1,272   184     19,045
u_ahb           3,052   816     61,965
u_mbist         274     56      4,641
top             350     133     8,027
total           33,301  6,066   550,265
=============== ======= ======= ==========

The test-access decode is absorbed into the units it drives.

Outline
-------

The floorplan counts 6,066 flip-flops at the scan twin's 68.95 um2, 671,522
um2 of cells and 1,829,185 um2 of macros. At 53.00% this gives a core of
2,655.84 x 1,776.60 um (1.495:1). After repair and detailed placement the
utilization is 54.8%.

Timing
------

Worst func setup slack at slow is +0.648 ns, with no negative slack. The
worst endpoints are the stats store's read registers:

.. code-block:: text

   max_delay/setup group clk_smp
   u_clusterer.u_st1_mem.a_dout[6]$_DFF_P_/D (sg13g2_sdfrbp_1)    7.552    6.904    0.648 (MET)
   u_clusterer.u_st1_mem.b_dout[30]$_DFF_P_/D (sg13g2_sdfrbp_1)   7.552    6.903    0.649 (MET)
   u_clusterer.u_st0_mem.a_dout[31]$_DFF_P_/D (sg13g2_sdfrbp_1)   7.552    6.903    0.649 (MET)

The macro access (6.9 ns at slow, including the clock-to-output of the
macro) leaves 0.65 ns for the wire to the read register. The crossings keep
more than 5.8 ns within their 8.0 ns bound.

Not checked in this run: clock tree, hold, routing, IR drop.
