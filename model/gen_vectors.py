import os
import sys
import time

import rgm_model
import scenarios
from pulses import (CROSS_MARGIN_PS, DRIVE_SKEW_PS, HCLK_PERIOD_PS, SMP_PERIOD_PS, hclk_edge_after, hclk_edge_time,
                    pulse_edges, stream_ps, stream_time)
from rgm_model import BUS_FIRST_EDGE, HCLK, Block, ModelError, address_kind, config_mask, config_reset

# AHB transfer durations in clk_smp cycles, bounds for the expectation windows
# a handshake read: request and acknowledge synchronisers (3 clk_smp, 3 hclk), the unit's 16-cycle answer
# and the address and data phases make 13.5 hclk; 16 leaves a margin
CONFIG_MIN = 1 * HCLK
CONFIG_MAX = 12 * HCLK
READ_MIN = 2 * HCLK
READ_MAX = 16 * HCLK
COMMIT_CROSS = 40
SAMPLE_MARGIN = 16
# a configuration write that meets no commit in flight: address phase, then the data phase edge
WRITE_MAX = 2 * HCLK
# commit_send to the acknowledge back in hclk: request synchroniser, copy, acknowledge synchroniser
COMMIT_BUSY = 4 + 5 * HCLK


class Ahb:
    """AHB thread: lines in order, each with the earliest and latest stream cycle at which it can run."""

    def __init__(self, run):
        self.run = run
        self.block = run.block
        self.lines = []
        self.lo = 0.0
        self.hi = 0.0
        self.staging = config_reset(run.block.n_cand)
        self.counts = {"W": 0, "R": 0, "P": 0, "S": 0, "I": 0, "H": 0, "E": 0, "Q": 0, "A": 0, "T": 0}
        self.modes = [0, 0, 0]
        self.read_max = READ_MAX
        self.exact = None
        self.commit_busy_hi = float("-inf")
        # after a pulse: k of the next transfer, sampled at edge r + k, and the window of edge r + 10, until
        # which crossing accesses are held
        self.edge_k = None
        self.link = None
        # absolute hclk edge r of the last pulse, where the thread was aligned to the clocks
        self.pulse_r = None

    def wait(self, marker):
        t = self.run.markers[marker]
        self.lo = max(self.lo, t)
        self.hi = max(self.hi, t) + HCLK
        self.lines.append("S %x" % marker)
        self.counts["S"] += 1

    def idle(self, cycles):
        self.lines.append("I %x" % cycles)
        self.lo += cycles * HCLK
        self.hi += (cycles + 1) * HCLK
        self.counts["I"] += 1

    def _cleared(self):
        self.staging = config_reset(self.block.n_cand)
        self.commit_busy_hi = float("-inf")
        self.edge_k = None
        self.link = None

    def _take_k(self):
        k = self.edge_k
        self.edge_k = None
        return k

    def _hold(self):
        """A crossing access waits for the crossing end to leave reset at edge r + 10."""
        if self.link is None:
            return
        self.lo = max(self.lo, self.link[0])
        self.hi = max(self.hi, self.link[1])
        self.link = None

    def _early(self):
        # sampled at edge r + 1: ERROR without effect, and hready low at r + 2 puts the next one at r + 3
        self.lo += 2 * HCLK
        self.hi += CONFIG_MAX + HCLK

    def hreset(self, cycles):
        """hresetn low for cycles hclk cycles; the next transfer's address phase is at edge r + BUS_FIRST_EDGE."""
        self.lines.append("H %x" % cycles)
        self.block.hreset(self.lo, self.hi + HCLK)
        self._cleared()
        self.exact = None
        self.lo += (cycles + BUS_FIRST_EDGE - 1) * HCLK
        self.hi += (cycles + BUS_FIRST_EDGE + 1) * HCLK
        self.counts["H"] += 1

    def pulse(self, delay_ps, length_ps, resume=BUS_FIRST_EDGE, victim=None):
        """hresetn low from delay_ps after this line for length_ps, while victim() issues at most one transfer;
        the next transfer after the reset has its address phase at hclk edge r + resume."""
        first, edge_r = pulse_edges(delay_ps, length_ps, HCLK_PERIOD_PS)
        if resume < 1:
            raise ModelError("masters leave reset at edge r, so the first address phase is at r + 1 or later")
        if self.edge_k is not None:
            raise ModelError("a pulse before the first transfer after the last one")
        self.pulse_r = None if self.exact is None else self.exact - 1 + edge_r
        self.exact = None
        self.lines.append("Q %d %d %d %d %d" % (delay_ps, length_ps, edge_r, resume, victim is not None))
        self.counts["Q"] += 1
        lo = self.lo
        hi = self.hi
        if victim is not None:
            before = len(self.lines)
            victim()
            if len(self.lines) != before + 1:
                raise ModelError("a pulse takes one transfer as its victim, got %d lines" % (len(self.lines) - before))
        fall = delay_ps / SMP_PERIOD_PS
        self.block.hreset(lo + fall, hi + fall)
        self._cleared()
        self.edge_k = resume
        self.lo = lo + (edge_r + resume - 1) * HCLK
        self.hi = hi + (edge_r + resume - 1) * HCLK + 1
        if resume < BUS_FIRST_EDGE:
            self.link = (lo + (edge_r + BUS_FIRST_EDGE - 1) * HCLK, hi + (edge_r + BUS_FIRST_EDGE - 1) * HCLK + 1)
        return fall

    def align(self, edge):
        """The next address phase at absolute hclk edge edge; the lines after A run after edge - 1."""
        if not self.run.running:
            raise ModelError("the AHB thread keeps the absolute clocks only with a running start")
        if self.edge_k is not None:
            raise ModelError("alignment before the first transfer after a pulse")
        t = hclk_edge_time(edge - 1) + DRIVE_SKEW_PS / SMP_PERIOD_PS
        if self.lines and self.hi + 1 > t:
            raise ModelError("the AHB thread may run until %.1f, after hclk edge %d at %.1f" % (self.hi, edge - 1, t))
        self.lines.append("A %x" % edge)
        self.counts["A"] += 1
        self.lo = self.hi = t
        self.exact = edge

    def bounds(self, least, most):
        """Cycles with hreadyout low of the next transfer, the first cycle of an ERROR included."""
        self.lines.append("T %x %x" % (least, most))
        self.counts["T"] += 1

    def answer_at(self, addr, send, running=True):
        """The one answer of a crossing read sent at stream time send, or None; running: only with the sample domain
        running and taken as running, else what a running sample domain would give."""
        kind = address_kind(addr, self.block.n_cand)
        if running and (self.block.hclk_view(send, send) != {"running"} or self.block.sample_in_reset(send)):
            return None
        outcomes = self.block.read_outcomes(addr, send, send + (rgm_model.SERVED_LOW[kind] + 2) * HCLK, reset=False)
        if len(outcomes) != 1:
            return None
        return outcomes.pop()

    def _sent_answer(self, addr, send):
        """What the sample domain gives a crossing read sent at the hclk edge at stream time send: ERROR while it
        is in reset, else its one answer."""
        kind = address_kind(addr, self.block.n_cand)
        for view in self.block.views:
            if send < view["fall"] < send + (rgm_model.ERROR_LOW[kind] + 2) * HCLK:
                raise ModelError("rst_n falls at %.1f during the read sent at %.1f" % (view["fall"], send))
        if self.block.sample_in_reset(send):
            return rgm_model.ERROR
        answer = self.answer_at(addr, send, running=False)
        if answer is None:
            raise ModelError("read of %04x sent at %.1f has no single answer" % (addr, send))
        return answer

    def bounded(self, addr, data=None, mask=0xFFFFFFFF):
        """A transfer at a known hclk edge (write when data is given), after a pulse of an aligned thread or at an
        aligned edge, with its answer and its cycles with hreadyout low from the tables of the specification."""
        kind = address_kind(addr, self.block.n_cand)
        k = self._take_k()
        if k is not None and self.pulse_r is not None:
            edge = self.pulse_r + k
        elif k is None and self.exact is not None:
            edge = self.exact
        else:
            raise ModelError("a bounded transfer at an edge that the model does not know")
        write = data is not None
        crossing_commit = write and kind == "commit" and data & 1
        if write and kind not in ("config", "commit", "unmapped"):
            raise ModelError("no bounded write to %04x" % addr)
        answer = rgm_model.OKAY
        value = 0
        send = None
        if k is not None and k > 1 and (kind in rgm_model.CROSSING_READS or crossing_commit):
            # after hresetn: held until the crossing end leaves reset at edge r + 10, and refused before that at
            # the first edge of the wait at which the hclk side takes the sample domain as in reset (a COMMIT
            # waits from the edge after its address phase)
            read = not write
            first = self.pulse_r + (k if read else k + 1)
            edges = [hclk_edge_time(n) for n in range(first, max(first, self.pulse_r + BUS_FIRST_EDGE) + 1)]
            send = edges[-1]
            if read and all("running" in self.block.hclk_view(t, t) for t in edges):
                answer = self._sent_answer(addr, send)
                value = 0 if answer == rgm_model.ERROR else answer
                answer = rgm_model.ERROR if answer == rgm_model.ERROR else rgm_model.OKAY
            served = rgm_model.after_hreset(kind, k, 1, answer)
            result = self.block.refused_in_wait(edges, 1 if read else 2, served)
        elif k is not None:
            result = rgm_model.after_hreset(kind, k, data & 1 if write else 1, answer)
        elif kind in rgm_model.CROSSING_READS:
            t = hclk_edge_time(edge)
            if self.block.sample_in_reset(t) or self.block.hclk_view(t, t) == {"reset"}:
                answer = rgm_model.ERROR
            else:
                answer = self.answer_at(addr, t, running=False)
                if answer is None:
                    raise ModelError("read of %04x at hclk edge %d has no single answer" % (addr, edge))
            value = 0 if answer == rgm_model.ERROR else answer
            result = self.block.read_across_reset(kind, t, answer)
        elif crossing_commit:
            send = hclk_edge_time(edge + 1)
            result = self.block.commit_across_reset(send)
        else:
            result = (rgm_model.OKAY, 1, 1) if kind == "commit" else (rgm_model.OKAY, 0, 0)
        outcome, least, most = result
        if outcome not in (rgm_model.OKAY, rgm_model.ERROR, rgm_model.EITHER):
            # a read word
            outcome = rgm_model.OKAY
        mode = {rgm_model.OKAY: 0, rgm_model.ERROR: 1, rgm_model.EITHER: 2}[outcome]

        # effect
        if write and outcome == rgm_model.OKAY and kind == "config":
            self.staging[addr] = data & config_mask(addr, self.block.n_cand)
        if crossing_commit and outcome != rgm_model.ERROR:
            if send <= self.commit_busy_hi:
                raise ModelError("bounded COMMIT at hclk edge %d meets a commit in flight" % edge)
            if outcome == rgm_model.EITHER and self.staging[rgm_model.REG_SLOT_SET] & 0x100:
                raise ModelError("COMMIT at hclk edge %d may be refused and leave the load bit staged" % edge)
            if outcome == rgm_model.EITHER and self.block.sample_in_reset(send):
                # sent into the sample reset, or refused: lost either way
                pass
            else:
                self.block.commit(send, send + CONFIG_MAX + COMMIT_CROSS, self.staging, send, send,
                                  maybe=outcome == rgm_model.EITHER)
                self.commit_busy_hi = send + COMMIT_BUSY
                self.staging[rgm_model.REG_SLOT_SET] &= 0x3F

        # lines
        self.bounds(least, most)
        if write:
            self.counts["W"] += 1
            self.lines.append("W %04x %08x" % (addr, data) + ("" if mode == 0 else " %d" % mode))
        else:
            if kind == "id":
                value = rgm_model.ID_VALUE + self.block.n_cand
            elif kind == "config":
                value = self.staging[addr]
            self.counts["R"] += 1
            self.modes[mode] += 1
            self.lines.append("R %04x %08x %08x %d" % (addr, value & mask, mask, mode))
        self.lo = hclk_edge_time(edge)
        self.hi = hclk_edge_time(edge + most + 2)
        # the next address phase follows the data phase, where its length is known
        self.exact = edge + 1 + most if least == most else None
        return result

    def external_hreset(self, fall, rise):
        """hresetn pulsed by the stream over [fall, rise]: the thread is parked at a later marker."""
        if self.lines and self.hi + SAMPLE_MARGIN >= fall:
            raise ModelError("hresetn pulse from the stream at %d while the AHB thread may run until %d" % (fall, self.hi))
        self.block.hreset(fall, fall)
        self._cleared()
        self.exact = None
        self.lo = max(self.lo, rise + (BUS_FIRST_EDGE - 1) * HCLK)
        self.hi = max(self.hi, rise + (BUS_FIRST_EDGE + 1) * HCLK)

    def write(self, addr, data):
        kind = address_kind(addr, self.block.n_cand)
        self.counts["W"] += 1
        self.exact = None
        if self._take_k() == 1:
            self.lines.append("W %04x %08x 1" % (addr, data))
            self._early()
            return
        if kind == "commit" and data & 1:
            self._commit(addr, data)
        else:
            self.lines.append("W %04x %08x" % (addr, data))
            if kind == "config":
                self.staging[addr] = data & config_mask(addr, self.block.n_cand)
        self.lo += CONFIG_MIN
        self.hi += CONFIG_MAX

    def _commit(self, addr, data):
        """COMMIT with bit 0 set: sent at the edge that ends its wait state, or refused with ERROR there while the
        hclk side takes the sample domain as in reset."""
        self._hold()
        send_lo = self.lo + HCLK
        stall = send_lo <= self.commit_busy_hi
        send_hi = self.hi + (CONFIG_MAX if stall else WRITE_MAX)
        self.lines.append({"write": True, "addr": addr, "data": data, "lo": send_lo, "hi": send_hi})
        view = self.block.hclk_view(send_lo, send_hi)
        if view == {"reset"}:
            # refused: the load bit stays staged
            return
        if view != {"running"}:
            if not (self.block.sample_in_reset(send_lo) and self.block.sample_in_reset(send_hi)):
                raise ModelError("COMMIT sent in %.1f..%.1f may be refused or applied" % (send_lo, send_hi))
            if self.staging[rgm_model.REG_SLOT_SET] & 0x100:
                raise ModelError("COMMIT with the SLOT_SET load bit in %.1f..%.1f may be refused and leave it staged"
                                 % (send_lo, send_hi))
            return
        self.block.commit(self.lo, self.hi + CONFIG_MAX + COMMIT_CROSS, self.staging, send_lo, send_hi)
        self.commit_busy_hi = send_hi + COMMIT_BUSY
        # the load bit of SLOT_SET acts once
        self.staging[rgm_model.REG_SLOT_SET] &= 0x3F

    def wrong_size(self, addr, data, size, write):
        """A transfer of another size than 32 bits: ERROR, and a write changes nothing."""
        if size == 2:
            raise ModelError("hsize 2 is a 32-bit transfer")
        self._take_k()
        self.exact = None
        self.lines.append("E %04x %08x %x %d" % (addr, data, size, write))
        self.counts["E"] += 1
        self.lo += CONFIG_MIN
        self.hi += CONFIG_MAX

    def configure(self, regs):
        for addr in sorted(regs):
            self.write(addr, regs[addr])

    def commit(self):
        self.write(rgm_model.REG_COMMIT, 1)

    def read(self, addr, mask=0xFFFFFFFF):
        kind = address_kind(addr, self.block.n_cand)
        self.counts["R"] += 1
        self.exact = None
        if self._take_k() == 1:
            self.lines.append("R %04x %08x %08x 1" % (addr, 0, mask))
            self.modes[1] += 1
            self._early()
            return
        if kind in ("id", "config", "unmapped"):
            if kind == "id":
                value = rgm_model.ID_VALUE + self.block.n_cand
            elif kind == "config":
                value = self.staging[addr]
            else:
                value = 0
            self.lines.append("R %04x %08x %08x 0" % (addr, value & mask, mask))
            self.modes[0] += 1
            self.lo += CONFIG_MIN
            self.hi += CONFIG_MAX
            return
        if kind == "commit":
            raise ModelError("COMMIT has no read value")
        self._hold()
        self.lines.append({"addr": addr, "mask": mask, "lo": self.lo + HCLK, "hi": self.hi + READ_MAX})
        self.lo += READ_MIN
        self.hi += READ_MAX

    def poll(self, addr, data, mask, tries):
        if self._take_k() is not None:
            raise ModelError("a poll as the first transfer after a pulse has no modelled outcome")
        self.exact = None
        self.lines.append("P %04x %08x %08x %d" % (addr, data, mask, tries))
        self.counts["P"] += 1
        self.lo += READ_MIN
        self.hi += tries * READ_MAX

    def resolve(self):
        out = []
        for line in self.lines:
            if isinstance(line, str):
                out.append(line)
                continue
            if line.get("write"):
                view = self.block.hclk_view(line["lo"], line["hi"])
                kind = 0 if view == {"running"} else 1 if view == {"reset"} else 2
                out.append("W %04x %08x" % (line["addr"], line["data"]) + ("" if kind == 0 else " %d" % kind))
                continue
            # a read never samples before the marker it waited for
            lo = line["lo"]
            hi = line["hi"] + SAMPLE_MARGIN
            outcomes = self.block.read_outcomes(line["addr"], lo, hi)
            mask = line["mask"]
            data = set(v & mask for v in outcomes if v != rgm_model.ERROR)
            if len(data) > 1:
                raise ModelError("read of %04x in cycles %d..%d (line %d) has values %s"
                                 % (line["addr"], lo, hi, len(out) + 1, sorted("%x" % v for v in data)))
            if not data:
                mode = 1
                value = 0
            else:
                value = data.pop()
                mode = 2 if rgm_model.ERROR in outcomes else 0
            self.modes[mode] += 1
            out.append("R %04x %08x %08x %d" % (line["addr"], value, mask, mode))
        return out


