# Holyoke-RGM

Holyoke-RGM (`holyoke_rgm`) is the blind NR resource-grid and user-allocation
mapper of a network-scanner ASIC. It maps one 100 MHz NR carrier at 30 or 60
kHz into per-PRB tags (energy, occupancy, DMRS candidate, region label) and
per-slot allocation records, without decoding control channels. It is one
flat IHP SG13G2 block at 122.88 MHz with an AHB-Lite slave at 50 MHz for
configuration, grid readback and records.

This line of the repository is release 2.1: the planned four candidates
(`N_CAND` 4), 14 SRAM macros, 40,563 cells and 336 spare cells for
metal-only ECOs. The cell count is the corrected estimate at the planned
candidate count; the first estimate of 30,000 was nearest at `N_CAND` 2,
which releases 1.0 to 1.2 ran.

![Routed layout of release 2.1 (6_final.def 70421a899d8e)](doc/images/routed_2.1.png)

**The released design is release 2.1, commit da9be62. It is not signed off
on one item, the mutant draw.** Run `release-2.1` was `make signoff
ECO_SIGNOFF_FLAGS=--release` on a fresh clone of that commit
(`runs/release_2_1.rst`). It rebuilt release 2.0's layout from the frozen
RTL and signed it off as before (SIGNOFF OPEN on 2.0's mutant row alone),
then applied the ECO and signed off release 2.1 with the release bars:
SIGNOFF FAIL on the mutant draw alone (with `--release` a pending row does
not open its item), with 32 checks passing, among them `frozen` (the ECO is
metal-only) and `rebuilt` (the committed views equal the ones built), and
every own check of both releases passing. Run `signoff-2.1-open`, 2.1's
sign-off without the release bars at the same commit, ended SIGNOFF OPEN on
that item alone. On 2.1's RTL the draw is release 2.0's and catches 25 of
30 against a bar of 26. Its row in `signoff/pending` is marked as the
tool's: the tool's proofs of the five survivors stop at a fixed depth,
while our own proofs (`make eco-mutant-proof`) show that none of the five
changes an output.

Release 2.1 is release 2.0 with design review DR-44 fixed as a metal-only
ECO on 2.0's routed database. A slot whose references were made for another
n_s or configuration (after a SLOT_SET load, a counted missed marker, or a
change of candidate IDs or DMRS positions at its marker) shows its
references as not valid, with candidate 7 everywhere and no vote, and the
tracker does not count it (interface specification, section Per-PRB
computation). Five spare cells of one group take the change; every cell of
2.0 keeps its place and size, fill included, and only Metal1 to Metal3 and
Via1 and Via2 change (`eco/`, `runs/eco_ref_valid.rst`). `rtl/`, `model/`
and `tb/` stay release 2.0's, and `eco/ref_valid.patch` gives 2.1's in a
copy under `build/eco/src`. `make signoff` rebuilds and signs off release
2.0 as before, then applies the ECO and signs off 2.1. The hand-off views
in `views/` and `doc/handoff.rst` and the integration notes in
`doc/integration.rst` are release 2.1's.

Release 2.0 (commit f5f5c29) is not signed off on the mutant draw
(`runs/release_2_0.rst`). Releases 1.0 (commit 85b664a) and 1.1 (commit
e0139f2) are signed off, and release 1.2 (commit 3f4cce6) is not signed off
on the same mutant item. Commit 961d552 is the last whose `make signoff`
rebuilds all three, with the ECO files of 1.1 and 1.2; `make releases-1x`
clones that commit into `build/releases-1x/` and runs it there (run
`releases-1x`, 7,229 s: 1.0 and 1.1 SIGNOFF PASS, 1.2 SIGNOFF FAIL on the
mutant draw alone).

## Ports and modes

| Edge | Ports | Budget |
|---|---|---|
| west | `clk_smp`; `re_valid`, `re_sym_start`, `re_slot_start`, `re_a0_i/q`, `re_a1_i/q` in; `nsb_mu`, `nsb_switch` out | in 3.6 ns, out 3.2 ns |
| east | `tag_valid`, `tag_sym`, `tag_prb`, `tag_occ`, `tag_cand`, `tag_label`, `tag_energy`, `rec_valid`, `rec_last`, `rec_data` out; `rec_ready` in | 3.7 ns |
| north | AHB-Lite: `hclk`, `hresetn`, `hsel`, `haddr`, `htrans`, `hwrite`, `hsize`, `hburst`, `hprot`, `hmastlock`, `hready`, `hwdata` in; `hrdata`, `hreadyout`, `hresp` out | 10 ns |
| south | `rst_n`, `test_mode`, `scan_en`, `scan_in[7:0]`, `mbist_en`, `mbist_start` in; `scan_out[7:0]`, `mbist_done`, `mbist_fail` out | 2.4 ns; 12 ns in shift |

| Mode | clk_smp | hclk | Case analysis |
|---|---|---|---|
| func | 8.138 ns | 20 ns | test_mode 0, scan_en 0, mbist_en 0 |
| shift | 40 ns | 40 ns | test_mode 1, scan_en 1, mbist_en 0 |
| mbist | 8.138 ns | 20 ns | test_mode 0, scan_en 0, mbist_en 1 |

## Targets of release 2.1

Figures are from the release run `release-2.1` (`make signoff` from a fresh
clone of commit a7c8356, `runs/release_2_1.rst`), on release 2.1's layout,
except where another run is named. Cells, outline, clock tree and
floorplan are release 2.0's, and so are the figures that rest on them
alone.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tag latency, constant | at most 20 cycles, one value | 16 cycles in every run; N_CAND 2, 4 and 6 | bench; bench-ncand | met |
| Record latency | at most 8,192 cycles | 5,832 cycles worst over the bench runs (3,031 in the bench's record figure); 3,680 in the early-marker overflow run (run early-slot-marker-2.0b) | bench; sign-off goals | met |
| Missed PRBs at full rate | 0 | 0 | bench | met |
| References not valid after a load, a missed marker, an ID or DMRS change (DR-44) | cand 7, bit 1 clear, no vote, not counted | 12 runs pass on 2.1, at the contract's gap and at gaps 13 to 0, with the reset, short-slot and meeting cases; each fails on release 2.0's model and RTL (run `ref-valid-2.1b`) | ref-valid | met |
| Slot marker after any gap (DR-40) | every gap, none included, as usual | 12 runs pass on 2.1's sources (run `existing-2.1`) as on 2.0's | early-slot-marker | met |
| Record halves while records wait | each half answers as its phase is due | 124 reads of both halves around every change with rec_ready low, each as due | record-window | met |
| Cells | about 30,000, at the planned N_CAND 4 | 40,563 (the corrected estimate), plus 336 spare cells, 5 of them used by the ECO | synthesis; ECO | corrected |
| ECO cells added, removed, resized, moved | 0 each | 0 each | sign-off frozen, goals | met |
| ECO nets rerouted | at most 18 | 18 | sign-off frozen, goals | met |
| Masks changed from 2.0 | as few as the fix allows | 5: Metal1, Via1, Metal2, Via2, Metal3 | sign-off frozen | met |
| Outline | 3:2, 53% at the start | 2,903.04 x 1,969.38 um, 53.00% | floorplan check | met |
| Die area (locked goal) | 5,660,000 to 5,774,000 um2 | 5,717,190 um2 | sign-off goals | met |
| Setup, every mode, slow | 0 ns | +0.702 ns; +3.655 ns through the spares | sign-off slack; eco-paths | met |
| Hold, every mode, slow and fast | 0 ns | +0.066 ns; +0.327 ns through the spares | sign-off slack; eco-paths | met |
| Reset fall into the other domain | 8.0 ns | rst_n 4.584 ns, hresetn 3.962 ns | own reset-fall check | met |
| Uncertainty 250 ps and 0.6 ns setup, 50 ps hold; 5% OCV | in the SDC | held by sign-off's sdc check | sign-off sdc | met |
| Sample-clock skew, every sink, macro pins included | 0.6 ns | 0.342 ns | own clock check | met |
| Sample-clock insertion delay | 3.0 ns | 2.132 ns latest sink | own clock check | met |
| Macro clock pin ahead of its leaf's registers | 0.1 ns | 0.001 ns | own clock check | met |
| Static IR drop per rail at the virus's power | 1.6% (2% at 1.25 times) | 0.256% (2.76 mV) at 40.15 mW | sign-off ir | met |
| Drop at clock buffers and SRAM clock pins, 1.25 times | 1.5% | 0.32% (clock cells), 0.20% (SRAM clock pins) | own drop check | met |
| Hold buffers | under 10% of cell area | 2.14% | own check | met |
| Scan shift on the final netlist | every chain flushes in order | 8 of 8 | scan flush | met |
| MBIST on the final netlist | pass | pass | mbist-netlist | met |
| No control output unknown after reset | RTL and netlist | passes at both levels | reset X-check | met |
| RTL assertions from a random power-up state | none fires, and every run passes the bench | 24 of 24 runs on 2.1's sources to the bench's pass line, none fires | power-up-assertions | met |
| Equivalence of the ECO's netlist with 2.1's RTL | proved | passes | sign-off equiv, rtl | met |
| DRC (main rules), LVS | no marker; match | 0 markers; match | sign-off drc, lvs | met |
| Mutants caught | 26 of 30 and 14 of 20 | 25 of 30 and 19 of 20 on 2.1's RTL, release 2.0's draw; survivors 5, 9, 11, 18, 24, all five proved unseen by our own proofs on 2.1's RTL | sign-off mutants; eco-mutant-proof | open (tool) |
| Coverage | 90% lines and branches | passes | sign-off coverage | met |

## What is open

- Release 2.1 is not signed off on one item, the mutant draw: on 2.1's
  patched RTL the tool draws release 2.0's mutants and catches 25 of 30
  against a bar of 26, with the same survivors 5, 9, 11, 18 and 24 (run
  `function-2.1`, `runs/ref_valid.rst`). None falls in the changed logic.
  The tool's proofs of 5, 9, 11 and 18 stop at their fixed 8 time frames and
  that of 24 at its conflict limit after 3, so its row in `signoff/pending`
  (`holyoke_rgm_eco:mutants:all`) is marked as the tool's. `make
  eco-mutant-proof` proves each survivor unseen at the ports on 2.1's RTL,
  with the same proofs as 2.0's: 11 and 5 by PDR (5 fails at N_CAND 3), 24
  by PDR under the element-stream contract, 18 by k-induction, and 9 by PDR
  with the specified clock periods (verification plan, section Mutants).
- Release 2.0 keeps its own row (`holyoke_rgm:mutants:all`), and DR-44,
  which 2.1 fixes.
- The kit's extra DRC rules have no verdict on release 2.0's layout, whose
  base layers release 2.1 keeps, so the latch-up part reads the same shapes
  in both (`runs/extra_drc.rst`). One more attempt with another method, the
  kit's own runner in its deep mode on 2.0's GDS, had no verdict either
  after 13,650 s; its main tables found 16 markers, all inside the kit's
  SRAM cell (Metal1 pin shapes off the 5 nm grid), none in the block's own
  layout.
  Density rules were not run: the layout has filler cells and no metal fill.

Known limits and weaknesses:

- RTL runs from a random power-up state use the bench's `+power_up` reset:
  both resets fall at 1 ns, and `test_mode` (static by the interface
  specification, section Test modes) is held high until 1.5 ns, before the
  first clock edge. Without it a domain reset that powers up low gives a
  flip-flop behind a closed clock gate no reset event in RTL simulation, and
  the runs stopped at clk_smp edge 50 on the MBIST output check. With it the
  24 runs of `make power-up-assertions` go through the traffic to the bench's
  pass line. They have no clock edge before the first reset, so the
  assertions' `checks_on` guard is not exercised there. Release 1.2's target
  keeps 1.2's own bench, whose resets are low from time 0, because with the
  new reset 1.2's RTL passes too. A `+start=running` run from a random start
  (`bus_release`, seed 1, not in the target) still stops at clk_smp edge 26
  on the MBIST check. Sign-off's gate-level runs from random starts pass.
- The NPRB changes at early markers cover NPRB30 at 16 and 28 PRBs, with no
  numerology switch at the same marker, and the 60 kHz pulse that waits for
  an odd slot runs at gap 0 only.
- A record half whose fold waits behind held records becomes readable
  within 8,192 cycles of the fold's start (interface specification, section
  Statistics and records, Record halves); the record-window run accepts
  either answer inside that bound, and does not read BANK's
  records-readable bit at the edges of a phase.
- The bus-release scenario leaves out a COMMIT sent at h+2 (written at h+3,
  where the outcome is not specified); release 1.2's draw held it.
- The bench accepts either answer at the edges that the specification lets
  the hclk side take either way (f+3, h+3), where the RTL in simulation
  always takes the sample domain as running.
- `hreadyout` and `hresp` have two paths from `hclk`, so each corner has a
  Liberty view for max delays and one for min delays.
- Sign-off's rtl check leaves some compare points to random simulation (449
  of 25,232 on the frozen RTL), not a proof.
- After a marker cuts a symbol, the next symbol's flattening pass does not
  run and a find can exceed FIND_MAX; the cell then takes label 255 and is
  counted in FIND_ERRORS.
- The mutant proofs rest on models: 9 on zero-delay clocks on a 4.069 ns
  grid with hclk periods of 16.3 to 20.3 ns and synchronisers that never go
  metastable, 18 and 24 with the numerology left free, and 18 on two lemmas
  that k-induction proves with it (verification plan, section Mutants).
- The fall of each reset reaches the other domain's first synchroniser
  stage through two clear arcs, which sign-off's timing leaves out.
  `make check-reset-fall` times it in func mode at slow, on the flow's
  extraction at max RC, against the 8.0 ns limit, for release 2.0 and 2.1
  alike. On release 2.0's build (commit 0c945fc) `rst_n` arrives at 4.583
  ns and `hresetn` at 3.962 ns, with 3.058 ns and 3.607 ns of slack after
  the first stage's setup time.
  Sign-off's own slow extraction in that build gives 4.560 ns and 3.927 ns
  (the same target with `RESET_FALL_SPEF`). The mbist mode is not timed by
  this check.
- The Liberty views give the block the die's `area` (5,717,188.915 um2
  from the routed DEF), and `make check-timing-model` fails on any other.
- The references-valid runs stop at their first miss, so on release 2.0 the
  early-marker runs fail at gap 13 and the gaps 12 to 0 are shown on 2.1
  only. They do not read FLOOR, and leave out an event together with a
  numerology switch or the host override, 60 kHz, a reset of one domain
  alone, the bus-reset edge of DR-54, MBIST during traffic and other
  candidate counts (`runs/ref_valid.rst`).
- The ECO puts 5.5% of its 4,230 um of new wire off the design's tracks;
  sign-off's routing check passes with it.
- The scan flush runs with zero delay and checks the netlist's scan
  connections against the chain list, so a list and a stitch wrong in the
  same way would pass.

## Building and testing

The test command, which `.ci/run` runs:

    make ci

It runs the model's unit tests, generates the bench vectors, runs the bench
with coverage and mutants through `signoff`, places the design with its
spare cells, checks the floorplan and scan targets, runs the early sign-off
on the placed DEF, runs the mutant proofs and proves the placed netlist
equal to the RTL. Then it does the same for release 2.1's patched sources:
the model's unit tests, the function group, the mutant proofs and the
references-valid runs. A clean clone of commit da9be62 passed it in 1,329
s, with both function runs ending open on the mutant rows of
`signoff/pending`.

| Target | Does |
|---|---|
| `make signoff` | every result from an empty build folder: release 2.0 (`make signoff-2.0`: vectors, layout, worst paths, hand-off views into `build/handoff/`, the sign-off run, the own checks, the timing-model check, the early slot marker and record window runs, the power-up assertions and the mutant proofs), then release 2.1 (`make eco-signoff`: the ECO's layout, paths and views into `build/eco/handoff/`, its sign-off run and every own check on it and on 2.1's sources); `ECO_SIGNOFF_FLAGS=--release` puts 2.1 to the release bars |
| `make eco-layout`, `make eco-paths` | the metal-only ECO on release 2.0's routed database; the worst paths, also through the touched nets and the spare gates |
| `make eco-src`, `make eco-synth`, `make eco-function` | release 2.1's patched sources in `build/eco/src`; their synthesis, the reference for equivalence; bench, coverage and mutants on them |
| `make ref-valid`, `make ref-valid-2.0`, `make ref-valid-both` | the twelve references-valid runs on 2.1's sources; on release 2.0's (fails); both, with each run's outcome |
| `make eco-handoff`, `make eco-views`, `make eco-checks` | release 2.1's views into `build/eco/handoff/`; copied into `views/`; the own checks on the ECO's layout |
| `make releases-1x` | releases 1.0 to 1.2 rebuilt and signed off from commit 961d552, in `build/releases-1x/` |
| `make mutant-proof` | the proofs that stand in for sign-off's on mutants 11, 5, 24, 18 and 9; each but 11's must also fail on its broken copy (N_CAND 3, no contract, a mutant copy that never loads, free clocks) |
| `make early-slot-marker`, `make early-slot-marker-1.2` | the twelve early-marker runs on this RTL; on release 1.2's sources (fails) |
| `make record-window` | both record halves read around every change while `rec_ready` holds records back |
| `make power-up-assertions`, `make power-up-assertions-1.2` | three bench runs from eight random power-up states each, to the bench's pass line with no assertion fired, on this RTL; on release 1.2's with its own bench (fails) |
| `make synth`, `make place`, `make final` | synthesis; floorplan, placement, scan and spares; clock tree, routing, fill, GDS |
| `make check-floorplan`, `make early`, `make equivalence` | the floorplan and scan targets; the early sign-off; placed netlist against the RTL |
| `make paths` | the five worst setup and hold paths of each mode at slow and fast |
| `make handoff` | the hand-off views into `build/handoff/` |
| `make bench`, `make bench-ncand`, `make function` | the bench through `signoff`; at N_CAND 2 and 6; with coverage and mutants |
| `make checks`, `make check-timing-model` | clock, hold buffers, clock drop, reset fall, scan flush, reset X-check, MBIST on the netlist; Liberty views against the netlist and the die's area |
| `make extra-drc EXTRA_DRC_RESULTS=...` | the kit's extra DRC rules alone on a final layout |

`build/` is a link to a cache folder outside the repository.

## Tools

The project needs the `signoff` command, which is the project's sign-off
(configuration in `signoff/`). The synthesis, place-and-route, simulation
and equivalence tools, their versions and the step that each runs are listed
in `tools/README.rst`. The flow is OpenROAD-flow-scripts with the IHP SG13G2
kit; OpenROAD writes the hand-off views, and KLayout and ImageMagick make
the pictures.

## Repository

| Path | Content |
|---|---|
| `doc/` | plan, interface specification, units note, verification plan, design review, integration notes and hand-off note of release 2.1 |
| `rtl/` | SystemVerilog of release 2.0, one module per file; `rtl/files.f` lists them |
| `eco/` | release 2.1: the patch of 2.0's RTL, model and bench, the metal-only ECO script, its layer comparison and make rules |
| `model/` | bit-exact reference model, scenarios, vector generator, unit tests |
| `tb/` | self-checking top-level bench and the reset X-check and scan flush benches |
| `tests/cases/` | the early slot marker, record window and references-valid cases; `tests/faults/`: damages that show each own check failing; `tests/proofs/`: the mutant proofs |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | flow configuration and the floorplan, pin, power-grid, scan, spare-cell, clock, repair and report scripts |
| `handoff/` | scripts of the hand-off views and the timing-model check |
| `views/` | committed hand-off views of release 2.1, held equal to `build/eco/handoff/` by sign-off |
| `tools/` | tool settings and scripts |
| `signoff/` | sign-off configurations of releases 2.0 and 2.1, the specification's limits, the pending list and the own checks |
| `runs/` | run table and run records |
