# Holyoke-RGM

Holyoke-RGM (`holyoke_rgm`) is the blind NR resource-grid and user-allocation
mapper of a network-scanner ASIC. It maps one 100 MHz NR carrier at 30 or 60
kHz into per-PRB tags (energy, occupancy, DMRS candidate, region label) and
per-slot allocation records, without decoding control channels. It is one
flat IHP SG13G2 block at 122.88 MHz with 13 SRAM macros at `N_CAND` 2.

![Routed layout](doc/images/routed.png)

**Status: not signed off.** The routed layout's whole sign-off (run
`route-3`, commit b1c10db) ends SIGNOFF OPEN: 28 checks pass, including
setup and hold in every mode at slow, typical and fast, IR drop, DRC and LVS.
The one open item is the mutant score, 25 of 30 against a bar of 26; the five
survivors are listed in `signoff/pending` with the reason each changes no
output under the input contract. The kit's extra DRC rules are not run.

**RTL freeze:** the RTL is frozen at commit 0020a3a. A later RTL change names
in its commit message the report, review finding or failing test that calls
for it.

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Tag latency, constant | at most 20 cycles, one value | 16 cycles in every run, N_CAND 2, 4 and 6 | route-3 bench, bench-ncand | met |
| Record latency | at most 8,192 cycles | 3,599 cycles worst | route-3 bench | met |
| Missed PRBs at full rate | 0 | 0 | route-3 bench | met |
| Cells (`N_CAND` nearest 30,000) | about 30,000 | 33,301 at `N_CAND` 2 | place-n2 | chosen |
| Utilization at the start | 53% | 53.00% | place-n2 | met |
| Setup, every mode, slow | 0 ns | +0.128 ns (func, mbist), +0.812 ns (shift) | route-3 | met |
| Hold, every mode, slow and fast | 0 ns | +0.028 ns (mbist, fast) | route-3 | met |
| Setup uncertainty 250 ps / 0.6 ns, hold 50 ps, 5% OCV | in the SDC | checked by sign-off's sdc check | route-3 | met |
| Sample-clock skew over every sink, macro pins included | 0.6 ns | 0.328 ns | route-2 layout, own clock check | met |
| Sample-clock insertion delay | 3.0 ns | 2.102 ns | route-2 layout, own clock check | met |
| Static IR drop per rail at the virus's power | 1.6% (2% at 1.25 times) | 0.20% (2.17 mV) at 34.54 mW | route-3 | met |
| Drop at clock buffers and SRAM clock pins, at 1.25 times | 1.5% | 0.25% (2.72 mV) | route-3 voltages, own drop check | met |
| Hold buffers | under 10% of cell area | 2.18% | route-2 layout, own check | met |
| Scan shift on the final netlist | every chain flushes | 8 of 8 chains | route-2 layout, scan flush | met |
| MBIST on the final netlist | pass | pass | route-2 layout, mbist-netlist | met |
| No control output unknown after reset | RTL and netlist | 17 outputs known | route-2 layout, reset X-check | met |
| Mutants caught | 26 of 30 and 14 of 20 | 25 of 30 and 18 of 20 | route-3 | open |

Route-2 and route-3 are the same layout; route-3 only adds sign-off entries.

## Open items and known limits

- Mutants: 25 of 30 caught in the all draw against 26 (`signoff/pending`).
- The kit's extra DRC rules did not finish in 90 minutes and are left out.
- LEF and Liberty views of the block are not produced yet.
- A slot shorter than 3 cycles (a marker error) records the next slot's n_s.
- After a marker cuts a symbol with no idle gap after it, the flattening pass
  has not run and a find can exceed its bound; the cell then takes label 255.
- The tag path's latency and the labeler's per-PRB bound are checked through
  the fixed tag latency; the bench does not look inside the design.

## Building and testing

The test command, which `.ci/run` runs:

    make ci

It runs the model's unit tests, generates the bench vectors, runs the bench
with coverage and mutants through `signoff`, places the design, checks the
floorplan and scan targets, runs the early sign-off on the placed DEF and
proves the placed netlist equal to the RTL.

| Target | Does |
|---|---|
| `make synth`, `make place` | synthesis, floorplan and placement with scan |
| `make final` | clock tree, routing, fill, GDS, netlist and SDC |
| `make bench`, `make bench-ncand` | the bench through `signoff`; at N_CAND 4 and 6 |
| `make eqcheck` | placed netlist against the RTL |
| `make checks` | clock skew and insertion, hold buffers, drop at clock cells, scan flush, reset X-check, MBIST on the netlist |
| `signoff run signoff/holyoke_rgm.toml` | the whole sign-off, after `make final` |

`build/` is a link to a cache folder outside the repository. One command
rebuilds every result from committed files.

## Tools

The project needs the `signoff` command, which is the project's sign-off
(configuration in `signoff/`). Synthesis, place and route, simulation and
equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`. The flow is OpenROAD-flow-scripts with the IHP SG13G2 kit.

## Repository

| Path | Content |
|---|---|
| `doc/` | plan, interface specification, units note, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `model/` | bit-exact reference model, scenarios, vector generator, unit tests |
| `tb/` | self-checking top-level bench |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | flow configuration and the floorplan, pin, power-grid, scan and report scripts |
| `tools/` | tool settings and scripts |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |
