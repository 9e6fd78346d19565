import argparse
import re
import sys
from pathlib import Path

EDGE_TYPES = ("rising_edge", "falling_edge")
TABLES = {"rise": ("cell_rise", "rise_transition"), "fall": ("cell_fall", "fall_transition")}


class Unreadable(Exception):
    pass


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Unreadable(f"group at offset {start} never closes")


def groups(text, start, end, pattern):
    """(start, end) of each group in text[start:end] whose head matches pattern."""
    found = []
    position = start
    while True:
        match = re.compile(pattern + r"\s*{").search(text, position, end)
        if not match:
            return found
        close = group_end(text, match.end() - 1)
        found.append((match.start(), close))
        position = close


def edge_arc(text, port, clock):
    """(start, end) of port's one edge arc from clock."""
    pins = groups(text, 0, len(text), r'pin\("?%s"?\)' % re.escape(port))
    if len(pins) != 1:
        raise Unreadable(f"{len(pins)} pin groups of {port}")
    arcs = []
    for start, end in groups(text, *pins[0], r"timing\(\)"):
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        if kind and kind.group(1) in EDGE_TYPES and related and related.group(1) == clock:
            arcs.append((start, end))
    if len(arcs) != 1:
        raise Unreadable(f"{len(arcs)} edge arcs of {port} from {clock}")
    return arcs[0]


def table(text, arc, name):
    """(start, end) of one table of an arc."""
    found = groups(text, *arc, r"\b%s\([^)]*\)" % name)
    if len(found) != 1:
        raise Unreadable(f"{len(found)} {name} tables")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="the view for min delays: the main view with the tables of some "
                                                 "output edges taken from models of their earliest paths")
    parser.add_argument("main", type=Path, help="view for max delays")
    parser.add_argument("output", type=Path, help="view for min delays")
    parser.add_argument("--library", required=True, help="library name of the view for min delays")
    parser.add_argument("--edge", nargs=4, action="append", default=[], metavar=("PORT", "CLOCK", "TRANSITION", "MODEL"),
                        help="an output edge and the model of its earliest path")
    args = parser.parse_args()

    try:
        text = args.main.read_text()
        head = re.compile(r"library\s*\(\s*([^)\s]+)\s*\)").search(text)
        if not head:
            raise Unreadable(f"{args.main}: no library group")
        text = text[:head.start(1)] + args.library + text[head.end(1):]
        for port, clock, transition, model in args.edge:
            if transition not in TABLES:
                raise Unreadable(f"transition {transition}")
            early = Path(model).read_text()
            for name in TABLES[transition]:
                source = table(early, edge_arc(early, port, clock), name)
                target = table(text, edge_arc(text, port, clock), name)
                text = text[:target[0]] + early[source[0]:source[1]] + text[target[1]:]
            print(f"min view: {port} {transition} from {clock}: {' and '.join(TABLES[transition])} of {model}")
        args.output.write_text(text)
    except (Unreadable, OSError) as error:
        print(f"min view: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
