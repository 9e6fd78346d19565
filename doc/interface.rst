Holyoke-RGM interface specification
====================================

Holyoke-RGM (``holyoke_rgm``) maps the resource grid of one 100 MHz NR carrier
into per-PRB tags and per-slot allocation records, without decoding control
channels. This document specifies what is seen at the ports and registers, in
enough detail to verify the block from it. Bit-exact arithmetic is given where
the reference model and the RTL must agree.

Parameters
----------

========== ======= =====================================================
Name       Value   Meaning
========== ======= =====================================================
N_CAND     4       Candidate scrambling IDs searched (2 to 6)
N_RS       2       Reference-store macros, ceil(208 x N_CAND / 512)
TAG_LAT    16      Tag latency in clk_smp cycles
FIND_MAX   6       Merge-table reads allowed for one upper-neighbour find
========== ======= =====================================================

Clocks and resets
-----------------

========= ========= ========================================================
Port      Period    Notes
========= ========= ========================================================
clk_smp   8.138 ns  Sample clock, 122.88 MHz. 40 ns in scan shift.
hclk      20 ns     AHB-Lite clock, asynchronous to clk_smp. 40 ns in shift.
rst_n     --        clk_smp domain reset, active low
hresetn   --        hclk domain reset, active low
========= ========= ========================================================

Each reset asserts asynchronously and releases through its own domain's
reset synchroniser: two flip-flops, then a release counter of RELEASE_CYCLES
cycles (20 for clk_smp, 8 for hclk). ``test_mode`` bypasses the synchronisers
and their counters, so that the pins reset the domains directly.

