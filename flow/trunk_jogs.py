import argparse
import json
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import dfm_rules  # noqa: E402

# The trunk rule of the tree stage: width and spacing on M6 and M7.
TRUNK_RULE = "clock_trunk"
TRUNK_WIDTH = 32
TRUNK_SPACING = 72
TRUNK_LAYERS = ("M6", "M7")
JOG_REACH_UM = 3.0
MARKER_REACH_UM = 2.0


# WIRE ITEMS
# The router writes each wire segment, via and patch as a path of its own,
# joined to the rest by position only. A net's wire is read as that list of
# items and written back the same way.

class Item:
    def __init__(self, kind, layer, points=(), via=None, rect=None, rule=None, ext=None):
        self.kind = kind          # segment, via or patch
        self.layer = layer        # path layer name
        self.points = list(points)
        self.via = via            # via name
        self.rect = rect          # patch offsets from its point
        self.rule = rule          # layer name of the path's rule, if any
        self.ext = list(ext) if ext else [None] * len(self.points)   # extension of each point, or None

    def boxes(self, tech, width=None):
        # Drawn shapes as (layer, box) in database units.
        if self.kind == "via":
            via = tech.findVia(self.via)
            x, y = self.points[0]
            return [(b.getTechLayer().getName(), (x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()))
                    for b in via.getBoxes()]
        if self.kind == "patch":
            x, y = self.points[0]
            return [(self.layer, (x + self.rect[0], y + self.rect[1], x + self.rect[2], y + self.rect[3]))]
        (x1, y1), (x2, y2) = self.points
        half = (width or tech.findLayer(self.layer).getWidth()) // 2
        ext1, ext2 = (half if value is None else value for value in self.ext)
        if y1 == y2:
            return [(self.layer, (min(x1, x2) - (ext1 if x1 <= x2 else ext2), y1 - half,
                                  max(x1, x2) + (ext2 if x1 <= x2 else ext1), y1 + half))]
        return [(self.layer, (x1 - half, min(y1, y2) - (ext1 if y1 <= y2 else ext2),
                              x1 + half, max(y1, y2) + (ext2 if y1 <= y2 else ext1)))]


def rect_deltas(wire, junction):
    return tuple(wire.getData(junction + index) for index in range(4))


def read_items(net):
    D = odb.dbWireDecoder
    wire = net.getWire()
    decoder = D()
    decoder.begin(wire)
    items = []
    current = None
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            break
        if opcode == D.PATH:
            current = Item("segment", decoder.getLayer().getName())
            items.append(current)
        elif opcode in (D.JUNCTION, D.SHORT, D.VWIRE):
            raise ValueError(f"{net.getName()}: wire opcode {opcode} is not written by the router")
        elif opcode == D.RULE:
            current.rule = decoder.getRule().getLayer().getName()
        elif opcode == D.POINT:
            current.points.append(tuple(decoder.getPoint()[:2]))
            current.ext.append(None)
        elif opcode == D.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            current.points.append((x, y))
            current.ext.append(extension)
        elif opcode == D.TECH_VIA:
            current.kind = "via"
            current.via = decoder.getTechVia().getName()
        elif opcode == D.RECT:
            current.kind = "patch"
            current.rect = rect_deltas(wire, decoder.getJunctionId())
        else:
            raise ValueError(f"{net.getName()}: wire opcode {opcode} is not written by the router")
    for item in items:
        expected = {"segment": 2, "via": 1, "patch": 1}[item.kind]
        if len(item.points) != expected:
            raise ValueError(f"{net.getName()}: a {item.kind} path with {len(item.points)} points")
    return items


def write_items(block, net, items):
    tech = block.getTech()
    rule = block.findNonDefaultRule(TRUNK_RULE)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        layer = tech.findLayer(item.layer)
        if item.rule is not None:
            encoder.newPath(layer, "ROUTED", rule.getLayerRule(tech.findLayer(item.rule)))
        else:
            encoder.newPath(layer, "ROUTED")
        for index, (x, y) in enumerate(item.points):
            if item.ext[index] is not None:
                encoder.addPoint(x, y, item.ext[index])
            else:
                encoder.addPoint(x, y)
        if item.kind == "via":
            encoder.addTechVia(tech.findVia(item.via))
        elif item.kind == "patch":
            encoder.addRect(*item.rect)
    encoder.end()


