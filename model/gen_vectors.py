import os
import sys
import time

import rgm_model
import scenarios
from rgm_model import Block, ModelError, address_kind, config_mask, config_reset

# hclk period in clk_smp cycles
HCLK = 20.0 / 8.138

# AHB transfer durations in clk_smp cycles, bounds for the expectation windows
# a handshake read: request and acknowledge synchronisers (3 clk_smp, 3 hclk), the unit's 16-cycle answer
# and the address and data phases make 13.5 hclk; 16 leaves a margin
CONFIG_MIN = 1 * HCLK
CONFIG_MAX = 12 * HCLK
READ_MIN = 2 * HCLK
READ_MAX = 16 * HCLK
COMMIT_CROSS = 40
SAMPLE_MARGIN = 16


class Ahb:
    """AHB thread: lines in order, each with the earliest and latest stream cycle at which it can run."""

    def __init__(self, run):
        self.run = run
        self.block = run.block
        self.lines = []
        self.lo = 0.0
        self.hi = 0.0
        self.staging = config_reset(run.block.n_cand)
        self.counts = {"W": 0, "R": 0, "P": 0, "S": 0, "I": 0, "H": 0, "E": 0}
        self.modes = [0, 0, 0]
        self.read_max = READ_MAX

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

    def hreset(self, cycles):
        self.lines.append("H %x" % cycles)
        self.block.hreset(self.lo, self.hi + (cycles + 4) * HCLK)
        self.staging = config_reset(self.block.n_cand)
        self.lo += cycles * HCLK
        self.hi += (cycles + 4) * HCLK
        self.counts["H"] += 1

    def write(self, addr, data):
        kind = address_kind(addr, self.block.n_cand)
        self.lines.append("W %04x %08x" % (addr, data))
        self.counts["W"] += 1
        if kind == "config":
            self.staging[addr] = data & config_mask(addr, self.block.n_cand)
        elif kind == "commit" and data & 1:
            self.block.commit(self.lo, self.hi + CONFIG_MAX + COMMIT_CROSS, self.staging)
            # the load bit of SLOT_SET acts once
            self.staging[rgm_model.REG_SLOT_SET] &= 0x3F
        self.lo += CONFIG_MIN
        self.hi += CONFIG_MAX

    def wrong_size(self, addr, data, size, write):
        """A transfer of another size than 32 bits: ERROR, and a write changes nothing."""
        if size == 2:
            raise ModelError("hsize 2 is a 32-bit transfer")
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
        self.lines.append({"addr": addr, "mask": mask, "lo": self.lo + HCLK, "hi": self.hi + READ_MAX})
        self.lo += READ_MIN
        self.hi += READ_MAX

    def poll(self, addr, data, mask, tries):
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