A low pulse of any length on ``rst_n`` or ``hresetn`` resets its domain, down
to the minimum pulse width of a flip-flop's ``RESET_B`` in the kit's Liberty
(0.17 ns at the slow corner with a sharp edge, 0.85 ns with a 0.5 ns
transition, so the chip's driver and wire decide the figure at the pin). The
pulse clears the synchroniser at once, and the counted reset then lasts until
the counter has run, so it is never shorter than 21 clk_smp cycles (171 ns)
or 9 hclk cycles (180 ns). A short pulse therefore has the outcome of a long
one: the other domain sees it, and the toggle pairs at both ends are cleared
together.

Release timing. Edge r is the first rising edge of a domain's clock, after the
reset asserts, at which its reset pin is sampled high; a pulse that falls and
rises between two edges has the next edge as r. A pin that rises within a
flip-flop's recovery window of an edge can move r by one edge. The
synchroniser's second flip-flop (``held``) rises after edge r+1, and the
counter's ``done`` rises RELEASE_CYCLES edges later, after edge
r+1+RELEASE_CYCLES.

* The sample domain is one reset domain, on ``done``: it leaves reset after
  edge r+21. An element or marker sampled at edge r+22 of clk_smp is taken;
  one sampled at edge r+21 or earlier is ignored.
* The hclk domain has two parts. The bus side (the AHB state machine, the
  configuration staging bank, ``hreadyout``, ``hresp`` and ``hrdata``) leaves
  reset after edge r+1, on ``held``. The crossing end (the commit and read
  request toggles, the commit flags and the synchronisers of the
  acknowledges) leaves reset after edge r+9, on ``done``. The sample domain
  sees the hclk domain's reset through ``done``.

The registers of the synchronisers:

=========================== ======= ========================= =====================================
Register                    Clock   Reset                     In test mode
=========================== ======= ========================= =====================================
u_smp_reset_sync.meta, held clk_smp ``rst_n``, asynchronous   reset by ``rst_n``; scan chain 0 to 6
u_smp_reset_sync.count[4:0] clk_smp held low                  reset by ``rst_n``; scan chain 0 to 6
u_smp_reset_sync.done       clk_smp held low                  reset by ``rst_n``; scan chain 0 to 6
u_bus_reset_sync.meta, held hclk    ``hresetn``, asynchronous reset by ``hresetn``; scan chain 7
u_bus_reset_sync.count[2:0] hclk    held low                  reset by ``hresetn``; scan chain 7
u_bus_reset_sync.done       hclk    held low                  reset by ``hresetn``; scan chain 7
u_ahb.early_transfer        hclk    none                      scan chain 7
=========================== ======= ========================= =====================================

In test mode every part of both domains takes its reset pin directly. Once
``done`` is high its counter stops until the next reset.
``u_ahb.early_transfer`` has no reset: it takes the address phase's transfer
flag at every hclk edge, and is read only in the cycle after edge r+1.

Each domain's counted reset also reaches the other domain through a two-flop
synchroniser that neither domain resets. The other domain uses the result
only as a synchronous clear of its end of the crossings, so a domain that is
not itself in reset sees only synchronous changes. The view is given by the
edges at which the receiving logic acts on it. With f+1 the first hclk edge
after ``rst_n`` falls, the hclk side takes the sample domain as running up to
edge f+2, either way at f+3, and as in reset from f+4. With h+1 the first
hclk edge after the sample domain leaves reset, it takes it as in reset up to
h+2, either way at h+3, and as running from h+4. The sample side's view of
the hclk domain follows ``u_bus_reset_sync.done`` in the same way, counted
in clk_smp edges: with g+1 the first clk_smp edge after ``hresetn`` falls,
running up to g+2, either way at g+3 and in reset from g+4; after ``done``
rises, in reset up to the second clk_smp edge, either way at the third and
running from the fourth. These bounds rest on the
assertion path from each pin to the other domain's first synchroniser stage,
which runs through two flip-flop clear arcs and is held within the 8.0 ns
bound of the asynchronous inputs by a report of its own (plan, section
Release 1.1).

* ``rst_n`` alone: the sample domain returns to its reset state. Tags in
  flight are lost, and the slot in progress is abandoned without records.
  The hclk-side configuration registers keep their values. The block ignores
  the element input until the first ``re_slot_start`` after the reset ends.
* ``hresetn`` alone: the hclk-side registers return to their reset values. A
  transfer in progress is abandoned. The sample domain keeps its active
  configuration and keeps running. A commit that the sample side holds is
  applied if its slot marker is sampled at or before the first clk_smp edge
  after ``hresetn`` falls, may be applied or discarded if the marker comes one
  edge later, and is discarded if it comes later still. A read that the
  sample side is serving is answered into the cleared crossing and dropped.
  Only the crossing logic is cleared.
* Both resets, overlapping in either order or together: each domain is reset
  as if alone. The crossings start clean once both domains have left reset.

AHB transfers around a reset. Every transfer that a master may start is served
with its effect, held by wait states until it is served, or answered with
ERROR; none gets OKAY without its effect. While ``hresetn`` is low the slave
holds ``hreadyout`` high, ``hresp`` low and ``hrdata`` at 0, as AHB-Lite asks
of a slave in reset, so wait states come only after the pin rises.

This rests on two rules of AHB-Lite that the chip must keep. First, every
master that can address the block is reset by the same ``hresetn`` pulse, so
a transfer in its data phase when ``hresetn`` falls ends with the reset
outputs (OKAY) at a master that is itself in reset and takes nothing from it.
The chip stretches the pulse for its masters where their own minimum pulse
width is longer than the block's. Second, ``hresetn`` rises synchronously to
hclk, after an hclk edge, and the chip times that rise at the block's pin
(recovery and removal of ``u_bus_reset_sync.meta`` and ``held``, with the
clock skew to the masters), so that the block and every master take the
same edge as the first one with the reset released. A master that leaves
reset one edge earlier than the block can have its first transfer sampled at
the block's edge r and answered OKAY without effect. The fall may come at
any time.

A crossing access is a status, grid or record read, or a write of COMMIT with
bit 0 set. For a transfer whose address phase is sampled at hclk edge r+k
after ``hresetn`` rises:

====== ==================================== ===============================================
k      Transfer                             Outcome
====== ==================================== ===============================================
0      none                                 AHB-Lite: masters drive IDLE while HRESETn is
                                            low and leave reset at edge r with the block,
                                            so the first address phase is sampled at r+1
1      any                                  ERROR, in the cycles after edges r+1 and r+2;
                                            no effect
2 to 9 configuration write or read, ID,     served as at any time: no wait state (one for
       unmapped, read-only, wrong size,     the COMMIT), ERROR for a wrong size, and no
       COMMIT with bit 0 clear              effect for a write to a read-only or unmapped
                                            address
2 to 9 crossing access                      held by wait states until edge r+10, then sent
                                            and served as one sampled at r+10
10 on  any                                  served as at any time
====== ==================================== ===============================================

A master may start at edge r+1, but only a transfer from edge r+2 on is
served; as in release 1.0, the chip's masters start no transfer to the block
before edge r+2 if they want it served. A transfer at r+1 holds ``hready``
low at edge r+2, so the next address phase is sampled at r+3 or later.

``rst_n`` and crossing accesses. A crossing access is answered with ERROR, and
has no effect, at the first edge at which it waits and the hclk side takes the
sample domain as in reset. This comes before the hold for the crossing end
after ``hresetn``: a status, grid or record read is refused at its address
edge, a COMMIT with bit 0 set at the edge that ends its first wait state, and
a held crossing access at the first such edge of its hold. A crossing read
already sent ends with ERROR if the sample reset takes its answer, as does
one sent at f+1 to f+3 into a sample domain that is already in reset. A COMMIT
that has been sent is served; if ``rst_n`` falls before the sample domain
applies it, the sample reset loses it as it loses the active configuration,
and the staged SLOT_SET load bit stays cleared. A COMMIT that ends with ERROR
leaves the load bit staged. Configuration, ID and unmapped accesses are
served during a sample reset as at any time.

Wait states. Configuration reads, ID and unmapped accesses have none; a
configuration write has none unless a commit is on its way. A COMMIT write always has at least one, since its data
decides whether it crosses. After ``hresetn``, a crossing read sampled at r+k
gets max(0, 10-k) more wait states than the same read sampled at r+10, and
a COMMIT with bit 0 set max(1, 10-k) in all.
The most that any transfer can wait, as cycles with ``hreadyout`` low (the
first cycle of an ERROR included), counted with synchronisers that act at
most at the third edge of the receiving clock and a record window that
answers within 16 clk_smp cycles of its request:

======================================= ================= ==================
Transfer, address phase at edge r+k     Served            Ended by ERROR
======================================= ================= ==================
configuration write after a COMMIT      5                 --
configuration read, ID, unmapped        0                 --
COMMIT, bit 0 clear                     1, or 5 after     --
                                        a COMMIT
COMMIT, bit 0 set                       max(1, 10-k),     max(1, 10-k) + 1
                                        or 5 after a
                                        COMMIT
status read                             max(0, 10-k) + 7  max(0, 10-k) + 10
grid read                               max(0, 10-k) + 9  max(0, 10-k) + 12
record read                             max(0, 10-k) + 14 max(0, 10-k) + 17
======================================= ================= ==================

A COMMIT with bit 0 set gets exactly max(1, 10-k) wait states when no commit
is in flight and the hclk side takes the sample domain as running at the
edge that sends it. Away from a reset, k is taken as 10 or more.

A transfer sampled at edge r+2, the first after ``hresetn`` that the block
serves, gets the outcome that the table gives. So does one sampled at r+10,
the first after the crossing end leaves reset, and one sampled at h+4, the
first at which the hclk side takes the sample domain as running after
``rst_n``.

Ports
-----

All signals are active high unless the name ends in ``_n``. Inputs are
sampled on the rising edge of their clock.

West edge (clk_smp)

================== ===== =====================================================
Port               Dir   Meaning
================== ===== =====================================================
re_valid           in    Element valid
re_sym_start       in    With re_valid: first element of a symbol
re_slot_start      in    With re_valid and re_sym_start: first element of a slot
re_a0_i[15:0]      in    Antenna 0, I, two's complement
re_a0_q[15:0]      in    Antenna 0, Q
re_a1_i[15:0]      in    Antenna 1, I
re_a1_q[15:0]      in    Antenna 1, Q
nsb_mu             out   Numerology for the FFT: 0 is 30 kHz, 1 is 60 kHz
nsb_switch         out   One-cycle pulse: the FFT changes to nsb_mu at its next
                         slot boundary
================== ===== =====================================================

East edge (clk_smp)

================== ===== =====================================================
Port               Dir   Meaning
================== ===== =====================================================
tag_valid          out   One cycle per PRB, TAG_LAT cycles after its last element
tag_sym[3:0]       out   Symbol in the slot
tag_prb[8:0]       out   PRB index
tag_occ            out   Occupied
tag_cand[2:0]      out   Best candidate that passed its threshold, 7 if none
tag_label[8:0]     out   Provisional label {overflow, label}; 0 when unoccupied
tag_energy[15:0]   out   PRB energy, scaled
rec_valid          out   Record beat valid
rec_last           out   Second beat of a slot's last record
rec_data[63:0]     out   Record beat
rec_ready          in    Consumer accepts the beat
================== ===== =====================================================

North edge (hclk): the AHB-Lite slave ports ``hsel``, ``haddr[15:0]``,
``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
``hmastlock``, ``hready``, ``hwdata[31:0]`` in, and ``hrdata[31:0]``,
``hreadyout``, ``hresp`` out. ``hburst``, ``hprot`` and ``hmastlock`` are
not used.

South edge: ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
``scan_out[7:0]``, ``mbist_en``, ``mbist_start`` in, ``mbist_done``,
``mbist_fail`` out. ``scan_out`` is driven low in the RTL; the scan chains
are stitched after placement.

Element stream
--------------

The input contract, which the FFT keeps:

* Elements of a symbol arrive in subcarrier order, lowest first, one per
  cycle with ``re_valid`` high, back to back. A symbol has 12 x NPRB elements
  (NPRB30 at 30 kHz, NPRB60 at 60 kHz).
* Element k of a symbol belongs to PRB k / 12 and subcarrier k mod 12.
* Between the last element of one symbol and the first of the next there are
  at least 572 idle cycles (60 kHz) or 1,108 (30 kHz).
* A slot has 14 symbols. ``re_slot_start`` comes with ``re_sym_start`` on the
  first element of symbol 0.

Slot and symbol boundaries come only from the markers. The block counts
symbols from ``re_slot_start`` and elements from ``re_sym_start``.

Marker errors. Each of these increments MARKER_ERRORS and sets the error
flag of the slot in progress, or, when it comes after a slot has ended and
before the next ``re_slot_start``, the flag of the slot that this marker
starts. A slot's flags, records and tracker count are final at its end:

* ``re_sym_start`` while a symbol still has elements to come. The partial PRB
  is dropped (no tag) and a new symbol starts.
* ``re_slot_start`` before symbol 13 is complete. The current slot ends at
  once and a new slot starts.
* ``re_sym_start`` without ``re_slot_start`` after symbol 13. That symbol and
  any further ones are dropped (no tags) until the next ``re_slot_start``.
* ``re_valid`` after the last element of a symbol, without ``re_sym_start``.
  Such elements are dropped.

The block recovers at the next ``re_slot_start``. After reset it drops all
elements until the first ``re_slot_start``.

A PRB whose elements come with ``re_valid`` low between them is outside the
contract and has no specified result.

A PRB whose 12 elements have arrived is complete. Each complete PRB gives
exactly one tag and one grid cell.

Per-PRB computation
-------------------

Energy. For a PRB with elements y(a, k) (antenna a, subcarrier k):

``E = sum over a in {0,1} and k in 0..11 of (I^2 + Q^2)``, exact, 36 bits.

``energy = min(E >> ENERGY_SHIFT, 65535)``, 16 bits.

DMRS symbols. A symbol is a DMRS symbol if its index equals DMRS_POS0 or
DMRS_POS1. The DMRS occupies the even subcarriers (k = 0, 2, ..., 10) of every
PRB, with sequence index m = 6 x PRB + k / 2.

Reference sequence. For candidate c with scrambling ID NID(c), slot number
n_s and DMRS symbol l, the Gold sequence c(n) of 3GPP TS 38.211, section 5.2.1
is initialised with

``c_init = (2^17 x (14 x n_s + l + 1) x (2 x NID + 1) + 2 x NID) mod 2^31``

as in TS 38.211, section 7.4.1.1.1, with n_SCID = 0. The reference for index m
is r(m) = (1 - 2 c(2m)) + j (1 - 2 c(2m + 1)), a QPSK point without the
1/sqrt(2) scale.

Correlation. On a DMRS symbol, for candidate c and antenna a:

``S(c, a) = sum over even k of y(a, k) x conj(r(m))``, exact, so that with
s_i = 1 - 2 c(2m) and s_q = 1 - 2 c(2m+1):

``Re = sum (I x s_i + Q x s_q)``, ``Im = sum (Q x s_i - I x s_q)``, each a
21-bit signed integer.

``M(c) = sum over a of ((Re >>> 5)^2 + (Im >>> 5)^2)``, where ``>>>`` is an
arithmetic shift (rounding toward minus infinity), 34 bits.

Best candidate. ``best`` is the lowest index c with the largest M(c). The
candidate passes when

``M(best) x 256 > (E >> 6) x CORR_THR``.

``cand`` is ``best`` if the symbol is a DMRS symbol, the slot's references
are valid, the symbol is ready and the candidate passes, and 7 otherwise.
A DMRS symbol is ready when it follows a complete symbol of the same slot
and its first element comes at least 2 x N_CAND + 4 cycles after that
symbol's last element, so that its first references are fetched in the gap.
Under the input contract every DMRS symbol is ready; after a marker error it
may not be.

References valid. A slot's references are made during the slot before, with
the n_s and the configuration that the slot before expected for this slot
(section Numerology and slot numbering). They are valid unless one of these
holds:

* the slot is the first after a reset of the sample domain;
* the slot before it lasted less than 1,024 cycles, since the Gold generator
  fills them in the first 1,024 cycles of the slot before;
* a missed marker was counted after the slot before started;
* the slot's marker applies a SLOT_SET load, whatever the loaded value;
* the slot's marker applies a configuration whose candidate IDs (any of the
  N_CAND) or DMRS positions differ from those it replaces.

