#!/usr/bin/env python3
"""Close the routing layers of the block's abstract LEF, and check the abstract against the final DEF."""
import argparse
import re
import sys
from pathlib import Path

CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal2"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}


def pin_edge(name):
    if name.startswith("obs_"):
        return "west"
    if name.startswith(("fwd_", "pss_", "rpt_")):
        return "east"
    return "north"


def read_def(path):
    """Die size and pin shapes of a DEF, in microns, from its header and PINS section."""
    if not path.is_file():
        sys.exit(f"handoff_lef: no DEF {path}")
    units = None
    die = None
    pins = {}
    current = None
    shapes = []
    in_pins = False
    with path.open() as source:
        for line in source:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / units, numbers[3] / units)
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                current = {"name": match.group(1), "use": "SIGNAL", "shapes": []}
            if current is None:
                continue
            use = re.search(r"\+ USE (\w+)", line)
            if use:
                current["use"] = use.group(1)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer:
                current["shapes"].append([layer.group(1)] + [int(v) for v in layer.groups()[1:]])
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if place:
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                if orient != "N":
                    sys.exit(f"handoff_lef: pin {current['name']} is placed {orient}; only N is handled")
                for layer_name, x1, y1, x2, y2 in current["shapes"]:
                    shapes.append((current["name"], layer_name,
                                   (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units))
                pins[current["name"]] = current["use"]
                current = None
    if die is None or not pins:
        sys.exit(f"handoff_lef: {path} has no DIEAREA or no PINS section")
    return die, pins, shapes


def read_lef(path):
    """Macro size, pins with their use and shapes, and obstruction shapes of a one-macro LEF."""
    if not path.is_file():
        sys.exit(f"handoff_lef: no LEF {path}")
    size = None
    pins = {}
    shapes = []
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = "SIGNAL"
        elif words[0] == "USE" and pin:
            pins[pin] = words[1].rstrip(";").strip()
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(v) for v in words[1:5])
            if in_obs:
                obstructions.append((layer,) + box)
            elif pin:
                shapes.append((pin, layer) + box)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    return size, pins, shapes, obstructions


def close_layers(raw, fixed, def_path):
    die, _, _ = read_def(def_path)
    size, _, _, obstructions = read_lef(raw)
    if size is None:
        sys.exit(f"handoff_lef: {raw} has no SIZE")
    lines = raw.read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        start = next(i for i, line in enumerate(lines) if line.startswith("END ssbv"))
        lines[start:start] = ["  OBS", "  END"]
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")

    body = []
    for layer in CLOSED_LAYERS:
        body += [f"    LAYER {layer} ;", f"     RECT  0 0 {size[0]:g} {size[1]:g} ;"]
    dropped = sorted({shape[0] for shape in obstructions} - set(CLOSED_LAYERS))
    added = sorted(set(CLOSED_LAYERS) - {shape[0] for shape in obstructions})
    lines[start + 1:end] = body

    header = [f"# ssbv abstract of the routed block, die {die[0]:g} x {die[1]:g} um: Metal1 to TopMetal1",
              "# closed over the die, TopMetal2 open apart from the supply pins.",
              "# Written by scripts/handoff_lef.py from the abstract of flow/views.tcl."]
    fixed.write_text("\n".join(header + [line for line in lines if not line.startswith("#")]) + "\n")
    print(f"lef: obstructions over the die on {', '.join(CLOSED_LAYERS)}; "
          f"taken off: {', '.join(dropped) or 'none'}; added: {', '.join(added) or 'none'}")


def check(lef, def_path):
    die, def_pins, def_shapes = read_def(def_path)
    size, lef_pins, lef_shapes, obstructions = read_lef(lef)
    faults = []

    if size is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        faults.append(f"size {size} is not the die {die}")

    full = {o[0] for o in obstructions if o[1:] == (0.0, 0.0, die[0], die[1])}
    for layer in CLOSED_LAYERS:
        if layer not in full:
            faults.append(f"no obstruction over the die on {layer}")
    for layer in sorted({o[0] for o in obstructions} - set(CLOSED_LAYERS)):
        faults.append(f"obstruction on {layer}, which the parent routes")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is not in the DEF")

    def rounded(shape):
        return shape[:2] + tuple(round(v, 3) for v in shape[2:])

    wanted = {rounded(s) for s in def_shapes}
    found = {rounded(s) for s in lef_shapes}
    for shape in sorted(wanted - found):
        faults.append(f"pin {shape[0]} lacks its DEF shape on {shape[1]} at {shape[2:]}")
    for shape in sorted(found - wanted):
        faults.append(f"pin {shape[0]} has a shape on {shape[1]} at {shape[2:]} that the DEF lacks")

    for name, use in SUPPLY_PINS.items():
        if lef_pins.get(name) != use:
            faults.append(f"supply pin {name} is missing or not USE {use}")
        layers = {s[1] for s in lef_shapes if s[0] == name}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER} alone")

    edges = {"west": lambda b: b[0] <= 0.001, "east": lambda b: b[2] >= die[0] - 0.001,
             "north": lambda b: b[3] >= die[1] - 0.001}
    signals = 0
    for name, use in sorted(lef_pins.items()):
        if name in SUPPLY_PINS:
            continue
        signals += 1
        boxes = [s[2:] for s in lef_shapes if s[0] == name]
        edge = pin_edge(name)
        if not boxes or not any(edges[edge](box) for box in boxes):
            faults.append(f"pin {name} does not touch the {edge} edge")

    for fault in faults:
        print(f"FAIL lef: {fault}")
    if faults:
        print(f"check lef: FAIL, {len(faults)} faults")
        return 1
    print(f"check lef: PASS, {signals} signal pins on their edges, supply pins on {SUPPLY_LAYER}, "
          f"obstructions over the die on {', '.join(CLOSED_LAYERS)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    fix = sub.add_parser("close", help="write the abstract with the routing layers closed")
    fix.add_argument("--def", dest="def_path", type=Path, required=True)
    fix.add_argument("raw", type=Path)
    fix.add_argument("output", type=Path)
    verify = sub.add_parser("check", help="compare the abstract with the DEF")
    verify.add_argument("--def", dest="def_path", type=Path, required=True)
    verify.add_argument("lef", type=Path)
    args = parser.parse_args()

    if args.command == "close":
        close_layers(args.raw, args.output, args.def_path)
        return 0
    return check(args.lef, args.def_path)


if __name__ == "__main__":
    sys.exit(main())
