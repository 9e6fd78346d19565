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
DR-01 At N_CAND 4, 16 correlation squares on two squarers   high     ceil(4 N_CAND / 3) squarers in parallel; energy and   every tag at one latency, bench runs       closed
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
                                                                     synchronously; minimum reset 8 hclk cycles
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