The last three are the cases in which n_s, the IDs or the DMRS positions of
the slot can differ from those its references were made for. A slot whose
references are not valid shows the following, as the first slot after a
reset does:

* ``cand`` is 7 in every PRB, so ``tag_cand`` and the cand field of every
  cell are 7, and bit 1 of every cell (section Grid store and cells) is 0;
* no cell votes, so each of its USER records has ``vote_count`` 0 and
  vote_cand (bits 17:15) 7;
* the tracker does not count the slot (section Numerology and slot
  numbering); NUM_COUNTS shows its O, and A = 0.

The rest of the slot (n_s, mu, F, occupancy, labels and records) is as for a
slot with valid references. The slot's own marker starts the fill for the
next slot with the new n_s and configuration, so the next slot's references
are valid unless an event of its own makes them not valid.

Events that make the same slot not valid add nothing: a SLOT_SET load at the
same marker as an ID change, a load or a configuration change at the first
marker after a counted missed marker, or either at the first marker after a
reset, leave that one slot with references not valid. An event of the slot
before counts for the next one as usual: a missed marker counted during the
first slot after a reset, or a commit written then and applied at the second
marker, leaves both of the first two slots with references not valid. The
rules are the same whatever the gap before the marker, none included.

Noise floor and occupancy
-------------------------

