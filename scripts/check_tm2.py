"""TopMetal2 spacing of wide lines (TM2.bR) on the merged GDS."""

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message, status=2):
    print(f"FAIL tm2: {message}")
    sys.exit(status)


def kit_layer(tech_dir, name):
    properties = ElementTree.parse(os.path.join(tech_dir, "sg13g2.lyp")).getroot()
    for entry in properties.iter("properties"):
        if entry.findtext("name") == name:
            match = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source", ""))
            if match:
                return int(match.group(1)), int(match.group(2))
    fail(f"no layer {name} in the kit's layer properties")


def kit_rules(tech_dir):
    with open(os.path.join(tech_dir, "drc", "rule_decks", "sg13g2_tech_default.json")) as handle:
        rules = json.load(handle).get("drc_rules", {})
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except KeyError as missing:
        fail(f"no rule value {missing} in the kit's rule deck settings")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2", "libs.tech", "klayout", "tech"))
    parser.add_argument("--shown", type=int, default=20)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"cannot read {args.gds}")
    layer, datatype = kit_layer(args.tech, "TopMetal2.drawing")
    space, width, run = kit_rules(args.tech)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{args.gds} has no layer {layer}/{datatype}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 shapes in {args.gds}")
    dbu = layout.dbu

    # Lines wider than the rule's width survive an opening by half of it
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # Parallel run counts only above the rule's length, as the kit's deck has
    # it. Shielding is off because every wide line is also in the first
    # input, where it would hide its own neighbours.
    def runs(distance):
        pairs = metal.separation_check(wide, round(distance / dbu), False, db.Region.Euclidian,
                                       None, round(run / dbu) + 1, None, False)
        found = {}
        for pair in pairs.each():
            box = pair.bbox()
            key = (box.left, box.bottom, box.right, box.top)
            run_length = min(pair.first.length(), pair.second.length()) * dbu
            found[key] = (pair.distance() * dbu, run_length) + tuple(value * dbu for value in key)
        return sorted(found.values())

    misses = runs(space)
    nearby = runs(4 * space)
    print(f"tm2: {metal.count()} TopMetal2 polygons on {layer}/{datatype}, {wide.count()} wider than "
          f"{width:g} um, top cell {top.name}")
    if nearby:
        print(f"tm2: closest wide parallel run {nearby[0][0]:.3f} um apart over {nearby[0][1]:.2f} um, "
              f"{len(nearby)} runs within {4 * space:g} um")

    with open(args.report, "w") as report:
        report.write(f"TM2.bR on {args.gds}: space of at least {space:g} um where a TopMetal2 line wider than "
                     f"{width:g} um runs beside another for more than {run:g} um\n")
        report.write(f"TopMetal2 drawing layer {layer}/{datatype}, {metal.count()} polygons, "
                     f"{wide.count()} wide\n\n")
        report.write(f"{'Space um':>9} {'Run um':>9}  Box (um)\n")
        for miss in misses:
            report.write("{:9.3f} {:9.2f}  ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})\n".format(*miss))

    for miss in misses[:args.shown]:
        print("FAIL tm2: space {:.3f} um over {:.2f} um at ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*miss))
    if misses:
        print(f"FAIL tm2: {len(misses)} {'run' if len(misses) == 1 else 'runs'} under {space:g} um, see {args.report}")
        sys.exit(1)
    print(f"PASS tm2: no wide TopMetal2 line within {space:g} um of another over more than {run:g} um")


if __name__ == "__main__":
    main()
