Holyoke-RGM plan
================

Holyoke-RGM is one flat IHP SG13G2 block, ``holyoke_rgm``, that maps one
100 MHz NR carrier into per-PRB tags and per-slot allocation records. It runs
at the 4096-point FFT rate of 122.88 MHz and holds 14 SRAM macros. The
behaviour at the ports and registers is in the interface specification; the
division into units and their cycle contracts are in the units note. This
plan gives the data flow, the budgets, the clocking, the floorplan, the power
grid and the test structure, and derives their sizes.

Data flow
---------

Elements enter at the west edge, two antennas a cycle. The front end squares
and sums them per PRB and correlates the DMRS against every candidate's
reference. The grid writer compares the energy with the noise floor, the
labeler gives the cell a label, and the grid writer then writes the cell and
sends the tag east. The clusterer keeps per-label statistics and, at slot
end, folds the labels into regions and sends the records east. The Gold
generator fills the next slot's references while the current slot runs. The
AHB slave at the north edge configures the block and reads back grid and
records.

Budgets
-------

Tag latency. The latency is fixed at 16 cycles, against a limit of 20.

================================ ========= =====================================
Stage                            Edge      Notes
================================ ========= =====================================
input register                   k         last element of the PRB
energy, scaled                   k+4       four 16x16 squarers, adder tree
occupancy                        k+6       one multiply by OCC_THR, compare
label                            k+9       find starts at k-10, six reads at most
candidate                        k+10      ceil(4 N_CAND / 3) squarers, argmax,
                                           threshold
cell and tag                     k+12      grid write, cell to the clusterer
west-east slices                 k+13, 14  two register slices
output register                  k+15      consumer samples at k+16
================================ ========= =====================================

Labeling. A PRB lasts 12 cycles. The upper neighbour's find begins at the
PRB's first element and reads the merge table once every 2 cycles (register,
macro access, read register), so FIND_MAX = 6 reads fit before the label is
due at k+9. The flattening pass after each symbol handles at most 255 labels
in the idle gap, which is at least 572 cycles.

Records. The fold reads each label's root and statistics and adds them into
the root, then one record a label leaves in two beats. At most 256 labels
are folded and sent well within the 8,192 cycles allowed after the slot's
last element.

References. The Gold generator makes 64 sequence bits a cycle. A slot needs
N_CAND x 2 x 52 words, 416 at N_CAND 4 and 624 at N_CAND 6, so a fill ends
within 1,024 cycles, far inside a 60 kHz slot of 30,688 cycles.

Memory read path. A macro read takes 6.4 to 6.6 ns at the slow corner. With
8.138 ns, 0.25 ns of setup uncertainty and 5% derating, the read register
must take DOUT with no logic in front of it.

Clocking
--------

``clk_smp`` (8.138 ns) clocks everything except the AHB slave's bus side.
``hclk`` (20 ns) clocks the AHB slave and its half of each crossing. The two
are asynchronous. Every crossing is a toggle through a two-flop synchroniser
with held data, bounded by an 8.0 ns maximum delay without clock latency.

The ``clk_smp`` tree starts at the west pin. A macro has up to 165 interface
registers (the registers that drive its inputs and take its outputs), far more
than one leaf of 8 sinks holds. Each macro's clock pins therefore share a leaf
with the interface registers nearest them, and every interface register of the
macro hangs below one local root buffer with that leaf. Macros that share
interface registers (the eight grid store macros, by their common address and
data registers; the two stats store macros) share one local root. The read
and write paths of a macro then have a common clock path down to the local
root, and on-chip variation acts only on the two or three levels below it.
The tree builder keeps each macro leaf as built, builds and balances the tree
below each local root, and balances the local roots with the rest of the tree.
Targets at the slow corner are 3.0 ns of insertion and 0.6 ns of skew over all
sinks, macro pins included, and a macro pin at most 0.1 ns ahead of the
registers on its leaf. Leaves have at most 8 sinks, the Liberty fanout limit.