class Run:
    """Stimulus of one bench run, fed through the model cycle by cycle."""

    def __init__(self, name, seed, n_cand=rgm_model.N_CAND):
        import random
        self.name = name
        self.rng = random.Random(seed)
        self.block = Block(n_cand)
        self.lines = []
        self.t = 0
        self.markers = []
        self.slot_markers = 0
        self.last_accept = None
        self.ahb = Ahb(self)
        self.mbist = None
        self.elements = 0
        self.running = False
        self.sample_edges = None

    def idle(self, cycles):
        if cycles <= 0:
            return
        self.t += cycles
        if self.lines and self.lines[-1].startswith("I "):
            self.lines[-1] = "I %d" % (int(self.lines[-1][2:]) + cycles)
        else:
            self.lines.append("I %d" % cycles)

    def marker(self):
        index = len(self.markers)
        self.markers.append(self.t)
        self.lines.append("M %d" % index)
        return index

    def invalid(self, flags, sample):
        """One cycle with re_valid low, markers and data buses driven: the block takes none of them."""
        self.lines.append("N %x %04x %04x %04x %04x" % (flags, sample[0] & 0xFFFF, sample[1] & 0xFFFF,
                                                      sample[2] & 0xFFFF, sample[3] & 0xFFFF))
        self.t += 1

    def mbist_start(self, cycles):
        """mbist_start high for cycles with mbist_en low: no March C- starts."""
        self.lines.append("B %d" % cycles)
        self.t += cycles

    def ready(self, mode):
        self.block.ready_mode(self.t, mode)
        self.lines.append("Y %d" % mode)

    def reset(self, cycles):
        self.block.reset(self.t, cycles)
        self.lines.append("R %d" % cycles)
        self.t += cycles
        self.last_accept = None

    def start_running(self):
        """The bench starts with both pins high (+start=running) and runs the lines of cycle 0 at time 0."""
        if self.lines:
            raise ModelError("a running start comes before any line")
        self.running = True

    def line_skew_ps(self):
        # with a running start, cycle 0's lines run half a period before edge 1
        return SMP_PERIOD_PS // 2 if self.running and self.t == 0 else DRIVE_SKEW_PS

    def pulse_reset(self, delay_ps, length_ps):
        """rst_n low from delay_ps after this cycle's line for length_ps; returns the cycle of edge r."""
        first, edge_r = pulse_edges(delay_ps, length_ps, SMP_PERIOD_PS, self.line_skew_ps())
        self.lines.append("Q %d %d %d" % (delay_ps, length_ps, edge_r))
        fall_ps = stream_ps(self.t) + self.line_skew_ps() + delay_ps
        released_ps = stream_ps(self.t + edge_r + rgm_model.SMP_FIRST_EDGE - 1)
        # the cycles before the fall run as usual
        self.idle(first - 1)
        self.sample_edges = None
        edges = None
        if self.running:
            # hclk edges f + 1 and h + 1, where both keep clear of the hclk edges
            f1, fall_margin = hclk_edge_after(fall_ps)
            h1, release_margin = hclk_edge_after(released_ps)
            if min(fall_margin, release_margin) >= CROSS_MARGIN_PS:
                self.sample_edges = (f1, h1)
                edges = (stream_time(fall_ps), hclk_edge_time(f1), hclk_edge_time(h1))
        self.block.reset(self.t, edge_r - first, edges)
        self.last_accept = None
        return self.t + edge_r - first

    def pulse_hreset(self, delay_ps, length_ps):
        """hresetn low from delay_ps after this cycle's line for length_ps; the AHB thread is parked meanwhile."""
        # the model knows the stream's phase to hclk only within a cycle: the bench refuses a pin change on an hclk edge
        if length_ps < rgm_model.RESET_MIN_PULSE_PS:
            raise ModelError("hresetn pulse of %d ps is below the flip-flops' minimum" % length_ps)
        self.lines.append("H %d %d" % (delay_ps, length_ps))
        fall = self.t + (self.line_skew_ps() + delay_ps) / SMP_PERIOD_PS
        rise = fall + length_ps / SMP_PERIOD_PS
        self.ahb.external_hreset(fall, rise)
        return fall, rise

    def element(self, flags, sample):
        marker = None
        if flags & 3 == 3:
            marker = self.slot_markers
            self.slot_markers += 1
        accepted, tag, end, early = self.block.element(self.t, flags, sample, marker)
        if early and self.last_accept is not None:
            index, old_flags, old_sample = self.last_accept
            self.lines[index] = _element_line(old_flags | 8, old_sample)
            self.last_accept = None
        f = flags | (4 if tag else 0) | (8 if end else 0)
        self.lines.append(_element_line(f, sample))
        if accepted:
            self.last_accept = (len(self.lines) - 1, f, sample)
        if end:
            self.last_accept = None
        self.t += 1
        self.elements += 1

    def symbol(self, samples, flags):
        element = self.element
        for i, sample in enumerate(samples):
            element(flags if i == 0 else 0, sample)

    def end(self, tail=12000):
        # the stream lasts until the AHB thread has surely finished
        self.idle(max(tail, int(self.ahb.hi + READ_MAX) + 1000 - self.t))
        self.lines.append("D")
        self.block.finish(self.t)

    def write(self, outdir):
        path = os.path.join(outdir, self.name)
        os.makedirs(path, exist_ok=True)
        ahb_lines = self.ahb.resolve()
        files = {}
        files["stim.txt"] = self.lines
        files["ahb.txt"] = ahb_lines
        tags = []
        for entry in self.block.tags:
            if entry[0] == "X":
                tags.append("X")
            else:
                tags.append("T %x %03x %x %x %03x %04x" % entry[1:])
        files["tags.txt"] = tags
        recs = []
        for entry in self.block.recs:
            if entry is None:
                recs.append("X")
            elif not entry["dropped"]:
                recs.append("C %016x %016x %d" % (entry["beat0"], entry["beat1"], entry["last"]))
        files["recs.txt"] = recs
        files["nsb.txt"] = ["N %d %d" % pulse for pulse in self.block.nsb]
        if self.mbist is not None:
            files["mbist.txt"] = self.mbist
        sizes = {}
        for fname, lines in files.items():
            text = "\n".join(lines) + ("\n" if lines else "")
            with open(os.path.join(path, fname), "w") as handle:
                handle.write(text)
            sizes[fname] = len(text)
        return sizes, tags, recs