# SHAPES OF THE BLOCK ON M6 AND M7

class Grid:
    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = {}

    def keys(self, box):
        for i in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for j in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                yield i, j

    def add(self, box, entry):
        for key in self.keys(box):
            self.cells.setdefault(key, []).append((box, entry))

    def remove(self, box, name):
        for key in self.keys(box):
            if key in self.cells:
                self.cells[key] = [(other, entry) for other, entry in self.cells[key] if entry.name != name]

    def find(self, box):
        seen = set()
        for key in self.keys(box):
            for other, entry in self.cells.get(key, ()):
                if id(entry) in seen:
                    continue
                if other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]:
                    seen.add(id(entry))
                    yield other, entry


class Owner:
    # What a shape belongs to: kind is trunk, signal, supply, obstruction
    # or macro; name is the net's or the obstruction's.
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name


def block_shapes(block, layers, trunk_names):
    tech = block.getTech()
    grids = {name: Grid(2000) for name in layers}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        x, y = sbox.getViaXY()
                        for box in via.getBoxes():
                            name = box.getTechLayer().getName()
                            if name in grids:
                                grids[name].add((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()),
                                                Owner("supply", net.getName()))
                    elif sbox.getTechLayer().getName() in grids:
                        grids[sbox.getTechLayer().getName()].add(
                            (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), Owner("supply", net.getName()))
            continue
        if net.getWire() is None:
            continue
        kind = "trunk" if net.getName() in trunk_names else "signal"
        owner = Owner(kind, net.getName())
        for item in read_items(net):
            width = TRUNK_WIDTH if kind == "trunk" and item.layer in TRUNK_LAYERS else None
            for name, box in item.boxes(tech, width):
                if name in grids:
                    grids[name].add(box, owner)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        name = box.getTechLayer().getName()
        if name in grids:
            grids[name].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), Owner("obstruction", "blockage"))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        for obstruction in master.getObstructions():
            name = obstruction.getTechLayer().getName()
            if name in grids:
                rect = obstruction.getBox()
                transform.apply(rect)
                grids[name].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                                Owner("macro", inst.getName()))
    return grids


# PLACES
# A place is a connected group of one trunk net's shapes below M6 outside
# pin access, as DFM rule 1 counts them.

def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def find_places(block, trunks):
    tech = block.getTech()
    floor = tech.findLayer(dfm_rules.TRUNK_FLOOR).getRoutingLevel()
    margin = round(dfm_rules.PIN_ACCESS_UM * block.getDbUnitsPerMicron())
    places = []
    for name in sorted(trunks):
        net = trunks[name]
        windows = dfm_rules.pin_boxes(net, margin)
        items = read_items(net)
        low = []
        for index, item in enumerate(items):
            if item.kind == "patch":
                continue
            boxes = item.boxes(tech)
            if tech.findLayer(boxes[0][0]).getRoutingLevel() >= floor and item.kind == "segment":
                continue
            if item.kind == "via" and tech.findVia(item.via).getBottomLayer().getRoutingLevel() >= floor:
                continue
            box = dfm_rules.union_box(boxes)
            outside = not any(dfm_rules.inside(box, window) for window in windows)
            low.append((index, box, outside))
        # Groups of touching low shapes that hold at least one shape outside
        # pin access.
        groups = []
        for entry in low:
            joined = [g for g in groups if any(touching(entry[1], other[1]) for other in g)]
            merged = [entry]
            for group in joined:
                merged += group
                groups.remove(group)
            groups.append(merged)
        for group in groups:
            if not any(outside for _, _, outside in group):
                continue
            places.append({"net": name, "items": sorted(index for index, _, _ in group),
                           "failing": sum(1 for _, _, outside in group if outside),
                           "box": dfm_rules.union_box([(None, box) for _, box, _ in group])})
    places.sort(key=lambda place: (place["net"], place["box"]))
    return places


