# Holyoke-RGM

Holyoke-RGM (`holyoke_rgm`) is the blind NR resource-grid and user-allocation
mapper of a network-scanner ASIC. It maps one 100 MHz NR carrier at 30 or 60
kHz into per-PRB tags (energy, occupancy, DMRS candidate, region label) and
per-slot allocation records, without decoding control channels. It is one
flat IHP SG13G2 block at 122.88 MHz with 13 SRAM macros at `N_CAND` 2, and
an AHB-Lite slave at 50 MHz for configuration, grid readback and records.

![Routed layout of release 1.2](doc/images/routed.png)

**Release 1.2 (commit 3f4cce6): not signed off, one sign-off item open.**
Release 1.2 serves every AHB transfer after `hresetn` with its effect, with
wait states or with ERROR: the bus side leaves reset after hclk edge r+1, a
transfer at r+1 gets ERROR, and status, grid and record reads and COMMITs
wait for the crossing end, which keeps release 1.1's counted release. It is
an ECO on release 1.1's routed database: the changed cones of the AHB slave,
281 cells, copied from the synthesis of the patched RTL, 53 start gates
removed, no start cell moved or resized. One `make signoff` from a fresh clone
with an empty build folder rebuilt releases 1.0 and 1.1 and ran the ECO on
1.1's layout (`runs/release_1.2.rst`, 100 minutes). Releases 1.0 and 1.1
ended SIGNOFF PASS under `--release`; release 1.2 ended SIGNOFF FAIL with 32
checks passed and the mutant draw failed, and every own check of the three
passed. Review row DR-24 is closed by the bench run `bus_release`.

The open item is sign-off's mutant draw on release 1.2's RTL: 25 of 30
caught against a bar of 26. Mutant 11 (the acknowledge synchroniser's output
register without its reset) changes no port, but the tool's proof stops at 8
time frames, short of the 9-cycle release count, so it counts as a survivor.
Our own proof stands in (`make eco2-mutant-proof`, SymbiYosys with PDR), and
the item stays in `signoff/pending` as a fault of the tool. Two more tries
with the same tool version after the release drew the same 25 of 30: the
mutant check alone, and a second fresh-clone `make signoff` of commit
66ffe51 (run `release-1.2b`, 104 minutes), which rebuilt the three layouts
byte for byte and gave the same verdicts.

A directed probe after the release found a fault of every release, design
review DR-40: a slot marker one idle cycle or none after a slot's last
element loses that slot's record. The FFT's input contract rules the case
out, but the specification promises it; it stands open in `signoff/pending`
with the failing case `make early-slot-marker`, which `make signoff` now runs
after the three releases.

**Release 1.1 (commit e0139f2)** and **release 1.0 (commit 85b664a)** stay
buildable and signed off: `make eco-layout` and `make final` rebuild their
layouts, and `signoff/holyoke_rgm_eco.toml` and `signoff/holyoke_rgm.toml` sign
them off. Release 1.0's RTL is `rtl/`, frozen at commit 0020a3a; release 1.1's
and 1.2's RTL, model and bench are `rtl/`, `model/` and `tb/` with
`eco/reset_release.patch`, and then `eco/bus_release.patch`, applied in a
copy (`make eco-src`, `make eco2-src`).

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

## Targets

