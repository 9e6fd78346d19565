import argparse
import csv
import re
import sys
from pathlib import Path

# TOLERANCE
# a figure agrees when the view's value is within 10 ps of the netlist's, or within 2% of it
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02
COLUMNS = ("kind", "port", "clock", "figure_ns", "slack_ns", "bound")
KINDS = {
    "setup": "setup at the input",
    "hold": "hold at the input",
    "output_max": "clock to output, late",
    "output_min": "clock to output, early",
    "through_max": "input to output, late",
    "through_min": "input to output, early",
}


class CannotRun(Exception):
    pass


def die_area(path):
    """Area of the DEF's DIEAREA in um2, a rectangle or a polygon, with its width and height."""
    if not path.is_file():
        raise CannotRun(f"no DEF {path}")
    units, words = None, None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                words = fields[1:]
                while ";" not in words:
                    more = stream.readline()
                    if not more:
                        raise CannotRun(f"{path}: DIEAREA never ends")
                    words += more.split()
                break
            elif fields[:1] == ["COMPONENTS"]:
                break
    if units is None or words is None:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA before the components")
    try:
        numbers = [float(word) for word in words[:words.index(";")] if word not in ("(", ")")]
    except ValueError:
        raise CannotRun(f"{path}: unreadable DIEAREA {' '.join(words)}")
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(numbers) % 2 or len(points) < 2:
        raise CannotRun(f"{path}: unreadable DIEAREA {' '.join(words)}")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    width = (max(x for x, _ in points) - min(x for x, _ in points)) / units
    height = (max(y for _, y in points) - min(y for _, y in points)) / units
    return abs(twice) / 2 / units / units, width, height


def view_area(path):
    """The block cell's area in a Liberty view, as a number and as written."""
    if not path.is_file():
        raise CannotRun(f"no view {path}")
    head = re.search(r'\bcell\s*\(\s*"?holyoke_rgm"?\s*\)\s*{([^{}]*)', path.read_text())
    if not head:
        raise CannotRun(f"{path}: no cell holyoke_rgm")
    found = re.findall(r"\barea\s*:\s*([-+0-9.eE]+)\s*;?", head.group(1))
    if len(found) != 1:
        raise CannotRun(f"{path}: {len(found)} area attributes at the head of cell holyoke_rgm")
    try:
        return float(found[0]), found[0]
    except ValueError:
        raise CannotRun(f"{path}: unreadable area {found[0]}")


def compare_areas(die_def, views):
    """Prints each view's area against the die's; returns the faults. A view may differ by its last digit's rounding."""
    die, width, height = die_area(die_def)
    faults = []
    for path in views:
        area, written = view_area(path)
        decimals = len(written.split(".")[1]) if "." in written else 0
        allowed = 0.5 * 10 ** -decimals + 1e-9
        state = abs(area - die) <= allowed
        print(f"{str(path):54} area {written} um2, die {die:.4f} um2 ({width:.3f} x {height:.3f} um) "
              f"{'ok' if state else 'off'}")
        if not state:
            faults.append(f"{path}: area {written} um2 against the die's {die:.4f} um2 from {die_def.name}")
    return faults


