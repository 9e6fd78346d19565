Holyoke-RGM units
=================

This note fixes the modules, their connections and the cycle at which each
signal between units is valid. The external behaviour is in the interface
specification; this note only divides it between units.

Files and modules
-----------------

One module per file in ``rtl/``, named as the module. ``rtl/`` holds release
1.0, whose database ``make`` rebuilds. Release 1.1 is ``rtl/`` with the patch
``eco/reset_release.patch`` applied in a copy (``make eco-src``); it changes
``rgm_reset_sync``, its two instances in ``holyoke_rgm`` and the reset
synchronisers of ``rgm_ahb``. Release 1.2 applies ``eco/bus_release.patch``
after it (``make eco2-src``): ``rgm_reset_sync`` also gives the two-flop
release and a flag for the cycle after it, and ``rgm_ahb`` takes the bus
side's and the crossing end's resets apart, holds crossing accesses while
the crossing end is in reset, decides a COMMIT in a wait state and answers a
transfer at the first edge with ERROR. This note describes release 1.2.

===================== =====================================================
Module                Contents
===================== =====================================================
rgm_pkg               package: N_RS from N_CAND and shared constants
holyoke_rgm           top: ports, units, reset synchronisers, tag pipeline
rgm_frontend          input registers, stream tracking, energy, correlation
rgm_gold              Gold generator and reference store (N_RS macros)
rgm_gridwriter        noise floor, occupancy, cell and tag assembly, grid
                      store (8 macros) and its read port
rgm_labeler           label buffer and merge table (one macro each), union-
                      find, flattening, hand-over to the clusterer
rgm_clusterer         stats store (2 macros), per-cell update, fold, records,
                      record read port
rgm_numerology        slot number, slot timer, tracker, nsb outputs, geometry
rgm_ahb               AHB-Lite slave, configuration, crossings, status
rgm_tac               test-mode decode
rgm_mbist             March C- engine
rgm_sram_1p_512x64    wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
rgm_sram_2p_512x16    wrapper of RM_IHPSG13_2P_512x16_c2_bm_bist
rgm_sram_2p_512x32    wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist
rgm_clock_gate        wrapper of sg13g2_slgcp_1
rgm_sync              two-flop synchroniser of one bit
rgm_reset_sync        reset synchroniser: asynchronous assert, two-flop release,
                      then a release count (RELEASE_CYCLES: 20 for clk_smp,
                      8 for hclk); bypass by test_mode
===================== =====================================================

``N_CAND`` is a parameter of ``holyoke_rgm`` (default 4), passed down to
``rgm_frontend``, ``rgm_gold``, ``rgm_ahb`` and ``rgm_mbist``.

Macro instances, for the floorplan and the BIST flags:

================================ ===============================================
Instance                         Macro
================================ ===============================================
u_gridwriter.g_grid[b].u_mem     grid store, b = 0..7 (bank b / 4, column b mod 4)
u_gold.g_rs[r].u_mem             reference store, r = 0..N_RS-1
u_labeler.u_lbuf_mem             label buffer
u_labeler.u_merge_mem            merge table
u_clusterer.u_st0_mem            stats store ST0
u_clusterer.u_st1_mem            stats store ST1
================================ ===============================================

Inside each wrapper the macro instance is ``u_macro``.

Memory wrappers
---------------

A wrapper holds the macro, the DOUT register and the BIST stimulus
registers. It ties A_DLY and B_DLY to 1. Functional inputs go straight to the
macro pins, so the user drives them from registers with no logic after them.

Read timing. The user's registers present men, ren and addr after clock
edge e. The macro samples them at edge e+1. The wrapper's ``dout`` register
holds the word from edge e+2 until the next read. Write: the same, with wen,
din and bm (bm bit 1 writes the bit).

BIST port, the same on every wrapper and driven by one broadcast bus from
``rgm_mbist``: ``bist_en`` (level), ``bist_we``, ``bist_re``, ``bist_addr[8:0]``,
``bist_data`` (1 bit, replicated to all data bits, mask all ones). The
wrapper registers the bus once at the macro and drives the BIST pins from
those registers. A two-port wrapper writes through port A and reads through
port B. Results: ``bist_all0`` and ``bist_all1`` are registered from the
read port's ``dout`` register; they show the word read by a ``bist_re`` at
edge e (bus) at edge e+4.