Timing repair estimates the wires of the slow corner with 1.12 times the
nominal capacitance and those of the fast corner with 0.88 times, the spread
at which the sign-off extraction reads the two corners. The functional and
BIST modes run the same clocks, so repair times them together, with
``mbist_en`` free, and the hold paths into the macros' BIST pins are repaired
too. The hold margin of repair is 0.15 ns. Clock gates
(``sg13g2_slgcp_1``) stop the Gold generator between fills and the BIST
engine outside BIST mode; ``test_mode`` opens them.

Modes
-----

======= =========== ========== ==============================================
Mode    clk_smp     hclk       Case analysis
======= =========== ========== ==============================================
func    8.138 ns    20 ns      test_mode 0, scan_en 0, mbist_en 0
shift   40 ns       40 ns      test_mode 1, scan_en 1, mbist_en 0
mbist   8.138 ns    20 ns      test_mode 0, scan_en 0, mbist_en 1
======= =========== ========== ==============================================

Sizes at N_CAND 4
-----------------

Release 2.0 runs the planned four candidates. Releases 1.0 to 1.2 ran two,
the count nearest the first estimate of 30,000 cells; at four the block is
about 40,500 cells, which is the corrected estimate. Nothing is added or
removed to move the count. The front end is the unit that grows, about 1,500
cells a candidate beyond its squarers, and the reference store gains its
second macro.

The first synthesis of release 2.0's RTL (release 1.2's behaviour with the
slot-end fix) gave these cells, flip-flops and standard-cell areas. The
frozen RTL has 99 cells more (section RTL freeze).

=============== ======= ======= ========== ======== ==========
Unit            Cells   Flops   Area um2   Macros   1.0 cells
=============== ======= ======= ========== ======== ==========
u_frontend      18,229  1,889   244,903    0        12,100
u_gold          2,244   475     41,428     2        1,807
u_gridwriter    6,897   1,514   123,071    8        6,830
u_labeler       2,508   595     46,438     2        2,467
u_clusterer     5,190   1,273   96,951     2        5,149
u_numerology    1,261   184     18,986     0        1,272
u_ahb           3,492   913     70,285     0        3,052
u_mbist         271     57      4,679      0        274
top             372     143     8,783      0        350
total           40,464  7,043   655,525    14       33,301
=============== ======= ======= ========== ======== ==========

The AHB slave's growth over release 1.0 is release 1.1's and 1.2's reset
and bus-side logic and the two added candidate ID registers.

Macros. Fourteen macros hold 1.979 mm2:

================ ================================ ===== ================
Store            Macro                            Count Size um
================ ================================ ===== ================
grid store       RM_IHPSG13_1P_512x64_c2_bm_bist  8     784.48 x 191.34
reference store  RM_IHPSG13_1P_512x64_c2_bm_bist  2     784.48 x 191.34
label buffer     RM_IHPSG13_2P_512x16_c2_bm_bist  1     402.61 x 219.77
merge table      RM_IHPSG13_2P_512x16_c2_bm_bist  1     402.61 x 219.77
stats store      RM_IHPSG13_2P_512x32_c2_bm_bist  2     685.49 x 219.77
================ ================================ ===== ================

A candidate needs 208 reference words for two slots, so four take 832 of the
two macros' 1,024.

Outline. The floorplan script sizes the core from the synthesized netlist:
7,043 flip-flops at the scan twin's 68.95 um2 and every other cell at its
own area give 796,308 um2 of cells, and with 1,979,288 um2 of macros the
core at 53.00% is 2,798.88 x 1,871.10 um (1.496:1, rows and sites rounded
up). With the supply ring's margin of 49.92 um and 49.14 um the die is
2,898.72 x 1,969.38 um, 5.709 mm2, 10.5% over release 1.x's 5.167 mm2. The
spare cells (section Spare cells) are placed after the outline is sized and
add less than 0.1 point of utilization.

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west, sized for 53%
utilization of the netlist that placement starts from, with every flip-flop
counted at its scan twin's area.

