Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a case that broke the plan, the fix that the
specification now carries, and the test or run that shows the fix. A row
stays open until that test passes. A row marked closed passed in run
``bench-rtl`` (all 11 bench runs on the RTL at N_CAND 2, and at N_CAND 4 and 6
by ``make bench-ncand``), for DR-13 in run ``place-n2``, and for DR-14 and
DR-20 in run ``route-2`` (the project's clock check: macro pins at most 0.004
ns ahead of their leaf, skew 0.328 ns, hold cells 2.18% of cell area; the
sign-off crossings check on the routed netlist).

First round
-----------

===== ===================================================== ======== ==================================================== ========================================== ========
Id    Failing case                                          Severity Fix                                                  Test or run                                State
===== ===================================================== ======== ==================================================== ========================================== ========
DR-01 At N_CAND 4, 16 correlation squares on two squarers   high     ceil(4 N_CAND / 3) squarers in parallel; energy and  every tag at one latency, bench runs       closed
      take 8 issue cycles, so the tag latency reaches 22             correlation in two branches; TAG_LAT 16              +test=full and +test=virus; builds at
      to 28 cycles against 20                                                                                             N_CAND 2 and 6
DR-02 A carrier loaded on symbols 2 to 13 drives the floor  high     floor updated from unoccupied PRBs only, held when    +test=noise, full-load slot                closed
      up to the signal, and nothing reads as occupied                none, bounded rise, NF_LOCK_SYMS of 14
DR-03 A steady carrier whose ID is not a candidate makes    medium   armed tracker: arm after NUM_M matched slots,        +test=numerology, unknown ID               closed
      the tracker switch back and forth                              trigger on a collapse with occupancy held
DR-04 Grid cells are written before their label exists      high     cell written after the label stage                   +test=full, every cell read back           closed
DR-05 A 20-bit fixed energy sum saturates for a 1,400-cell  medium   20-bit float, round to nearest                       +test=votes, full-scale full-band user     closed
      user above 749 LSB a cell
DR-06 Reads of a bank after the slot boundary return the    high     bank and half named by an address bit, slot number   +test=ahb                                  closed
      next slot's cells with OKAY                                    in status, ERROR on the filling bank
DR-07 A reset of one domain alone leaves the toggle pairs   high     each reset synchronised into the other domain,       +test=resets                               closed
      out of step and hangs or corrupts reads                        both ends cleared by either, ERROR while the
                                                                     sample domain is in reset
DR-08 A numerology switch applied one slot early; wrong     high     nsb at slot n+1, geometry and references at n+2,     +test=numerology, 30 to 60 to 30 kHz       closed
      references after it                                            fill in the new numerology
DR-09 Bridged strips build a 12-hop union-find chain        high     larger root under smaller, flattening in each gap,   +test=labels, bridged strips and           closed
                                                                     left root in a register; finds over FIND_MAX reads   staircase; FIND_ERRORS read as 0
                                                                     are counted as errors
DR-10 The overflow label aliases label 255                  medium   labels 0 to 254, 255 reserved, never in a union      +test=labels, checkerboard                 closed
DR-11 A 3-bit vote counter picks the minority candidate     medium   Boyer-Moore counter of 10 bits                       +test=votes                                closed
DR-12 An empty slot sends no rec_last                       medium   one EMPTY record with rec_last                       +test=noise, empty slot                    closed
DR-13 The outline was sized before the scan swap            medium   outline from the netlist with every flop at its      floorplan check, utilization at start      closed
                                                                     scan twin's area
DR-14 Clocking macros early spends skew and buys no hold    medium   macro on the leaf of its registers, at most 0.1 ns   skew and insertion over every sink; hold-  closed
                                                                     ahead; hold met by delay cells                       buffer area by macro
===== ===================================================== ======== ==================================================== ========================================== ========

Second round
------------

===== ===================================================== ======== ==================================================== ========================================== ========
Id    Failing case                                          Severity Fix                                                  Test or run                                State
===== ===================================================== ======== ==================================================== ========================================== ========
DR-15 The block never learns its slot in the frame, so      high     SLOT_SET register loads n_s at a slot marker; a      +test=markers, lost marker and SLOT_SET    closed
      references are off after a start mid-frame or a                slot timer advances n_s across a missed marker
      lost marker
DR-16 Tag and grid labels cannot be tied to records after   high     two-beat records carry the label; a MAP record for   +test=full and +test=labels, record order  closed
      a merge                                                        every merged label; record window by label           and AHB record window
DR-17 After a 10 dB noise rise every PRB is occupied and    high     after NF_LOCK_SYMS symbols with no unoccupied PRB    +test=noise, noise step                    closed
      the floor never rises again                                    the floor rises by NF_STEP toward the lowest PRB
DR-18 A false switch (new IDs, same occupancy) is never     high     PROBATION after a switch: return after NUM_TIMEOUT   +test=numerology, false switch             closed
      undone                                                         slots without NUM_M matched; ID or DMRS change
                                                                     disarms
DR-19 A 60 to 30 kHz switch can land mid-slot               high     at 60 kHz the pulse comes only at an odd slot's      +test=numerology, odd-slot rule            closed
                                                                     start, override too
DR-20 A reset of one domain clears flops of the running     high     the other domain's copy is synchronised at           +test=resets; crossings check after layout closed
      domain asynchronously                                          assertion and release and clears only
                                                                     synchronously; minimum reset 8 hclk cycles in
                                                                     1.0, none in 1.1 (DR-24 to DR-31)
===== ===================================================== ======== ==================================================== ========================================== ========

Layout round
------------

These cases come from the worst paths of the routed layout in run ``route-3``
at sign-off. Each was closed in run ``route-5``.

===== ===================================================== ======== ==================================================== ========================================== ========
Id    Failing case                                          Severity Fix                                                  Test or run                                State
===== ===================================================== ======== ==================================================== ========================================== ========
DR-21 A macro's clock pin and its DOUT registers diverge    medium   one local root for every interface register of a     sign-off slack; SRAM reads +0.635 ns with  closed
      at the second level of the tree: on g_grid[3] the              macro group, macro leaf kept beside its nearest      skew equal to the common-path credit;
      pin is 0.26 ns late and 2.4 ns of clock path is                registers                                            own clock check
      separate
DR-22 Repair at nominal RC leaves weak gates on long        medium   repair estimates at 1.12 and 0.88 times nominal      sign-off slack and electrical: setup       closed
      wires: the grid readback select reads +0.596 ns in             capacitance; capacitance and slew kept 20% under     +0.635 ns, no limit broken
      the flow and +0.128 ns at maximum RC                           their limits
DR-23 The mbist mode's hold paths into the BIST pins are    low      mbist_en free during repair; hold margin 0.15 ns     sign-off hold in mbist at the fast corner  closed
      never repaired: +0.028 ns at the fast corner                                                                        +0.059 ns
===== ===================================================== ======== ==================================================== ========================================== ========

Release 1.1 round
-----------------

The reset release ECO was reviewed before its patch was written, on the
requirements and the changed specification and plan, by working concrete
cases through the changed RTL: pulses shorter than a clk_smp period at many
phases of both clocks, both resets overlapping in each order, each reset in
each cycle of a commit and of a status, grid and record read, a transfer in
the first cycle after each reset, and scan shift and MBIST with the new
registers. About 34,000 probe checks on the changed RTL found no fault in the
crossing logic; four of the sweeps were seen failing on release 1.0's RTL.
Nothing after synthesis, no metastability beyond hand analysis and no random
start state was part of that review. The rows below are its findings; a row
marked closed passed in the release run of 1.1 (``release-1.1``), DR-24 in that of 1.2.

===== ===================================================== ======== ==================================================== ========================================== ========
Id    Failing case                                          Severity Fix                                                  Test or run                                State
===== ===================================================== ======== ==================================================== ========================================== ========
DR-24 An AHB transfer at hclk edges r+1 to r+9 after a      high     release 1.2: the bus side leaves reset after r+1,    +test=bus_release on release 1.2's patch:  closed
      hresetn pulse gets OKAY while the hclk domain is               ERROR at r+1, crossing accesses held to r+10 (review every transfer at r+1 to r+12 served,
      still in reset: a THR write is lost, an ID read                rows DR-32 to DR-39); in 1.1 the slave answered OKAY held or refused (release-1.2); fails on
      returns 0 (1.0: edge r+1 only)                                 with no effect up to r+9                             release 1.1's RTL