The floor F (16 bits) starts at NF_START after reset. The PRBs of a symbol
use F after the updates of every earlier symbol, including the last symbol
of the slot before, whatever the gap between the two symbols (none
included); F depends on earlier symbols only. With no gap, the next
symbol's first PRB is judged 16 cycles after the last complete PRB's last
element, and the update and its threshold are ready by then.

A PRB is occupied when ``energy x 16 > OCC_THR x F``.

After the last PRB of each symbol, F is updated once from that symbol's PRBs:

* U is the number of unoccupied PRBs, and T = floor(sum of their energy / U).
* If U > 0: with D = T - F, F becomes ``F + (D >>> NF_ALPHA)`` if D < 0, and
  ``F + min(D >> NF_ALPHA, NF_STEP)`` if D >= 0. BUSY is set to 0.
* If U = 0: BUSY = min(BUSY + 1, 255). If BUSY >= NF_LOCK_SYMS, F becomes
  ``max(F, min(F + NF_STEP, Emin))``, where Emin is the symbol's lowest PRB
  energy. Otherwise F is held.
* F is then clamped to the range 1 to NF_CEIL.

F and BUSY carry across slots and numerology changes, and are reset by rst_n.
A full carrier held for less than NF_LOCK_SYMS symbols leaves F unchanged;
a floor that lies far below a raised noise level climbs by NF_STEP a symbol
once NF_LOCK_SYMS symbols in a row have had no unoccupied PRB.