# M7 TRACKS THAT THE TRUNK RULE LEAVES
def permitted_tracks(reserved, dbu):
    origin = round(reserved["origin_um"] * dbu)
    pitch = round(reserved["pitch_um"] * dbu)
    every = reserved["every"]
    index = (reserved["index"] + every // 2) % every
    return origin + index * pitch, every * pitch


def near_tracks(x, first, step, reach):
    low = first + ((x - reach - first) // step + 1) * step
    return [track for track in range(low, x + reach + 1, step)]


def occupants(grids, layer, box, own):
    found = {}
    for _, owner in grids[layer].find(box):
        if owner.name == own:
            continue
        found.setdefault(owner.kind, set()).add(owner.name)
    return found


def occupant_text(found):
    if not found:
        return "free"
    parts = []
    for kind in ("own", "trunk", "supply", "obstruction", "macro", "signal"):
        if kind in found:
            names = sorted(found[kind])
            if kind == "own":
                parts.append("the net's own shapes within the trunk spacing")
            elif kind in ("trunk", "supply"):
                parts.append(f"{kind} {' '.join(names)}")
            elif kind == "signal":
                parts.append(f"{len(names)} signal net{'s' if len(names) > 1 else ''}")
            else:
                parts.append(kind)
    return ", ".join(parts)


def read_markers(path, dbu):
    markers = []
    kind = None
    sources = ""
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:"):
                sources = line
            else:
                found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)",
                                  line)
                if found:
                    box = tuple(round(float(value) * dbu) for value in found.groups()[:4])
                    nets = sorted(set(re.findall(r"net:(\S+)", sources)))
                    markers.append({"type": kind, "box": box, "layer": found.group(5), "nets": nets,
                                    "against_blockages": "obstruction" in sources and len(nets) == 1})
    return markers


# JOG GEOMETRY

def track_intervals(items, tech, layer, y):
    # The net's wire on one horizontal track of a layer, merged into runs.
    spans = []
    for item in items:
        if item.kind != "segment" or item.layer != layer:
            continue
        (x1, y1), (x2, y2) = item.points
        if y1 == y2 == y:
            spans.append((min(x1, x2), max(x1, x2)))
    spans.sort()
    runs = []
    for start, end in spans:
        if runs and start <= runs[-1][1]:
            runs[-1][1] = max(runs[-1][1], end)
        else:
            runs.append([start, end])
    return runs


def jog_of(place, items, tech):
    # The upper ends of the place: the VIA56 points, where the wire leaves M6.
    ends = []
    for index in place["items"]:
        item = items[index]
        if item.kind == "via" and tech.findVia(item.via).getTopLayer().getName() == "M6":
            ends.append(item.points[0])
    runs = []
    for x, y in ends:
        for start, end in track_intervals(items, tech, "M6", y):
            if start <= x <= end:
                runs.append((y, start, end))
    return ends, runs


def um(value, dbu):
    return f"{value / dbu:.3f}"


