"""Picture of the global router's congestion report over the die and its macros."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
parser.add_argument("--report", required=True, help="congestion report of global_route")
parser.add_argument("--log", help="log of the routing stage, for a route that wrote no report")
parser.add_argument("--scale", type=float, default=2.0, help="microns per pixel")
parser.add_argument("out_file")
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

# Die and macro boxes from the DEF, in microns
units = 1000.0
die = None
macros = []
with open(args.def_file) as stream:
    for line in stream:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) / units for value in found.groups()]
        found = re.match(r"\s*- \S+ (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(1) in sizes:
            width, height = sizes[found.group(1)]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(2)) / units, int(found.group(3)) / units
            macros.append((x, y, x + width, y + height))
        if line.startswith("END COMPONENTS"):
            break
if die is None:
    raise SystemExit("congestion_map: no DIEAREA in the DEF")

# Overfull gcells and by how many tracks
# The router writes no report when no gcell is overfull; its log's final
# congestion table must then show no overflow.
cells = []
congestion = None
try:
    report = open(args.report).readlines()
except FileNotFoundError:
    if not args.log:
        raise SystemExit(f"congestion_map: no report {args.report} and no routing log")
    text = open(args.log).read()
    final = text.rfind("Final congestion report")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text[final:], re.M) if final >= 0 else None
    if total is None or any(int(value) for value in total.groups()):
        raise SystemExit(f"congestion_map: no report {args.report}, and the log shows no final route without overflow")
    print(f"congestion_map: no report; the final global route has no overflow ({args.log})")
    report = []
for line in report:
    found = re.search(r"congestion:(\d+)", line)
    if found:
        congestion = int(found.group(1))
    found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if found and congestion is not None:
        cells.append((congestion, [float(value) for value in found.groups()]))
        congestion = None

width = int((die[2] - die[0]) / args.scale) + 1
height = int((die[3] - die[1]) / args.scale) + 1
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def fill(box, colour):
    x0, y0, x1, y1 = (int((value - origin) / args.scale) for value, origin in zip(box, die[:2] * 2))
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, width)):
            row[3 * x:3 * x + 3] = colour


for box in macros:
    fill(box, bytes((190, 190, 190)))
worst = max([value for value, _ in cells] + [1])
for value, box in sorted(cells):
    shade = int(200 * (1 - value / worst))
    fill(box, bytes((255, shade, 0)))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(args.out_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    output.write(chunk(b"IEND", b""))
print(f"congestion_map: {len(cells)} overfull gcells, worst {worst} tracks over, {len(macros)} macros, {args.out_file}")