def _element_line(flags, sample):
    return "E %x %04x %04x %04x %04x" % (flags, sample[0] & 0xFFFF, sample[1] & 0xFFFF,
                                        sample[2] & 0xFFFF, sample[3] & 0xFFFF)


def main(argv):
    n_cand = rgm_model.N_CAND
    if len(argv) > 2 and argv[1] == "--n-cand":
        n_cand = int(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 2:
        print("usage: gen_vectors.py [--n-cand N] OUTDIR [TEST...]", file=sys.stderr)
        return 2
    outdir = argv[1]
    names = argv[2:] or list(scenarios.RUNS)
    total_cycles = 0
    total_bytes = 0
    start = time.time()
    for name in names:
        if name not in scenarios.RUNS:
            print("unknown test %s" % name, file=sys.stderr)
            return 2
        began = time.time()
        run = Run(name, scenarios.SEEDS[name], n_cand)
        scenarios.RUNS[name](run)
        sizes, tags, recs = run.write(outdir)
        size = sum(sizes.values())
        total_cycles += run.t
        total_bytes += size
        ahb = run.ahb
        print("%-12s cycles %8d  elements %7d  tags %6d  records %5d  nsb %2d  ahb R %5d (mode 0/1/2 %d/%d/%d)"
              "  bytes %9d  %.1f s" % (name, run.t, run.elements, sum(1 for x in tags if x != "X"),
                                       sum(1 for x in recs if x != "X"), len(run.block.nsb), ahb.counts["R"],
                                       ahb.modes[0], ahb.modes[1], ahb.modes[2], size, time.time() - began))
    print("total        cycles %8d  bytes %d  %.1f s" % (total_cycles, total_bytes, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