DR-25 An mbist_start pulse that ends before clk_smp edge    high     specification and integration notes: a start counts  +test=mbist on the patch; MBIST on the     closed
      r+22 is never seen and mbist_done never rises                  from edge r+22; the bench starts March C- after the  ECO's netlist
                                                                     count
DR-26 The bench and model kept release 1.0's two-cycle      high     model and bench follow the counts; timed pulse lines +test=short_resets, +test=resets; bench    closed
      release and refused pulses under 8 hclk cycles, so             Q and H; the run short_resets                        copies with the counts one off fail
      the change's own case could not be written
DR-27 The fall of a reset pin reaches the other domain's    medium   each synchroniser takes the reset mux output next to ECO paths: 3.09 and 2.39 ns on the ECO's   closed
      first stage through two clear arcs that the timer              it, not the tree; a report with clear arcs holds     layout; the synthesized netlist fails
      leaves out, so the 3-edge bounds and SETTLE_CYCLES             both paths to the 8.0 ns bound
      rest on an untimed path (22.2 ns on the synthesized
      netlist)
DR-28 A commit held when hresetn falls is still applied if  medium   specification states the window by clk_smp edge; no  +test=short_resets, hresetn in each cycle  closed
      its slot marker comes at or just before the edge that          RTL change                                           of a COMMIT
      sees the fall; the specification said discarded
DR-29 The window in which the hclk side still takes the     low      specification gives ERROR up to h+2, either at h+3,  +test=short_resets, first accesses         closed
      sample domain as in reset is not given per sampled             served from h+4
      edge
DR-30 The 0.17 ns minimum pulse is the flip-flop's at a     low      specification and integration notes give both and    none: a Liberty figure                     closed
      sharp edge, not a figure at the pin (0.85 ns at 0.5            leave the pin figure to the chip
      ns)
DR-31 The integration, units and hand-off notes, the port   low      notes updated for 1.1; DR-20's minimum is replaced   review of the notes                        closed
      list and DR-20 still gave the 8-cycle minimum, the             by DR-24 to DR-31
      raw-pin path and 1.0's chains
===== ===================================================== ======== ==================================================== ========================================== ========

Release 1.2 round
-----------------

The bus-side release was reviewed before its patch was written, on the
requirements and the changed specification and plan, with release 1.1's RTL
as the starting point. The review worked transfers at each hclk edge from
r+0 to r+12 after ``hresetn`` for every kind of access, pulses in each cycle
of a transfer, ``hready`` held low by another slave, back-to-back transfers,
both resets overlapping, and scan and MBIST with the new register, by hand
and in three small cycle and Monte Carlo models of the bus side and the
crossings (random clock phase, path delays of 0.3 to 8.0 ns, random
resolution of a first stage that samples a change). No RTL, netlist or
formal check and no random start state was part of that review. Each row's
fix is in the specification or plan of release 1.2; a row marked closed
passed in the release run of 1.2 (``release-1.2``) or needs no run.

===== ===================================================== ======== ==================================================== ========================================== ========
Id    Failing case                                          Severity Fix                                                  Test or run                                State
===== ===================================================== ======== ==================================================== ========================================== ========
DR-32 A master that leaves reset one hclk edge before the   high     specification and integration notes: hresetn rises   none: an integration rule;                 closed
      block has its first transfer sampled at the block's            synchronously to hclk, timed at the block's pin      +test=bus_release releases the bench
      edge r and answered OKAY without effect                        against the masters, as AHB-Lite asks; outside that  master with the block
                                                                     timing the loss is stated
DR-33 A transfer in its data phase when a 0.17 ns hresetn   medium   specification: every master is reset by the same     +test=bus_release, pulses in COMMIT waits, closed
      pulse comes ends OKAY without effect at a master that          pulse and takes nothing from the reset outputs; the  held reads and write data phases
      the pulse does not reset                                       chip stretches the pulse for masters with a longer
                                                                     minimum