Labeling
--------

Each slot's occupied cells are labeled as 4-connected regions in raster
order, PRB fast and symbol slow. Labels 0 to 254 are allocated in increasing
order from 0 in each slot. Label 255 is the overflow label.

The labeler keeps a union-find table parent[] over the slot's labels. For an
occupied cell at symbol s and PRB p, with L the label of cell (s, p-1) if it
is occupied and not 255, and U = find(label of cell (s-1, p)) if that cell is
occupied and its label is not 255:

==================== ============================================================
Neighbours           Label of the cell
==================== ============================================================
neither              next free label, with parent = itself; 255 if none is left
L only               L
U only               U
both, L = U          L
both, L /= U         min(L, U); parent[max(L, U)] = min(L, U)
==================== ============================================================

find(x) follows parent[] to the root. A parent is always lower than its child.

Flattening. After the last PRB of each symbol, each allocated label x in
increasing order takes parent[x] = parent[parent[x]], so every label points
straight at its root. This does not change any root; it bounds the work of
the next symbol.

Find bound. The find of an upper neighbour reads the table once per hop, and
reads at most FIND_MAX entries. A read counts each node from the upper label
to its root, the root included. With the flattening after every symbol, no
find needed more than 3 reads in the model's search over every 4 x 5 grid and
200,000 random grids of up to 16 x 8 cells, so FIND_MAX leaves margin. A find that would need more than
FIND_MAX reads labels the cell 255 instead, increments FIND_ERRORS and sets
the slot's error flag. Such a cell also counts in OVERFLOW_CELLS and sets the
slot's overflow flag, as every cell labeled 255 does. Each PRB's labeling work ends within the 12 cycles of
the PRB's own elements plus TAG_LAT.

The flattening pass runs in the idle gap after a complete symbol. A symbol
that a marker error cuts ends at the element that cuts it, which is the first
element of the next symbol, so no gap follows it. The next symbol's finds
then run on the table as the cut symbol's unions left it, and one pass runs
after that symbol. A find in it can need more than FIND_MAX reads. The find of
PRB 0 of the symbol after a cut reads at most FIND_MAX - 1 entries, because
its label buffer read takes the time of one merge-table read; the find of any
other PRB reads at most FIND_MAX. A find that would need more labels the cell
255 as above. The input contract rules this case out.

The overflow label. A cell that needs a new label when none is left takes 255.
It increments OVERFLOW_CELLS and sets the slot's overflow flag. Label 255 has
its own statistics and never joins a union. A neighbour labeled 255 counts as
absent.

The label on a tag and in a grid cell is the provisional label above. Records
name the root of each region and map every other label to its root.

Statistics and records
----------------------

Each label keeps statistics over its cells:

============= ====== ==========================================================
Field         Bits   Update for a cell
============= ====== ==========================================================
prb_first     9      minimum PRB
prb_last      9      maximum PRB
sym_first     4      minimum symbol
sym_last      4      maximum symbol
count         12     number of cells
energy        20     floating sum of the cells' energy
vote_cand     3      Boyer-Moore majority candidate, 7 when none
vote_count    10     Boyer-Moore counter
============= ====== ==========================================================

Energy sum. A value is ``mant x 2^exp`` with a 4-bit exp and a 16-bit mant. A
cell's energy enters as (energy, 0). A sum is the exact integer sum of both
operands, normalised: a sum below 2^16 is (sum, 0); otherwise exp =
bitlength(sum) - 16 and mant = (sum + 2^(exp-1)) >> exp, rounded to nearest
with ties away from zero. If rounding gives mant = 2^16, mant becomes 2^15
and exp grows by 1. If exp exceeds 15 the result is (65535, 15). The field is
stored as {exp, mant}.

Vote. A cell votes only if its cand is not 7. With state (v, n): if n = 0 the
state becomes (cand, 1); if cand = v it becomes (v, n + 1); otherwise (v, n -
1). The initial state is (7, 0).

Slot end. The slot ends after the last PRB of symbol 13, or at a marker
error that ends it early. The input contract puts at least 572 idle cycles
between symbol 13's last element and the next slot marker, but the block
does not rely on them. With symbol 13's last element sampled at edge k, a
``re_slot_start`` sampled at edge k + 1 + g, for any g >= 0 idle cycles
(g = 0 is a marker on the very next element), is no marker error and ends
the slot exactly as a later marker would:

* the last PRB's tag is sampled at edge k + TAG_LAT, with the ended slot's
  symbol 13, and its cell is written to the ended slot's bank;
* the ended slot's labels are folded and its records leave as below, the
  second beat of its last record within 8,192 cycles of edge k;
* its bank becomes readable over AHB and its counts reach the tracker as
  after any slot end;