def read_figures(path):
    """(kind, port, clock) -> (figure ns, slack ns, bound)."""
    if not path.is_file():
        raise CannotRun(f"no figure table {path}")
    figures = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            raise CannotRun(f"{path}: header {reader.fieldnames}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                key = (row["kind"], row["port"], row["clock"])
                figures[key] = (float(row["figure_ns"]), float(row["slack_ns"]), row["bound"])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: unreadable row {row}")
            if key[0] not in KINDS or row["bound"] not in ("clock", "max_delay"):
                raise CannotRun(f"{path}:{number}: unknown kind or bound in {row}")
    if not figures:
        raise CannotRun(f"{path} holds no figure")
    return figures


def compare(corner, netlist, model, report):
    """Prints one corner's comparison; returns the count of figures, the faults and the uncompared slacks."""
    faults, uncompared = [], []
    for key in sorted(set(netlist) - set(model)):
        faults.append(f"{corner}: missing arc: {KINDS[key[0]]} {key[1]} against {key[2]}")
    for key in sorted(set(model) - set(netlist)):
        faults.append(f"{corner}: extra arc: {KINDS[key[0]]} {key[1]} against {key[2]}")
    worst = {}
    common = sorted(set(netlist) & set(model))
    for key in common:
        value, slack, bound = netlist[key]
        view_value, view_slack, _ = model[key]
        difference, slack_difference = view_value - value, view_slack - slack
        allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(value))
        # A set_max_delay that ignores clock latency (the asynchronous inputs) has no arc of its own in a view: the
        # view holds the arc with the latency in it, and only the figure is compared.
        slack_compared = bound == "clock"
        state = abs(difference) <= allowed and (not slack_compared or abs(slack_difference) <= allowed)
        report.writerow([corner, *key, bound, f"{value:.4f}", f"{view_value:.4f}", f"{difference * 1000:+.1f}",
                         f"{slack:.4f}", f"{view_slack:.4f}", f"{slack_difference * 1000:+.1f}",
                         "ok" if state else "off"])
        if abs(difference) > allowed:
            faults.append(f"{corner}: {KINDS[key[0]]} {key[1]} against {key[2]}: view {view_value:.4f} ns, "
                          f"netlist {value:.4f} ns ({difference * 1000:+.1f} ps, at most {allowed * 1000:.1f})")
        elif slack_compared and abs(slack_difference) > allowed:
            faults.append(f"{corner}: {KINDS[key[0]]} {key[1]} against {key[2]}: slack in the view {view_slack:.4f} ns, "
                          f"netlist {slack:.4f} ns ({slack_difference * 1000:+.1f} ps, at most {allowed * 1000:.1f})")
        if not slack_compared:
            uncompared.append(f"{corner}: {KINDS[key[0]]} {key[1]} against {key[2]} under set_max_delay: slack "
                              f"{slack:.4f} ns in the netlist, {view_slack:.4f} ns in the view "
                              f"({slack_difference * 1000:+.1f} ps), not compared")
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
            worst[key[0]] = (difference, key)
    for kind in KINDS:
        if kind in worst:
            count = sum(1 for key in common if key[0] == kind)
            difference, key = worst[kind]
            print(f"{corner:16} {KINDS[kind]:24} {count:4} figures, worst {difference * 1000:+7.1f} ps "
                  f"({key[1]} against {key[2]})")
    return len(common), faults, uncompared


def main():
    parser = argparse.ArgumentParser(description="the block's Liberty views against the routed netlist's timing")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "MODEL"),
                        help="a corner's name and its figure tables")
    parser.add_argument("--report", type=Path, required=True, help="every figure of both, with the difference")
    parser.add_argument("--die-def", type=Path, required=True, help="the routed DEF, whose die area the views carry")
    parser.add_argument("--view", type=Path, action="append", required=True, help="a Liberty view whose area is held")
    args = parser.parse_args()

    faults, uncompared, area_faults = [], [], []
    total = 0
    try:
        area_faults = compare_areas(args.die_def, args.view)
        with open(args.report, "w", newline="") as stream:
            report = csv.writer(stream, delimiter="\t", lineterminator="\n")
            report.writerow(["corner", "kind", "port", "clock", "bound", "netlist_ns", "view_ns", "difference_ps",
                             "netlist_slack_ns", "view_slack_ns", "slack_difference_ps", "state"])
            for corner, netlist, model in args.corner:
                count, found, left = compare(corner, read_figures(Path(netlist)), read_figures(Path(model)), report)
                total += count
                faults += found
                uncompared += left
    except (CannotRun, OSError) as error:
        print(f"TIMING MODEL FAIL: cannot run: {error}")
        sys.exit(1)

    for line in uncompared:
        print(f"  {line}")
    for fault in faults + area_faults:
        print(f"  {fault}")
    corners = len(args.corner)
    if faults:
        print(f"TIMING MODEL FAIL: {len(faults)} of {total} figures at {corners} corners off or missing "
              f"(tolerance 10 ps or 2%), see {args.report}")
    if area_faults:
        print(f"TIMING MODEL FAIL: {len(area_faults)} of {len(args.view)} views with an area other than the die's")
    if faults or area_faults:
        sys.exit(1)
    print(f"TIMING MODEL PASS: {total} figures at {corners} corners within 10 ps or 2% of the routed netlist, "
          f"{len(uncompared)} slacks under set_max_delay not compared, {len(args.view)} views with the die's area")


if __name__ == "__main__":
    main()
