import argparse
import collections
import json
import re
import sys

import odb

# Every shape on a marker's layer that touches the marker, sorted by kind:
# the net's wire, via or patch, a cell's pin, a cell's obstruction, a
# block obstruction or another net's wire. The router's report names nets
# only, so this tells what the second shape of a one-net marker is.

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--markers", required=True, help="report of drt::check_drc")
parser.add_argument("--json", required=True, help="shapes at each marker")
parser.add_argument("--reach", type=float, default=0.002, help="um around the marker box")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
Decoder = odb.dbWireDecoder

# MARKERS
markers = []
with open(args.markers) as report:
    for line in report:
        line = line.strip()
        if line.startswith("violation type:"):
            markers.append({"type": line.split(":", 1)[1].strip(), "sources": [], "box": None, "layer": None})
        elif line.startswith("srcs:"):
            markers[-1]["sources"] = line[5:].split()
        elif line.startswith("bbox"):
            found = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$", line)
            if found is None:
                sys.exit(f"marker shapes: unparsed line '{line}'")
            markers[-1]["box"] = [round(float(value) * dbu) for value in found.groups()[:4]]
            markers[-1]["layer"] = found.group(5)
        elif line:
            sys.exit(f"marker shapes: unparsed line '{line}'")
if any(marker["box"] is None for marker in markers):
    sys.exit("marker shapes: a marker without a box")

reach = round(args.reach * dbu)


def touches(box, marker):
    x1, y1, x2, y2 = marker["box"]
    return box[0] <= x2 + reach and box[2] >= x1 - reach and box[1] <= y2 + reach and box[3] >= y1 - reach


# Markers by 10 um bins, so that each shape is tried against a few only.
BIN = 10 * dbu
bins = collections.defaultdict(list)
for index, marker in enumerate(markers):
    marker["shapes"] = []
    x1, y1, x2, y2 = marker["box"]
    for bx in range((x1 - reach) // BIN, (x2 + reach) // BIN + 1):
        for by in range((y1 - reach) // BIN, (y2 + reach) // BIN + 1):
            bins[(bx, by)].append(index)


def visit(layer, box, kind, owner):
    found = set()
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            found.update(bins.get((bx, by), ()))
    for index in found:
        marker = markers[index]
        if marker["layer"] == layer and touches(box, marker):
            marker["shapes"].append({"kind": kind, "owner": owner, "box": [value / dbu for value in box]})


# NET WIRES, VIAS AND PATCHES
def wire_items(net):
    decoder = Decoder()
    decoder.begin(net.getWire())
    layer = None
    point = None
    wire_type = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            point = None
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT:
                new_point = tuple(decoder.getPoint()[:2])
                extension = None
            else:
                new_point = tuple(decoder.getPoint_ext()[:2])
                extension = decoder.getPoint_ext()[2]
            if point is not None and new_point != point:
                yield ("segment", layer, point, new_point)
            point = new_point
        elif opcode in (Decoder.TECH_VIA, Decoder.VIA):
            via = decoder.getTechVia() if opcode == Decoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                yield ("via " + via.getName(), box.getTechLayer(),
                       (point[0] + box.xMin(), point[1] + box.yMin(), point[0] + box.xMax(), point[1] + box.yMax()))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == Decoder.RECT:
            junction = decoder.getJunctionId()
            x1, y1, x2, y2 = (net.getWire().getData(junction + index) for index in range(4))
            yield ("patch", layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


marker_nets = {source.split(":", 1)[1].replace("\\", "") for marker in markers for source in marker["sources"]
               if source.startswith("net:")}
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    owner = net.getName().replace("\\", "")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            visit(shape.getTechLayer().getName(), box, "wire", owner)
    for kind, layer, *geometry in wire_items(net):
        if kind == "segment":
            continue
        if layer is None:
            continue
        visit(layer.getName(), geometry[0], kind, owner)

# SUPPLY AND HELD WIRING
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            visit(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()),
                  "special wire", net.getName())

# BLOCK OBSTRUCTIONS
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    visit(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "obstruction", "block")

# CELL PINS AND OBSTRUCTIONS
def placed(transform, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.getX() for corner in corners)
    ys = sorted(corner.getY() for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


wanted = set(bins)
for inst in block.getInsts():
    bounds = inst.getBBox()
    if not any((bx, by) in wanted for bx in range(bounds.xMin() // BIN, bounds.xMax() // BIN + 1)
               for by in range(bounds.yMin() // BIN, bounds.yMax() // BIN + 1)):
        continue
    transform = odb.dbTransform(inst.getOrient(), odb.Point(*inst.getLocation()))
    master = inst.getMaster()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        net_name = net.getName().replace("\\", "") if net is not None else ""
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    visit(box.getTechLayer().getName(), placed(transform, box), "pin",
                          f"{inst.getName()}/{iterm.getMTerm().getName()} {master.getName()} {net_name}")
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            visit(box.getTechLayer().getName(), placed(transform, box), "cell obstruction",
                  f"{inst.getName()} {master.getName()}")

# A shape of a net that the marker does not name is another net's.
for marker in markers:
    marker["box"] = [value / dbu for value in marker["box"]]
    names = {source.split(":", 1)[1].replace("\\", "") for source in marker["sources"] if source.startswith("net:")}
    for shape in marker["shapes"]:
        if shape["kind"] in ("wire", "patch") or shape["kind"].startswith("via"):
            if shape["owner"] not in names:
                shape["kind"] = "other net " + shape["kind"].split()[0]
        elif shape["kind"] == "pin" and shape["owner"].split()[-1] not in names:
            shape["kind"] = "other pin"
with open(args.json, "w") as out:
    json.dump(markers, out, indent=1)
kinds = collections.Counter((marker["type"], marker["layer"],
                             " + ".join(sorted({shape["kind"] for shape in marker["shapes"]})))
                            for marker in markers)
for (kind, layer, shapes), count in sorted(kinds.items()):
    print(f"{count:4d}  {kind:24s} {layer:4s} {shapes}")
print(f"marker shapes: {len(markers)} markers in {args.markers}")