============================ =====================================================
Region                       Content
============================ =====================================================
north-east                   grid store, two columns of four, pairs facing across
                             an 80 um pin channel that holds their read registers
north-west                   reference store, RS0 and RS1 as one facing pair
                             flush with the west and north edges, over the front
                             end and beside the Gold generator that writes it
south edge                   label buffer and merge table under the labeler, ST0
                             and ST1 under the clusterer, pins north
centre band, west to east    front end, grid writer, labeler, clusterer, tag and
                             record output at the east pins
north centre                 AHB slave at the north pins
centre south                 test access and BIST engine at the test pins
============================ =====================================================

Macro places in the first placement (lower left corners, um):

=================== ======= ========== ========== ===========================
Macro               Orient  x          y          Pins face
=================== ======= ========== ========== ===========================
RS0                 R0      49.92      1,728.90   south, into the pin channel
RS1                 MX      49.92      1,457.56   north, into the pin channel
grid 0, 4           R0      1,239.84,  1,728.90   south
                            2,064.32
grid 1, 5           MX      as above   1,457.56   north
grid 2, 6           R0      as above   1,226.22   south
grid 3, 7           MX      as above   954.88     north
label buffer        MX      49.92      49.14      north
merge table         MX      492.53     49.14      north
ST0                 MX      1,437.82   49.14      north
ST1                 MX      2,163.31   49.14      north
=================== ======= ========== ========== ===========================

Every macro keeps its pins on one long edge, on Metal2, unrotated (R0 or
MX). The reference pair faces across an 80 um pin channel like the grid
store's pairs, so the Gold generator's write registers and the front end's
read registers sit between them. Channels between macros are at least 40 um,
with soft blockages in their mouths.

West-east buses. The centre band between the south macros (top edge at
y = 268.91 um) and the lowest grid store row (y = 954.88 um) is 686 um
tall, and west of the grid store it reaches the reference pair (y =
1,457.56 um), so the front end's outputs and the tag path run east below
the grid store and cross no macro strip. The east pins take the edge's
widest stretch that no macro meets, which lies in that band. The AHB
slave at the north pins reaches the grid store's read registers through the
west mouths of its pin channels, and the clusterer's record reads run north
from the south edge through the centre band. No channel is capped, and
Metal5 over the logic band carries no supply stripe (section Power grid).

Power grid
----------

Supply enters from the chip's TopMetal2 straps at five taps a rail: three on
the north edge at 1/6, 1/2 and 5/6 of the width, and two on the south edge
at 1/3 and 2/3. Metal1 carries the followpins, TopMetal1 the north-south
straps and TopMetal2 the east-west straps, heavy along the north and south
edges. Metal5 stripes cross the macros' Metal4 supply pins. Signals route on
Metal1 to Metal5.

The drop limit is 2% of the supply per rail at 1.25 times the power virus's
power. Static drop is linear in current, so this is 1.6% at the virus's own
power. Clock buffers and macro clock pins are held to 1.5% at 1.25 times, or
1.2% at the virus's power.

Power virus at N_CAND 4. The virus (full-scale alternating samples, labels
merging at nearly every cell, continuous grid readback) drew 35.06 mW at
N_CAND 2 in release 1.2's sign-off, with a worst drop of 0.21% (2.26 mV).
Its current is concentrated in the front end's squarers, whose area grows
from 160,301 to 244,903 um2; the other units grow by 5%. Taking the front
end as half of the power at N_CAND 2 and scaling each half by its area
gives about 45 mW, an estimate. Static drop is linear in current, and the
worst spot is the front end, whose own current grows 1.53 times, so the
worst drop is about 0.32%, and with the 1.5 times longer path from the
front end's north-west corner to the south taps over the wider die, about
0.48%, against 1.6%. The TopMetal1 and TopMetal2 straps keep release 1.x's
75.6 um pitch; the measured figure of the first full pass replaces this
estimate.

