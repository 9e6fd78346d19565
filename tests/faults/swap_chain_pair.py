import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Swaps the flops at two adjacent positions of one chain of the flow's "
                                                 "chain list, in place; the positions keep their numbers.")
    parser.add_argument("chain_list", type=Path)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="the first of the two positions")
    args = parser.parse_args()

    lines = args.chain_list.read_text().splitlines()
    found = {}
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or len(fields) != 4:
            continue
        if int(fields[0]) == args.chain and int(fields[1]) in (args.position, args.position + 1):
            found[int(fields[1])] = (index, fields)
    if len(found) != 2:
        sys.exit(f"swap_chain_pair: chain {args.chain} has no positions {args.position} and {args.position + 1}")

    (first, first_fields), (second, second_fields) = found[args.position], found[args.position + 1]
    first_fields[2], second_fields[2] = second_fields[2], first_fields[2]
    lines[first] = " ".join(first_fields)
    lines[second] = " ".join(second_fields)
    args.chain_list.write_text("\n".join(lines) + "\n")
    print(f"swap_chain_pair: chain {args.chain} positions {args.position} and {args.position + 1}: "
          f"{second_fields[2]} and {first_fields[2]} swapped")


if __name__ == "__main__":
    main()
