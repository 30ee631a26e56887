import argparse
import re
import sys

import odb

# Signal nets with a wire or via near a marker of the last route lose their
# wires, keeping their guides, so that the router routes them again around
# the marker. Special nets (the supply and the held trunks) keep theirs.

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--markers", required=True, help="detailed-route marker report")
parser.add_argument("--reach", type=float, default=2.0, help="um around each marker")
parser.add_argument("--notch-strip", type=float, default=0.0,
                    help="um inside the notch's west edge in which nets lose their wires too")
parser.add_argument("--pins", help="file of instance pins whose nets lose their wires too, one a line")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

boxes = []
grow = round(args.reach * dbu)
with open(args.markers) as report:
    for line in report:
        found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if found:
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in found.groups())
            boxes.append((x1 - grow, y1 - grow, x2 + grow, y2 + grow))
markers = len(boxes)

if markers and args.notch_strip > 0:
    die = block.getDieArea()
    corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()
               if die.xMin() < point.getX() < die.xMax() and die.yMin() < point.getY() < die.yMax()]
    if len(corners) != 1:
        sys.exit("marker nets: the die is not an L with one notch")
    notch_x, notch_y = corners[0]
    boxes.append((notch_x - round(args.notch_strip * dbu), notch_y, notch_x, die.yMax()))


# The path iterator leaves out patches, so a marker on a patch alone would
# keep its net. Patches are read from the opcodes instead, each as four
# offsets from the last point, which the binding gives only as wire data.
def wire_boxes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return shapes
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            junction = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(junction + index) for index in range(4))
            shapes.append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


def near_any(wire):
    for x_min, y_min, x_max, y_max in wire_boxes(wire):
        for x1, y1, x2, y2 in boxes:
            if x_min <= x2 and x_max >= x1 and y_min <= y2 and y_max >= y1:
                return True
    return False


# A routed net that the router takes up again can stop it with DRT-1231, a
# pin without an access point, although nothing near the pin changed. Such
# a net is routed again from its guides, which the router then accepts.
pin_nets = set()
if args.pins:
    with open(args.pins) as listing:
        for line in listing:
            name = line.strip()
            if not name:
                continue
            inst_name, _, pin_name = name.rpartition("/")
            inst = block.findInst(inst_name)
            iterm = inst.findITerm(pin_name) if inst is not None else None
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"marker nets: no net on pin {name}")
            pin_nets.add(iterm.getNet().getName())

cleared = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    if net.getName() not in pin_nets and not near_any(net.getWire()):
        continue
    if not net.getGuides():
        sys.exit(f"marker nets: {net.getName()} beside a marker has no guides")
    odb.dbWire_destroy(net.getWire())
    cleared.append(net.getName())
print(f"marker nets: {markers} markers in {args.markers}, {len(cleared)} signal nets within {args.reach} um "
      f"of one{' or the notch strip' if args.notch_strip > 0 and markers else ''}"
      f"{f' or on {len(pin_nets)} listed pin nets' if pin_nets else ''} lost their wires {cleared[:3]}")
odb.write_db(db, args.out)