DR-34 With both resets overlapping, a crossing access at    medium   specification: the sample reset's ERROR comes first, +test=bus_release, both resets: status,    closed
      r+2 to r+9 is given both ERROR (sample domain in               at the first edge at which the access waits and the  grid, record read and COMMIT at each edge
      reset) and held then served (crossing end in reset)            hclk side takes the sample domain as in reset        r+2 to r+9, sample domain back after r+10
                                                                                                                          or from r+7
DR-35 A crossing read that a sample reset ends with ERROR   medium   specification: bounds of reads ended by ERROR (10,   +test=bus_release, wait states of every    closed
      waits up to 9, 11 and 16 cycles (status, grid,                 12 and 17) beside those of reads served              transfer against the table
      record), over the table's 7, 9 and 14
DR-36 A staging write or a COMMIT after a COMMIT waits for  medium   specification: at most 5 wait states after a COMMIT  +test=bus_release, a staging write and a   closed
      the acknowledge, which the table gave as 0 or without                                                               COMMIT right behind a COMMIT (4 each)
      a figure
DR-37 The hclk side's view of a falling rst_n was given     medium   specification: running up to f+2, either way at f+3, +test=bus_release, rst_n falling in each   closed
      only as within 3 edges, so a COMMIT ending at f+3              in reset from f+4; the same form for the sample      hclk cycle of a COMMIT and a status read
      could be read as due an ERROR                                  side's view of hresetn
DR-38 The plan did not say how the hclk reset net is split, medium   plan: the start's tree and mux take held for the bus ECO run record: reset pins traced; sign-   closed
      which mux drives which part, or what the ECO adds              side; a copied mux of done drives the crossing end;  off recovery and removal
                                                                     cells and nets counted
DR-39 Release table wording: 10-k+7 wrong above k = 10;     low      specification: max(0, 10-k); the rows added; r+2,    review of the text                         closed
      wrong-size and read-only accesses missing; the first           r+10 and h+4 named
      cycle after a reset ambiguous
===== ===================================================== ======== ==================================================== ========================================== ========

Probes after release 1.2
------------------------

Directed runs aimed at the mutant survivors of release 1.2 worked cut rows,
delayed union writes and early slot markers through the RTL of releases 1.0
and 1.2. They found one fault that no mutant needs. Releases 1.0 to 1.2 keep
it; release 2.0 carries the fix.

===== ===================================================== ======== ==================================================== ========================================== ========
Id    Failing case                                          Severity Fix                                                  Test or run                                State
===== ===================================================== ======== ==================================================== ========================================== ========
DR-40 A slot marker one idle cycle or none after symbol     medium   release 2.0: the front end sends symbol 13's end and ``make early-slot-marker`` (run             closed
      13's last element: the front end's slot end reaches            the slot's end with the marker's slot start when the ``early-slot-marker-2.0``): gaps 13 to 0
      the labeler after the next slot's start, so the new            slot's last PRB is still in its done pipeline;       at 30 and 60 kHz, full grids, six records
      slot's half is marked for the fold and the ended               releases 1.0 to 1.2 keep the fault                   a slot, across a switch; fails on release
      slot's record is lost. The FFT's contract (1,108                                                                    1.2 (``make early-slot-marker-1.2``)
      idle cycles) rules the case out, but the
      specification takes such a marker as usual
===== ===================================================== ======== ==================================================== ========================================== ========

Release 2.0
-----------

The specification, plan and units note of release 2.0 (N_CAND 4, 14 macros,
the new outline, spare cells and the slot end after any gap) were reviewed
before its RTL changed, by working cases through the documents and the kit's
Liberty and LEF by hand; no tool was run for the review. The cases: slot
markers 0 to 13 idle cycles after symbol 13 at 30 and 60 kHz, across a
switch, with several records and the full grid; the Gold generator's fill at
N_CAND 4 and 60 kHz; the outline, channels and west-east buses; the
candidate stage against 8.138 ns; the power virus against the south taps;
the spare cells against utilization, the tree builder, scan and the
equivalence checks. Rows closed by a run passed in the runs named; the
others name what is still open.

