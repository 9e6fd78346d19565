Routing and first sign-off runs
===============================

Two runs took the placed design at N_CAND 2 through the clock tree, routing,
fill and GDS, and through the whole sign-off. Run ``route-1`` used the clock and
scan scripts as first written; run ``route-2`` used those of commit 504f23f.

Run route-1
-----------

The flow reached a routed GDS with no router violations and no antenna
violations. The whole sign-off ran for 100 minutes and failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 17 s
           error run: yosys exited with 1: .../layout/final.v:46848: ERROR: Cannot add cell
           `\macro_leaf_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 166 s
           fail slow_1p08V_125C: 76 of 41448 loaded nets have no or partial parasitics
   PASS  slack        60 of 60 items passed, 170 s
   ERROR drc          2 of 3 items passed, 6027 s
           error run: klayout exited with -9

Cause. The clock script gave each macro's leaf buffer the name of the net it
drives, and the scan script did the same for the ``scan_en`` tree. The final
netlist then held 76 cells named as nets. Every check that reads that netlist
(rtl, structure, crossings, equiv, power, ir, gatesim) stopped, and the
extraction lost those nets. The kit's extra DRC rules had not finished on two
tiles after 90 minutes and were stopped.

Fix. Buffers and nets now have different names. Each scan chain ends on a
flop with a live reset, after the project's reset X-check found ``scan_out``
unknown after reset where chains ended on SRAM read registers. The extra DRC
rules are left out, as a release of this size leaves them out.

Run route-2
-----------

The flow from synthesis to GDS took about 2 minutes at 8 threads. The whole
sign-off took 14 minutes and failed only on configuration:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 19 s
           fail unread_input: 11 unread inputs not listed under [[allow]]
   FAIL  crossings    5 of 7 items passed, 56 s
           fail unlisted/func: 256 crossings with no [[crossing]] entry
   PASS  ir           2 of 2 items passed, 448 s
   OPEN  mutants      1 of 2 items passed, 501 s
   PASS  lvs          12 of 12 items passed, 746 s
   PASS  drc          3 of 3 items passed, 832 s

The AHB handshakes and the unused AHB-Lite inputs were then listed in the
sign-off configuration, and ``--only structure,crossings`` passed (11 of 11
crossing items).

========================== ============ ============
Figure                     route-1      route-2
========================== ============ ============
setup slack, worst mode    +0.684 ns    +0.128 ns
hold slack, worst mode     +0.023 ns    +0.028 ns
clk_smp insertion (own)    1.713 ns     2.102 ns
clk_smp skew (own)         0.358 ns     0.328 ns
hold cells                 1.92%        2.18%
power                      not run      34.54 mW
router violations          0            0
========================== ============ ============

Not checked: the kit's extra DRC rules; LEF and Liberty views of the block.

Run route-3
-----------

The same layout as route-2, with the crossing and unread-input entries in the
sign-off configuration (commit b1c10db). The whole sign-off took 15 minutes
and ended SIGNOFF OPEN: 28 checks pass and the mutant score is the one open
item. Its result lines are in the sign-off excerpt of run route-3, and its
main figures in the recorded sign-off figures of this folder.

====================================== =================
Figure                                 route-3
====================================== =================
setup slack, slow, func and mbist      +0.128 ns
setup slack, slow, shift               +0.812 ns
hold slack, fast, mbist                +0.028 ns
hold slack, fast, func and shift       +0.042 ns
clk_smp latency (sign-off)             1.961 ns
clk_smp skew (sign-off, registers)     0.327 ns
power, power-virus run                 34.54 mW
static IR drop, worst rail             2.17 mV, 0.20%
DRC, LVS, router violations            0, pass, 0
====================================== =================