* the marker's element is the first element of symbol 0 of the new slot,
  whose tags, cells and records follow the same rules.

Fold. At its end a slot's labels are folded, in increasing label order: each label x whose root r differs from x is merged into r. prb_first,
sym_first take the minimum; prb_last, sym_last the maximum; count adds; energy
adds by the rule above with r's sum as the first operand; the vote combines
(v1, n1) of r with (v2, n2) of x as: (v1, n1 + n2) if v1 = v2; (v1, n1 - n2) if
n1 >= n2; otherwise (v2, n2 - n1).

Records. After the fold, one record per used label leaves on ``rec_``, in
increasing label order, with label 255 last if it was used: a USER record for
each root and a MAP record for each other label. A slot with no occupied
cell gives one EMPTY record. Each record is two 64-bit beats; ``rec_last``
marks the second beat of the slot's last record.

Beat 0:

========= =================================================================
Bits      Field
========= =================================================================
63:62     kind: 0 USER, 1 MAP, 2 EMPTY, 3 NONE (AHB window only)
61:56     slot number n_s of the slot
55        mu of the slot
54        slot error flag (marker error or find error in the slot)
53        slot overflow flag (label 255 used in the slot)
52:44     label {overflow, label}
43:35     USER: prb_first; MAP: root {0, root}
34:26     USER: prb_last
25:22     USER: sym_first
21:18     USER: sym_last
17:15     USER: vote_cand if vote_count > 0, else 7
14:3      USER: count
2:0       0
========= =================================================================

Beat 1: USER: bits 63:44 energy {exp, mant}, bits 43:34 vote_count, others 0.
MAP, EMPTY and NONE: 0. Unused fields are 0.

A slot shorter than 3 cycles (a marker error) takes the next slot's n_s in
its records.

Record delivery. With ``rec_ready`` high, the second beat of a slot's last
record leaves within 8,192 cycles of the slot's last element. A beat stays on
``rec_data`` until it is accepted.

Between records. While ``rec_valid`` is low, ``rec_last`` is low and
``rec_data`` holds the second beat of the last record. After a reset of the
sample domain it is 0 until the first record. The records of slot n use the statistics
half of slot n's parity, which slot n+2 reuses. If records of slot n are
still waiting when slot n+2 starts, a record whose first beat has been
offered completes, and the rest are dropped and counted in DROPPED_RECORDS.

Record halves. The half of slot n's parity holds slot n from slot n's
marker to slot n+2's marker, and status BANK0 or BANK1 gives slot n's n_s
over that time. Slot n's fold starts when the slot ends, unless records of
slot n-1 other than the one already offered are still to be sent. The fold
then waits until the last of them is offered (its first beat on
``rec_data`` with ``rec_valid`` high), or until slot n+1's marker drops
them. The half is readable from the end of the fold, which comes within
8,192 cycles of its start, and BANK's records-readable bit is set over the
same time. A record read of the half answers as follows:

==================== ======================================== =====================
Phase                From                                     Record read
==================== ======================================== =====================
filling              slot n's marker                          ERROR
waiting to fold      slot n's end, while records of slot n-1  ERROR
                     beyond the offered one wait
folding              the start of the fold                    ERROR
holding records      the end of the fold                      slot n's record, or
                                                              NONE for an unused
                                                              label
reused               slot n+2's marker, where slot n's        ERROR
                     waiting records are dropped
==================== ======================================== =====================

A read of a half that holds records gets the same answer whether its
records all wait, are partly delivered or have all left. So with
``rec_ready`` low from before slot n-1's end to after slot n+1's marker, the
half of slot n-1 gives n-1's records until slot n+1's marker, and the half
of slot n answers ERROR from its marker until slot n+1's marker, which
starts its fold.

Tags
----

A PRB whose last element is sampled at clock edge k gives a tag that a
consumer samples at edge k + TAG_LAT: ``tag_valid`` is high in exactly that
cycle. The latency is the same for every PRB, numerology, N_CAND and load.
The tag carries the PRB's symbol, index, occupancy, cand, provisional label
and energy. An unoccupied PRB has label 0.

Between tags. While ``tag_valid`` is low, the other ``tag_`` ports hold the
fields of the last tag. After power-on and after a reset of the sample
domain, they hold values that this specification leaves open, unchanged
until the next tag.

Grid store and cells
--------------------

Each complete PRB writes one 32-bit cell to the grid bank of its slot's
parity, at cell index i = sym x 273 + PRB. The bank of the other parity holds
the previous slot, readable over AHB.

========= ================================================================
Bits      Field
========= ================================================================
31        occupied
30:28     cand
27:19     provisional label {overflow, label}; 0 when unoccupied
18:3      energy
2         mu of the slot
1         slot's references valid
0         DMRS symbol
========= ================================================================

A cell that was not written in its slot reads as 0. The cells written are,
in each symbol that the slot received, those from PRB 0 up to that symbol's
last complete PRB; PRBs outside the geometry, after a marker cut a symbol
short, and in symbols that a marker error dropped or that never came are not
written.

Numerology and slot numbering
-----------------------------

