#!/usr/bin/env python3
"""Signal pins of a DEF by edge, in order along the edge (west to east, south
to north): 'write' prints them, with --positions also each pin's layer and box
in um, and 'check' compares a DEF with a written list, positions included
where the list gives them unless --order-only."""
import argparse
import re
import sys

HEADER = "# Signal pins by edge in order along it{what}, written by scripts/pin_order.py from {source}"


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
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"FAIL pin-order: no UNITS line in {path}")
    scale = int(units.group(1))
    edges = {"west": [], "east": [], "south": [], "north": []}
    boxes = {}
    for entry in text[start.end():end].split(";"):
        if not entry.strip():
            continue
        name = re.search(r"- (\S+) \+ NET", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not use or not place or not shape:
            sys.exit(f"FAIL pin-order: unparsed pin in {path}: {' '.join(entry.split())[:80]}")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        x, y = map(int, place.groups())
        if re.search(r"\+ PLACED \( -?\d+ -?\d+ \) (\S+)", entry).group(1) != "N":
            sys.exit(f"FAIL pin-order: pin {name.group(1)} in {path} is not placed in orientation N")
        left, bottom, right, top = map(int, shape.groups()[1:])
        boxes[name.group(1).replace("\\", "")] = (shape.group(1),) + tuple(
            "%.3f" % (value / scale) for value in (x + left, y + bottom, x + right, y + top))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name.group(1).replace("\\", "")))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}, boxes


def read_list(path):
    edges = {"west": [], "east": [], "south": [], "north": []}
    boxes = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL pin-order: cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) not in (2, 7) or fields[0] not in edges:
            sys.exit(f"FAIL pin-order: unparsed line in {path}: {line}")
        edges[fields[0]].append(fields[1])
        if len(fields) == 7:
            boxes[fields[1]] = (fields[2],) + tuple("%.3f" % float(value) for value in fields[3:])
    return edges, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--positions", action="store_true")
    write.add_argument("--source", help="name of the layout in the header")
    write.add_argument("def_file")
    check = commands.add_parser("check")
    check.add_argument("--order-only", action="store_true")
    check.add_argument("order")
    check.add_argument("def_file")
    args = parser.parse_args()

    if args.command == "write":
        edges, boxes = read_def(args.def_file)
        print(HEADER.format(what=", with layer and box in um" if args.positions else "",
                            source=args.source or args.def_file))
        for edge, pins in edges.items():
            for pin in pins:
                print(edge, pin, *boxes[pin]) if args.positions else print(edge, pin)
        return

    expected, listed_boxes = read_list(args.order)
    found, found_boxes = read_def(args.def_file)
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
    if listed_boxes and not args.order_only:
        moved = [pin for pin, box in listed_boxes.items() if found_boxes.get(pin) != box]
        for pin in moved[:5]:
            print(f"FAIL pin-order: {pin} at {' '.join(found_boxes.get(pin, ('none',)))}, listed {' '.join(listed_boxes[pin])}")
        if moved:
            sys.exit(f"FAIL pin-order: {len(moved)} pins of {args.def_file} off their listed layer and box")
        print(f"PASS pin-order: every signal pin of {args.def_file} on the edge, in the order and at the layer and box of {args.order}")
        return
    print(f"PASS pin-order: every signal pin of {args.def_file} on the edge and in the order of {args.order}")


if __name__ == "__main__":
    main()
