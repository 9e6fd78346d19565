# Holyoke-RGM

Holyoke-RGM (`holyoke_rgm`) is the blind NR resource-grid and user-allocation
mapper of a network-scanner ASIC. It maps one 100 MHz NR carrier at 30 or 60
kHz into per-PRB tags (energy, occupancy, DMRS candidate, region label) and
per-slot allocation records, without decoding control channels. It is one
flat IHP SG13G2 block at 122.88 MHz with 13 SRAM macros at `N_CAND` 2.

![Placed layout](doc/images/placed.png)

**Status: not signed off.** The design is placed; clock tree, routing and the
whole sign-off have not run yet. Figures below come from commit 0020a3a
(runs `place-n2`, `bench-rtl`).

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Tag latency, constant | at most 20 cycles, one value | 16 cycles in every run | bench-rtl | met on RTL |
| Record latency | at most 8,192 cycles | 3,031 cycles | bench-rtl | met on RTL |
| Missed PRBs at full rate | 0 | 0 | bench-rtl | met on RTL |
| Cells (`N_CAND` nearest 30,000) | about 30,000 | 33,301 at `N_CAND` 2 | place-n2 | chosen |
| Utilization at the start | 53% | 53.00% | place-n2 | met |
| Placed func setup at slow | no worse than -0.41 ns | +0.648 ns (ideal clocks) | place-n2 | met |
| Setup and hold, every mode, slow and fast | 0 ns | not run | - | open |
| Sample-clock skew | 0.6 ns | not run | - | open |
| Sample-clock insertion delay | 3.0 ns | not run | - | open |
| Static IR drop per rail at the virus's power | 1.6% (2% at 1.25 times) | not run | - | open |
| Drop at clock buffers and SRAM clock pins | 1.2% (1.5% at 1.25 times) | not run | - | open |
| Hold buffers | under 10% of cell area | not run | - | open |
| Scan shift and MBIST simulations on the final netlist | pass | MBIST passes on RTL | bench-rtl | open |

## Building and testing

The test command, which `.ci/run` runs:

    make ci

It runs the model's unit tests, generates the bench vectors, runs the bench
with coverage and mutants through `signoff`, places the design, checks the
floorplan and scan targets, and runs the early sign-off on the placed DEF.
Other targets: `make synth`, `make place`, `make bench`, `make vectors`,
`make check-floorplan`, `make early`.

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
