import argparse
import collections
import re
import sys

import odb

# Markers, routed length and vias of every net that a marker names, on the
# database before and after the stage.

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="database before the stage")
parser.add_argument("--after", required=True, help="database after the stage")
parser.add_argument("--markers-before", required=True)
parser.add_argument("--markers-after", required=True)
args = parser.parse_args()


def marker_counts(path):
    counts = collections.Counter()
    with open(path) as report:
        for line in report:
            if line.strip().startswith("srcs:"):
                for name in set(re.findall(r"net:(\S+)", line)):
                    counts[name.replace("\\", "")] += 1
    return counts


def wire_figures(path, names):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    # A segment's centre line is its long side less the two half-width
    # extensions at its ends.
    figures = {}
    for net in block.getNets():
        name = net.getName().replace("\\", "")
        if name not in names:
            continue
        length = 0
        vias = 0
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        vias += 1
                    else:
                        length += max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())
        else:
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        vias += 1
                    else:
                        length += max(sbox.getDX(), sbox.getDY()) - min(sbox.getDX(), sbox.getDY())
        figures[name] = (length / dbu, vias)
    missing = names - set(figures)
    if missing:
        sys.exit(f"marker net figures: {len(missing)} nets not in {path}, e.g. {sorted(missing)[:3]}")
    return figures


before_counts = marker_counts(args.markers_before)
after_counts = marker_counts(args.markers_after)
names = set(before_counts) | set(after_counts)
before = wire_figures(args.before, names)
after = wire_figures(args.after, names)

print(f"{'net':60s} {'markers':>7s} {'after':>5s} {'length um':>10s} {'after':>10s} {'vias':>5s} {'after':>5s}")
changed = 0
for name in sorted(names):
    if before[name] != after[name]:
        changed += 1
    print(f"{name:60s} {before_counts[name]:7d} {after_counts[name]:5d} {before[name][0]:10.3f} {after[name][0]:10.3f} "
          f"{before[name][1]:5d} {after[name][1]:5d}")
print(f"marker net figures: {len(names)} nets named by a marker, {sum(before_counts.values())} net entries before, "
      f"{sum(after_counts.values())} after, {changed} nets with another length or via count")