The block holds the current numerology ``mu`` and the slot number n_s, 0 to
19 at 30 kHz and 0 to 39 at 60 kHz. n_s advances by one at each
``re_slot_start``, wrapping at the frame. A write of SLOT_SET with its load
bit sets n_s at the next ``re_slot_start`` to the written value. A missed
marker is counted: when SLOT_LEN x 3/2 cycles (half that at 60 kHz) pass
since the last marker, n_s advances by one and the slot timer goes back by
SLOT_LEN (half at 60 kHz). References for slot n+1 are generated at the start
of slot n, with n_s + 1 and slot n's configuration.

Tracker. At each slot end the tracker takes O, the occupied cells on DMRS
symbols, and A, those with cand /= 7. The slot is matched when O > 0 and A x
256 >= SHARE_HI x O, and collapsed when O > 0, A x 256 < SHARE_LO x O and
``|O - MEAN| x 256 <= OCC_TOL x MEAN``.

========== ================================================================
State      Rule
========== ================================================================
UNARMED    counts matched slots in a row; MEAN takes each matched slot's O
           by MEAN = MEAN + (O - MEAN) / 4 (arithmetic, toward minus
           infinity), and MEAN = O on the first; after NUM_M in a row:
           ARMED
ARMED      counts collapsed slots in a row (a matched slot also updates
           MEAN); after NUM_K in a row: a switch is decided
PROBATION  after a decided switch: counts matched slots in a row; after
           NUM_M: ARMED; if NUM_TIMEOUT slots pass first, a switch back is
           decided, then UNARMED
========== ================================================================

A slot with O = 0 breaks every count. A slot with its error flag set, or
with its references not valid (section Per-PRB computation), is not counted
at all. A change of a candidate ID, of N_CAND's
IDs or of the DMRS positions, applied at a slot boundary, returns the tracker
to UNARMED.

Switch timing. A switch decided at the end of slot n is signalled at the
start of slot p, which is n+1, or n+2 when the pulse waits (below):
``nsb_mu`` takes the new value and ``nsb_switch`` pulses for one cycle. With
slot p's ``re_slot_start`` sampled at edge j, ``nsb_switch`` and the new
``nsb_mu`` leave their output registers at edge j+4, so the FFT samples
them at edge j+5, like a tag (section Tags). ``nsb_switch`` is low in every
other cycle, and ``nsb_mu`` changes only with a pulse; both are 0 after a
reset of the sample domain. At 60 kHz the pulse is given only at the start
of an odd-numbered slot, so a switch decided when n+1 would be even waits
one slot and p is n+2. The geometry (NPRB, slot length), the references and
n_s change at the start of slot p+1. With x the n_s of slot p, slot p+1 gets
n_s = 2 x ((x + 1) mod 20) from 30 to 60 kHz, and ((x + 1) mod 40) / 2 from
60 to 30 kHz. A SLOT_SET load that applies at the same marker wins over this
rule. The Gold generator fills slot p+1's references during slot p in the new
numerology. The slots from n+1 to p are not counted by the tracker, and no
other switch is decided in them.

Host override. When CTRL.override is set, the tracker is held in UNARMED and
a switch is decided at the end of each slot whose mu differs from
CTRL.override_mu, with the same timing rules.

Early slot marker. The slot end of section Statistics and records holds
for a ``re_slot_start`` after any gap, none included. The tracker counts the
ended slot under that slot's own configuration (its CTRL.override and
override_mu, thresholds and counts), whatever the gap. A return to UNARMED
that the configuration applied at the marker asks for (CTRL.override set, or
new candidate IDs or DMRS positions) acts after that count.

AHB-Lite slave
--------------

Only 32-bit transfers are accepted; another hsize gets an ERROR response.
Writes to read-only or unmapped addresses are ignored. Reads of unmapped
addresses return 0.

Outputs between transfers. In a cycle with no transfer in its data phase,
``hreadyout`` is high and ``hresp`` low. ``hrdata`` changes only in the data
phase of a read; it holds the last read's value between reads and in write
data phases, and is 0 after ``hresetn``. The value that a read answered with
ERROR leaves on ``hrdata`` is not specified; it holds as any other.
Configuration registers are in hclk and answer with no wait state, except
COMMIT, which takes one. Status, grid and record reads cross to clk_smp and
answer after wait states, bounded in section Clocks and resets.

================= ================================================================
Address           Window
================= ================================================================
0x0000 - 0x00FF   Registers
0x2000 - 0x2FFF   Record window, half 0
0x3000 - 0x3FFF   Record window, half 1
0x8000 - 0xBFFF   Grid window, bank 0
0xC000 - 0xFFFF   Grid window, bank 1
================= ================================================================

Grid window: haddr[13:2] is the cell index i. Record window: haddr[11:4] is
the label, haddr[3] the beat and haddr[2] the word (0: bits 31:0). The record
window of a label gives its record as sent on ``rec_``; a label not used in
the slot gives a NONE record.

A grid read answers ERROR when the bank is filling or holds no slot yet. A
record read answers ERROR when the half is filling, waiting to fold, folding
or holds no slot (section Statistics and records, Record halves).
Both answer ERROR while the sample domain is in reset. Status gives the slot
number held by each bank and half.

