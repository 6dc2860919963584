"""Bad copies of a sign-off ir output folder for the current check's self-test."""

import argparse
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("ir", help="output folder of a sign-off run with the ir check")
parser.add_argument("bad", help="folder for the bad copies")
parser.add_argument("--milliamperes", type=float, default=10.0)
args = parser.parse_args()

source = os.path.join(args.ir, "ir", "VDD.current.csv")
over = os.path.join(args.bad, "over")
garbled = os.path.join(args.bad, "garbled")
for folder in (over, garbled):
    for part in ("ir", "power"):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
    shutil.copyfile(os.path.join(args.ir, "report.json"), os.path.join(folder, "report.json"))
    for name in (os.path.join("ir", "VSS.current.csv"), os.path.join("power", "instances.tsv")):
        link = os.path.join(folder, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(args.ir, name)), link)

# One straight Metal1 piece of VDD at 10 mA, over 0.8 mA/um on any rail
# narrower than 12.5 um
raised = None
with open(source) as reader, open(os.path.join(over, "ir", "VDD.current.csv"), "w") as writer:
    writer.write(reader.readline())
    for line in reader:
        fields = line.rstrip("\n").split(",")
        if raised is None and fields[0] == fields[3] == "Metal1" and fields[2] == fields[5] and fields[1] != fields[4]:
            x0, y0, x1, y1 = (float(fields[index]) for index in (1, 2, 4, 5))
            raised = f"({x0:.4f}, {y0:.4f}) to ({x1:.4f}, {y1:.4f})"
            before = fields[6]
            fields[6] = f"{args.milliamperes / 1000:.6e}"
            line = ",".join(fields) + "\n"
        writer.write(line)
if raised is None:
    raise SystemExit(f"no straight Metal1 piece in {source}")
with open(os.path.join(over, "segment.txt"), "w") as handle:
    handle.write(raised + "\n")

# The first resistor cut short after its second node's layer
with open(source) as reader, open(os.path.join(garbled, "ir", "VDD.current.csv"), "w") as writer:
    writer.write(reader.readline())
    writer.write(",".join(reader.readline().split(",")[:4]) + "\n")

print(f"bad current: VDD Metal1 {raised} raised from {before} A to {args.milliamperes:g} mA in {over}, "
      f"line 2 of VDD cut short in {garbled}")
