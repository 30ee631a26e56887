#!/usr/bin/env python3
import argparse
import math
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# The flow's KLayout deck on the windows of the die that the sign-off's DRC
# draws never reached and that hold cells or signal metal. Each window is
# written as the sign-off writes its own, flat, with every shape within its
# margin, and the deck runs on it alone. A marker counts when its box
# lies inside the window. The check fails on any rule with a marker that is
# not one of the rules that the sign-off's draws report as stock on this
# block, and on any window that it cannot check.
WINDOW_UM = 10.0
# The sign-off's window files hold the shapes within about 0.6 um of the
# window, and so do these.
MARGIN_UM = 0.6
CHECKED_KINDS = ("standard cells", "macro or halo, signal metal over it", "no cell, signal metal")

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--contents", required=True, help="what each window holds, from flow/drc_window_contents.py")
parser.add_argument("--drawn", required=True, help="windows that the sign-off's draws reached, from flow/drc_windows.py")
parser.add_argument("--stock", nargs="+", required=True, help="violations.txt of the sign-off's draws")
parser.add_argument("--out", required=True)
parser.add_argument("--processes", type=int, default=4)
parser.add_argument("--only", nargs="*", help="check these windows alone (column,row)")
args = parser.parse_args()

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    (out / "result.txt").write_text(f"not checked: {message}\ndrc window deck: FAIL\n")
    sys.exit(f"drc window deck: {message}")


# STOCK RULES
stock = set()
for path in args.stock:
    if not Path(path).is_file():
        fail(f"no sign-off marker list {path}")
    for line in Path(path).read_text().splitlines():
        if line.strip():
            stock.add(line.split()[0])
if not stock:
    fail("the sign-off's draws report no stock rule")

# WINDOWS TO CHECK
kinds = {}
for line in Path(args.contents).read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    place, kind = line.split(" ", 1)
    kinds[tuple(int(value) for value in place.split(","))] = kind
drawn = {tuple(int(value) for value in line.split(",")) for line in Path(args.drawn).read_text().split()}
if not drawn or drawn - set(kinds):
    fail(f"drawn windows missing from {args.contents}")
if args.only is not None:
    windows = [tuple(int(value) for value in place.split(",")) for place in args.only]
else:
    windows = sorted(place for place, kind in kinds.items() if kind in CHECKED_KINDS and place not in drawn)

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.dbbox()
columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
if columns * rows != len(kinds):
    fail(f"a grid of {columns} by {rows} is not the {len(kinds)} windows of {args.contents}")
width = die.width() / columns
height = die.height() / rows


def window_box(place):
    column, row = place
    return db.DBox(die.left + column * width, die.bottom + row * height,
                   die.left + (column + 1) * width, die.bottom + (row + 1) * height)


def write_window(place, margin, layers=None):
    box = window_box(place)
    target = db.Layout()
    target.dbu = layout.dbu
    cell = target.create_cell(top.name)
    search = box.enlarged(margin, margin).to_itype(layout.dbu)
    for index in layout.layer_indexes():
        if layers is not None and (layout.get_info(index).layer, layout.get_info(index).datatype) not in layers:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, search))
        if not region.is_empty():
            cell.shapes(target.layer(layout.get_info(index))).insert(region)
    path = out / f"window_{place[0]}_{place[1]}{'' if margin == MARGIN_UM else '_wide'}.gds"
    target.write(str(path))
    return path


# The kit's deck names a few rules oddly: M1.S.2 as two blanks, which the
# sign-off reports by its description, and some as the rule run into its
# own description.
def rule_name(category):
    rule = category.name().strip()
    if not rule and " : " in category.description:
        rule = category.description.split(" : ")[0].strip()
    rule = rule.split(" : ")[0]
    half = len(rule) // 2
    if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
        rule = rule[:half]
    return rule


def run_deck(place, margin, layers=None):
    gds = write_window(place, margin, layers)
    report = gds.with_suffix(".lyrdb")
    run = subprocess.run(["klayout", "-b", "-r", str(Path(args.deck).resolve()), "-rd", f"in_gds={gds}",
                          "-rd", f"report_file={report}"],
                         capture_output=True, text=True)
    gds.with_suffix(".log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not report.is_file():
        return None
    database = rdb.ReportDatabase("")
    database.load(str(report))
    box = window_box(place)
    rules = {}
    for item in database.each_item():
        category = rule_name(database.category_by_id(item.category_id()))
        for value in item.each_value():
            marker = value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon() \
                else value.edge_pair().bbox() if value.is_edge_pair() else value.edge().bbox() if value.is_edge() else None
            if marker is not None and box.contains(marker.center()):
                rules[category] = rules.get(category, 0) + 1
    return rules


# The latch-up rule looks for a tap within 30 um, so a window in which it
# reports is written again with that margin and the layers that the rule
# reads (well, gate, active and the two selects), and the rule is taken
# from that run.
LATCH_UP = "ACTIVE.LUP.1"
LATCH_UP_MARGIN_UM = 30.0
LATCH_UP_LAYERS = {(1, 0), (7, 0), (11, 0), (12, 0), (13, 0)}


def check(place):
    rules = run_deck(place, MARGIN_UM)
    if rules is not None and LATCH_UP in rules:
        wide = run_deck(place, LATCH_UP_MARGIN_UM, LATCH_UP_LAYERS)
        if wide is None:
            return place, None
        rules.pop(LATCH_UP)
        if LATCH_UP in wide:
            rules[LATCH_UP] = wide[LATCH_UP]
        else:
            rules[f"{LATCH_UP} (none with a 30 um margin)"] = 0
    return place, rules


with ThreadPoolExecutor(args.processes) as pool:
    results = list(pool.map(check, windows))

lines = [f"flow deck {args.deck} on {len(windows)} windows never drawn by the sign-off, {args.gds}",
         f"stock rules of the sign-off's draws: {' '.join(sorted(stock))}"]
failed = []
unchecked = []
for place, rules in results:
    if rules is None:
        unchecked.append(place)
        lines.append(f"{place[0]},{place[1]} {kinds.get(place, '?')}: not checked, the deck did not run")
        continue
    beyond = sorted(rule for rule, count in rules.items() if rule not in stock and count > 0)
    if beyond:
        failed.append(place)
    listing = " ".join(f"{rule}:{count}" for rule, count in sorted(rules.items())) or "no marker"
    lines.append(f"{place[0]},{place[1]} {kinds.get(place, '?')}: {listing}"
                 f"{'  BEYOND STOCK: ' + ' '.join(beyond) if beyond else ''}")
lines.append(f"drc window deck: {len(windows)} windows, {len(failed)} with a rule beyond the stock rules, "
             f"{len(unchecked)} not checked")
verdict = "PASS" if windows and not failed and not unchecked else "FAIL"
lines.append(f"drc window deck: {verdict}")
(out / "result.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines[:2] + lines[-2:]))
sys.exit(0 if verdict == "PASS" else 1)
