"""Merged GDS with a wide TopMetal2 line 3 um from the northernmost strap, for the TM2.bR check's self-test."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("bad_gds")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
metal = db.Region(top.begin_shapes_rec(layout.find_layer(134, 0)))
metal.merge()
northern = max(metal.each(), key=lambda polygon: polygon.bbox().top).bbox()

# 6 um wide and 100 um long, 3 um above the strap
dbu = layout.dbu
left = northern.center().x - round(50 / dbu)
bottom = northern.top + round(3 / dbu)
line = db.Box(left, bottom, left + round(100 / dbu), bottom + round(6 / dbu))
top.shapes(layout.layer(134, 0)).insert(line)
layout.write(args.bad_gds)
print(f"bad gds: TopMetal2 line {line.width() * dbu:g} x {line.height() * dbu:g} um at "
      f"({line.left * dbu:.3f}, {line.bottom * dbu:.3f}), 3 um from the strap at y {northern.top * dbu:.3f}")