1P ports: clk, men, wen, ren, addr[8:0], din[W-1:0], bm[W-1:0], dout[W-1:0],
and the BIST port. 2P ports: the same with prefixes a\_ and b\_ (a_dout and
b_dout), one clk, and the BIST port.

Pipeline timing
---------------

k is the clock edge at which the input register takes a PRB's last
element. j = k - 11 takes its first element. All signals below are
registered and valid in the cycle after the edge named.

===================== ======== ====================================================
Signal                Edge     From, to: content
===================== ======== ====================================================
fe_prb_start          j+1      frontend to labeler: {sym, prb, slot_par}
fe_prb_done           k+4      frontend to gridwriter: {sym, prb, energy, dmrs,
                               last_in_symbol, last_in_slot}
fe_cand               k+10     frontend to gridwriter: cand (7 if none)
gw_occ                k+6      gridwriter to labeler: occupied
lab_label             k+9      labeler to gridwriter: label9, new (first use of
                               the label in the slot)
gw_cell               k+12     gridwriter to clusterer: occupied cell {label9,
                               new, sym, prb, energy, cand, dmrs}
gw_tag                k+12     gridwriter to top: the tag
tag_* ports           k+15     top: two slices (k+13, k+14) and the output register, so a
                               consumer samples at k+16
===================== ======== ====================================================

Stream events from the frontend, registered: ``fe_slot_start`` (edge j+1 of
the slot's first element, with the new ``slot_par``), ``fe_sym_end`` (edge
k+4 of the last complete PRB of a symbol, or the edge after a marker cuts a
symbol short), ``fe_slot_end`` (with ``fe_sym_end`` of symbol 13, or the edge
after a marker error ends the slot early), ``fe_marker_err`` (pulse).
``slot_par`` toggles at each ``fe_slot_start``, starting from 0 for the first
slot after reset.

The ending never follows the next start. A slot marker one idle cycle or none
after symbol 13's last element (edge k) comes while that PRB is still in the
frontend's done pipeline: ``fe_sym_end`` and ``fe_slot_end`` of symbol 13 then
go out with the marker's ``fe_slot_start`` (edge k+2 or k+3), two edges or one
before the PRB's ``fe_prb_done``, as after a marker that cuts a symbol, and
not again at k+4. Where the two coincide, every unit handles the ending
first. The PRBs still in flight keep their slot: the labeler takes the half
at the PRB's start, the gridwriter takes the bank at ``fe_prb_done`` from a
fill bank that changes 5 edges after ``fe_slot_start``, with the bank's own
``mu`` and references flag, and the clusterer takes a cell's half from
``slot_par`` 16 edges before the cell. The numerology tracker keeps the
ended slot's configuration from ``fe_slot_end`` and applies a clear that the
next configuration asks for after the count.

Reference store read
--------------------

The frontend asks ``ref_rd_en`` with ``ref_rd_addr[10:0]`` from its registers
after edge t. ``rgm_gold`` registers the request at the macro (edge t+1), the
macro reads at t+2 and the data is in ``ref_rd_data[63:0]`` after edge t+3
(DOUT register, then the N_RS mux). Reads have priority; a Gold write waits.
Word address g = ((c x 2 + parity) x 2 + d) x 52 + w for candidate c, slot
parity, DMRS symbol d (0 or 1) and word w (0..51); macro g / 512, row g mod
512. Bit b of word w holds sequence bit c(64 w + b). ``ref_ok`` tells whether
the current slot's references are valid.

Merge table words and label buffer
----------------------------------

Merge table, address {parity, label}: [7:0] parent, [11:8] sym_first,
[15:12] sym_last. The labeler writes a word when it allocates a label
({s, s, self}), when the label's sym_last moves, and when a union or the
flattening pass changes its parent; the other fields are kept. The clusterer
reads and writes the other parity's half through the labeler, which gives it
the ports in cycles that it does not use itself.

