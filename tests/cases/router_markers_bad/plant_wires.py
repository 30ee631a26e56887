import argparse
import collections
import os
import sys

import odb
from openroad import Design, Tech

# One real fault of each marker class, drawn in signal nets' own M3 wires
# where three tracks lie empty, a quarter of a checker tile from its seams.
# The middle of a tile is no place for them, because the margins of the
# tiles on either side end there (2.0 um from their seams). Every fault is
# a floating piece of a net's wire, so routing the net again removes it.

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--artifacts", required=True, help="whole-block report of the block")
parser.add_argument("--markers", required=True, help="report to write, the planted markers first")
parser.add_argument("--planted", required=True, help="listing to write: marker index, class, shapes")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
design.evalTclString("set_thread_count 1")
block = design.getBlock()
layer = block.getDataBase().getTech().findLayer("M3")

# M3 SHAPES
# Wires, via enclosures and supply straps, in buckets of 2 um.
BUCKET = 2000
buckets = collections.defaultdict(list)


def keep(x1, y1, x2, y2, owner):
    for column in range(x1 // BUCKET, x2 // BUCKET + 1):
        for row in range(y1 // BUCKET, y2 // BUCKET + 1):
            buckets[(column, row)].append((x1, y1, x2, y2, owner))


for net in block.getNets():
    if net.getWire() is not None:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = item.point.getX(), item.point.getY()
                    for box in via.getBoxes():
                        if box.getTechLayer() == layer:
                            keep(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, net.getName())
                elif shape.getTechLayer() == layer:
                    keep(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), net.getName())
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == layer:
                keep(box.xMin(), box.yMin(), box.xMax(), box.yMax(), None)


def shapes_in(x1, y1, x2, y2):
    found = set()
    for column in range(x1 // BUCKET, x2 // BUCKET + 1):
        for row in range(y1 // BUCKET, y2 // BUCKET + 1):
            for shape in buckets[(column, row)]:
                if shape[0] < x2 and shape[2] > x1 and shape[1] < y2 and shape[3] > y1:
                    found.add(shape)
    return found


# Signal nets only, no trunk and no net on a clock pin.
def plain_signal(name):
    net = block.findNet(name)
    if net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None or not net.getGuides():
        return False
    return all(iterm.getMTerm().getSigType() != "CLOCK" for iterm in net.getITerms())


# PLACES
# Checker tiles are 7 by 7 gcells. A place is a quarter of a tile from its
# seams, at least 5 um from a macro, the die edge and the notch, with the
# tracks x - 36, x and x + 36 empty over 0.62 um and two signal nets nearby.
grid = block.getGCellGrid()
tile = grid.getGridX()[7] - grid.getGridX()[0]
die = block.getDieArea()
corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()
           if die.xMin() < point.getX() < die.xMax() and die.yMin() < point.getY() < die.yMax()]
if len(corners) != 1:
    sys.exit("plant: the die is not an L with one notch")
notch_x, notch_y = corners[0]
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
margin = 5000
track_grid = block.findTrackGrid(layer)
track_origin, _, track_pitch = track_grid.getGridPatternX(0)


def clear_of_macros(x, y):
    if x < margin or y < margin or x > die.xMax() - margin or y > die.yMax() - margin:
        return False
    if x > notch_x - margin and y > notch_y - margin:
        return False
    return not any(box.xMin() - margin <= x <= box.xMax() + margin and box.yMin() - margin <= y <= box.yMax() + margin
                   for box in macros)


def places():
    for seam_x in range(0, die.xMax(), tile):
        for seam_y in range(0, die.yMax(), tile):
            for quarter_x in (seam_x + tile // 4, seam_x + 3 * tile // 4):
                for quarter_y in (seam_y + tile // 4, seam_y + 3 * tile // 4):
                    if not clear_of_macros(quarter_x, quarter_y):
                        continue
                    for step in range(-4, 5):
                        x = track_origin + round((quarter_x - track_origin) / track_pitch + step) * track_pitch
                        y = quarter_y - 250
                        if shapes_in(x - 65, y - 60, x + 65, y + 560):
                            continue
                        nearby = sorted(shapes_in(x - 400, y - 400, x + 400, y + 900),
                                        key=lambda shape: abs(shape[0] - x) + abs(shape[1] - quarter_y))
                        nets = []
                        for shape in nearby:
                            if shape[4] is not None and shape[4] not in nets and plain_signal(shape[4]):
                                nets.append(shape[4])
                        if len(nets) >= 2:
                            yield (seam_x, seam_y), x, y, nets[0], nets[1]
                            break


# FAULTS
# Shapes by net, x and y from the place. A path is 0.018 um wide on the
# track, a patch any rectangle.
def faults(x, y, first, second):
    return {
        "Lef58EolKeepOut": [
            (first, "path", (x - 9, y, x + 9, y + 200)),
            (second, "path", (x - 9, y + 225, x + 9, y + 425))],
        "Lef58SpacingEndOfLine": [
            (first, "path", (x - 9, y, x + 9, y + 200)),
            (second, "path", (x - 9, y + 225, x + 9, y + 425)),
            (second, "path", (x + 27, y, x + 45, y + 425))],
        "Metal Spacing": [
            (first, "path", (x - 9, y, x + 9, y + 300)),
            (second, "patch", (x + 18, y + 100, x + 36, y + 200))],
        "Corner Spacing": [
            (first, "path", (x - 9, y, x + 9, y + 200)),
            (second, "path", (x + 27, y + 205, x + 45, y + 405))],
        "Min Width": [
            (first, "patch", (x - 6, y + 100, x + 6, y + 200))],
    }


def draw(name, kind, box):
    net = block.findNet(name)
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    x1, y1, x2, y2 = box
    middle_x = (x1 + x2) // 2
    middle_y = (y1 + y2) // 2
    if kind == "path":
        encoder.addPoint(middle_x, y1 + 9)
        encoder.addPoint(middle_x, y2 - 9)
    else:
        encoder.addPoint(middle_x, middle_y)
        encoder.addRect(x1 - middle_x, y1 - middle_y, x2 - middle_x, y2 - middle_y)
    encoder.end()


def read_markers(path):
    markers = []
    with open(path) as report:
        lines = [line for line in report if line.strip()]
    for index, line in enumerate(lines):
        if line.strip().startswith("violation type:"):
            markers.append((line.split(":", 1)[1].strip(), lines[index:index + 3]))
    return markers


classes = ["Lef58EolKeepOut", "Lef58SpacingEndOfLine", "Metal Spacing", "Corner Spacing", "Min Width"]
chosen = {}
used_tiles = set()
used_nets = set()
for tile_corner, x, y, first, second in places():
    if tile_corner in used_tiles or first in used_nets or second in used_nets:
        continue
    used_tiles.add(tile_corner)
    used_nets |= {first, second}
    chosen[classes[len(chosen)]] = (x, y, first, second)
    if len(chosen) == len(classes):
        break
if len(chosen) < len(classes):
    sys.exit(f"plant: places for {len(chosen)} of {len(classes)} faults")

drawn = {}
for kind in classes:
    x, y, first, second = chosen[kind]
    drawn[kind] = faults(x, y, first, second)[kind]
    for shape in drawn[kind]:
        draw(*shape)

# CHECKER LINES
# Each fault's markers are those of the router's checker on the fault's
# box grown by 0.1 um.
planted = []
for kind in classes:
    boxes = [shape[2] for shape in drawn[kind]]
    region = (min(box[0] for box in boxes) - 100, min(box[1] for box in boxes) - 100,
              max(box[2] for box in boxes) + 100, max(box[3] for box in boxes) + 100)
    report = f"{args.markers}.{len(planted)}"
    design.evalTclString(f"drt::check_drc_cmd {report} {' '.join(map(str, region))} \"\"")
    found = read_markers(report)
    os.remove(report)
    if kind not in [marker[0] for marker in found]:
        sys.exit(f"plant: no {kind} marker at the {kind} fault, the checker found {[marker[0] for marker in found]}")
    planted.append((kind, found))
odb.write_db(block.getDataBase(), args.out)

with open(args.markers, "w") as out, open(args.planted, "w") as listing:
    index = 0
    for kind, found in planted:
        for marker_kind, lines in found:
            out.writelines(lines)
            shapes = " ".join(f"{net}:{shape}:{','.join(map(str, box))}" for net, shape, box in drawn[kind])
            listing.write(f"{index} planted {kind.replace(' ', '_')} {marker_kind.replace(' ', '_')} {shapes}\n")
            index += 1

    # One artifact of each class, the first in the block's report.
    for kind, lines in read_markers(args.artifacts):
        if kind in classes:
            out.writelines(lines)
            listing.write(f"{index} artifact {kind.replace(' ', '_')} {kind.replace(' ', '_')}\n")
            index += 1
            classes.remove(kind)

for kind, found in planted:
    x, y, first, second = chosen[kind]
    print(f"plant: {kind} at x {x / 1000:.3f} um, y {y / 1000:.3f} um, nets {first} and {second}, "
          f"{len(found)} checker markers {[marker[0] for marker in found]}")