Figures are from the release run `release-1.2` (commit 3f4cce6; release
1.2's layout, the ECO of run `eco-2` on release 1.1's), except where another
run is named. Releases 1.0 and 1.1 are in `runs/release_1.0.rst` and
`runs/release_1.1.rst`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| AHB transfer after `hresetn` | no OKAY without its effect; wait states within the specification's bound | 2,342 transfers (109 cut by the reset), every OKAY write read back and every OKAY read equal to the model; 262 wait-state bounds held; fails on release 1.1's RTL (run `eco2-function-2`) | bench bus_release | met |
| Reset pulse of any length | down to RESET_B's minimum pulse width | 363 `hresetn` and 349 `rst_n` pulses from 170 ps, alone and together, in mid-traffic and in each cycle of a crossing access | bench bus_release | met |
| Release edges | element at clk_smp r+22; AHB bus side at hclk r+2, crossing end at r+10 | exact, in RTL and netlist | reset X-check (4 release checks), bench | met |
| ECO on release 1.1's layout | no start cell moved; removals listed under except | 281 cells added, 53 removed, 0 moved or resized; 514 nets rerouted (goal 540) | sign-off frozen, goals | met |
| Tag latency, constant | at most 20 cycles, one value | 16 cycles in every run; N_CAND 2, 4 and 6 | bench; bench-ncand | met |
| Record latency | at most 8,192 cycles | 5,832 cycles worst (run bus_release, slots cut by resets) | bench | met |
| Missed PRBs at full rate | 0 | 0 | bench | met |
| Cells (`N_CAND` nearest 30,000) | about 30,000 | 33,401 at `N_CAND` 2 in 1.2 (1.0: 33,301; 2 to 6: 33,301 to 46,332) | synthesis | chosen |
| Outline | 3:2, 53% at the start; 5,110,000 to 5,220,000 um2 | 2,755.68 x 1,874.88 um, 5,166,569 um2; 53.00% | placement, floorplan check | met |
| Setup, every mode, slow | 0 ns | +0.635 ns (func, mbist), +2.754 ns (shift) | sign-off slack | met |
| Hold, every mode, slow and fast | 0 ns | +0.059 ns (every mode, fast) | sign-off slack | met |
| `hreadyout`, `hresp` against the north edge's 10 ns | 0 ns | +6.870 ns and +6.658 ns at slow | worst paths (run `eco-2`) | met |
| Uncertainty 250 ps and 0.6 ns setup, 50 ps hold; 5% OCV | in the SDC | held by sign-off's sdc check | sign-off sdc | met |
| Sample-clock skew, every sink, macro pins included | 0.6 ns | 0.284 ns | own clock check | met |
| Sample-clock insertion delay | 3.0 ns | 1.760 ns latest sink | own clock check; sign-off | met |
| Macro clock pin ahead of its leaf's registers | 0.1 ns | 0.002 ns | own clock check | met |
| Static IR drop per rail at the virus's power | 1.6% (2% at 1.25 times) | 0.21% (2.26 mV) at 35.06 mW | sign-off ir | met |
| Drop at clock buffers and SRAM clock pins, 1.25 times | 1.5% | 0.26% (clock cells), 0.18% (SRAM clock pins) | own drop check | met |
| Hold buffers | under 10% of cell area | 2.40% | own check | met |
| Scan shift on the final netlist | every chain flushes, every flop at its place in the chain list | 8 of 8 chains in order and flushed | scan flush | met |
| MBIST on the final netlist | pass | pass | mbist-netlist | met |
| No control output unknown after reset | RTL and netlist | 17 outputs known | reset X-check | met |
| Mutants caught | 26 of 30 and 14 of 20 | 25 of 30 and 18 of 20 (1.2 patch; mutant 11 proved by our own check) | sign-off mutants; eco2-mutant-proof | open (tool) |
| Coverage | 90% lines and branches | 98.02% lines, 97.53% branches (1.2 patch) | sign-off coverage | met |
| Hand-off timing views against the routed netlist | 10 ps or 2% | 1,698 figures within, views for max and min delays | timing-model check | met |
| DRC (main rules), LVS | no marker; match | 0 markers; match | sign-off drc, lvs | met |
| DRC, the kit's extra rules (a record beside the sign-off) | no marker | 0 markers in 862 rules, 3 h 30 min, on release 1.2's layout (1.0's: 0 in 4 h 9 min); not run on 1.1's | extra-drc (`runs/extra_drc.rst`) | met on 1.0 and 1.2 |

## What is open

- Sign-off's mutant draw of release 1.2, 25 of 30 against 26 (above). Every
  other check of the three configurations passes, and every own check.
- Design review DR-40, in every release: a slot marker one idle cycle or
  none after symbol 13's last element loses the ended slot's record, where
  the specification takes such a marker as usual. The input contract's
  1,108 idle cycles rule the case out. `make early-slot-marker`, part of
  `make signoff`, keeps the case on releases 1.0 and 1.2 and fails at one
  idle cycle; no release carries a fix.
- The kit's extra DRC rules are left out of a release of this size. They
  ran on their own on the layouts of releases 1.0 and 1.2, with no marker,
  and not on release 1.1's. The kit's density rules were not run: the layout has filler cells and no
  metal fill.

Known limits and weaknesses:

- Release 1.2's new flip-flop `u_ahb.early_transfer` hangs on a new clock
  leaf buffer (`clkbuf_leaf_35_hclk`, 223 um from its branch driver), since
  every hclk leaf of release 1.1 drives 8 sinks, the kit's fanout limit; the
  ECO rule asks for an existing leaf. Two of release 1.1's hclk flip-flops
  hang on leaves 100 and 195 um away, and one clk_smp flip-flop follows a
  chain member 262 um away.
- `hreadyout` and `hresp` have two paths from `hclk` (1.86 ns and 3.08 ns to
  the port at slow), so each corner has a Liberty view for max delays and one
  for min delays; a chip flow that reads one view per corner sees the later
  figure for hold.
- The bench accepts either answer at the edges that the specification lets
  the hclk side take either way (f+3, h+3), where the RTL in simulation
  always takes the sample domain as running; and the model decides whether a
  COMMIT sent exactly at h+3 survives by an exact comparison of times.
- A tester raises `mbist_start` no earlier than clk_smp edge r+22 after
  `rst_n`.
- After a marker cuts a symbol, the next symbol's flattening pass does not
  run and a find can exceed FIND_MAX; the cell then takes label 255 and is
  counted in FIND_ERRORS (interface specification, section Labeling).
- A slot shorter than 3 cycles (a marker error) records the next slot's n_s.
- Survivors of the mutant draws: 5, 9, 18 and 24 in every release, argued in
  the verification plan (section Mutants) from the RTL, and on release 1.2
  tested by directed runs and SymbiYosys proofs that are not kept as
  scripts; mutant 11 in release 1.2, proved by our own check; the control draw's 98 and 109 in
  release 1.2. Mutant 98 was once undecided, so a survivor, on a loaded
  machine.
- poppy runs of the RTL from random two-state starts fail on `mbist_fail`
  with seeds 2 and 3, in release 1.0's runs too: an edge-triggered reset that
  starts high never falls in simulation. Sign-off's gate-level runs from
  random starts pass.
- Equivalence: sign-off's rtl check leaves some compare points to 64 random
  runs of 20,000 cycles, not a proof (release 1.2: 163 of 21,921; release 1.0: 162 of 21,888, squarer and product
  registers in `u_frontend` and `u_gold`, and `u_clusterer.drop_left`). Its
  equiv check proves each routed netlist equal to its synthesized one.
  eqcheck (`make equivalence`, in CI, not in `make signoff`) proves release
  1.0's placed netlist equal to the RTL at the 147 outputs and 3,548 macro
  input pins with `scan_en` at 0, with registers not paired. No proof ties
  the synthesized netlist to the placed one or the RTL (verification plan,
  section Equivalence).
- The Liberty views time `rst_n` and `hresetn` better than the netlist, since
  sign-off bounds them by a maximum delay that a Liberty arc cannot hold; the
  chip bounds its own path to them.
- The scan flush runs with zero delay; its order check holds the netlist's
  scan connections to the chain list, so a list and a stitch wrong in the
  same way would pass.
- `eco/bus_release.tcl` repeats parts of `eco/reset_release.tcl` (the
  placement and routing steps), since release 1.1's script must stay as it
  is for its database to rebuild byte for byte.

## Hand-off

Release 1.2's views are built by `make eco2-handoff` from its layout into
`build/eco2/handoff/` (release 1.1's by `make eco-handoff` into
`build/eco/handoff/`, release 1.0's by `make handoff` into `build/handoff/`).

| View | Where | Rebuilt by |
|---|---|---|
| GDS with fill, as signed off | `build/eco2/handoff/gds/` | `make eco2-handoff` |
| Netlist, without and with supply pins | `build/eco2/handoff/netlist/` | `make eco2-handoff` |
| SPEF, slow (max RC), typical, fast (min RC) | `build/eco2/handoff/spef/` | `make eco2-handoff` |
| Liberty, func mode, three corners, for max delays | `views/lib/` | `make eco2-handoff`, `make eco2-views` |
| Liberty, func mode, three corners, for min delays | `views/lib/min/` | `make eco2-handoff`, `make eco2-views` |
| LEF abstract | `views/lef/` | `make eco2-handoff`, `make eco2-views` |
| SDC of func, shift and mbist | `views/sdc/` | `make eco2-handoff`, `make eco2-views` |
| IR summary and drop maps; power and the virus's activity | `views/ir/`; `build/eco2/handoff/ir/`, `build/eco2/handoff/activity/` | `make eco2-handoff`, `make eco2-views` |
| Manifest: generator, run, commit, size, SHA-256 | `views/manifest.tsv` | `make eco2-handoff`, `make eco2-views` |

The committed views are held equal to the rebuilt ones by sign-off's rebuilt
check. `doc/handoff.rst` lists each view's generator and the timing-model
check (1,698 figures of release 1.2 within 10 ps or 2% of the routed netlist,
the min-delay views included).

Integration notes for the chip are in `doc/integration.rst`: clock insertion
(1.608 ns mean, 1.761 ns latest, against the neighbours' 3.0 ns budget), pin
edges and layers (Metal3 east and west, Metal2 north and south), the
TopMetal2 taps and the grid's straps, the SRAMs with their BIST and the test
pins, the reset rules and the AHB-Lite bus rule after `hresetn`, and the
crossing schemes.

## Building and testing

The test command, which `.ci/run` runs:

    make ci

It runs the model's unit tests, generates the bench vectors, runs the bench
with coverage and mutants through `signoff`, places the design, checks the
floorplan and scan targets, runs the early sign-off on the placed DEF and
proves the placed netlist equal to the RTL; then the model tests and the
bench with coverage and mutants of releases 1.1 and 1.2 on their patched RTL
(release 1.2's ends SIGNOFF PARTIAL with the mutant draw open). A clean
clone of commit 66ffe51 passed it in 678 s.

| Target | Does |
|---|---|
| `make signoff` | every result from an empty build folder, releases 1.0, 1.1 and 1.2 in turn: vectors, layout (for 1.1 and 1.2 the ECO), worst paths, hand-off views, `signoff run --release` on each configuration, then the own checks |
| `make eco-src`, `make eco-synth`, `make eco-layout` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's layout |
| `make eco-paths`, `make eco-handoff`, `make eco-views`, `make eco-checks` | release 1.1's worst paths (also through the ECO's nets, and the reset falls), views and own checks |
| `make eco2-src`, `make eco2-synth`, `make eco2-layout` | release 1.2: the copy with both patches, its synthesis, the ECO on release 1.1's layout |
| `make eco2-paths`, `make eco2-handoff`, `make eco2-views`, `make eco2-checks` | release 1.2's worst paths (also through the ECO's nets and to `hreadyout` and `hresp`), views and own checks |
| `make eco2-mutant-proof` | the proof that stands in for sign-off's on mutant 11 |
| `make early-slot-marker` | the open case DR-40 on the RTL of releases 1.0 and 1.2; fails |
| `make extra-drc EXTRA_DRC_RESULTS=...` | the kit's extra DRC rules alone on a final layout |
| `make synth`, `make place` | synthesis, floorplan and placement with scan |
| `make final` | clock tree, routing, fill, GDS, netlist and SDC |
| `make paths` | the five worst setup and hold paths of each mode at slow and fast |
| `make handoff`, `make views` | the hand-off views; the small ones into `views/` |
| `make bench`, `make bench-ncand` | the bench through `signoff`; at N_CAND 4 and 6 |
| `make equivalence` | placed netlist against the RTL |
| `make checks` | clock skew and insertion, hold buffers, drop at clock cells, scan flush, reset X-check, MBIST on the netlist |
| `make check-timing-model` | the Liberty views against the routed netlist |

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
| `doc/` | plan, interface specification, units note, verification plan, design review, integration notes, hand-off note |
| `rtl/` | SystemVerilog of release 1.0, one module per file; `rtl/files.f` lists them |
| `eco/` | releases 1.1 and 1.2: the patches of RTL, model and bench, their design descriptions, the ECO scripts, path reports and the proof for mutant 11 |
| `model/` | bit-exact reference model, scenarios, vector generator, unit tests |
| `tb/` | self-checking top-level bench |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | flow configuration and the floorplan, pin, power-grid, scan, clock, repair and report scripts |
| `handoff/` | scripts of the hand-off views and the timing-model check |
| `views/` | committed hand-off views |
| `tools/` | tool settings and scripts |
| `signoff/` | sign-off configuration, the specification's limits and the own checks |
| `tests/faults/` | damages that show each own check failing |
| `runs/` | run table and run records |
