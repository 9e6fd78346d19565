# Holyoke-RGM

Holyoke-RGM (`holyoke_rgm`) is the blind NR resource-grid and user-allocation
mapper of a network-scanner ASIC. It maps one 100 MHz NR carrier at 30 or 60
kHz into per-PRB tags (energy, occupancy, DMRS candidate, region label) and
per-slot allocation records, without decoding control channels. It is one
flat IHP SG13G2 block at 122.88 MHz with 13 SRAM macros at `N_CAND` 2, and
an AHB-Lite slave at 50 MHz for configuration, grid readback and records.

![Routed layout of release 1.1](doc/images/routed.png)

**Release 1.1 (commit e0139f2): signed off.** Release 1.1 makes a reset pulse
of any length safe: each reset synchroniser holds its domain in reset for a
release count, and the other domain synchronises that counted reset. It is an
ECO on release 1.0's routed database: 31 cells added beside the two
synchronisers, no start cell moved, removed or resized. One `make signoff`
from a fresh clone with an empty build folder rebuilt release 1.0's layout
byte for byte and ran the ECO on it, and both configurations ended SIGNOFF
PASS under `--release` (31 and 33 checks), with every own check passing, in
58 minutes (`runs/release_1.1.rst`). The pending list is empty; review row DR-24 is an
open limit of the design, listed below.

**Release 1.0 (commit 85b664a)** stays buildable: `make final` rebuilds its
layout, and `signoff/holyoke_rgm.toml` signs it off. Its RTL is `rtl/`, frozen
at commit 0020a3a; release 1.1's RTL, model and bench are `rtl/`, `model/` and
`tb/` with `eco/reset_release.patch` applied in a copy (`make eco-src`).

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

Figures are from the release run `release-1.1` (commit e0139f2; release 1.1's
layout, the ECO of run `eco-1` on route-5), except where another run is named.
Release 1.0's figures are in `runs/release_1.0.rst`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Reset pulse of any length | down to RESET_B's minimum pulse width | pulses from 170 ps to 160 ns on each pin, alone and together, in each cycle of a commit and of status, grid and record reads | bench short_resets | met |
| Release edges | element at clk_smp r+22, AHB transfer at hclk r+10 | exact; one edge earlier refused | bench short_resets, resets | met |
| ECO on release 1.0's layout | no start cell moved or removed | 31 cells added; 0 moved, removed or resized; 64 nets rerouted | sign-off frozen, goals | met |
| Tag latency, constant | at most 20 cycles, one value | 16 cycles in every run; N_CAND 2, 4 and 6 | bench; bench-ncand | met |
| Record latency | at most 8,192 cycles | 3,599 cycles worst | bench | met |
| Missed PRBs at full rate | 0 | 0 | bench | met |
| Cells (`N_CAND` nearest 30,000) | about 30,000 | 33,375 at `N_CAND` 2 in 1.1 (1.0: 33,301; 2 to 6: 33,301 to 46,332) | synthesis | chosen |
| Outline | 3:2, 53% at the start; 5,110,000 to 5,220,000 um2 | 2,755.68 x 1,874.88 um, 5,166,569 um2; 53.00% | placement, floorplan check | met |
| Setup, every mode, slow | 0 ns | +0.635 ns (func, mbist), +2.778 ns (shift) | sign-off slack | met |
| Hold, every mode, slow and fast | 0 ns | +0.059 ns (every mode, fast) | sign-off slack | met |
| Uncertainty 250 ps and 0.6 ns setup, 50 ps hold; 5% OCV | in the SDC | held by sign-off's sdc check | sign-off sdc | met |
| Sample-clock skew, every sink, macro pins included | 0.6 ns | 0.284 ns | own clock check | met |
| Sample-clock insertion delay | 3.0 ns | 1.761 ns latest sink, 1.608 ns mean | own clock check; sign-off | met |
| Macro clock pin ahead of its leaf's registers | 0.1 ns | 0.002 ns | own clock check | met |
| Static IR drop per rail at the virus's power | 1.6% (2% at 1.25 times) | 0.21% (2.25 mV) at 35.05 mW | sign-off ir | met |
| Drop at clock buffers and SRAM clock pins, 1.25 times | 1.5% | 0.26% (clock cells), 0.18% (SRAM clock pins) | own drop check | met |
| Hold buffers | under 10% of cell area | 2.40% | own check | met |
| Scan shift on the final netlist | every chain flushes, every flop at its place in the chain list | 8 of 8 chains in order and flushed | scan flush | met |
| MBIST on the final netlist | pass | pass | mbist-netlist | met |
| No control output unknown after reset | RTL and netlist | 17 outputs known | reset X-check | met |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 (1.1 patch) | sign-off mutants | met |
| Coverage | 90% lines and branches | 98.2% lines, 97.8% branches (1.1 patch) | sign-off coverage | met |
| DRC (main rules), LVS | no marker; match | 0 markers; match | sign-off drc, lvs | met |
| DRC, the kit's extra rules (a record beside the sign-off) | no marker | 0 markers in 4 h 9 min on release 1.0's layout; not run on 1.1's | extra-drc | met on 1.0 |

## What is open

Nothing that the sign-off or the own checks judge is open. The kit's extra
DRC rules are left out of a release of this size; they ran alone on release
1.0's layout for 4 hours 9 minutes and found no marker (`runs/extra_drc.rst`),
and were not run on release 1.1's. The kit's density rules were not run: the
layout has filler cells and no metal fill.

Known limits and weaknesses:

