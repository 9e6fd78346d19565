run,commit,n_cand,stage,cells,core_um,utilization_start_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-n4,42c3195,4,placed,39048,,52.99,0.555,0.000,,,,637786,first placement of the full RTL; ideal clocks
place-n2,0020a3a,2,placed,33301,2655.84 x 1776.60,53.00,0.648,0.000,,,,550265,N_CAND set to 2; ideal clocks
route-1,504f23f~1,2,routed,33301,2655.84 x 1776.60,53.00,0.684,0.000,0.023,0,0,740767,whole sign-off failed on cell names equal to net names
route-2,504f23f,2,routed,33301,2655.84 x 1776.60,53.00,0.128,0.000,0.028,0,0,740533,whole sign-off failed on configuration only; mutants open
route-3,b1c10db,2,routed,33301,2655.84 x 1776.60,53.00,0.128,0.000,0.028,0,0,740533,whole sign-off OPEN: 28 checks pass; mutants open
route-4,fbad601,2,routed,33301,2655.84 x 1776.60,53.00,0.651,0.000,0.087,0,0,747584,local macro clock trees and repair at sign-off's RC spread; electrical failed: one repair buffer at 340 fF against 300 fF
route-5,0bc7546,2,routed,33301,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,751853,repair 20% under capacitance and slew limits; logic timing and layout groups pass
signoff-5,7ca0e5b,2,routed,33301,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,751853,whole sign-off of route-5 with --record: SIGNOFF PASS; 31 checks pass
mutants-bench,8875347,2,rtl,,,,,,,,,,function groups on the bench that compares outputs in every cycle: mutants 26 of 30 and 19 of 20
release-1.0,85b664a,2,routed,33301,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,751853,make signoff from a fresh clone: SIGNOFF PASS under --release; 32 checks and every own check pass; 2282 s
extra-drc,0bc7546,2,routed,33301,2655.84 x 1776.60,53.00,,,,,0,751853,the kit's extra DRC rules alone on route-5: 0 markers in 14942 s
eco-1,e0139f2,2,routed,33375,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,752789,reset release ECO on route-5: 31 cells added; 0 moved or removed; 64 nets rerouted
signoff-eco-1,222c42e,2,routed,33375,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,752789,whole sign-off of the ECO configuration with --record: SIGNOFF PASS; 31 checks pass
release-1.1,e0139f2,2,routed,33375,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,752789,make signoff from a fresh clone: both configurations SIGNOFF PASS under --release (31 and 33 checks); every own check passes; 3495 s
eco-2,d1e9126,2,routed,33401,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,754774,bus-side release ECO on eco-1: 281 cells added; 53 removed (excepted); 0 moved or resized; 514 nets rerouted
signoff-eco-2,d1e9126,2,routed,33401,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,754774,whole sign-off of release 1.2's configuration with --record: SIGNOFF OPEN; 31 checks pass; mutants 25 of 30 under the pending tool row
eco2-function,d1e9126,2,rtl,,,,,,,,,,bench coverage and mutants on release 1.2's patch: 16 bench items; 98.02% lines and 97.53% branches; mutants 25 of 30 (open) and 18 of 20
views-min-1.2,89ef550,2,routed,33401,2655.84 x 1776.60,53.00,,,,,,754774,views for min delays: timing-model check 0 of 1698 figures off (6 with one view a corner)
eco2-function-2,86255ea,2,rtl,,,,,,,,,,bench coverage and mutants with the both-resets cases: 16 bench items; 98.02% lines and 97.53% branches; mutants 25 of 30 (open) and 18 of 20
release-1.2a,63a2cd0,2,routed,33401,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,754774,make signoff from a fresh clone: 1.0 and 1.1 SIGNOFF PASS; 1.2 SIGNOFF FAIL on mutants and on the fault of its own mutant proof (echoed recipe); 1.2's own checks skipped by the shell's -e; 5500 s
release-1.2,3f4cce6,2,routed,33401,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,754774,make signoff from a fresh clone: 1.0 and 1.1 SIGNOFF PASS (31 and 32 checks); 1.2 SIGNOFF FAIL on mutants alone (25 of 30 under the pending tool row; 32 checks pass); every own check passes; 6013 s
extra-drc-1.2,63a2cd0,2,routed,33401,2655.84 x 1776.60,53.00,,,,,0,754774,the kit's extra DRC rules alone on release 1.2's layout (DEF 30aa359aba6e): 0 markers in 862 rules; 12627 s
mutants-1.2-retry,74bc125,2,rtl,,,,,,,,,,sign-off's lock design bench and mutants on release 1.2's configuration with signoff 1.6d again: 25 of 30 and 18 of 20 as in release-1.2; the pending tool row stands; 414 s of mutants
early-slot-marker,8c99143,2,rtl,,,,,,,,,,make early-slot-marker on releases 1.0 and 1.2: gaps of 13 down to 2 idle cycles pass; at 1 the ended slot's record is lost (design review DR-40); fails on both
release-1.2b,66ffe51,2,routed,33401,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,754774,make signoff from a fresh clone: layouts byte for byte as in release-1.2; 1.0 and 1.1 SIGNOFF PASS; 1.2 SIGNOFF FAIL on mutants alone (25 of 30); every own check passes; early-slot-marker fails (DR-40); 6249 s
place-2.0,0828c01,4,placed,40563,2803.20 x 1871.10,53.00,0.386,0.000,,0,0,658947,release 2.0 at N_CAND 4 with 14 macros and 336 spare cells: floorplan check passes; global route with no edge short of tracks; setup +0.646 after the tree and +0.703 at global route
first-pass-2.0,0828c01,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895698,make signoff: timing in every mode at slow and fast; IR 0.256% at 40.15 mW; DRC and LVS pass; fails: RTL read of the assertion enable and the X-check bench's ID (fixed at 8f794e2); die area against 1.x's lock; record of 1.0's figures; every other own check passes; 3462 s
early-slot-marker-2.0,0828c01,4,rtl,,,,,,,,,,seven early slot marker runs (gaps 13 to 0 at 30 and 60 kHz; full grids; six records a slot; a switch; override released at the marker) pass on 2.0's RTL; six of them fail on release 1.2's sources
power-up-2.0,0828c01,4,rtl,,,,,,,,,,full resets and votes from eight random power-up states each: no assertion fires on 2.0's RTL; 9 of 24 fire on release 1.2's (a_cell_spacing at 4 ns)
releases-1x,961d552,2,routed,33401,2655.84 x 1776.60,53.00,0.635,0.000,0.059,0,0,754774,make releases-1x: releases 1.0 and 1.1 SIGNOFF PASS; 1.2 SIGNOFF FAIL on the mutant draw alone; every own check passes; the early slot marker case fails as listed at that commit; 7229 s
function-2.0,e7ec039,4,rtl,,,,,,,,,,sign-off's lock design bench coverage and mutants on the frozen RTL: bench and coverage pass; mutants 25 of 30 (bar 26) with survivors 5 9 11 18 24; control draw passes; 632 s of mutants
signoff-2.0,54c0344,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make signoff --record on the frozen RTL: same layout and figures as first-pass-2.0; SIGNOFF FAIL on goals alone (pending row keyed die_area_um2 while the item is die_area_um2/max; fixed at f5e8a6e); mutants open (25 of 30); every own check passes; runs/signoff.csv renewed; 3430 s
mutant-proof-2.0,c17a000,4,rtl,,,,,,,,,,PDR on the front end: mutant 5 (request_second inverted) changes nothing that leaves the request block at N_CAND 4 (112 s) and is seen at N_CAND 3 (step 19 in 3 s); with the inverter taken out N_CAND 3 passes (one-off)
early-slot-marker-2.0b,f428157,4,rtl,,,,,,,,,,eleven early slot marker runs (the seven of 2.0 and an ID change at the marker; 60 to 30 kHz; rec_ready low across two early markers; label overflow; every written cell of an ended bank) pass on 2.0's RTL in 38.5 s; ten of eleven fail on release 1.2's sources
signoff-2.0b,87e2800,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make signoff --record: final DEF byte for byte that of signoff-2.0; SIGNOFF OPEN (die area against 1.x's lock; mutants 25 of 30 under the tool row); every own check and both mutant proofs pass; runs/signoff.csv from this run; 3707 s
extra-drc-2.0,54c0344,4,routed,40563,2803.20 x 1871.10,53.00,,,,,0,895699,make extra-drc on the final layout of signoff-2.0 and signoff-2.0b: five of six parts 0 markers in 290 rules (extra0 8481 s); the LU.c and LU.c1 part still running after 16000 s; no verdict
function-2.0-patience20,d85ffff,4,rtl,,,,,,,,,,sign-off's lock design bench coverage and mutants with patience 20 in a clone: bench and coverage pass; mutants 25 of 30 (bar 26) with survivors 5 9 11 18 24 as at patience 3; proofs of 9 11 24 stop at the fixed 8-frame depth and those of 5 and 18 leave empty logs; patience stays 3; 564 s of mutants
record-window-2.0,67d4b95,4,rtl,,,,,,,,,,make record-window: rec_ready low across two slots; both record halves read 150 cycles before and 16 after every marker and inside every phase (filling; waiting to fold past 8192 cycles; records waiting; partly delivered; all delivered; reused) with 124 intended answers; passes on the frozen RTL in 1.8 s; the model before 67d4b95 disagreed with the RTL (ERROR where it expected data)
power-up-2.0b,a438184,4,rtl,,,,,,,,,,make power-up-assertions with the bench's +power_up reset (resets fall at 1 ns; test_mode high until 1.5 ns): 24 of 24 runs of full resets and votes reach the bench's pass line with no assertion fired in 103 s; make power-up-assertions-1.2 on 1.2's own bench fails: 9 of 24 fire (a_cell_spacing 6; a_occ_timing 3) and 12 stop at clk_smp edge 50 on the MBIST check
early-slot-marker-2.0c,dbde51a,4,rtl,,,,,,,,,,twelve early slot marker runs (the eleven of 2.0b and NPRB30 16/28 and DMRS positions 2/11; 3/12; 1/13 committed in every slot and applied at markers 13 down to 0 idle cycles after symbol 13) pass on 2.0's RTL in 63.6 s; eleven of twelve fail on release 1.2's sources; the new run there at the first DMRS change (tracker ARMED; DR-41)
mutant-proof-2.0b,f0c90be,4,rtl,,,,,,,,,,make mutant-proof with the proofs of mutants 24 18 and 9: unoccupied_label contract PASS (PDR 5 s) and free FAIL at step 38 (3 s) and reach 18 s; union_min_load stream PASS (k-induction depth 30 in 5 s) and unloaded FAIL at step 58 (52 s); grid_read_error clocks PASS (PDR 51 s) and free_clocks FAIL at step 96 (3 s) and reach 25 s; with 11 and 5 in 276 s
signoff-2.0c,d85ffff,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make signoff --record with release 2.0's outline in the lock: SIGNOFF OPEN on the mutant draw alone (29 checks pass; goals pass); final DEF 7efec2ade618 as before; runs/signoff.csv rewritten with the same bytes; every own check passes; 4001 s
release-2.0,f5f5c29,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make signoff --release from a fresh clone: SIGNOFF FAIL on the mutant draw alone (31 checks pass; rebuilt 14 of 14; faults 12 of 12; record 19 of 19); final DEF 7efec2ade618; every own check passes (12 early-marker runs; record window; power-up 24 of 24; five mutant proofs); 3610 s
release-2.0-open,f5f5c29,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make signoff without flags from a fresh clone of the release commit: SIGNOFF OPEN on the mutant row alone (31 checks pass); final DEF 7efec2ade618; every own check passes; 3563 s
extra-drc-2.0b,0e12786,4,routed,40563,2803.20 x 1871.10,53.00,,,,,0,895699,make extra-drc on 2.0's layout again from the start of a session: five of six parts 0 markers in 290 rules (extra0 8318 s); the latch-up part LU.c and LU.c1 no verdict after 17500 s at the landing
eco-ref-valid,6cdca0d,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make eco-layout on release 2.0's routed database (release 2.1 reference valid ECO): spare group 8 nor2 and2 mux2 a21oi and inv reconnected; 0 cells added removed resized or moved; 18 nets rerouted (17 with changed pins and net14040) with every other net held; Metal1 Via1 Metal2 Via2 Metal3 change; frozen 15 of 15 and layout (eco-frozen); slack and electrical (eco-timing); drc and lvs (eco-decks); worst through the spares +3.655 ns setup at slow and +0.327 ns hold at fast; DEF 70421a899d8e
ref-valid-2.1,1c7047b,4,rtl,,,,,,,,,,make ref-valid-both: the eleven runs of tests/cases/ref_valid.py pass on release 2.1's patched model RTL and bench (38.9 s of simulation) and each fails on release 2.0's model (first E slot) and on 2.0's RTL with 2.1's vectors (first passing DMRS PRB of E; SLOT for the short slot); make ref-valid-model-fault stops the case file on two broken model copies
existing-2.1,1c7047b,4,rtl,,,,,,,,,,release 2.1's patched sources: eco-model-test 120 pass; eco-bench 12 of 12; eco-early-slot-marker 12 of 12; eco-record-window pass; eco-power-up-assertions 24 of 24; eco-mutant-proof five PASS in 215 s; 2.0's RTL on 2.1's vectors fails ahb resets bus_release and markers
function-2.1,1c7047b,4,rtl,,,,,,,,,,sign-off's lock design bench coverage and mutants on release 2.1's patched RTL with an uncommitted configuration (eco/design.json): bench and coverage pass; mutants 25 of 30 (bar 26) with survivors 5 9 11 18 24 as in 2.0; control draw 19 of 20 (survivor 110); SIGNOFF FAIL on the draw; 512 s of mutants
ref-valid-2.1b,f3c7325,4,rtl,,,,,,,,,,make ref-valid-both with ref_valid_meet added: twelve runs pass on release 2.1's patched sources (37.5 s of simulation) and each fails on release 2.0's model and on 2.0's RTL with 2.1's vectors
eco-signoff-2.1,548c898,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make eco-signoff in a clone whose build held release 2.0's: SIGNOFF FAIL on rebuilt (views still 2.0's) and record (no row for the new configuration) with the mutant row open; every other check and every own check passes; final DEF 70421a899d8e; views copied from its build at a7c8356 and the row recorded at da9be62
signoff-2.1-open,da9be62,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make eco-signoff without flags at the release commit on the same build: SIGNOFF OPEN on the mutant row alone (32 checks pass; rebuilt 14 of 14; record 19 of 19; frozen 15 of 15; goals 11 of 11); every own check passes (reset fall 4.584 and 3.962 ns; 12 references-valid runs); 1668 s
release-2.1,da9be62,4,routed,40563,2803.20 x 1871.10,53.00,0.702,0.000,0.066,0,0,895699,make signoff ECO_SIGNOFF_FLAGS=--release from a fresh clone: release 2.0 SIGNOFF OPEN on its mutant row alone (30 checks pass; faults 14 of 14); release 2.1 SIGNOFF FAIL on the mutant draw alone (32 checks pass; frozen 15 of 15; rebuilt 14 of 14; goals 11 of 11; record 19 of 19); final DEFs 7efec2ade618 and 70421a899d8e; every own check of both passes; 5499 s