Test
----

Every flip-flop becomes an ``sg13g2_sdfrbp_1`` after the floorplan. Eight
chains are stitched by location after global placement: chain 7 on
``hclk`` and chains 0 to 6 on ``clk_smp``, balanced, none mixing clocks and
none ending on a synchroniser's first stage. ``scan_en`` gets a buffer tree.
The MBIST engine runs March C- on every macro at ``clk_smp`` through the
macros' BIST ports.

Spare cells
-----------

Spare cells let a later metal-only ECO change logic without moving a placed
cell. They are placed after global placement, so that they take free sites
near the logic and not the outline's share: 24 groups, one for each region of
a 6 x 4 grid over the core (regions of about 466 x 468 um), so that a fix
anywhere has a group within about 330 um. A region that macros cover holds
its group at the free site nearest its centre.

A group holds the library's common gates and one of each other kind that
ECOs need:

=================== ===== ============================================
Cell                Count Inputs tied to
=================== ===== ============================================
sg13g2_inv_1        1     low
sg13g2_nand2_1      1     low
sg13g2_nor2_1       1     low
sg13g2_and2_1       1     low
sg13g2_or2_1        1     low
sg13g2_xor2_1       1     low
sg13g2_a21oi_1      1     low
sg13g2_mux2_1       1     low
sg13g2_buf_2        1     low
sg13g2_sdfrbp_1     1     D, SCD, SCE low; RESET_B high; CLK on clk_smp
sg13g2_tielo        3     drive the group's low inputs, at most 8 each
sg13g2_tiehi        1     drives the flip-flop's RESET_B
=================== ===== ============================================

That is 14 cells a group and 336 in all (10 logic cells and 4 tie cells a
group), 0.8% of the function's cells, reported apart from the function's
count. The gates and tie cells are ``dont_touch``, so repair neither sizes
nor removes them. The flip-flops stay free, because the clock tree builder
must connect their clock pins; they are leaves of the ``clk_smp`` tree like
any other register.

* Scan: the spares are created after the chains are stitched and join no
  chain; the scan flush covers the chains and reads no spare.
* Equivalence: the spares drive no net that reaches a port or a function
  register, so the proof of the placed netlist against the RTL sees them as
  unread logic.
* Reset X-check: the spare flip-flop's output drives nothing, so no control
  output depends on it; its reset pin is tied inactive, and it takes its tied
  D of 0 at its first clock edge, which no check reads.
* IR drop: the spares take leakage, and the flip-flops' clock pins load the
  tree, so they are in the power that the drop analysis spreads; their data
  pins never switch.

RTL freeze
----------

Release 2.0's RTL is frozen at commit 8f794e2, after the first full pass
(run ``first-pass-2.0``), whose RTL changes are in: the slot end with an
early marker (design review DR-40), the tracker's own configuration
(DR-41) and the assertion enable. The last of these changes no cell:

