"""Supply grid current density at the workload's power, from the sign-off's IR analysis."""

import argparse
import hashlib
import json
import math
import os
import shlex
import subprocess
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
GRID = 10.0
EPSILON = 0.0005
VIA_REACH = 5.0


def fail(message, status=2):
    print(f"FAIL current: {message}")
    sys.exit(status)


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    return path


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_limits(path):
    limits = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("layer,"):
                continue
            fields = line.split(",")
            try:
                layer, kind, _, limit, unit = fields
                limit = number(limit)
            except ValueError:
                fail(f"cannot read line {line_number} of {path}: {line}")
            if (kind, unit) not in (("routing", "mA/um"), ("cut", "mA/cut")):
                fail(f"cannot read line {line_number} of {path}: {line}")
            limits[layer] = (limit, unit)
    for layer in LAYERS:
        if layer not in limits:
            fail(f"{path} has no limit for {layer}")
    return limits


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder, def_file, start_def=None):
    """Status of the sign-off's ir check, the power it solved for, and its layout.
    An ECO's run also reads the released layout as its frozen start, which
    start_def names; the other DEF input is the layout of the analysis."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        ir_status = report["checks"]["ir"]["status"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the ir result of {path}: {error!r}")
    if ir_status != "pass":
        fail(f"the sign-off's ir check in {path} is '{ir_status}', not 'pass'")
    layouts = [name for name in inputs if name.endswith(".def")]
    if start_def is not None:
        if os.path.normpath(start_def) not in [os.path.normpath(name) for name in layouts]:
            fail(f"{path} lists no frozen start {start_def} among its DEF inputs")
        layouts = [name for name in layouts if os.path.normpath(name) != os.path.normpath(start_def)]
    if len(layouts) != 1:
        fail(f"{path} lists {len(layouts)} DEF inputs" + (f" besides {start_def}" if start_def else ""))
    if inputs[layouts[0]] != sha256(def_file):
        fail(f"the sign-off run in {folder} read another {layouts[0]} than {def_file}")

    # A run with --only ir judges no power check, so the power is summed from
    # the instance table that the analysis was fed with
    table = os.path.join(folder, "power", "instances.tsv")
    watts = 0.0
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "total_w" not in header:
            fail(f"no total_w column in {table}")
        column = header.index("total_w")
        for line_number, line in enumerate(handle, 2):
            try:
                watts += number(line.rstrip("\n").split("\t")[column])
            except (ValueError, IndexError):
                fail(f"cannot read line {line_number} of {table}: {line.rstrip()}")
    power_mw = 1000.0 * watts
    total = [item.get("text") for item in report["checks"].get("power", {}).get("items", []) if item.get("name") == "total"]
    workload = total[0] if total else f"{power_mw:.1f} mW in {table}"
    return power_mw, workload


class Shapes:
    """Grid rectangles and via arrays of one net, bucketed on a 10 um grid."""

    def __init__(self):
        self.rectangles = []
        self.vias = []
        self.rectangle_buckets = defaultdict(list)
        self.via_buckets = defaultdict(list)
        self.wired = set()

    @staticmethod
    def cells(x0, y0, x1, y1):
        for i in range(math.floor(x0 / GRID), math.floor(x1 / GRID) + 1):
            for j in range(math.floor(y0 / GRID), math.floor(y1 / GRID) + 1):
                yield i, j

    def add_rectangle(self, layer, box):
        self.rectangles.append(box)
        for cell in self.cells(*box):
            self.rectangle_buckets[layer, *cell].append(len(self.rectangles) - 1)

    def add_via(self, cut, count, box):
        self.vias.append((cut, count, box))
        for cell in self.cells(*box):
            self.via_buckets[cut, *cell].append(len(self.vias) - 1)

    def holding(self, layer, x, y):
        key = (layer, math.floor(x / GRID), math.floor(y / GRID))
        for index in self.rectangle_buckets.get(key, ()):
            rx0, ry0, rx1, ry1 = self.rectangles[index]
            if rx0 - EPSILON <= x <= rx1 + EPSILON and ry0 - EPSILON <= y <= ry1 + EPSILON:
                yield rx0, ry0, rx1, ry1

    def width(self, layer, x0, y0, x1, y1):
        """Width across the current of the widest shape that holds both ends."""
        best = 0.0
        for rx0, ry0, rx1, ry1 in self.holding(layer, x0, y0):
            if not (rx0 - EPSILON <= x1 <= rx1 + EPSILON and ry0 - EPSILON <= y1 <= ry1 + EPSILON):
                continue
            if y0 == y1 and x0 != x1:
                width = ry1 - ry0
            elif x0 == x1 and y0 != y1:
                width = rx1 - rx0
            else:
                width = min(rx1 - rx0, ry1 - ry0)
            best = max(best, width)
        if best > 0:
            return best

        # The analysis also joins a rail node to a node of an overlapping cell
        # pin. We take such a hop at the narrower of the two shapes.
        ends = [max((min(rx1 - rx0, ry1 - ry0) for rx0, ry0, rx1, ry1 in self.holding(layer, x, y)), default=0.0)
                for x, y in ((x0, y0), (x1, y1))]
        return min(ends)

    def via_near(self, cut, x0, y0, x1, y1):
        """Via array nearest to either end of a via resistor, within VIA_REACH."""
        best = (VIA_REACH + EPSILON, None)
        for x, y in ((x0, y0), (x1, y1)):
            i, j = math.floor(x / GRID), math.floor(y / GRID)
            for di in (-1, 0, 1):
                for dj in (-1, 0, 1):
                    for index in self.via_buckets.get((cut, i + di, j + dj), ()):
                        vx0, vy0, vx1, vy1 = self.vias[index][2]
                        distance = math.hypot(max(vx0 - x, 0.0, x - vx1), max(vy0 - y, 0.0, y - vy1))
                        if distance < best[0]:
                            best = (distance, index)
        return best


def dump_shapes(command, path, odb):
    environment = dict(os.environ, CURRENT_SHAPES=path)
    if os.path.exists(path):
        os.remove(path)
    result = subprocess.run(shlex.split(command) + [os.path.join(os.path.dirname(__file__), "check_current.tcl")],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(("current:", "FAIL")):
            print(line)
    if result.returncode != 0 or not result.stdout.rstrip().endswith(f"PASS current shapes: {path}"):
        print("\n".join(result.stdout.splitlines()[-5:]))
        fail(f"no grid shapes from {odb}, exit status {result.returncode}")

    shapes = {net: Shapes() for net in NETS}
    with open(path) as handle:
        next(handle)
        for line_number, line in enumerate(handle, 2):
            try:
                net, kind, layer, cuts, *box = line.rstrip("\n").split(",")
                box = tuple(number(value) for value in box)
                cuts = int(cuts)
                if len(box) != 4 or net not in shapes or kind not in ("wire", "enclosure", "pin", "via"):
                    raise ValueError(line)
            except ValueError:
                fail(f"cannot read line {line_number} of {path}: {line.rstrip()}")
            if kind == "via":
                shapes[net].add_via(layer, cuts, box)
            else:
                shapes[net].add_rectangle(layer, box)
            if kind in ("wire", "pin"):
                shapes[net].wired.add(layer)
    return shapes


def check_net(net, path, shapes, limits):
    """Worst density of each layer, and how many pieces and vias are over the limit."""
    worst = {}
    via_current = defaultdict(float)
    rows = 0
    unmatched = 0
    over_pieces = 0
    hops = 0
    via_reach = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != HEADER:
            fail(f"unexpected header in {path}: {header}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError(line)
                layer0, x0, y0, layer1, x1, y1, amperes = fields
                x0, y0, x1, y1 = (number(value) for value in (x0, y0, x1, y1))
                milliamperes = 1000.0 * abs(number(amperes))
            except ValueError:
                fail(f"cannot read line {line_number} of {path}: {line.rstrip()}")
            rows += 1

            # Wire piece
            if layer0 == layer1:
                if layer0 not in limits or limits[layer0][1] != "mA/um":
                    fail(f"line {line_number} of {path} has a wire on {layer0}")
                width = shapes.width(layer0, x0, y0, x1, y1)
                hops += x0 != x1 and y0 != y1
                if width <= 0:
                    unmatched += 1
                    if unmatched <= 5:
                        print(f"current: no {net} {layer0} shape holds ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                density = milliamperes / width
                if density > limits[layer0][0]:
                    over_pieces += 1
                if layer0 not in worst or density > worst[layer0][0]:
                    worst[layer0] = (density, milliamperes, f"{width:.2f} um", f"({x0:.4f}, {y0:.4f}) to ({x1:.4f}, {y1:.4f})")
                continue

            # Via array, summed over its resistors
            cut = CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))
            if cut is None:
                fail(f"line {line_number} of {path} joins {layer0} to {layer1}")
            distance, index = shapes.via_near(cut, x0, y0, x1, y1)
            if index is None:
                unmatched += 1
                if unmatched <= 5:
                    print(f"current: no {net} {cut} via within {VIA_REACH:g} um of ({x0}, {y0}) to ({x1}, {y1})")
                continue
            via_current[index] += milliamperes
            via_reach = max(via_reach, distance)

    if not rows or unmatched:
        fail(f"{unmatched} of {rows} resistors of {net} matched to no grid shape", 1)

    print(f"current: {net} has {hops} diagonal wire resistors, and via resistors lie up to {via_reach:.2f} um from their array")
    over_vias = 0
    for index, milliamperes in via_current.items():
        cut, count, (vx0, vy0, vx1, vy1) = shapes.vias[index]
        density = milliamperes / count
        if density > limits[cut][0]:
            over_vias += 1
        if cut not in worst or density > worst[cut][0]:
            worst[cut] = (density, milliamperes, f"{count} cuts", f"({(vx0 + vx1) / 2:.4f}, {(vy0 + vy1) / 2:.4f})")
    return worst, rows, over_pieces, over_vias, shapes.wired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="output folder of a sign-off run with the ir check")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the sign-off run read")
    parser.add_argument("--start-def", help="an ECO's frozen start, which its sign-off run also reads")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--dump", required=True, help="layout tool command that runs check_current.tcl")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    currents = {net: os.path.join(args.ir, "ir", f"{net}.current.csv") for net in NETS}
    for path in [*currents.values(), os.path.join(args.ir, "report.json"), os.path.join(args.ir, "power", "instances.tsv"),
                 args.limits, args.def_file, args.odb]:
        readable(path)
    os.makedirs(args.work, exist_ok=True)

    limits = read_limits(args.limits)
    power_mw, workload = read_run(args.ir, args.def_file, args.start_def)
    print(f"current: {workload}, from {args.ir}")
    shapes = dump_shapes(args.dump, os.path.join(args.work, "shapes.csv"), args.odb)

    misses = 0
    lines = [f"Sign-off ir run {args.ir}", f"Workload power {workload}",
             f"Limits {args.limits} (80% of the LEF's DC current density at 125 C)"]
    for net in NETS:
        worst, rows, over_pieces, over_vias, wired = check_net(net, currents[net], shapes[net], limits)
        lines += ["", f"{net}, {rows} resistors", f"{'Layer':<10} {'Density':>9} {'Limit':>12} {'Current mA':>10} "
                  f"{'Size':>9} {'Use %':>6}  Where"]
        highest = (0.0, "-")
        for layer in LAYERS:
            limit, unit = limits[layer]
            if layer not in worst and unit == "mA/um" and layer not in wired:
                lines.append(f"{layer:<10} {'-':>9} {f'{limit:g} {unit}':>12}  via pads only, no wire or pin")
                continue
            if layer not in worst:
                lines.append(f"{layer:<10} {'-':>9} {f'{limit:g} {unit}':>12}  no resistor on this layer FAIL")
                print(f"FAIL current {net} {layer}: no resistor on this layer")
                misses += 1
                continue
            density, milliamperes, size, where = worst[layer]
            use = 100.0 * density / limit
            verdict = "FAIL" if density > limit else "PASS"
            lines.append(f"{layer:<10} {density:9.4f} {f'{limit:g} {unit}':>12} {milliamperes:10.4f} {size:>9} "
                         f"{use:6.1f}  {where} {verdict}")
            print(f"current: {net} {layer} worst {density:.4f} {unit} at {where}, {use:.1f}% of {limit:g}")
            if use > highest[0]:
                highest = (use, f"{layer} {density:.4f} of {limit:g} {unit}")
            if verdict == "FAIL":
                misses += 1
                print(f"FAIL current {net} {layer}: {density:.4f} {unit} at {where}, limit {limit:g}")
        print(f"current: {net} highest use {highest[0]:.1f}%, {highest[1]}")
        print(f"current: {net} over the limit in {over_pieces} wire pieces and {over_vias} vias")

    report = os.path.join(args.work, "current.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if misses:
        fail(f"{misses} layers over the limit or without resistors", 1)
    print(f"PASS current: every layer of VDD and VSS within 80% of the LEF limits at {power_mw:.1f} mW")


if __name__ == "__main__":
    main()
