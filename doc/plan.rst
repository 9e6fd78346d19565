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

Floorplan
---------

The macros occupy 1.979 mm2: ten 512x64 single-port macros of 784.48 x
191.34 um, two 512x16 two-port macros of 402.61 x 219.77 um and two 512x32
two-port macros of 685.49 x 219.77 um. The outline is a 3:2 rectangle, long
side east-west, sized for 53% utilization of the netlist that placement
starts from, with every flip-flop counted at its scan twin's area.

============================ =====================================================
Region                       Content
============================ =====================================================
north-east                   grid store, two columns of four, pairs facing across
                             an 80 um pin channel that holds their read registers
north-west                   reference store, one facing pair, over the front end
south edge                   label buffer and merge table under the labeler, ST0
                             and ST1 under the clusterer, pins north
centre band, west to east    front end, grid writer, labeler, clusterer, tag and
                             record output at the east pins
north centre                 AHB slave at the north pins
centre south                 test access and BIST engine at the test pins
============================ =====================================================

Every macro keeps its pins on one long edge, on Metal2, unrotated (R0 or
MX). Channels between macros are at least 40 um, with soft blockages in
their mouths.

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

Test
----

Every flip-flop becomes an ``sg13g2_sdfrbp_1`` after the floorplan. Eight
chains are stitched by location after global placement: chain 7 on
``hclk`` and chains 0 to 6 on ``clk_smp``, balanced, none mixing clocks and
none ending on a synchroniser's first stage. ``scan_en`` gets a buffer tree.
The MBIST engine runs March C- on every macro at ``clk_smp`` through the
macros' BIST ports.

Release 1.1: the reset release ECO
----------------------------------

Release 1.1 makes a reset pulse of any length safe (interface specification,
section Clocks and resets). Each reset synchroniser gains a release counter,
and the other domain's synchroniser samples the counted domain reset instead
of the pin. The change is an ECO on release 1.0's routed database, which
``make`` rebuilds byte for byte from release 1.0's sources; 1.1's RTL, model
and bench are a patch that ``make`` applies to a copy.

The netlist change comes from the synthesis of the patched RTL. Synthesis
gives the two counters as 31 new cells: per domain a test-mode mux that takes
the pin or ``held`` to the counter's reset, the count and ``done`` flip-flops,
and the incrementer and compare gates: 6 flip-flops and 13 gates on clk_smp,
4 flip-flops and 8 gates on hclk, muxes included. ``done`` drives the net that ``held`` drove,
which goes on to the domain's test-mode mux and reset tree, and ``held`` gets a
net of its own. The hclk synchroniser of the sample reset took the pin through
a buffer of its own, which now takes the sample domain's reset mux output; the
clk_smp synchroniser of the hclk reset takes the hclk reset mux output
directly. Both muxes sit beside the synchronisers, so the new wires are short.

The physical rules of the ECO:

* No start cell moves, changes or goes. The new cells take the nearest free
  sites beside their synchroniser, found by the detailed placer with every
  start cell locked.
* Each new flip-flop hangs on the nearest existing leaf of its domain's tree
  with fewer than 8 sinks (the Liberty fanout limit), and on the nearest
  scan-enable net with room.
* Each new flip-flop is a scan flip-flop and joins the chain of its clock
  whose member lies nearest, right after that member, on the condition that
  the clk_smp chains stay within two flip-flops of each other; never after a
  synchroniser's first stage. The ECO writes the new chain list.
* The counters reset from ``held`` through the new mux, and from the reset pin
  in test mode, as the existing synchronisers do.
* Only the nets whose pins changed are routed, in one incremental global
  route and a detailed route that keeps the sound wires of the start. Fillers
  come back wherever the rows are as they were. No timing repair runs.

The ECO's sign-off configuration holds the start's ports, pin shapes and order,
outline and placement, and bounds the cells added, removed, resized and moved
and the nets rerouted. Its other limits are release 1.0's.

Release 1.2: the bus-side release ECO
-------------------------------------