- Review row DR-24 (open): while the hclk domain is in its counted reset, up
  to edge r+9 after `hresetn` rises, the AHB slave answers OKAY with no
  effect, as AHB-Lite asks of a slave in reset; a master must start at r+10
  (release 1.0: r+2). The requirements ask that no port accept a transfer
  while the logic behind it is in reset, and this answer counts as accepted.
  The fix (bus side released at r+2, only the crossing end counted, wait
  states) changes the bus state machine, which this ECO does not copy.
- A tester raises `mbist_start` no earlier than clk_smp edge r+22 after
  `rst_n`.
- After a marker cuts a symbol, the next symbol's flattening pass does not
  run and a find can exceed FIND_MAX; the cell then takes label 255 and is
  counted in FIND_ERRORS (interface specification, section Labeling).
- A slot shorter than 3 cycles (a marker error) records the next slot's n_s.
- Five mutants survive on release 1.1's patch (5, 9, 18, 24 and 108, which
  release 1.0's draw numbered 107); `doc/verification.rst` gives the reason
  for each, read from the RTL and not proved by a tool. Mutant 98 was once
  undecided, so a survivor, on a loaded machine.
- poppy runs of the RTL from random two-state starts fail on `mbist_fail`
  with seeds 2 and 3, in release 1.0's runs too: an edge-triggered reset that
  starts high never falls in simulation. Sign-off's gate-level runs from
  random starts pass.
- The reset X-check does not catch the release count's bits losing their
  reset, since `done` still starts low; it catches `done` losing its own.
- Two of the ECO's hclk flip-flops hang on clock leaves 100 and 195 um away,
  since the leaves beside them were full; and one clk_smp flip-flop follows a
  chain member 262 um away, to keep the chains balanced.
- Equivalence: sign-off's rtl check leaves 166 of 21,918 compare points of
  release 1.1 (162 of 21,888 in 1.0: squarer and product registers in
  `u_frontend` and `u_gold`, and `u_clusterer.drop_left`) to 64 random runs
  of 20,000 cycles, not a proof. Its equiv check proves the routed netlist
  equal to the synthesized one. eqcheck (`make equivalence`, in CI, not in
  `make signoff`) proves release 1.0's placed netlist equal to the RTL at the
  147 outputs and 3,548 macro input pins with `scan_en` at 0, with registers
  not paired, so none of the 162 is a compare point of its own. No proof
  ties the synthesized netlist to the placed one or the RTL (verification
  plan, section Equivalence).
- The Liberty views time `rst_n` and `hresetn` better than the netlist, since
  sign-off bounds them by a maximum delay that a Liberty arc cannot hold; the
  chip bounds its own path to them.
- The scan flush runs with zero delay; its order check holds the netlist's
  scan connections to the chain list, so a list and a stitch wrong in the
  same way would pass.

## Hand-off

Release 1.1's views are built by `make eco-handoff` from the ECO's layout into
`build/eco/handoff/` (release 1.0's by `make handoff` into `build/handoff/`).

| View | Where | Rebuilt by |
|---|---|---|
| GDS with fill, as signed off | `build/eco/handoff/gds/` | `make eco-handoff` |
| Netlist, without and with supply pins | `build/eco/handoff/netlist/` | `make eco-handoff` |
| SPEF, slow (max RC), typical, fast (min RC) | `build/eco/handoff/spef/` | `make eco-handoff` |
| Liberty, func mode, three corners | `views/lib/` | `make eco-handoff`, `make eco-views` |
| LEF abstract | `views/lef/` | `make eco-handoff`, `make eco-views` |
| SDC of func, shift and mbist | `views/sdc/` | `make eco-handoff`, `make eco-views` |
| IR summary and drop maps; power and the virus's activity | `views/ir/`; `build/eco/handoff/ir/`, `build/eco/handoff/activity/` | `make eco-handoff`, `make eco-views` |
| Manifest: generator, run, commit, size, SHA-256 | `views/manifest.tsv` | `make eco-handoff`, `make eco-views` |

The committed views are held equal to the rebuilt ones by sign-off's rebuilt
check. `doc/handoff.rst` lists each view's generator and the timing-model
check (1,698 figures of release 1.1 within 10 ps or 2% of the routed netlist).

Integration notes for the chip are in `doc/integration.rst`: clock insertion
(1.608 ns mean, 1.761 ns latest, against the neighbours' 3.0 ns budget), pin
edges and layers (Metal3 east and west, Metal2 north and south), the
TopMetal2 taps and the grid's straps, the SRAMs with their BIST and the test
pins, release 1.1's reset rule and the crossing schemes.

## Building and testing

The test command, which `.ci/run` runs:

    make ci

It runs the model's unit tests, generates the bench vectors, runs the bench
with coverage and mutants through `signoff`, places the design, checks the
floorplan and scan targets, runs the early sign-off on the placed DEF and
proves the placed netlist equal to the RTL; then release 1.1's model tests and
its bench with coverage and mutants on the patched RTL.

| Target | Does |
|---|---|
| `make signoff` | every result from an empty build folder, release 1.0 and then 1.1: vectors, layout (for 1.1 the ECO), worst paths, hand-off views, `signoff run --release` on each configuration, then the own checks |
| `make eco-src`, `make eco-synth`, `make eco-layout` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's layout |
| `make eco-paths`, `make eco-handoff`, `make eco-views`, `make eco-checks` | release 1.1's worst paths (also through the ECO's nets, and the reset falls), views and own checks |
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
| `eco/` | release 1.1: the patch of RTL, model and bench, its design description, the ECO and its path reports |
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