Label buffer, address PRB: [8:0] label9 of the cell above, [9] occupied.

Stats store words
-----------------

ST0: [31:23] prb_first, [22:14] prb_last, [13:11] vote_cand, [10:1]
vote_count, [0] 0. ST1: [31:20] count, [19:0] energy {exp, mant}. Address
{parity, label}.

Slot hand-over
--------------

At ``fe_slot_end`` the labeler finishes the symbol's flattening pass, then
pulses ``lab_fold_go`` with the half, the number of labels allocated (0 to
255), whether 255 was used, and the slot's error flag. The clusterer folds,
then sends the records. The half stays readable over AHB until slot n+2's
``fe_slot_start``. The clusterer reports for each half: state (empty,
filling, folding, readable), n_s, mu, error and overflow flags.

One engine folds and sends for both halves. A handed-over half stays in
folding, its fold queued, while the engine is busy with the other half's
records, which with ``rec_ready`` low lasts until the last of them is in
the output register. A ``fe_slot_start`` that reuses the engine's half stops
it and counts the records left as dropped, and the queued fold starts at
the next edge.

Crossings
---------

All in ``rgm_ahb`` and the top, through ``rgm_sync`` and ``rgm_reset_sync``:

* Configuration: staging bank in hclk; ``commit`` toggle to clk_smp; the
  sample side copies the staging bank into a pending bank while the bank
  is held, then toggles the acknowledge back; pending becomes active at the
  next ``fe_slot_start``.
* Reads (status, grid, record): request toggle with the address held; the
  sample side reads and holds the data, then toggles the acknowledge; hclk
  takes the held data.
* Reset: each domain's counted reset synchronised into the other domain with
  a two-flop synchroniser that neither domain resets, and used there only as
  a synchronous clear of the crossing logic. The count makes every counted
  reset at least 21 clk_smp or 9 hclk cycles long, so the other domain sees a
  pulse of any length on the pin. In hclk only the crossing end (request
  toggles, commit flags, acknowledge synchronisers) takes the counted reset;
  the bus side takes the two-flop release.

Each crossing is bounded in the constraints by ``set_max_delay 8.0
-ignore_clock_latency`` with ``set_false_path -hold``.

Module ports
------------

Every unit has ``clk`` (clk_smp) and ``rst_n`` (the synchronised sample-domain
reset). Configuration inputs come from ``rgm_ahb`` as active values, named
``cfg_*`` after their register fields (``cfg_occ_thr``, ``cfg_nf_step``,
``cfg_nid`` packed as N_CAND x 16 bits, candidate 0 in bits 15:0). They
change only in the two cycles after ``fe_slot_start``. The BIST bus inputs
``bist_en``, ``bist_we``, ``bist_re``, ``bist_addr[8:0]``, ``bist_data`` go to
every unit with macros, which returns ``bist_all0`` and ``bist_all1``, one bit
per macro.

=============== ==============================================================
Module          Ports besides clk, rst_n, cfg_* and the BIST bus
=============== ==============================================================
rgm_frontend    in: re_*, geom_nprb[8:0], ref_ok, ref_rd_data[63:0].
                out: ref_rd_en, ref_rd_addr[10:0], fe_slot_start, fe_slot_par,
                fe_slot_end, fe_sym_end, fe_marker_err, fe_prb_start,
                fe_start_sym[3:0], fe_start_prb[8:0], fe_prb_done,
                fe_sym[3:0], fe_prb[8:0], fe_energy[15:0], fe_dmrs,
                fe_last_in_symbol, fe_last_in_slot, fe_cand_valid,
                fe_cand[2:0]
rgm_gold        in: test_mode, fe_slot_start, fe_slot_par, next_ns[5:0],
                ref_rd_en, ref_rd_addr[10:0].
                out: ref_rd_data[63:0], ref_ok