=============================== ============================================
Item                            At freeze
=============================== ============================================
netlist cells                   40,563 (7,086 flip-flops), 14 macros
standard-cell area              658,947 um2 (800,573 um2 with every flip-flop
                                at its scan twin's area)
spare cells, placed apart       336 in 24 groups
core at 53.00%                  2,803.20 x 1,871.10 um
die                             2,903.04 x 1,969.38 um, 5,717,190 um2
=============================== ============================================

The locked outline goal is this die: 5,660,000 to 5,774,000 um2, 1% either
way of 5,717,190 um2. The sizing above, on the netlist before the freeze,
gave a die 4.32 um narrower.

Release 2.1: reference-valid ECO
---------------------------------

Release 2.1 clears the reference-valid flag of a slot whose references were
made for another n_s or configuration, and keeps the tracker from counting
such a slot (interface specification, section Per-PRB computation; design
review DR-44). It is a metal-only ECO on release 2.0's routed database: the
spare cells take the new logic, and every placed cell, fill included, keeps
its place and size. Release 2.0's RTL and scripts stay as they are, so make
rebuilds 2.0's database first.

The change touches three registers of ``clk_smp``. Each new next state is the
old one gated by signals that already exist as register outputs, so no
register is added:

=============================== ================================================
Register                        Next state in 2.1
=============================== ================================================
``u_gold.ref_ok``               old next state and not (``cfg_slot_load`` or
                                ``cfg_track_clear``): a SLOT_SET load or an ID
                                or DMRS-position change, both pulses two edges
                                after ``fe_slot_start``, clears the flag of the
                                slot that the marker started
``u_gold.started``              ``fe_slot_start`` when ``u_numerology.timer_due``
                                is set, else the old next state: a counted
                                missed marker leaves the next slot as the first
                                after a reset
``u_numerology.ended_error``    old next state, or ``fe_slot_end`` and not
                                ``ref_ok``: a slot with references not valid is
                                not counted by the tracker
=============================== ================================================

Cells and wiring:

* Spares: a nor2 and an and2 for ``ref_ok``, a mux2 for ``started``, and an
  a21oi and an inv for ``ended_error``, with ``ref_ok``'s unused inverted
  output as the a21oi's input. The three registers stand within 30 um of
  each other near (1,500, 750) um. The groups nearest them are those of
  regions (2, 1) and (3, 1), about 280 um west and 190 um east; the sources
  ``cfg_slot_load`` and ``timer_due`` stand near the western group. The
  script picks, by query, the group with the least summed distance for each
  register, so that no new net is longer than about 650 um. It took the
  western group, region (2, 1)'s ``spare_g8``, for all three (run record
  of ``eco-ref-valid``), with the longest new net 603 um.
* Nets: the three D nets are split at the new gates, the spares' used inputs
  leave their tie nets, and the sources gain one load each, 17 nets in all,
  and one neighbour whose wire lay over a spare output is routed with them.
  Every other net keeps its wiring.
* Layers: the cells' pins are on Metal1, and the new nets need one layer in
  each direction, so Metal1 to Metal3 and the two via layers between them are
  expected to change; the base layers and Metal4 to TopMetal2 are not.
* Timing: each new path is a register, one or two spare gates and up to about
  650 um of wire into a register of the same clock, against an 8.138 ns period.
* Test: in scan shift the three registers take SCD, so the chains, their order
  and the flush are as in 2.0; in capture the new gates are observed through
  the registers' D. MBIST mode runs the function as it is.
* Resets: all three registers and their sources are reset by ``rst_n``. A
  reset of the bus domain discards a held commit unless the commit applies at
  a marker that comes within the edges that section Clocks and resets of the
  interface specification allows; a commit that applies raises its pulses as
  usual, and its slot's references are not valid.

The tracker no longer counts any slot whose references are not valid. That
includes two kinds of slot that release 2.0 counted: the first slot after a
reset, and the slot after one shorter than 1,024 cycles. The first changes
nothing that can be seen unless SHARE_HI is 0; the second can change the
tracker state in SLOT (design review DR-53).

The RTL change is a patch in ``eco/`` applied to a copy of release 2.0's
sources: ``rgm_gold`` takes ``cfg_slot_load``, ``cfg_track_clear`` and
``timer_due``, and ``rgm_numerology`` takes ``ref_ok``. The model and the
bench are patched alike. The ECO has its own sign-off configuration, with a
``[frozen]`` table whose start is release 2.0's final DEF.

Releases 1.0 to 1.2
-------------------

Releases 1.0 (N_CAND 2, 13 macros), 1.1 and 1.2 are signed off or listed as
open in their own records. Release 1.1 (reset release) was an ECO on
release 1.0's routed database, and 1.2 (bus-side release) an ECO on 1.1's. Release 2.0 folds both
changes into its RTL and is implemented from RTL, so their ECO scripts and
sign-off configurations are not on this line of the repository. Commit
961d552 is the last that holds them, and ``make releases-1x`` rebuilds and
signs off all three from it.