In release 1.1 the whole hclk domain waited for the release count, and the
AHB slave answered OKAY with no effect up to edge r+9 after ``hresetn``.
Release 1.2 splits the hclk domain in two (interface specification, section
Clocks and resets). The bus side is released on the synchroniser's second
flip-flop, as in release 1.0, and serves every access that stays in hclk
from edge r+2. The crossing end keeps the counted release, which the short
pulse guarantees of release 1.1 rest on, and an access that must cross waits
for it with ``hreadyout`` low. A transfer sampled at edge r+1, while the bus
side is still in reset, is answered with ERROR.

Design:

* ``u_bus_reset_sync`` gives three signals: the counted reset, the two-flop
  release (``held`` through a test-mode mux), and a flag that is high in the
  single cycle after edge r+1 (``held`` high, the count at 0, ``done`` low).
  The clk_smp synchroniser is unchanged.
* The AHB state machine, staging bank and outputs take the two-flop release.
  The commit and read request toggles, the commit flags and the two
  acknowledge synchronisers take the counted reset, as does the sample
  side's synchroniser of the hclk reset.
* A COMMIT write is held for one wait state, in which its data is seen, and
  is sent, held or refused at the edge that ends it. This closes the window
  in which a COMMIT could end OKAY while the sample domain had just gone into
  reset.
* A crossing read whose address comes before the crossing end is released
  waits in a new state of the bus state machine and is sent at edge r+10.
* ``u_ahb.early_transfer`` (no reset) records whether a transfer was sampled
  at each edge. In the cycle after edge r+1, ``hreadyout`` is forced low and
  ``hresp`` high when it is set, and the state machine takes the error's
  second cycle at edge r+2.

The reset nets. Since release 1.1 the start's hclk test-mode mux takes
``done`` and drives one buffered tree to every hclk flip-flop's ``RESET_B``
(about 290 pins). The ECO gives that mux ``held`` again, as in release 1.0,
so the existing tree becomes the bus side's reset unchanged. The eight
flip-flops of the crossing end (``commit_req``, ``commit_busy``,
``commit_load``, ``read_req`` and both stages of the two acknowledge
synchronisers) and the sample side's synchroniser of the hclk reset move to
a new net, driven by a copy of the patched synthesis's mux of ``done`` and
the pin. Both nets are timed by sign-off's recovery and removal checks in
every mode.

The ECO works on release 1.1's routed database, which ``make`` rebuilds from
release 1.0's sources and release 1.1's patch, with a second patch on top.
Release 1.2's netlist change is larger than 1.1's: the next-state logic of
the bus state machine and of the registers that depend on the commit and
read decisions changes, as do both outputs. The ECO therefore takes from the
synthesis of the patched RTL the whole fan-in cone, back to register outputs
and ports, of each register and output whose logic the patch changes, and
connects it in place of the start's. The cones of eleven registers (the three
state bits, ``hreadyout``, ``hresp``, ``read_req``, the three commit flags, the
staged load bit, and ``hrdata[8]``, since a SLOT_SET read returns the next
load bit, which a COMMIT clears), of the two outputs, of the new flip-flop
and of the crossing end's reset come to 270 cells, the flip-flop included.
The equivalence check of sign-off found ``hrdata[8]``, which the first list
left out. Seven buffers keep the nets that the cones load within the fanout
limit of 8, and three put a buffer between a port and the new logic where the
flow's repair had left an inverter on the port. Start gates that then drive
nothing, 53 of them, are removed, and the sign-off configuration names them. Every other physical rule of release 1.1 holds:
no start cell moves, new cells take free sites beside their logic, the new
flip-flop joins chain 7 on the nearest hclk scan-enable net, resets are
controlled from the pins in test mode, only what the ECO touched is
repaired, routing is incremental and fill is rebuilt only where cells
changed.

One rule cannot be kept: every hclk leaf of the start drives 8 sinks, the
Liberty fanout limit, so no existing leaf can take the new flip-flop. It
gets a new leaf buffer of the leaves' own cell (``sg13g2_buf_8``) on the
nearest level-3 branch net with room, as deep in the tree as every other
hclk leaf.