rgm_gridwriter  in: fe_* as produced, lab_label_valid, lab_label[8:0],
                lab_new, geom_mu, geom_nprb[8:0], ref_ok, grid_rd_en,
                grid_rd_bank, grid_rd_index[11:0].
                out: gw_occ_valid, gw_occ, gw_cell_valid, gw_cell_label[8:0],
                gw_cell_new, gw_cell_sym[3:0], gw_cell_prb[8:0],
                gw_cell_energy[15:0], gw_cell_cand[2:0], gw_cell_dmrs,
                gw_tag_valid, gw_tag_sym[3:0], gw_tag_prb[8:0], gw_tag_occ,
                gw_tag_cand[2:0], gw_tag_label[8:0], gw_tag_energy[15:0],
                grid_rd_valid, grid_rd_data[31:0], gw_bank_valid[1:0],
                gw_floor[15:0], gw_counts_valid, gw_occ_dmrs[9:0],
                gw_match_dmrs[9:0]
rgm_labeler     in: fe_prb_start, fe_start_sym, fe_start_prb, fe_slot_start,
                fe_slot_par, fe_slot_end, fe_sym_end, fe_marker_err,
                gw_occ_valid, gw_occ, cl_mt_req, cl_mt_we, cl_mt_addr[8:0],
                cl_mt_wdata[15:0].
                out: lab_label_valid, lab_label[8:0], lab_new, lab_find_err,
                lab_ovf, cl_mt_grant, cl_mt_rdata[15:0], lab_fold_go,
                lab_fold_half, lab_fold_count[8:0], lab_fold_ovf,
                lab_fold_err
rgm_clusterer   in: gw_cell_*, fe_slot_start, fe_slot_par, lab_fold_*,
                slot_ns[5:0], geom_mu, rec_ready, cl_mt_grant,
                cl_mt_rdata[15:0], rec_rd_en, rec_rd_half, rec_rd_label[7:0],
                rec_rd_beat, rec_rd_word.
                out: rec_valid, rec_last, rec_data[63:0], cl_mt_req, cl_mt_we,
                cl_mt_addr[8:0], cl_mt_wdata[15:0], rec_rd_done,
                rec_rd_err, rec_rd_data[31:0], cl_half_readable[1:0],
                cl_half_ns (2 x 6 bits), cl_half_mu[1:0], cl_half_err[1:0],
                cl_half_ovf[1:0], cl_dropped
rgm_numerology  in: fe_slot_start, fe_slot_end, fe_marker_err, gw_counts_valid,
                gw_occ_dmrs, gw_match_dmrs, cfg_apply, cfg_track_clear.
                out: geom_mu, geom_nprb[8:0], slot_ns[5:0], next_ns[5:0],
                nsb_mu, nsb_switch, num_state[1:0], num_occ[9:0],
                num_match[9:0]
rgm_ahb         hclk side: hclk, h_rst_n (bus side, two-flop release),
                h_link_rst_n (crossing end, counted), h_first_cycle, AHB ports
                (hready_out and hresp_out to the top's hreadyout and hresp).
                Sample side: clk, rst_n,
                fe_slot_start, status inputs
                (slot_ns, geom_mu, num_state, nsb_mu, gw_floor, counters'
                pulses fe_marker_err, lab_ovf, cl_dropped, lab_find_err,
                gw_bank_valid, fe_slot_par, cl_half_*, mbist results,
                num_occ, num_match), read ports to the gridwriter and
                clusterer. out: every cfg_*, cfg_apply, cfg_track_clear
rgm_mbist       in: mbist_mode, mbist_start_pin, test_mode, bist_all0,
                bist_all1 (all macros in the flag order).
                out: the BIST bus, mbist_done, mbist_fail,
                mbist_flags[14:0], mbist_running
rgm_tac         in: test_mode, scan_en, mbist_en.
                out: tm_test_mode, tm_mbist_mode
=============== ==============================================================

Handshakes of the read ports: a request is a one-cycle pulse with its
address; the unit answers with a one-cycle ``*_valid`` or ``*_done`` pulse and
the data, within 16 cycles. ``cfg_apply`` pulses once at each slot start on
which a commit became active; ``cfg_track_clear`` with it when a candidate ID
or a DMRS position changed. ``cfg_slot_load`` and ``cfg_slot_set`` are
applied by the numerology unit at that slot start.
