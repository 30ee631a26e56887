import argparse
import sys
from collections import defaultdict

import odb

# Signal wires on M6 and M7 closer to a trunk wire than the clock_trunk
# rule's 0.072 um. The LEF asks only 0.032 um beside a minimum-width wire,
# so the routing checks pass such a neighbour; it adds coupling to the
# trunk that the tree stage did not balance for.

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--spacing", type=float, default=0.072, help="um, the clock_trunk rule's spacing")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
spacing = round(args.spacing * units)
layers = ("M6", "M7")
bin_size = 2 * units


def rectangles(net):
    items = []
    wire = net.getWire()
    if wire is None:
        return items
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer().getName()
                    if layer in layers:
                        x, y = item.point.getX(), item.point.getY()
                        items.append((layer, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif shape.getTechLayer().getName() in layers:
                items.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return items


trunks = {}
signal_bins = defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    rule = net.getNonDefaultRule()
    if rule is not None and rule.getName() == "clock_trunk":
        trunks[net.getName()] = rectangles(net)
        continue
    for layer, x1, y1, x2, y2 in rectangles(net):
        for column in range(x1 // bin_size, x2 // bin_size + 1):
            for row in range(y1 // bin_size, y2 // bin_size + 1):
                signal_bins[(layer, column, row)].append((net.getName(), x1, y1, x2, y2))

if not trunks:
    sys.exit("trunk neighbours: no net carries the clock_trunk rule")
if not any(trunks.values()):
    sys.exit("trunk neighbours: no trunk net has a wire on M6 or M7")

# NEIGHBOURS PER LAYER
close = {layer: {} for layer in layers}
touching = 0
for trunk_name, shapes in sorted(trunks.items()):
    for layer, x1, y1, x2, y2 in shapes:
        seen = set()
        for column in range((x1 - spacing) // bin_size, (x2 + spacing) // bin_size + 1):
            for row in range((y1 - spacing) // bin_size, (y2 + spacing) // bin_size + 1):
                for other in signal_bins.get((layer, column, row), []):
                    if other in seen:
                        continue
                    seen.add(other)
                    name, a1, b1, a2, b2 = other
                    gap_x = max(a1 - x2, x1 - a2, 0)
                    gap_y = max(b1 - y2, y1 - b2, 0)
                    if gap_x == 0 and gap_y == 0:
                        touching += 1
                        continue
                    if gap_x ** 2 + gap_y ** 2 >= spacing ** 2:
                        continue
                    run = max(min(y2, b2) - max(y1, b1), min(x2, a2) - max(x1, a1), 0)
                    key = other
                    previous = close[layer].get(key)
                    if previous is None or run > previous[1]:
                        close[layer][key] = (trunk_name, run)

print(f"trunk neighbours: {len(trunks)} trunk nets, {sum(len(shapes) for shapes in trunks.values())} "
      f"trunk shapes on M6 and M7 in {args.db}")
for layer in layers:
    found = close[layer]
    run = sum(item[1] for item in found.values()) / units
    nets = len({item[0] for item in found.values()})
    print(f"{layer}: {len(found)} signal shapes closer than {args.spacing} um to a trunk wire, "
          f"parallel run {run:.1f} um, beside {nets} trunk nets")
    for (name, x1, y1, x2, y2), (trunk_name, _) in sorted(found.items())[:5]:
        print(f"  {name} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f}) beside {trunk_name}")
print(f"signal shapes touching a trunk wire: {touching}")