===== ===================================================== ======== ==================================================== ========================================== ========
Id    Failing case                                          Severity Fix                                                  Test or run                                State
===== ===================================================== ======== ==================================================== ========================================== ========
DR-41 The tracker at an early marker had two rules: with    high     specification: the ended slot is counted under its   ``make early-slot-marker``, runs           closed
      12 or fewer idle cycles the override of the                    own configuration for every gap, and a clear that    ``_release13``, ``_release12`` and
      configuration applied at the marker "decides",                 the next configuration asks for acts after the       ``_release0`` (override released at the
      without an outcome; with an ID change at a marker              count. RTL: the tracker keeps the ended slot's       marker); an ID change at an early marker
      after no gap the clear came before the count, so               configuration from ``fe_slot_end`` and defers the    is not in a run
      ARMED showed one slot early                                    clear (these runs failed on the RTL before it)
DR-42 At gap 0 the next slot's start leads the ended        high     none in the RTL, which carries the slot per PRB:     ``make early-slot-marker``, runs           closed
      slot's last cell (k+12) and its slot end (k+4); the            labeler half at PRB start, gridwriter bank and mu    ``_users``, ``_grid30``, ``_grid60``: last
      units note gave no parity with a cell, so across a             from a fill bank that changes 5 edges after the      PRB occupied, ten cells of each ended bank
      30 to 60 kHz switch the last cell could go to the              start, clusterer half 16 edges back; the units note  and its record window read, gaps 0 and 1
      new bank with the new mu                                       now states it and the order of the events            around a switch
DR-43 At gap 0 symbol 0 of the next slot begins before      medium   specification: a symbol's PRBs use F after every     early-slot-marker runs at gap 0, every     closed
      symbol 13's floor update; "F as when the symbol                earlier symbol's update, whatever the gap; the RTL   tag against the model; the gridwriter's
      began" then differs between gap 0 and gap 572                  has it 16 cycles after the last PRB                  assertion that no PRB is judged during
                                                                                                                          an update
DR-44 References made for n_s + 1 with the slot before's    medium   release 2.1: such a slot's references are not valid  make ref-valid (run ref-valid-2.1b): load, closed
      configuration are flagged valid in a slot after a              (cand 7, bit 1 clear, no vote, not counted by the    missed marker, ID and DMRS change at the
      SLOT_SET load, a counted missed marker or an ID                tracker), by a metal-only ECO with the spare cells   contract's gap and at gaps 13 to 0, each
      change; the tracker counts it as collapsed                     (plan, section Release 2.1: reference-valid ECO);    passing on 2.1 and failing on 2.0's model
                                                                     release 2.0 keeps the fault                          and RTL (make ref-valid-both)
DR-45 re_sym_start after symbol 13 without a slot marker    medium   specification: an error after a slot's end sets the  +test=markers (lost slot marker), flags    closed
      sets "the slot's" error flag when the slot has                 flag of the slot that the next marker starts; a      in records and status against the model
      already ended and been counted                                 slot's flags, records and count are final at its end
DR-46 A 60 kHz pulse that waits one slot: the text still    medium   specification: pulse slot p (n+1 or n+2); geometry,  +test=numerology (odd-slot rule at         closed
      put the geometry change at n+2 and took x from n+1             n_s from slot p's x and references at p+1; SLOT_SET  60 kHz)
                                                                     wins at the same marker
DR-47 No edge was given for ``nsb_switch``                  low      specification: out of its register at edge j+4 of    +test=numerology: the bench takes each     closed
                                                                     the marker's edge j, sampled at j+5                  pulse at exactly edge j+5 and fails at
                                                                                                                          j+4 or j+6 (seen with the bench's delay
                                                                                                                          set to 4 and to 6)
DR-48 "Cells written from index 0 up to the last complete   low      specification: per symbol received, PRB 0 up to its  none: the model and RTL keep a count per   closed
      PRB" contradicts a cut symbol's unwritten cells                last complete PRB                                    symbol; no run reads a cut symbol's cells
DR-49 The fold rule was spliced into a bullet about the     low      specification: Fold is its own paragraph             reading of the text                        closed
      next slot
DR-50 MBIST flag bit 14 had no macro and no value           low      specification: bits at N_CAND 4 listed, unused bits  +test=mbist, status MBIST read back        closed
                                                                     read 0
DR-51 The IR estimate scaled the worst drop by total power  low      plan: the front end's own current, about 0.48%       sign-off ir of the first full pass         closed
      where the worst spot is the front end's (0.48%, not
      under 0.45%)
===== ===================================================== ======== ==================================================== ========================================== ========

Cases that held: the Gold fill at N_CAND 4 and 60 kHz takes at most 616
cycles of the 1,024 allowed, 832 of the two macros' 1,024 words, also after a
switch; the outline recomputed to 2,798.88 x 1,871.10 um at 53.00% and a
5.709 mm2 die, with every channel as stated and the 686 um band holding the
buses and the east pins; 16 squares on 6 squarers meet edge k+10 with the
16-cycle tag latency; the six-read find fits before k+9 and the records of
256 labels take about 3,600 cycles of the 8,192; the spare cells take 0.086
points of utilization, their tie nets at most 8 loads, and the scan,
equivalence and X-check arguments hold.

Release 2.1
-----------

The specification's new text on references valid and the ECO plan of release
2.1 (plan, section Release 2.1: reference-valid ECO) were reviewed before the
patch was written, by working cases through release 2.0's RTL with the plan's
next-state functions applied by hand, and by timing the three registers'
present paths on release 2.0's netlist and hand-off parasitics. No simulation
or routing trial was part of the review. The cases: each event at a regular
and an early marker (0 to 13 idle cycles), events that meet, events in
consecutive slots, slots p and p+1 of a numerology switch, the host override,
resets of either domain in the slot, scan shift and capture, the record vote,
the spare groups, the new wires' timing, capacitance and antenna length, and
register-by-register equivalence.

===== ===================================================== ======== ==================================================== ========================================== ========
Id    Failing case                                          Severity Fix                                                  Test or run                                State
===== ===================================================== ======== ==================================================== ========================================== ========
DR-52 "Any of them in the first slot after a reset leaves   medium   specification: events that make the same slot not    make ref-valid, runs                       closed
      exactly one slot not valid" is wrong: a missed marker          valid add nothing; an event of the first slot counts ref_valid_reset_missed,
      counted in the first slot, or a commit written then,           for the second one as usual, so both of the first    ref_valid_reset_commit and ref_valid_meet
      also makes the second slot not valid, which the ECO            two slots are not valid
      gives
DR-53 The tracker stops counting the first slot after a     low      plan and model: the tracker counts no slot whose     make ref-valid, run ref_valid_short_slot   closed
      reset and the slot after one shorter than 1,024                references are not valid, these two kinds included;
      cycles, which 2.0 counted: with NUM_M 4, two matched           the plan says what can be seen
      slots, a short slot and a slot after it, 2.1 arms
      after two more matched slots and 2.0 does not; the
      model still counted them
DR-54 The plan said a reset of the bus domain raises        low      plan: a commit that still applies at a marker after  reading of the text; no run at the edge    closed
      neither pulse, but a held commit whose marker                  ``hresetn`` falls raises its pulses as usual
      comes by edge g+1 still applies and clears the
      flag
DR-55 "Behaves as the first slot after a reset", "shows 7   low      specification: the three outcomes listed, the rest   make ref-valid: cells, tags, records,      closed
      in USER" and "NUM_COUNTS shows its A" cannot be                of the slot as usual, vote_cand bits 17:15, A = 0    NUM_COUNTS and SLOT against the model
      verified as written (n_s and F are not reset)
===== ===================================================== ======== ==================================================== ========================================== ========

Cases that held: every event clears the flag at edge j+3 (j the edge of
``fe_slot_start``), before the grid writer takes it at j+5 and before the new
slot's first PRB context at j+11 or later; at every early marker the ended
slot's tracker count reads its own flag before it changes at j+1; a load at
slot p's marker is seen by the odd-slot test and the conversion; the three
registers' setup slack at slow is 4.8 to 5.6 ns and hold at fast 0.23 to
0.24 ns before the ECO; the longest new wire is about 340 um, 65 to 110 fF
against 0.3 pF; equivalence holds register by register with ``timer_due`` in
the RTL. Not checked in the review: an MBIST run during function traffic,
which rewrites the reference store while the flag stays set, and switch
timing at an early marker, both outside this change.
