#!/usr/bin/env python3
"""Signal pins of a DEF by edge, in order along the edge (west to east, south
to north): 'write' prints them, 'check' compares a DEF with a written list."""
import argparse
import re
import sys

HEADER = "# Signal pins by edge in order along it, written by scripts/pin_order.py from {source}"


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL pin-order: cannot read {path}: {error}")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    start = re.search(r"^PINS \d+ ;", text, re.M)
    end = text.find("\nEND PINS")
    if not die or not start or end < 0:
        sys.exit(f"FAIL pin-order: no die area or PINS section in {path}")
    x0, y0, x1, y1 = map(int, die.groups())
    edges = {"west": [], "east": [], "south": [], "north": []}
    for entry in text[start.end():end].split(";"):
        if not entry.strip():
            continue
        name = re.search(r"- (\S+) \+ NET", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not use or not place:
            sys.exit(f"FAIL pin-order: unparsed pin in {path}: {' '.join(entry.split())[:80]}")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        x, y = map(int, place.groups())
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name.group(1).replace("\\", "")))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def read_list(path):
    edges = {"west": [], "east": [], "south": [], "north": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL pin-order: cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in edges:
            sys.exit(f"FAIL pin-order: unparsed line in {path}: {line}")
        edges[fields[0]].append(fields[1])
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("def_file")
    check = commands.add_parser("check")
    check.add_argument("order")
    check.add_argument("def_file")
    args = parser.parse_args()

    if args.command == "write":
        print(HEADER.format(source=args.def_file))
        for edge, pins in read_def(args.def_file).items():
            for pin in pins:
                print(edge, pin)
        return

    expected = read_list(args.order)
    found = read_def(args.def_file)
    if not any(expected.values()):
        sys.exit(f"FAIL pin-order: {args.order} lists no pins")
    misses = 0
    for edge in expected:
        want, have = expected[edge], found[edge]
        if want == have:
            print(f"pin-order {edge}: {len(have)} pins in order")
            continue
        misses += 1
        if set(want) != set(have):
            print(f"FAIL pin-order {edge}: {len(set(want) - set(have))} pins missing, "
                  f"{len(set(have) - set(want))} not listed")
        else:
            index = next(i for i, (a, b) in enumerate(zip(want, have)) if a != b)
            print(f"FAIL pin-order {edge}: pin {index} is {have[index]}, listed {want[index]}")
    if misses:
        sys.exit(f"FAIL pin-order: {misses} edges differ from {args.order} in {args.def_file}")
    print(f"PASS pin-order: every signal pin of {args.def_file} on the edge and in the order of {args.order}")


if __name__ == "__main__":
    main()
