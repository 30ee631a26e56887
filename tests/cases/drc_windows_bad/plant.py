#!/usr/bin/env python3
import argparse
import math

import klayout.db as db

# One window of the block with a real M2 spacing fault, the bad input of the
# DRC window stand-in: the window's shapes as the stand-in writes them, the
# die outline so that the grid is the block's, and an M2 block of 0.4 by
# 0.1 um placed 0.010 um beside the first M2 wire that crosses the window's
# middle, where the kit's deck asks 0.018 um. A thinner bar would meet only
# rules that skip edges of 36 nm or less.
WINDOW_UM = 10.0
M2 = (20, 0)
OUTLINE = (235, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--window", required=True, help="column,row")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.dbbox()
columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
column, row = (int(value) for value in args.window.split(","))
width = die.width() / columns
height = die.height() / rows
box = db.DBox(die.left + column * width, die.bottom + row * height,
              die.left + (column + 1) * width, die.bottom + (row + 1) * height)

target = db.Layout()
target.dbu = layout.dbu
cell = target.create_cell(top.name)
search = box.to_itype(layout.dbu)
for index in layout.layer_indexes():
    region = db.Region(top.begin_shapes_rec_touching(index, search))
    if not region.is_empty():
        cell.shapes(target.layer(layout.get_info(index))).insert(region)
cell.shapes(target.layer(*OUTLINE)).insert(die)

inner = box.enlarged(-1.0, -1.0)
for polygon in db.Region(cell.shapes(target.layer(*M2))).each():
    wire = polygon.bbox().to_dtype(target.dbu)
    if wire.height() < 0.03 and wire.left < inner.center().x < wire.right and inner.bottom < wire.top < inner.top:
        break
else:
    raise SystemExit("plant: no horizontal M2 wire across the window's middle")
bar = db.DBox(inner.center().x - 0.2, wire.top + 0.010, inner.center().x + 0.2, wire.top + 0.110)
cell.shapes(target.layer(*M2)).insert(bar)
target.write(args.out)
print(f"plant: M2 bar {bar} 0.010 um above the M2 wire {wire} in window {args.window}")
