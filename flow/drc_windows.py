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
# columns and rows of at most 10 um. A window is named by the one column
# and row whose box, grown by the margin of the window files, holds all its
# via cuts, and is told from another by a digest of its shapes. With a listing of what
# each window holds, the windows never drawn are counted by their contents.
WINDOW_UM = 10.0
OUTLINE = (235, 0)
CUTS = {18, 21, 25, 35, 45, 55, 65, 75, 85, 95}
# The window files hold the shapes within about 0.6 um of the window.
MARGIN_UM = 0.7

parser = argparse.ArgumentParser()
parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders, each with a drc folder")
parser.add_argument("--die-windows", type=int, required=True, help="windows of the die, as the sign-off prints")
parser.add_argument("--contents", help="what each window holds, from flow/drc_window_contents.py")
parser.add_argument("--drawn", help="file to write the drawn windows to, one column,row a line")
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


def cut_box(layout):
    # The box that the via cut layers share. A cut reaches the window only
    # where it lies within the window grown by the sign-off's margin, but a
    # cell that reaches the window comes whole, so one layer can stray
    # beyond it, and the layers' boxes are intersected.
    box = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CUTS:
            continue
        layer = layout.top_cell().dbbox_per_layer(index)
        if layer.empty():
            continue
        if box is None:
            box = layer
        elif not (box & layer).empty():
            box = box & layer
    return box if box is not None else db.DBox()


def layer_box(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.DBox()
    return layout.top_cell().dbbox_per_layer(index)


union = set()
names = {}
ambiguous = set()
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
        cuts = cut_box(layout)
        if die.empty() or cuts.empty():
            raise SystemExit(f"drc windows: {path} has no die outline or no via cut")
        columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
        grid = (columns, rows)
        width = die.width() / columns
        height = die.height() / rows
        places = [(x, y) for x in range(columns) for y in range(rows)
                  if db.DBox(die.left + x * width - MARGIN_UM, die.bottom + y * height - MARGIN_UM,
                             die.left + (x + 1) * width + MARGIN_UM,
                             die.bottom + (y + 1) * height + MARGIN_UM).contains(cuts.p1)
                  and db.DBox(die.left + x * width - MARGIN_UM, die.bottom + y * height - MARGIN_UM,
                              die.left + (x + 1) * width + MARGIN_UM,
                              die.bottom + (y + 1) * height + MARGIN_UM).contains(cuts.p2)]
        # Cuts near a window's edge can fit a neighbour too, and then the
        # window that holds their centre is taken. Two windows can then
        # take one name, which the listing counts.
        centre = cuts.center()
        middle = (int((centre.x - die.left) / width), int((centre.y - die.bottom) / height))
        if len(places) > 1 and middle in places:
            places = [middle]
            ambiguous.add(places[0])
        if not places:
            raise SystemExit(f"drc windows: the cuts of {path} ({cuts}) fit no window")
        drawn[shapes_digest(layout)] = places[0]
    if len(drawn) != len(files):
        raise SystemExit(f"drc windows: {run} has {len(files)} window files with {len(drawn)} contents")
    new = set(drawn) - union
    union |= set(drawn)
    names.update(drawn)
    cells = " ".join(f"{x},{y}" for x, y in sorted(drawn.values()))
    print(f"{run}: {len(drawn)} windows, {len(new)} not drawn before; column,row: {cells}")
if grid[0] * grid[1] != args.die_windows:
    raise SystemExit(f"drc windows: a grid of {grid[0]} by {grid[1]} is not the {args.die_windows} windows given")
print(f"union: {len(union)} of {args.die_windows} windows ({grid[0]} columns by {grid[1]} rows), "
      f"{100.0 * len(union) / args.die_windows:.1f}% of the die")
named = set(names[digest] for digest in union)
if len(named) != len(union):
    print(f"names: {len(union)} windows drawn take {len(named)} names, so {len(union) - len(named)} windows near the "
          f"notch's west edge are listed under a neighbour's name")
# A name taken by the centre of its cuts alone is left out of the drawn
# list, so that a stand-in checks that window too.
if args.drawn:
    Path(args.drawn).write_text("".join(f"{x},{y}\n" for x, y in sorted(named - ambiguous)))

# WINDOWS NEVER DRAWN
if args.contents:
    kinds = {}
    for line in Path(args.contents).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        place, kind = line.split(" ", 1)
        column, row = (int(value) for value in place.split(","))
        kinds[(column, row)] = kind
    if len(kinds) != args.die_windows:
        raise SystemExit(f"drc windows: {args.contents} lists {len(kinds)} windows, not {args.die_windows}")
    unknown = named - set(kinds)
    if unknown:
        raise SystemExit(f"drc windows: drawn windows {sorted(unknown)[:3]} are not in {args.contents}")
    by_kind = {}
    for place, kind in sorted(kinds.items()):
        entry = by_kind.setdefault(kind, [0, []])
        entry[0] += 1
        if place not in named:
            entry[1].append(place)
    for kind, (count, undrawn) in sorted(by_kind.items()):
        listing = " ".join(f"{x},{y}" for x, y in undrawn)
        print(f"{kind}: {count} windows, {count - len(undrawn)} drawn, {len(undrawn)} never drawn"
              f"{': ' + listing if undrawn else ''}")
