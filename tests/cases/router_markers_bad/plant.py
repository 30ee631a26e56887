import argparse
import sys

import odb

# A real spacing fault for the marker recheck: an M3 blockage 0.009 um
# beside a signal wire, where the router's checker needs 0.018 um. The
# wire is taken in the middle of a checker tile, far from every tile's
# margin, and the report lists the fault with the block's first artifact.

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--artifacts", required=True, help="whole-block report of the block")
parser.add_argument("--markers", required=True, help="report to write")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
layer = database.getTech().findLayer("M3")

# CHECKER TILES
# Seven gcells a tile, as the checker cuts the die.
grid = block.getGCellGrid()
tile_x = grid.getGridX()[::7]
tile_y = grid.getGridY()[::7]


def tile_middle(value, seams):
    for low, high in zip(seams, seams[1:]):
        if low <= value < high:
            return abs(value - (low + high) / 2) < 0.25 * dbu
    return False


# SIGNAL WIRE
chosen = None
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while chosen is None and paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia() or shape.getTechLayer().getName() != "M3" or shape.getDY() < round(0.4 * dbu):
                continue
            middle_y = (shape.yMin() + shape.yMax()) // 2
            if tile_middle(shape.xMax(), tile_x) and tile_middle(middle_y, tile_y):
                chosen = (net, shape.xMin(), shape.xMax(), middle_y)
                break
    if chosen is not None:
        break
if chosen is None:
    sys.exit("plant: no M3 signal wire in the middle of a checker tile")

net, x1, x2, middle_y = chosen
gap = round(0.009 * dbu)
width = round(0.018 * dbu)
half = round(0.05 * dbu)
odb.dbObstruction_create(block, layer, x2 + gap, middle_y - half, x2 + gap + width, middle_y + half)
odb.write_db(database, args.out)


def um(value):
    return f"{value / dbu:.4f}"


with open(args.markers, "w") as report:
    report.write("violation type: Metal Spacing\n")
    report.write(f"\tsrcs: net:{net.getName()} obstruction: \n")
    report.write(f"\tbbox = ({um(x2)}, {um(middle_y - half)}) - ({um(x2 + gap)}, {um(middle_y + half)}) on Layer M3\n")
    with open(args.artifacts) as artifacts:
        lines = [line for line in artifacts]
    for index, line in enumerate(lines):
        if line.strip().startswith("violation type:"):
            report.writelines(lines[index:index + 3])
            break
print(f"plant: M3 blockage {um(gap)} um east of {net.getName()} at x {um(x2)}, y {um(middle_y)}")