def diagnose(args):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    trunks = {net.getName(): net for net in block.getNets()
              if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE}
    if not trunks:
        sys.exit("trunk jogs: no net carries the clock_trunk rule")
    places = find_places(block, trunks)
    grids = block_shapes(block, ("M6", "M7"), set(trunks))
    first, step = permitted_tracks(json.loads(Path(args.reserved).read_text()), dbu)
    markers = read_markers(args.markers, dbu)
    reach = round(JOG_REACH_UM * dbu)
    marker_reach = round(MARKER_REACH_UM * dbu)
    pad = 27

    # The trunk stage kept M2 to M5 open in the pin-access windows of every
    # trunk net's pins, so a window of another net's pin lets a jog through.
    margin = round(dfm_rules.PIN_ACCESS_UM * dbu)
    windows = Grid(2000)
    for trunk_name, trunk in trunks.items():
        for box in dfm_rules.pin_boxes(trunk, margin):
            windows.add(box, Owner("pin", trunk_name))
    lines = []
    records = []
    tied = set()
    for number, place in enumerate(places, 1):
        net = trunks[place["net"]]
        items = read_items(net)
        ends, runs = jog_of(place, items, tech)
        kinds = {}
        for index in place["items"]:
            item = items[index]
            what = item.via if item.kind == "via" else f"{item.layer} wire"
            kinds[what] = kinds.get(what, 0) + 1
        box = place["box"]
        near = [marker for marker in markers
                if touching(marker["box"], (box[0] - marker_reach, box[1] - marker_reach,
                                            box[2] + marker_reach, box[3] + marker_reach))
                and place["net"] in marker["nets"]]
        for marker in near:
            tied.add(id(marker))
        record = {"place": number, "net": place["net"], "box_um": [box[i] / dbu for i in range(4)],
                  "shapes": kinds, "failing": place["failing"],
                  "tracks_um": sorted({y / dbu for _, y in ends}), "jog_x_um": sorted({x / dbu for x, _ in ends}),
                  "runs_um": [[y / dbu, start / dbu, end / dbu] for y, start, end in runs],
                  "markers": [{"type": m["type"], "layer": m["layer"], "against_blockages": m["against_blockages"],
                               "box_um": [m["box"][i] / dbu for i in range(4)]} for m in near],
                  "tracks": []}
        others = sorted({owner.name for _, owner in windows.find(box) if owner.name != place["net"]})
        record["other_pin_windows"] = others
        lines.append(f"place {number}: {place['net']} at ({um(box[0], dbu)} {um(box[1], dbu)}) "
                     f"({um(box[2], dbu)} {um(box[3], dbu)}), {place['failing']} shapes fail rule 1 "
                     f"({', '.join(f'{count} {what}' for what, count in sorted(kinds.items()))})")
        lines.append(f"  in the pin-access window of {' '.join(others)}" if others else
                     "  in no other trunk net's pin-access window")
        ys = sorted({y for _, y in ends})
        xs = sorted({x for x, _ in ends})
        for y, start, end in runs:
            lines.append(f"  M6 run at y {um(y, dbu)}: x {um(start, dbu)} to {um(end, dbu)}")
        if len(ys) < 2:
            lines.append("  one M6 end only: the place steps below M6 and back on the same track")
        if not ends:
            lines.append("  no VIA56 in the place")
            records.append(record)
            continue
        low_x = min(min(start for _, start, _ in runs) if runs else xs[0], xs[0])
        high_x = max(max(end for _, _, end in runs) if runs else xs[-1], xs[-1])
        candidates = near_tracks((low_x + high_x) // 2, first, step, (high_x - low_x) // 2 + reach)
        y_low, y_high = ys[0], ys[-1]
        for track in candidates:
            m7_box = (track - TRUNK_WIDTH // 2 - TRUNK_SPACING, y_low - pad - TRUNK_SPACING,
                      track + TRUNK_WIDTH // 2 + TRUNK_SPACING, y_high + pad + TRUNK_SPACING)
            m7 = occupants(grids, "M7", m7_box, place["net"])
            m6 = {}
            extension = 0
            for y in ys:
                x_on = [x for x, yy in ends if yy == y][0]
                run = [r for r in runs if r[0] == y]
                start, end = (run[0][1], run[0][2]) if run else (x_on, x_on)
                if start <= track <= end:
                    continue
                low, high = (track, start) if track < start else (end, track)
                extension += high - low
                found = occupants(grids, "M6", (low - pad - TRUNK_SPACING, y - TRUNK_WIDTH // 2 - TRUNK_SPACING,
                                                high + pad + TRUNK_SPACING, y + TRUNK_WIDTH // 2 + TRUNK_SPACING),
                                  place["net"])
                for kind, names in found.items():
                    m6.setdefault(kind, set()).update(names)
            distance = min(abs(track - x) for x in xs)
            record["tracks"].append({"x_um": track / dbu, "distance_um": distance / dbu,
                                     "m6_extension_um": extension / dbu,
                                     "m7": {k: sorted(v) for k, v in m7.items()},
                                     "m6": {k: sorted(v) for k, v in m6.items()}})
            lines.append(f"  M7 track x {um(track, dbu)} ({um(distance, dbu)} from the jog, M6 to add "
                         f"{um(extension, dbu)}): M7 {occupant_text(m7)}; M6 {occupant_text(m6)}")
        for marker in near:
            lines.append(f"  trunk-stage marker {marker['type']} on {marker['layer']} at "
                         f"({um(marker['box'][0], dbu)} {um(marker['box'][1], dbu)})"
                         f"{', against its blockages' if marker['against_blockages'] else ''}")
        records.append(record)
    against = sum(1 for marker in markers if marker["against_blockages"])
    head = [f"trunk jogs: {len(places)} places on {len({p['net'] for p in places})} trunk nets, "
            f"{sum(p['failing'] for p in places)} shapes failing rule 1",
            f"trunk-stage markers: {len(markers)} in {args.markers}, {against} against its own blockages, "
            f"{len(tied)} within {MARKER_REACH_UM} um of a place on the same net",
            f"permitted M7 tracks: x = {um(first, dbu)} + k * {um(step, dbu)} um; M7 and M6 windows are the "
            f"new shapes grown by the trunk rule's {TRUNK_SPACING / dbu:.3f} um", ""]
    text = "\n".join(head + lines) + "\n"
    Path(args.report).write_text(text)
    if args.json:
        Path(args.json).write_text(json.dumps(records, indent=1) + "\n")
    print(text, end="")
    if not places:
        print("trunk jogs: no place below M6")



# REPAIR
# Each place loses its shapes below M6. Both M6 runs are then drawn to a
# permitted M7 track, where two VIA67 and an M7 wire change the track. A
# run ends at the last via it carries, so a run that carries nothing more
# is dropped with its via, and the wire then stays on the other M6 track.

def segment(layer, p1, p2):
    return Item("segment", layer, [p1, p2], rule=layer)


def via67(point):
    return Item("via", "M6", [point], via="VIA67", rule="M6")


def run_span(item):
    (x1, y1), (x2, y2) = item.points
    return (min(x1, x2), max(x1, x2)) if y1 == y2 else (min(y1, y2), max(y1, y2))


def on_track(item, layer, axis, position):
    # A segment along the track: horizontal at y = position for M6,
    # vertical at x = position for M7.
    if item.kind != "segment" or item.layer != layer:
        return False
    (x1, y1), (x2, y2) = item.points
    if axis == "y":
        return y1 == y2 == position and x1 != x2
    return x1 == x2 == position and y1 != y2


def via_points(items, tech, layer):
    points = []
    for item in items:
        if item.kind == "via" and layer in {b.getTechLayer().getName() for b in tech.findVia(item.via).getBoxes()}:
            points.append(item.points[0])
    return points


def redraw_track(items, tech, layer, axis, position, start, end):
    # Redraws the runs of the track that touch the span from start to end,
    # from the first via they carry to the last, and returns the new list.
    runs = []
    for index, item in enumerate(items):
        if on_track(item, layer, axis, position):
            runs.append((index, run_span(item)))
    span = [min(start, end), max(start, end)]
    members = set()
    changed = True
    while changed:
        changed = False
        for index, (low, high) in runs:
            if index not in members and low <= span[1] and high >= span[0]:
                members.add(index)
                span = [min(span[0], low), max(span[1], high)]
                changed = True
    vias = [x if axis == "y" else y for x, y in via_points(items, tech, layer)
            if (y if axis == "y" else x) == position]
    stops = [value for value in vias if span[0] <= value <= span[1]]
    kept = [item for index, item in enumerate(items) if index not in members]
    if len(stops) >= 2 and min(stops) < max(stops):
        low, high = min(stops), max(stops)
        if axis == "y":
            kept.append(segment(layer, (low, position), (high, position)))
        else:
            kept.append(segment(layer, (position, low), (position, high)))
    return kept


def has_run(items, layer, axis, position, value):
    for item in items:
        if on_track(item, layer, axis, position):
            low, high = run_span(item)
            if low <= value <= high:
                return True
    return False


def repair_place(items, tech, place, track):
    ends, _ = jog_of(place, items, tech)
    removed = set(place["items"])
    dropped = [items[index] for index in sorted(removed)]
    items = [item for index, item in enumerate(items) if index not in removed]
    ys = sorted({y for _, y in ends})
    for _, y in ends:
        if not any(item.kind == "via" and item.via == "VIA67" and item.points[0] == (track, y) for item in items):
            items.append(via67((track, y)))
    items.append(segment("M7", (track, ys[0]), (track, ys[-1])))
    for x, y in ends:
        items = redraw_track(items, tech, "M6", "y", y, x, track)
    items = redraw_track(items, tech, "M7", "x", track, ys[0], ys[-1])

    # A VIA67 of the new track change that lost its M6 run, and then the M7
    # wire that only joined it, are dropped.
    for _ in range(3):
        dead = [item for item in items if item.kind == "via" and item.via == "VIA67" and item.points[0][0] == track
                and item.points[0][1] in ys and not has_run(items, "M6", "y", item.points[0][1], track)]
        if not dead:
            break
        items = [item for item in items if item not in dead]
        items = redraw_track(items, tech, "M7", "x", track, ys[0], ys[-1])
    items = drop_loose_patches(items, tech, dropped)
    return items


def move_run(items, tech, place, from_y, to_y):
    # The run on from_y moves to to_y, where the other run is. Its vias come
    # along: a VIA67 with its M7 wire drawn on to the new track, a VIA56
    # with the M5 stub below it.
    ends, _ = jog_of(place, items, tech)
    removed = set(place["items"])
    dropped = [items[index] for index in sorted(removed)]
    items = [item for index, item in enumerate(items) if index not in removed]
    x_from = [x for x, y in ends if y == from_y][0]
    x_to = [x for x, y in ends if y == to_y][0]
    runs = [item for item in items if on_track(item, "M6", "y", from_y)]
    span = [x_from, x_from]
    members = []
    changed = True
    while changed:
        changed = False
        for item in runs:
            low, high = run_span(item)
            if item not in members and low <= span[1] and high >= span[0]:
                members.append(item)
                span = [min(span[0], low), max(span[1], high)]
                changed = True
    moved = []
    for item in list(items):
        if item.kind != "via" or item.points[0][1] != from_y or not span[0] <= item.points[0][0] <= span[1]:
            continue
        x = item.points[0][0]
        if item.via == "VIA67":
            upper = "M7"
        elif item.via == "VIA56":
            upper = "M5"
        else:
            return None
        items.remove(item)
        items.append(Item("via", item.layer, [(x, to_y)], via=item.via, rule=item.rule))
        items.append(segment(upper, (x, from_y), (x, to_y)))
        moved.append((upper, x))
    if not moved:
        return None
    items = [item for item in items if item not in members]
    low = min([x for _, x in moved] + [x_to])
    high = max([x for _, x in moved] + [x_to])
    items.append(segment("M6", (low, to_y), (high, to_y)))
    items = redraw_track(items, tech, "M6", "y", to_y, low, high)
    for layer, x in moved:
        items = redraw_track(items, tech, layer, "x", x, min(from_y, to_y), max(from_y, to_y))
    return drop_loose_patches(items, tech, dropped)


def drop_loose_patches(items, tech, dropped):
    # Patches that touch no remaining wire or via of their layer: those of
    # the removed shapes, and those left behind by a moved via or a trimmed
    # run.
    shapes = {}
    for item in items:
        if item.kind != "patch":
            width = TRUNK_WIDTH if item.layer in TRUNK_LAYERS and item.kind == "segment" else None
            for name, box in item.boxes(tech, width):
                shapes.setdefault(name, []).append(box)
    kept = []
    for item in items:
        if item.kind == "patch":
            layer, box = item.boxes(tech)[0]
            if not any(touching(box, other) for other in shapes.get(layer, ())):
                continue
        kept.append(item)
    return kept


def shape_set(items, tech):
    shapes = set()
    for item in items:
        width = TRUNK_WIDTH if item.layer in TRUNK_LAYERS and item.kind == "segment" else None
        for name, box in item.boxes(tech, width):
            shapes.add((name, box))
    return shapes


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def connected(items, tech, net):
    # One piece, reaching every pin of the net. Shapes join where they touch
    # on a layer, and a via joins its layers.
    shapes = []
    for number, item in enumerate(items):
        width = TRUNK_WIDTH if item.layer in TRUNK_LAYERS and item.kind == "segment" else None
        for name, box in item.boxes(tech, width):
            shapes.append((number, name, box))
    parent = list(range(len(items)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_layer = {}
    for number, name, box in shapes:
        by_layer.setdefault(name, []).append((number, box))
    for name, entries in by_layer.items():
        entries.sort(key=lambda entry: entry[1][0])
        for i, (a, box_a) in enumerate(entries):
            for b, box_b in entries[i + 1:]:
                if box_b[0] > box_a[2]:
                    break
                if touching(box_a, box_b):
                    parent[find(a)] = find(b)
    roots = {find(number) for number in range(len(items)) if items[number].kind != "patch"}
    unreached = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pin = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if not any(name in ("M1", "M2") and touching(pin, b) for _, name, b in shapes):
            unreached.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    return len(roots), unreached


def wire_figures(items):
    length = {}
    vias = 0
    for item in items:
        if item.kind == "segment":
            low, high = run_span(item)
            length[item.layer] = length.get(item.layer, 0) + high - low
        elif item.kind == "via":
            vias += 1
    return length, vias


def length_text(length, dbu):
    return " ".join(f"{layer} {length[layer] / dbu:.3f}" for layer in sorted(length) if length[layer])


def repair(args):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    trunks = {net.getName(): net for net in block.getNets()
              if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE}
    if not trunks:
        sys.exit("trunk jogs: no net carries the clock_trunk rule")
    first, step = permitted_tracks(json.loads(Path(args.reserved).read_text()), dbu)
    grids = block_shapes(block, ("M6", "M7"), set(trunks))
    reach = round(JOG_REACH_UM * dbu)
    hard = ("trunk", "supply", "obstruction", "macro")
    clearance = round(args.signal_clearance * dbu)
    lines = []
    ripped = set()
    unrepaired = []
    places = find_places(block, trunks)
    by_net = {}
    for place in places:
        by_net.setdefault(place["net"], []).append(place)
    number = 0
    for name in sorted(by_net):
        net = trunks[name]
        original = read_items(net)
        before_pieces, before_open = connected(original, tech, net)
        items = original
        for place in by_net[name]:
            number += 1
            # The places of one net are found again on the edited wire.
            current_all = find_places_in(block, tech, net, items)
            current = [p for p in current_all if touching(p["box"], place["box"])]
            if not current:
                lines.append(f"place {number}: {name}: no longer below M6 after the net's earlier repair")
                continue
            place_now = current[0]
            ends, _ = jog_of(place_now, items, tech)
            if len({y for _, y in ends}) < 2:
                unrepaired.append(number)
                lines.append(f"place {number}: {name}: not repaired, one M6 end only")
                continue
            xs = sorted({x for x, _ in ends})
            old_shapes = shape_set(items, tech)
            options = []
            ys = sorted({y for _, y in ends})
            trials = [(track, repair_place(items, tech, place_now, track))
                      for track in near_tracks((xs[0] + xs[-1]) // 2, first, step, (xs[-1] - xs[0]) // 2 + reach)]
            trials += [(None, move_run(items, tech, place_now, ys[1 - side], ys[side])) for side in (0, 1)]
            for track, trial in trials:
                if trial is None:
                    continue
                pieces, opened = connected(trial, tech, net)
                if pieces != 1 or opened:
                    continue
                still = find_places_in(block, tech, net, trial)
                if len(still) >= len(current_all) or any(touching(p["box"], place_now["box"]) for p in still):
                    continue
                added = shape_set(trial, tech) - old_shapes
                blockers = {}
                # The trunk rule's spacing holds between the net's own shapes
                # too, where they do not touch.
                own = shape_set(trial, tech)
                for layer, box in added:
                    if layer in TRUNK_LAYERS and any(name_own == layer and not touching(box, other) and
                                                     touching(grow(box, TRUNK_SPACING - 1), other)
                                                     for name_own, other in own):
                        blockers.setdefault("own", set()).add(name)
                signals = set()
                for layer, box in added:
                    if layer not in grids:
                        continue
                    for kind, names in occupants(grids, layer, grow(box, TRUNK_SPACING), name).items():
                        if kind in hard:
                            blockers.setdefault(kind, set()).update(names)
                    signals |= occupants(grids, layer, grow(box, clearance), name).get("signal", set())
                # Wire below M6 counts twice, a via 0.02 um and a signal net
                # that must be routed again 0.5 um.
                before_length, before_vias = wire_figures(items)
                after_length, after_vias = wire_figures(trial)
                change = sum(after_length.values()) - sum(before_length.values())
                low_change = sum(after_length.get(layer, 0) - before_length.get(layer, 0)
                                 for layer in set(after_length) | set(before_length) if layer not in TRUNK_LAYERS)
                cost = (change + low_change) / dbu + 0.02 * (after_vias - before_vias) + 0.5 * len(signals)
                distance = abs(track - (xs[0] + xs[-1]) // 2) if track is not None else 0
                options.append((bool(blockers), cost, distance, track, trial, blockers, signals))
            free = [option for option in options if not option[0]]
            if not free:
                unrepaired.append(number)
                reasons = "; ".join(f"{'x ' + format(option[3] / dbu, '.3f') if option[3] else 'one track'}: "
                                    f"{occupant_text(option[5])}" for option in
                                    sorted(options, key=lambda option: option[2])[:4])
                lines.append(f"place {number}: {name}: not repaired, every permitted M7 track within "
                             f"{JOG_REACH_UM} um is blocked ({reasons})")
                continue
            _, cost, _, track, trial, _, signals = min(free, key=lambda option: option[1:3])
            before_length, before_vias = wire_figures(items)
            after_length, after_vias = wire_figures(trial)
            if track is None:
                what = "kept on one M6 track, the other run moved to it with its vias"
            elif len({y for _, y in ends if has_run(trial, "M6", "y", y, track)}) < 2:
                what = f"kept on one M6 track, joined on the M7 track at x {track / dbu:.3f}"
            else:
                what = f"track change on the M7 track at x {track / dbu:.3f}"
            lines.append(f"place {number}: {name}: {what} "
                         f"(jog at x {' '.join(f'{x / dbu:.3f}' for x in xs)}); wire before {length_text(before_length, dbu)}, "
                         f"{before_vias} vias; after {length_text(after_length, dbu)}, {after_vias} vias; "
                         f"{len(signals)} signal nets in the way")
            ripped |= signals
            items = trial
        if items is not original:
            pieces, opened = connected(items, tech, net)
            if pieces != 1 or opened:
                sys.exit(f"trunk jogs: {name} is left in {pieces} pieces, pins {opened[:3]} unreached")
            before_length, _ = wire_figures(original)
            after_length, _ = wire_figures(items)
            lines.append(f"  {name}: routed length {sum(before_length.values()) / dbu:.3f} to "
                         f"{sum(after_length.values()) / dbu:.3f} um "
                         f"({(sum(after_length.values()) - sum(before_length.values())) / dbu:+.3f}); "
                         f"before the repair {before_pieces} piece{'s' if before_pieces > 1 else ''}"
                         f"{', pins unreached ' + ' '.join(before_open) if before_open else ''}")
            write_items(block, net, items)
            owner = Owner("trunk", name)
            for layer, box in shape_set(original, tech):
                if layer in grids:
                    grids[layer].remove(box, name)
            for layer, box in shape_set(items, tech):
                if layer in grids:
                    grids[layer].add(box, owner)

    # Signal nets in the way lose their wires and keep their guides, so that
    # the router routes them again around the held trunks.
    for signal in sorted(ripped):
        net = block.findNet(signal)
        if not net.getGuides():
            sys.exit(f"trunk jogs: {signal} in the way of a trunk has no guides")
        odb.dbWire_destroy(net.getWire())
    left = find_places(block, trunks)
    head = [f"trunk jogs: {len(places)} places, {len(places) - len(unrepaired)} repaired, {len(left)} left below M6 "
            f"outside pin access; {len(ripped)} signal nets in the way lose their wires",
            f"signal nets count as in the way within {args.signal_clearance:.3f} um of a new trunk shape, other "
            f"shapes block within the trunk rule's {TRUNK_SPACING / dbu:.3f} um", ""]
    text = "\n".join(head + lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    odb.write_db(db, args.out)


def find_places_in(block, tech, net, items):
    # The places of one net on an item list.
    saved = read_items(net)
    write_items(block, net, items)
    found = find_places(block, {net.getName(): net})
    write_items(block, net, saved)
    return found

def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    listing = sub.add_parser("diagnose")
    listing.add_argument("--db", required=True)
    listing.add_argument("--reserved", required=True)
    listing.add_argument("--markers", required=True, help="the trunk stage's marker report")
    listing.add_argument("--report", required=True)
    listing.add_argument("--json")
    fixing = sub.add_parser("repair")
    fixing.add_argument("--db", required=True)
    fixing.add_argument("--reserved", required=True)
    fixing.add_argument("--signal-clearance", type=float, default=0.096,
                        help="um from a new trunk shape within which a signal wire is removed")
    fixing.add_argument("--report", required=True)
    fixing.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "diagnose":
        diagnose(args)
    else:
        repair(args)


if __name__ == "__main__":
    main()
