import argparse
import re
import sys

import odb

# The marker stage on the planted block: every planted marker confirmed and
# every listed artifact not, the nets at them routed again with the trunks
# held, and on the stage's block no planted shape left and no net open.

parser = argparse.ArgumentParser()
parser.add_argument("--planted", required=True, help="listing of the planting script")
parser.add_argument("--stage", required=True, help="the stage's folder")
args = parser.parse_args()

failures = []

# RECHECK BEFORE THE ROUTE
listing = {}
with open(args.planted) as lines:
    for line in lines:
        fields = line.split()
        listing[int(fields[0])] = fields
results = {}
with open(f"{args.stage}/before/recheck.txt") as lines:
    for line in lines:
        fields = line.split()
        results[int(fields[0])] = fields
if sorted(results) != sorted(listing):
    sys.exit(f"marker eco bad case: {len(results)} recheck results for {len(listing)} listed markers")
confirmed_classes = set()
for index, fields in sorted(listing.items()):
    role, fault, marker = fields[1:4]
    status = results[index][1]
    if results[index][2] != marker:
        failures.append(f"marker {index} is {results[index][2]} in the recheck, {marker} in the listing")
    if role == "planted" and status != "confirmed":
        failures.append(f"planted marker {index} ({marker} at the {fault} fault) came back {status}")
    if role == "planted" and status == "confirmed" and marker == fault:
        confirmed_classes.add(fault)
    if role == "artifact" and status != "artifact":
        failures.append(f"the block's artifact {index} ({marker}) came back {status}")
faults = {fields[2] for fields in listing.values() if fields[1] == "planted"}
for fault in sorted(faults - confirmed_classes):
    failures.append(f"no marker of class {fault} confirmed at its fault")

# ROUTE WITH THE TRUNKS HELD
log = ""
for name in ("hold.log", "route.log", "release.log"):
    try:
        with open(f"{args.stage}/{name}") as text:
            log += text.read()
    except FileNotFoundError:
        failures.append(f"no {name}: the stage did not take its route branch")
held = re.search(r"trunk hold: (\d+) trunk nets held", log)
cleared = re.search(r"marker nets: (\d+) markers in \S+, (\d+) signal nets within", log)
routed = re.search(r"marker eco: (\d+) markers left by the route", log)
released = re.search(r"trunk hold: (\d+) trunk wires copied back, (\d+) differ", log)
if not (held and cleared and routed and released):
    failures.append("the hold, clear, route and release lines are not all in the stage's logs")
elif int(released.group(2)) != 0:
    failures.append(f"{released.group(2)} trunk wires differ from their source after the route")

# THE STAGE'S BLOCK
database = odb.dbDatabase.create()
odb.read_db(database, f"{args.stage}/zrr.odb")
block = database.getChip().getBlock()


def wire_boxes(wire):
    boxes = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                boxes.add((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return boxes
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            junction = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(junction + index) for index in range(4))
            boxes.add((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


shapes = set()
for fields in listing.values():
    for shape in fields[4:]:
        name, _, box = shape.rsplit(":", 2)
        shapes.add((name, tuple(int(value) for value in box.split(","))))
for name, box in sorted(shapes):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        failures.append(f"planted net {name} has no wire")
    elif box in wire_boxes(net.getWire()):
        failures.append(f"planted shape {box} is still in {name}")
open_nets = [net.getName() for net in block.getNets()
             if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getWire() is None
             and len(net.getITerms()) + len(net.getBTerms()) >= 2]
if open_nets:
    failures.append(f"{len(open_nets)} nets without wires, e.g. {open_nets[:3]}")

for failure in failures:
    print(f"marker eco bad case: {failure}")
if failures:
    print("marker eco bad case: FAIL")
    sys.exit(1)
print(f"marker eco bad case: PASS ({len(confirmed_classes)} classes confirmed at their faults, "
      f"{sum(1 for fields in listing.values() if fields[1] == 'artifact')} artifacts not, "
      f"{cleared.group(2)} nets routed again around {held.group(1)} held trunks, "
      f"{len(shapes)} planted shapes gone, no net open)")
