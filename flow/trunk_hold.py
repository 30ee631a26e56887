import argparse
import re
import sys

import odb

# The detailed router reads a special net's wiring as fixed shapes and does
# not route the net, so a trunk net is held by making it special and giving
# it its routed wire as special wiring. The router deletes a special net's
# regular wire when it writes its result, so after the route the wire is
# copied back from the database that routed it, opcode by opcode, and
# compared shape by shape with its source.

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["hold", "release", "compare"])
parser.add_argument("--source", required=True, help="database with the trunk wires")
parser.add_argument("--target", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--markers", help="trunk route markers; nets with a marker between nets are not held")
args = parser.parse_args()

source_db = odb.dbDatabase.create()
odb.read_db(source_db, args.source)
target_db = odb.dbDatabase.create()
odb.read_db(target_db, args.target)
source = source_db.getChip().getBlock()
target = target_db.getChip().getBlock()
tech = target_db.getTech()
Decoder = odb.dbWireDecoder


def trunk_nets(block):
    nets = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is not None and rule.getName() == "clock_trunk":
            nets[net.getName()] = net
    if not nets:
        sys.exit("trunk hold: no net carries the clock_trunk rule")
    return nets


# Pins by name with their cell's master, location and orientation, so that
# a wire is held only where every pin it reaches is where it was.
def pins(net):
    items = set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        items.add((f"{inst.getName()}/{iterm.getMTerm().getName()}", inst.getMaster().getName(),
                   tuple(inst.getLocation()), inst.getOrient()))
    return items | {(bterm.getName(),) for bterm in net.getBTerms()}


def wire_shapes(wire):
    items = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                items.append(("via", via.getName(), item.point.getX(), item.point.getY()))
            else:
                items.append(("wire", shape.getTechLayer().getName(),
                              shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(items)


# The wire opcode by opcode, with names for layers, vias and pins, and the
# patch rectangles, which the path iterator leaves out.
def wire_ops(wire):
    ops = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return ops
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            ops.append((opcode, decoder.getLayer().getName(), decoder.getWireType(),
                        decoder.getJunctionValue() if opcode != Decoder.PATH else None))
        elif opcode == Decoder.POINT:
            ops.append((opcode, *decoder.getPoint()[:2]))
        elif opcode == Decoder.POINT_EXT:
            ops.append((opcode, *decoder.getPoint_ext()))
        elif opcode == Decoder.TECH_VIA:
            ops.append((opcode, decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            ops.append((opcode, decoder.getVia().getName()))
        elif opcode == Decoder.RECT:
            ops.append((opcode, *rect_deltas(wire, decoder.getJunctionId())))
        elif opcode == Decoder.RULE:
            ops.append((opcode, decoder.getRule().getLayer().getName()))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            ops.append((opcode, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            ops.append((opcode, decoder.getBTerm().getName()))
        else:
            ops.append((opcode,))


# A patch is stored as its opcode and three operands, the four offsets from
# the last point. The decoder returns them only through references, which
# the Python binding cannot pass, so they are read from the wire's data.
def rect_deltas(wire, junction):
    return tuple(wire.getData(junction + index) for index in range(4))


def copy_wire(source_net, target_net):
    wire = source_net.getWire()
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    copy = odb.dbWire_create(target_net)
    decoder = Decoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(copy)
    junctions = {}
    pending = None
    last_point = None

    def target_rule(rule):
        ndr = target.findNonDefaultRule(rule.getNonDefaultRule().getName())
        return ndr.getLayerRule(tech.findLayer(rule.getLayer().getName()))

    # A path opcode is followed by its rule, if any, so it is written once
    # the next opcode is known.
    def flush(rule=None):
        nonlocal pending
        if pending is None:
            return
        kind, layer, wire_type, junction = pending
        extra = [wire_type] + ([target_rule(rule)] if rule is not None else [])
        if kind == Decoder.PATH:
            encoder.newPath(layer, *extra)
        elif kind == Decoder.JUNCTION:
            encoder.newPath(junctions[junction], *extra)
        elif kind == Decoder.SHORT:
            encoder.newPathShort(junctions[junction], layer, *extra)
        else:
            encoder.newPathVirtualWire(junctions[junction], layer, *extra)
        pending = None

    while True:
        opcode = decoder.next()
        if opcode == Decoder.RULE:
            flush(decoder.getRule())
            continue
        flush()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            junction = decoder.getJunctionValue() if opcode != Decoder.PATH else None
            pending = (opcode, layer, decoder.getWireType(), junction)
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()[:2]
            last_point = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            last_point = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target.findVia(decoder.getVia().getName()))
        elif opcode == Decoder.RECT:
            encoder.addRect(*rect_deltas(wire, decoder.getJunctionId()))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findITerm(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"trunk hold: unknown wire opcode {opcode} on {source_net.getName()}")
    encoder.end()
    return copy


# Patches as wire items, placed from the last point and on the layer of
# the path they belong to.
def patches(wire):
    items = []
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return items
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode == Decoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == Decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == Decoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
        elif opcode == Decoder.VIA:
            layer = decoder.getVia().getTopLayer().getName()
        elif opcode == Decoder.RECT:
            x1, y1, x2, y2 = rect_deltas(wire, decoder.getJunctionId())
            items.append(("wire", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


# The clock_trunk rule asks 0.072 um from every other wire, but the router
# holds a special wire only to the LEF's 0.032 um, so signal wires would sit
# on the next track and add coupling that the tree was not balanced for.
# Every trunk shape on M6 and M7 therefore gets a ring of minimum-width
# blockages 0.032 um away, which keeps signal wires 0.096 um off its edges
# (the track after the next one). A minimum-width blockage asks only the
# LEF's minimum spacing itself, so it costs no further track.
SPACING_TAG = "trunk_spacing_blockage"


def spacing_blockages(block, shapes):
    inner = round(0.032 * block.getDbUnitsPerMicron())
    outer = 2 * inner
    strips = {}
    for layer_name, x1, y1, x2, y2 in shapes:
        if layer_name not in ("M6", "M7"):
            continue
        ring = [("v", x1 - outer, x1 - inner, y1 - outer, y2 + outer),
                ("v", x2 + inner, x2 + outer, y1 - outer, y2 + outer),
                ("h", y1 - outer, y1 - inner, x1 - outer, x2 + outer),
                ("h", y2 + inner, y2 + outer, x1 - outer, x2 + outer)]
        for side, low, high, start, end in ring:
            strips.setdefault((layer_name, side, low, high), []).append((start, end))

    # one blockage per run of touching strips on a track
    count = 0
    for (layer_name, side, low, high), spans in sorted(strips.items()):
        layer = block.getTech().findLayer(layer_name)
        spans.sort()
        runs = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], end)
            else:
                runs.append([start, end])
        for start, end in runs:
            box = (low, start, high, end) if side == "v" else (start, low, end, high)
            obstruction = odb.dbObstruction_create(block, layer, *box)
            odb.dbBoolProperty_create(obstruction, SPACING_TAG, True)
            count += 1
    return count


def remove_spacing_blockages(block):
    tagged = [obstruction for obstruction in block.getObstructions()
              if odb.dbBoolProperty_find(obstruction, SPACING_TAG) is not None]
    for obstruction in tagged:
        odb.dbObstruction_destroy(obstruction)
    return len(tagged)


def marker_nets(path):
    # Nets of markers between two nets, or between a net and the supply.
    # A marker between one trunk net and obstructions only is against the
    # trunk route's own blockages.
    names = set()
    with open(path) as report:
        for line in report:
            if not line.strip().startswith("srcs:"):
                continue
            nets = set(re.findall(r"net:(\S+)", line))
            if len(nets) >= 2 or nets & {"VDD", "VSS"}:
                names |= nets
    return names


source_trunks = trunk_nets(source)
target_trunks = trunk_nets(target)
if set(source_trunks) != set(target_trunks):
    sys.exit("trunk hold: the two databases have different trunk nets")

# HOLD
if args.mode == "hold":
    left = marker_nets(args.markers) if args.markers else set()
    held = 0
    shapes = 0
    released = []
    held_shapes = []
    for name, net in sorted(target_trunks.items()):
        source_net = source_trunks[name]
        if name in left or source_net.getWire() is None or pins(source_net) != pins(net):
            released.append(name)
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        swire = odb.dbSWire_create(net, "ROUTED")
        for item in wire_shapes(source_net.getWire()) + patches(source_net.getWire()):
            if item[0] == "via":
                via = tech.findVia(item[1]) or target.findVia(item[1])
                odb.dbSBox_create(swire, via, item[2], item[3], "COREWIRE")
                for box in via.getBoxes():
                    held_shapes.append((box.getTechLayer().getName(), item[2] + box.xMin(), item[3] + box.yMin(),
                                        item[2] + box.xMax(), item[3] + box.yMax()))
            else:
                _, layer_name, x1, y1, x2, y2 = item
                held_shapes.append((layer_name, x1, y1, x2, y2))
                direction = odb.dbSBox.HORIZONTAL if x2 - x1 >= y2 - y1 else odb.dbSBox.VERTICAL
                odb.dbSBox_create(swire, tech.findLayer(layer_name), x1, y1, x2, y2, "COREWIRE", direction)
            shapes += 1
        net.clearGuides()
        net.setSpecial()
        held += 1
    blockages = spacing_blockages(target, held_shapes)
    print(f"trunk hold: {held} trunk nets held as {shapes} special shapes, "
          f"{len(released)} routed with the signal nets {released[:5]}, "
          f"{blockages} spacing blockages on M6 and M7")
    if held == 0:
        sys.exit("trunk hold: no trunk net held")

# COMPARE
elif args.mode == "compare":
    differ = [name for name, net in sorted(target_trunks.items())
              if net.getWire() is None or wire_ops(net.getWire()) != wire_ops(source_trunks[name].getWire())]
    print(f"trunk hold: {len(target_trunks)} trunk wires compared, {len(differ)} differ from their source {differ[:5]}")
    if differ:
        sys.exit(1)
    sys.exit(0)

# RELEASE
else:
    copied = 0
    differ = []
    for name, net in sorted(target_trunks.items()):
        if not net.isSpecial():
            continue
        source_net = source_trunks[name]
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        copy = copy_wire(source_net, net)
        if wire_ops(copy) != wire_ops(source_net.getWire()):
            differ.append(name)
        for guide in source_net.getGuides():
            via_layer = guide.getViaLayer()
            odb.dbGuide_create(net, tech.findLayer(guide.getLayer().getName()),
                               tech.findLayer(via_layer.getName()) if via_layer is not None else None,
                               guide.getBox(), guide.isCongested())
        copied += 1
    removed = remove_spacing_blockages(target)
    print(f"trunk hold: {copied} trunk wires copied back, {len(differ)} differ from their source {differ[:5]}, "
          f"{removed} spacing blockages removed")
    if differ:
        sys.exit(1)
    special = [net.getName() for net in target.getNets()
               if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]
    if special:
        sys.exit(f"trunk hold: signal nets left special {special[:5]}")

odb.write_db(target_db, args.out)
