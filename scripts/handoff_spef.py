#!/usr/bin/env python3
"""Write one extraction corner's SPEF from the nominal one by scaling every capacitance."""
import argparse
import sys
from pathlib import Path


def scale_field(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scale", type=float, required=True, help="factor on ground and coupling capacitance")
    parser.add_argument("--corner", required=True)
    parser.add_argument("nominal", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    if not args.nominal.is_file():
        sys.exit(f"handoff_spef: no nominal SPEF {args.nominal}")
    if not 0.5 < args.scale < 1.5:
        sys.exit(f"handoff_spef: scale {args.scale} is outside 0.5 to 1.5")

    nets = 0
    caps = 0
    section = ""
    header_done = False
    partial = args.output.with_name(args.output.name + ".part")
    with args.nominal.open() as source, partial.open("w") as target:
        for line in source:
            if line.startswith("*"):
                keyword = line.split(None, 1)[0]
                if keyword == "*D_NET":
                    nets += 1
                    section = ""
                    if args.scale != 1.0:
                        line = scale_field(line, args.scale)
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                    section = keyword
                elif keyword == "*L_UNIT" and not header_done:
                    target.write(line)
                    target.write(f"// ssbv parasitics at {args.corner}: capacitance x {args.scale:g} "
                                 f"of the nominal extraction, written by scripts/handoff_spef.py\n")
                    header_done = True
                    continue
            elif section == "*CAP" and line.strip():
                caps += 1
                if args.scale != 1.0:
                    line = scale_field(line, args.scale)
            target.write(line)

    if not header_done or nets == 0 or caps == 0:
        partial.unlink()
        sys.exit(f"handoff_spef: {args.nominal} has no units header, nets or capacitances "
                 f"({nets} nets, {caps} capacitances)")
    partial.rename(args.output)
    print(f"spef: {args.corner} capacitance x {args.scale:g}, {nets} nets, {caps} capacitances")


if __name__ == "__main__":
    main()
