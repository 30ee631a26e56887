#!/usr/bin/env python3
import argparse
import hashlib
import math
from pathlib import Path

import klayout.db as db

# The sign-off's DRC runs its deck on windows of the die, each written to
# its drc folder as windowN.gds with the die outline and every shape that
# reaches the window. This lists the windows that each run drew and the
# share of the die that the runs cover together. The die is split into
# columns and rows of at most 10 um. A window is named by the column and
# row of the centre of its V0 cuts, which end at the window's margin, and is
# told from another by a digest of its shapes, since a window that holds
# few cuts can take its neighbour's name.
WINDOW_UM = 10.0
OUTLINE = (235, 0)
V0 = (18, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders, each with a drc folder")
parser.add_argument("--die-windows", type=int, required=True, help="windows of the die, as the sign-off prints")
args = parser.parse_args()


def shapes_digest(layout):
    lines = []
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            lines.append(f"{info.layer}/{info.datatype} {iterator.shape().polygon.transformed(iterator.trans())}")
            iterator.next()
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def layer_box(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.DBox()
    return layout.top_cell().dbbox_per_layer(index)


union = set()
grid = None
for run in args.runs:
    files = sorted(Path(run, "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not files:
        raise SystemExit(f"drc windows: no window GDS in {run}/drc")
    drawn = {}
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        die = layer_box(layout, OUTLINE)
        cuts = layer_box(layout, V0)
        if die.empty() or cuts.empty():
            raise SystemExit(f"drc windows: {path} has no die outline or no V0 cut")
        columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
        grid = (columns, rows)
        centre = cuts.center()
        drawn[shapes_digest(layout)] = (int((centre.x - die.left) / (die.width() / columns)),
                                        int((centre.y - die.bottom) / (die.height() / rows)))
    if len(drawn) != len(files):
        raise SystemExit(f"drc windows: {run} has {len(files)} window files with {len(drawn)} contents")
    new = set(drawn) - union
    union |= set(drawn)
    cells = " ".join(f"{x},{y}" for x, y in sorted(drawn.values()))
    print(f"{run}: {len(drawn)} windows, {len(new)} not drawn before; column,row: {cells}")
if grid[0] * grid[1] != args.die_windows:
    raise SystemExit(f"drc windows: a grid of {grid[0]} by {grid[1]} is not the {args.die_windows} windows given")
print(f"union: {len(union)} of {args.die_windows} windows ({grid[0]} columns by {grid[1]} rows), "
      f"{100.0 * len(union) / args.die_windows:.1f}% of the die")