Configuration registers (hclk). Writes go to a staging bank. A write of 1 to
COMMIT sends the whole bank to the sample domain, which applies it at the
next ``re_slot_start``. The COMMIT write is held for one wait state, in which
its data is taken, and sends at the edge that ends it. While a commit is on
its way, a write to the staging bank or another COMMIT with bit 0 set waits
(``hreadyout`` low).

======= =============== =========== ============================================
Offset  Name            Reset       Fields
======= =============== =========== ============================================
0x000   ID              --          read only: 0x52474D00 + N_CAND
0x004   CTRL            0x0         [0] override, [1] override_mu
0x008   COMMIT          --          write 1: send the staging bank
0x00C   NPRB            0x00870111  [8:0] NPRB30, [24:16] NPRB60
0x010   DMRS            0x0B02      [3:0] DMRS_POS0, [11:8] DMRS_POS1 (1 to 13)
0x014   THR             0x103040    [7:0] OCC_THR Q4.4, [15:8] CORR_THR Q4.4,
                                    [20:16] ENERGY_SHIFT
0x018   NF_LIMITS       0xFFFF0100  [15:0] NF_START, [31:16] NF_CEIL
0x01C   NF_CFG          0x00400E03  [3:0] NF_ALPHA, [15:8] NF_LOCK_SYMS,
                                    [31:16] NF_STEP
0x020   NID0            0x0         [15:0] scrambling ID of candidate 0
...     NIDc            0x0         at 0x020 + 4c, c < N_CAND
0x040   NUM_CFG         see below   [3:0] NUM_M, [7:4] NUM_K,
                                    [15:8] SHARE_HI, [23:16] SHARE_LO,
                                    [31:24] OCC_TOL
0x044   NUM_TIMEOUT     0x10        [7:0] slots
0x048   SLOT_SET        0x0         [5:0] slot number, [8] load
0x04C   SLOT_LEN        0xF000      [16:0] cycles of a 30 kHz slot
======= =============== =========== ============================================

The reset value of NUM_CFG is 0x4040C034: NUM_M 4, NUM_K 3, SHARE_HI 0xC0,
SHARE_LO 0x40, OCC_TOL 0x40. Values outside a field's range are not
checked. SLOT_SET's load bit is sent with the next commit and acts once.

Status registers (sample domain, read through the handshake):

======= =============== =====================================================
Offset  Name            Fields
======= =============== =====================================================
0x080   SLOT            [5:0] n_s, [6] mu, [8:7] tracker state
                        (0 UNARMED, 1 ARMED, 2 PROBATION), [9] nsb_mu
0x084   BANK0           [5:0] n_s held, [6] mu, [7] grid readable,
                        [8] records readable, [9] error flag,
                        [10] overflow flag
0x088   BANK1           as BANK0, for parity 1
0x08C   FLOOR           [15:0] F
0x090   MARKER_ERRORS   [15:0], saturating
0x094   OVERFLOW_CELLS  [15:0], saturating
0x098   DROPPED_RECORDS [15:0], saturating
0x09C   FIND_ERRORS     [15:0], saturating
0x0A0   MBIST           [14:0] fail flag per macro, [16] done, [17] running
0x0A4   NUM_COUNTS      [9:0] O of the last slot, [25:16] A
======= =============== =====================================================

The four counters are 0 after a reset of the sample domain.

Ordering. AHB transfers are served one at a time in order. A grid or record
read and the sample domain's write of the same bank cannot meet, because a
read of the filling bank is refused. A commit and a slot boundary meet at
the sample domain: a commit that arrives at the same edge as the slot marker
applies at the next marker.

Test modes
----------

===== ========== ========= ======== =====================================
Mode  test_mode  scan_en   mbist_en Use
===== ========== ========= ======== =====================================
func  0          0         0        function
shift 1          1         0        scan shift at 25 MHz
mbist 0          0         1        March C- on every macro
===== ========== ========= ======== =====================================

``test_mode`` bypasses the reset synchronisers and opens every clock gate.
``test_mode`` and ``mbist_en`` are static.

Memory BIST. With ``mbist_en`` high, a rising edge of ``mbist_start``
(synchronised to clk_smp) starts March C- on every macro in parallel, at
clk_smp: {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0}, with all
data bits equal. A two-port macro writes through port A and reads through
port B. ``mbist_done`` rises when all macros are finished and stays high
until the next start. ``mbist_fail`` is high if any macro failed. The fail
flag of each macro is in status MBIST, in the order grid store 0 to 7,
reference store 0 to N_RS-1, label buffer, merge table, stats 0, stats 1;
at N_CAND 4 that is bits 0 to 7, 8 and 9, 10, 11, 12 and 13. Flag bits
above the last macro read 0.

A rising edge of ``mbist_start`` counts only once the sample domain is out of
reset: the pin must be sampled high at clk_smp edge r+22 or later after
``rst_n`` (a level already high then also starts a run). A tester waits at
least 22 clk_smp cycles after ``rst_n`` rises.

Both MBIST outputs are low after a reset of the sample domain, and stay low
with ``mbist_en`` low. ``mbist_fail`` is the OR of the fail flags, which a
start clears and a failed read sets until the next start: it stays low
through a March C- in which no macro fails.
