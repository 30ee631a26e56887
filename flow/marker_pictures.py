#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import textwrap
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CLASSES = [
    ("Lef58EolKeepOut", "eol_keepout"),
    ("Lef58SpacingEndOfLine", "eol_spacing"),
    ("Corner Spacing", "corner_spacing"),
    ("Metal Spacing", "metal_spacing"),
    ("Min Width", "min_width"),
]
RULE_OF_CLASS = {
    "Lef58EolKeepOut": "keepout",
    "Lef58SpacingEndOfLine": "eol",
    "Corner Spacing": "corner",
    "Metal Spacing": "spacing",
    "Min Width": "width",
}
METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0)}
CUTS = {"M1": ((18, 0), (21, 0)), "M2": ((21, 0), (25, 0)), "M3": ((25, 0), (35, 0)),
        "M4": ((35, 0), (45, 0)), "M5": ((45, 0), (55, 0))}
VERTICAL = ("M1", "M3", "M5")
WINDOW_UM = 0.5
LOAD_UM = 1.0       # metal read beyond the window, so no polygon near the marker is cut short
REACH_UM = 0.06     # rule measures cover the marker box grown by this much
SEARCH_UM = 0.1
LINE_PX = 14
CHAR_PX = 8.0

STYLE = [
    ("other metal", 0xdadcde, 0xb3b6b7, 1),
    ("net metal", 0xc6e2f7, 0x7fb3d5, 1),
    ("cut above", 0xd7bde2, 0xa569bd, 1),
    ("cut below", 0xf5cba7, 0xdc7633, 1),
    ("other shape", None, 0x4d5656, 1),
    ("pin", None, 0x117a65, 2),
    ("patch", None, 0x1e8449, 2),
    ("via above", None, 0x8e44ad, 2),
    ("via below", None, 0xe67e22, 2),
    ("wire", None, 0x1a4f9c, 2),
    ("seam", 0x000000, 0x000000, 1),
    ("margin", 0xd000d0, 0xd000d0, 1),
    ("marker", 0xe00000, 0xe00000, 1),
    ("text", None, 0x000000, 1),
]
LEGEND = [
    ("net metal", "net (GDS)"), ("other metal", "other (GDS)"), ("wire", "wire"), ("via below", "via below"),
    ("via above", "via above"), ("patch", "patch"), ("cut below", "cut below"), ("cut above", "cut above"),
    ("marker", "marker"), ("margin", "margin edge"), ("seam", "tile seam"),
]


def fail(message):
    raise SystemExit(f"marker pictures: {message}")


def net_names(marker):
    return [source.split(":", 1)[1].replace("\\", "") for source in marker["sources"] if source.startswith("net:")]


# INPUTS

def read_markers(path):
    try:
        markers = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(markers, list) or not markers:
        fail(f"{path} holds no marker list")
    for index, marker in enumerate(markers):
        if not all(key in marker for key in ("type", "layer", "box", "sources", "shapes")) or len(marker["box"]) != 4:
            fail(f"marker {index} in {path} lacks type, layer, box, sources or shapes")
    return markers


def read_recheck(paths, markers):
    status = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 8 or not fields[0].isdigit() or fields[1] not in ("artifact", "confirmed"):
                fail(f"unparsed recheck line in {path}: '{line}'")
            index = int(fields[0])
            if index >= len(markers) or index in status:
                fail(f"recheck index {index} in {path} is out of range or repeated")
            marker = markers[index]
            box = [float(value) for value in fields[4:8]]
            if (fields[2].replace("_", " ") != marker["type"] or fields[3] != marker["layer"]
                    or max(abs(a - b) for a, b in zip(box, marker["box"])) > 0.0005):
                fail(f"recheck line '{line}' does not match marker {index} of the shape file")
            status[index] = fields[1]
    if len(status) != len(markers):
        fail(f"recheck covers {len(status)} of {len(markers)} markers")
    return status


def read_rules(lef, layer):
    found = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", Path(lef).read_text(), re.S | re.M)
    if found is None:
        fail(f"no LAYER {layer} in {lef}")
    body = re.sub(r"#[^\n]*", "", found.group(1))
    properties = {name: " ".join(value.split()) for name, value in re.findall(r'PROPERTY\s+(LEF58_\w+)\s*"([^"]*)"', body)}
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    eol = re.search(r"SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)\s+WITHIN\s+([\d.]+)(?:\s+ENDTOEND\s+([\d.]+))?"
                    r"(?:\s+PARALLELEDGE\s+([\d.]+)\s+WITHIN\s+([\d.]+))?", properties.get("LEF58_SPACING", ""))
    keepout = re.search(r"EOLKEEPOUT\s+([\d.]+)\s+EXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)(\s+CORNERONLY)?",
                        properties.get("LEF58_EOLKEEPOUT", ""))
    corner = re.search(r"CORNERSPACING\s+CONVEXCORNER(?:\s+CORNERONLY\s+([\d.]+))?\s+WIDTH\s+([\d.]+)\s+SPACING\s+([\d.]+)",
                       properties.get("LEF58_CORNERSPACING", ""))
    if None in (width, spacing, eol, keepout, corner):
        fail(f"{lef}: WIDTH, SPACING, LEF58_SPACING ENDOFLINE, LEF58_EOLKEEPOUT or LEF58_CORNERSPACING of {layer} unparsed")
    grid = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", Path(lef).read_text(), re.M)
    if grid is None:
        fail(f"no MANUFACTURINGGRID in {lef}")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+((?:\s+WIDTH\s+[\d.]+\s+[\d.]+)+)\s*;", body)
    rows = [(float(a), float(b)) for a, b in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))] if table else []
    number = lambda value: float(value) if value else None
    return {
        "width": (float(width.group(1)), f"WIDTH {width.group(1)}"),
        "spacing": (float(spacing.group(1)), f"SPACING {spacing.group(1)}"
                    + (" ; SPACINGTABLE PARALLELRUNLENGTH 0.0 " + " ".join(f"WIDTH {a:g} {b:g}" for a, b in rows)
                       if rows else "")),
        "wide": rows,
        "grid": float(grid.group(1)),
        "eol": ([number(value) for value in eol.groups()], "LEF58_SPACING " + properties["LEF58_SPACING"]),
        "keepout": ([number(value) for value in keepout.groups()[:4]] + [bool(keepout.group(5))],
                    "LEF58_EOLKEEPOUT " + properties["LEF58_EOLKEEPOUT"]),
        "corner": ([number(value) for value in corner.groups()], "LEF58_CORNERSPACING " + properties["LEF58_CORNERSPACING"]),
    }


def read_gds(path, layers):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(sorted(layers)):
        layer_map.map(db.LayerInfo(layer, datatype), number)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    for layer, datatype in layers:
        if layout.find_layer(layer, datatype) is None:
            fail(f"{path} has no layer {layer}/{datatype}")
    return layout


# PICKING

def pick(markers, count):
    # Report order within each class. A marker on a layer that the class has
    # not shown yet comes first, then one of a net not shown yet, preferring
    # nets that no earlier class has shown.
    picks, shown = [], set()
    for marker_type, stem in CLASSES:
        candidates = [index for index, marker in enumerate(markers) if marker["type"] == marker_type]
        if len(candidates) < count:
            fail(f"{marker_type} has {len(candidates)} markers, {count} asked")
        chosen, layers, nets = [], set(), set()
        for new_layer, used in ((True, shown), (True, nets), (False, shown), (False, nets), (False, None)):
            for index in candidates:
                marker = markers[index]
                if len(chosen) == count or index in chosen:
                    continue
                if new_layer and marker["layer"] in layers:
                    continue
                if used is not None and (used | nets) & set(net_names(marker)):
                    continue
                chosen.append(index)
                layers.add(marker["layer"])
                nets.update(net_names(marker))
        shown |= nets
        picks += [(f"{stem}_{number + 1}", index) for number, index in enumerate(sorted(chosen))]
    return picks


# GEOMETRY

def sign(value):
    return (value > 0) - (value < 0)


def outline(polygon):
    # Hull points with convexity and outward diagonal of each corner, and
    # the outward normal of each edge (edge i runs from point i to i + 1).
    points = list(polygon.each_point_hull())
    count = len(points)
    area = sum(p.x * q.y - q.x * p.y for p, q in zip(points, points[1:] + points[:1]))
    sense = sign(area)
    corners, normals = [], []
    for i in range(count):
        before, point, after = points[i - 1], points[i], points[(i + 1) % count]
        come = (sign(point.x - before.x), sign(point.y - before.y))
        go = (sign(after.x - point.x), sign(after.y - point.y))
        convex = (come[0] * go[1] - come[1] * go[0]) * sense > 0
        corners.append((point, convex, (come[0] - go[0], come[1] - go[1])))
        normals.append((go[1], -go[0]) if sense > 0 else (-go[1], go[0]))
    return points, corners, normals


def eol_edges(polygon, eol_width):
    points, corners, normals = outline(polygon)
    count = len(points)
    for i in range(count):
        a, b = points[i], points[(i + 1) % count]
        length = abs(a.x - b.x) + abs(a.y - b.y)
        if length < eol_width and corners[i][1] and corners[(i + 1) % count][1]:
            yield a, b, normals[i]


def zone(a, b, normal, forward, side, backward):
    if normal[0] == 0:
        low, high = (a.y - backward, a.y + forward) if normal[1] > 0 else (a.y - forward, a.y + backward)
        return db.Box(min(a.x, b.x) - side, low, max(a.x, b.x) + side, high)
    low, high = (a.x - backward, a.x + forward) if normal[0] > 0 else (a.x - forward, a.x + backward)
    return db.Box(low, min(a.y, b.y) - side, high, max(a.y, b.y) + side)


def segment_box(a, b):
    return db.Box(min(a.x, b.x), min(a.y, b.y), max(a.x, b.x), max(a.y, b.y))


def zone_um(a, b, normal, forward, side, backward, dbu):
    box = zone(a, b, normal, 0, 0, 0).to_dtype(dbu)
    if normal[0] == 0:
        low, high = (box.bottom - backward, box.top + forward) if normal[1] > 0 else (box.bottom - forward, box.top + backward)
        return db.DBox(box.left - side, low, box.right + side, high)
    low, high = (box.left - backward, box.right + forward) if normal[0] > 0 else (box.left - forward, box.right + backward)
    return db.DBox(low, box.bottom - side, high, box.top + side)


def overlaps(box, other):
    return box.left < other.right and other.left < box.right and box.bottom < other.top and other.bottom < box.top


def near(shape_box, area):
    return shape_box.touches(area)


# RULE MEASURES

class Rules:
    def __init__(self, rules, polygons, region, area, dbu):
        self.rules = rules
        self.polygons = polygons
        self.region = region
        self.area = area
        self.dbu = dbu
        self.units = lambda value: round(value / dbu)
        self.marker_polygons = [i for i, polygon in enumerate(polygons) if polygon.bbox().touches(area)]

    def result(self, key, value, required, met, detail):
        return {"rule": key, "text": self.rules[key][1], "value": value, "required": required, "met": met,
                "detail": detail}

    def width(self):
        required = self.rules["width"][0]
        pairs = self.region.width_check(self.units(SEARCH_UM), False, db.Metrics.Projection)
        values = [pair.distance() for pair in pairs.each() if near(pair.bbox(), self.area)]
        value = min(values) * self.dbu if values else None
        met = value is None or value >= required - 1e-9
        return self.result("width", value, required, met,
                           f"narrowest merged metal near the marker {value:.4f} um" if value is not None
                           else f"no merged metal narrower than {SEARCH_UM} um near the marker")

    def spacing(self):
        required = self.rules["spacing"][0]
        pairs = self.region.space_check(self.units(SEARCH_UM), False, db.Metrics.Euclidian)
        values = [pair.distance() for pair in pairs.each() if near(pair.bbox(), self.area)]
        value = min(values) * self.dbu if values else None
        met = value is None or value >= required - 1e-9
        detail = (f"closest merged metal near the marker {value:.4f} um apart" if value is not None
                  else f"no two metal edges closer than {SEARCH_UM} um near the marker")
        for wide_width, wide_spacing in self.rules["wide"]:
            if wide_width <= 0:
                continue
            # An opening by just under half the width keeps the parts at least that wide.
            half = math.ceil(self.units(wide_width) / 2) - 1
            wide = self.region.sized(-half).sized(half) & self.region
            wide_near = [polygon for polygon in wide.each() if polygon.bbox().touches(self.area)]
            if not wide_near:
                detail += f", no metal {wide_width:g} um or wider"
                continue
            wide_region = db.Region(wide_near)
            others = self.region.not_interacting(wide_region)
            pairs = wide_region.separation_check(others, self.units(wide_spacing), False, db.Metrics.Euclidian)
            close = [pair.distance() * self.dbu for pair in pairs.each()]
            detail += f", {len(wide_near)} wide parts, closest other metal " + (
                f"{min(close):.4f} um (needs {wide_spacing:g})" if close else f"beyond {wide_spacing:g} um")
            met = met and not close
        return self.result("spacing", value, required, met, detail)

    def eol(self):
        (spacing, eol_width, within, end_to_end, parallel_space, parallel_within), _ = self.rules["eol"]
        end_to_end = end_to_end or spacing
        reach = self.units(max(spacing, end_to_end))
        found, worst, edges = [], None, 0
        for i in self.marker_polygons:
            for a, b, normal in eol_edges(self.polygons[i], self.units(eol_width)):
                if not segment_box(a, b).touches(self.area):
                    continue
                edges += 1
                ahead = zone(a, b, normal, reach, self.units(within), 0)
                for j, other in enumerate(self.polygons):
                    if j == i or not overlaps(other.bbox(), ahead):
                        continue
                    piece = (db.Region(other) & db.Region(ahead)).bbox()
                    if piece.empty():
                        continue
                    if normal[0] == 0:
                        lateral = max(0, piece.left - max(a.x, b.x), min(a.x, b.x) - piece.right)
                        forward = piece.bottom - a.y if normal[1] > 0 else a.y - piece.top
                    else:
                        lateral = max(0, piece.bottom - max(a.y, b.y), min(a.y, b.y) - piece.top)
                        forward = piece.left - a.x if normal[0] > 0 else a.x - piece.right
                    distance = math.hypot(lateral, max(forward, 0)) * self.dbu
                    facing = any(normal2 == (-normal[0], -normal[1]) and overlaps(segment_box(c, d).enlarged(1, 1), ahead)
                                 for c, d, normal2 in eol_edges(other, self.units(eol_width)))
                    required = end_to_end if facing else spacing
                    parallel = True
                    if parallel_space:
                        parallel = self.has_parallel(i, a, b, normal, parallel_space, parallel_within, within)
                    if worst is None or distance - required < worst[0] - worst[1]:
                        worst = (distance, required)
                    if distance < required - 1e-9 and parallel:
                        found.append(f"EOL edge {self.point(a)}-{self.point(b)} has metal {distance:.4f} um ahead "
                                     f"(needs {required:g})")
        if edges == 0:
            return self.result("eol", None, spacing, True, "no end-of-line edge of merged metal near the marker")
        detail = (f"{edges} EOL edges near the marker, closest metal ahead {worst[0]:.4f} um (needs {worst[1]:g})"
                  if worst else f"{edges} EOL edges near the marker, no metal ahead within the rule's reach")
        if parallel_space:
            detail += ", PARALLELEDGE condition evaluated"
        return self.result("eol", worst[0] if worst else None, worst[1] if worst else spacing, not found,
                           "; ".join(found) if found else detail)

    def has_parallel(self, i, a, b, normal, space, within_back, within_ahead):
        for end in (a, b):
            if normal[0] == 0:
                outward = -1 if end.x == min(a.x, b.x) else 1
                low, high = sorted((end.x, end.x + outward * self.units(space)))
                along = sorted((end.y - normal[1] * self.units(within_back), end.y + normal[1] * self.units(within_ahead)))
                box = db.Box(low, along[0], high, along[1])
            else:
                outward = -1 if end.y == min(a.y, b.y) else 1
                low, high = sorted((end.y, end.y + outward * self.units(space)))
                along = sorted((end.x - normal[0] * self.units(within_back), end.x + normal[0] * self.units(within_ahead)))
                box = db.Box(along[0], low, along[1], high)
            if any(j != i and overlaps(other.bbox(), box) and not (db.Region(other) & db.Region(box)).is_empty()
                   for j, other in enumerate(self.polygons)):
                return True
        return False

    def keepout(self):
        (eol_width, backward, side, forward, corner_only), _ = self.rules["keepout"]
        hits, edges = self.keepout_hits(eol_width, backward, side, forward, corner_only)
        if edges == 0:
            return self.result("keepout", 0, 0, True, "no end-of-line edge of merged metal near the marker")
        if not hits:
            return self.result("keepout", 0, 0, True, f"{edges} EOL edges near the marker, no "
                               f"{'corner of ' if corner_only else ''}other metal in their zones")
        detail = "; ".join(f"{what} {depth:.5f} um inside the zone of EOL edge {edge}" for what, depth, edge in hits)

        # Extensions finer than the manufacturing grid are tried again on the grid.
        grid = self.rules["grid"]
        snapped = [round(value / grid) * grid for value in (backward, side, forward)]
        if snapped != [backward, side, forward]:
            again, _ = self.keepout_hits(eol_width, *snapped, corner_only)
            detail += (f"; with the extensions on the {grid:g} um grid ({' '.join(f'{value:.3f}' for value in snapped)})"
                       f" {len(again)} remain")
        return self.result("keepout", len(hits), 0, False, detail)

    def keepout_hits(self, eol_width, backward, side, forward, corner_only):
        hits, edges = [], 0
        for i in self.marker_polygons:
            for a, b, normal in eol_edges(self.polygons[i], self.units(eol_width)):
                if not segment_box(a, b).touches(self.area):
                    continue
                edges += 1
                keep = zone_um(a, b, normal, forward, side, backward, self.dbu)
                edge = f"{self.point(a)}-{self.point(b)}"
                for j, other in enumerate(self.polygons):
                    if j == i or not overlaps(other.bbox().to_dtype(self.dbu), keep):
                        continue
                    if corner_only:
                        for point in other.each_point_hull():
                            x, y = point.x * self.dbu, point.y * self.dbu
                            if keep.left < x < keep.right and keep.bottom < y < keep.top:
                                depth = min(x - keep.left, keep.right - x, y - keep.bottom, keep.top - y)
                                hits.append((f"corner {self.point(point)}", depth, edge))
                    elif not (db.Region(other) & db.Region(keep.to_itype(self.dbu))).is_empty():
                        hits.append(("other metal", 0.0, edge))
        return hits, edges

    def corner(self):
        (_, _, spacing), _ = self.rules["corner"]
        reach = self.units(2 * spacing)
        corners = [(i, corner) for i, polygon in enumerate(self.polygons) for corner in outline(polygon)[1] if corner[1]]
        best, found = None, []
        for i, (point, _, outward) in corners:
            if not self.area.contains(point) or i not in self.marker_polygons:
                continue
            for j, (other, _, other_outward) in corners:
                if other_outward != (-outward[0], -outward[1]):
                    continue
                dx, dy = (other.x - point.x) * outward[0], (other.y - point.y) * outward[1]
                if 0 < dx <= reach and 0 < dy <= reach:
                    value = max(dx, dy) * self.dbu
                    if best is None or value < best:
                        best = value
                    if value < spacing - 1e-9:
                        found.append(f"corners {self.point(point)} and {self.point(other)} {value:.4f} um apart")
        detail = "; ".join(found) if found else (
            f"closest diagonal pair of convex corners {best:.4f} um (larger of dx, dy)" if best is not None
            else f"no diagonal pair of convex corners within {2 * spacing:g} um of the marker")
        return self.result("corner", best, spacing, not found, detail)

    def point(self, point):
        return f"({point.x * self.dbu:.4f}, {point.y * self.dbu:.4f})"

    def all(self):
        return {"width": self.width(), "spacing": self.spacing(), "eol": self.eol(), "keepout": self.keepout(),
                "corner": self.corner()}


# MARGIN EDGE

def margin_edge(marker, dbu, pitch_um, margin_um):
    axis = 0 if marker["layer"] in VERTICAL else 1
    centre = (marker["box"][axis] + marker["box"][axis + 2]) / 2
    pitch, margin = round(pitch_um / dbu), round(margin_um / dbu)
    position = round(centre / dbu)
    seam = round(position / pitch) * pitch
    candidates = [(seam + offset * pitch + side * margin, seam + offset * pitch)
                  for offset in (-1, 0, 1) for side in (-1, 1)]
    edge, seam = min(candidates, key=lambda candidate: abs(candidate[0] - position))
    return axis, edge, seam


def side_of(low, high, edge, seam):
    # Inside means on the seam side of the edge, which the neighbour tile's
    # checker loads; outside is beyond its extended box.
    toward = 1 if seam > edge else -1
    inside = max(0, (high - edge) if toward > 0 else (edge - low))
    outside = max(0, (edge - low) if toward > 0 else (high - edge))
    if inside and outside:
        return f"crosses, {outside:.4f} outside and {inside:.4f} inside"
    if outside:
        gap = (edge - high) if toward > 0 else (low - edge)
        return f"outside, {gap:.4f} from the edge"
    gap = (low - edge) if toward > 0 else (edge - high)
    return f"inside, {gap:.4f} from the edge"


# PICTURE

def shape_kind(shape, layer):
    kind = shape["kind"]
    if kind.startswith("via "):
        levels = re.search(r"VIA(\d)(\d)", kind)
        return "via above" if levels and int(levels.group(1)) == int(layer[1:]) else "via below"
    return kind if kind in ("wire", "patch", "pin") else "other shape"


def render(picture, layers, png, view_box, width, height):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name, fill, frame, line_width in STYLE:
        props = lay.LayerPropertiesNode()
        info = picture.get_info(layers[name])
        props.source = f"{info.layer}/{info.datatype}"
        props.frame_color = frame
        props.width = line_width
        if fill is None:
            props.dither_pattern = 1
        else:
            props.fill_color = fill
            props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(view_box.to_dtype(picture.dbu))
    view.save_image(str(png), width, height)


def close_up(case, layout, png, width):
    dbu = layout.dbu
    window = case["window"]
    pixel = window.width() / width
    chars = int((width - 12) / CHAR_PX)
    lines = []
    for line in case["lines"]:
        lines += textwrap.wrap(line, chars, subsequent_indent="    ") or [""]
    legend_rows = (len(LEGEND) + 3) // 4
    below = round((legend_rows * 18 + 8 + len(lines) * LINE_PX + 10) * pixel)
    view_box = db.Box(window.left, window.bottom - below, window.right, window.top)

    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell(png.stem)
    layers = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(STYLE)}
    clip = db.Region(window)
    top.shapes(layers["other metal"]).insert(case["other"] & clip)
    top.shapes(layers["net metal"]).insert(case["net"] & clip)
    top.shapes(layers["cut below"]).insert(case["cuts"][0] & clip)
    top.shapes(layers["cut above"]).insert(case["cuts"][1] & clip)
    for kind, box in case["shapes"]:
        if box.touches(window):
            top.shapes(layers[kind]).insert(box & window)

    # Markers are a few nanometres across, so the box is drawn at least five pixels wide.
    box = case["marker"]
    grow_x = max(0, round((5 * pixel - box.width()) / 2))
    grow_y = max(0, round((5 * pixel - box.height()) / 2))
    top.shapes(layers["marker"]).insert(box.enlarged(grow_x, grow_y))
    thickness = max(1, round(pixel))
    for name, position in (("margin", case["edge"]), ("seam", case["seam"])):
        if case["axis"] == 0 and window.left <= position <= window.right:
            top.shapes(layers[name]).insert(db.Box(position - thickness // 2, window.bottom, position + (thickness + 1) // 2,
                                                   window.top))
        elif case["axis"] == 1 and window.bottom <= position <= window.top:
            top.shapes(layers[name]).insert(db.Box(window.left, position - thickness // 2, window.right,
                                                   position + (thickness + 1) // 2))
    top.shapes(layers["text"]).insert(window)

    # Legend and text below the window
    step = round(18 * pixel)
    column = window.width() // 4
    for number, (name, label) in enumerate(LEGEND):
        x = window.left + (number % 4) * column + round(4 * pixel)
        y = window.bottom - round(6 * pixel) - (number // 4) * step - step // 2
        top.shapes(layers[name]).insert(db.Box(x, y - round(5 * pixel), x + round(14 * pixel), y + round(5 * pixel)))
        text = db.Text(label, db.Trans(db.Point(x + round(19 * pixel), y)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)
    first = window.bottom - round((legend_rows * 18 + 8) * pixel)
    for number, line in enumerate(lines):
        text = db.Text(line, db.Trans(db.Point(window.left + round(3 * pixel),
                                                first - round((number + 0.5) * LINE_PX * pixel))))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)
    height = round(view_box.height() / pixel)
    render(picture, layers, png, view_box, width, height)


# MEASUREMENT OF ONE MARKER

def um(value):
    return f"{value:.3f}"


def describe(polygon, dbu):
    box = polygon.bbox()
    extent = (f"x {um(box.left * dbu)}-{um(box.right * dbu)}, y {um(box.bottom * dbu)}-{um(box.top * dbu)}")
    if polygon.is_box():
        short, long = sorted((box.width(), box.height()))
        return f"rectangle {extent}, width {short * dbu:.3f}, length {long * dbu:.3f} um", short * dbu, long * dbu
    return f"polygon of {polygon.num_points_hull()} points, {extent}", None, None


def measure(name, index, marker, status, layout, rules, pitch, margin):
    dbu = layout.dbu
    units = lambda value: round(value / dbu)
    layer = marker["layer"]
    nets = net_names(marker)
    marker_box = db.Box(*(units(value) for value in marker["box"]))
    own = [(shape, db.Box(*(units(value) for value in shape["box"]))) for shape in marker["shapes"]
           if shape["kind"] in ("wire", "patch") or shape["kind"].startswith("via ")
           or (shape["kind"] == "pin" and shape["owner"].split()[-1] in nets)]
    if not own:
        fail(f"marker {index} ({name}) has no shape of {', '.join(nets)} in the shape file")

    # Window around the marker and the net's shapes
    extent = marker_box
    for _, box in own:
        extent = extent + box
    size = max(units(WINDOW_UM), extent.width() + units(0.1), extent.height() + units(0.1))
    size = math.ceil(size / units(0.05)) * units(0.05)
    centre = marker_box.center()
    window = db.Box(centre.x - size // 2, centre.y - size // 2, centre.x + size // 2, centre.y + size // 2)
    load = window.enlarged(units(LOAD_UM), units(LOAD_UM))

    top = layout.top_cell()
    metal = db.Region(top.begin_shapes_rec_touching(layout.find_layer(*METALS[layer]), load))
    metal.merge()
    polygons = list(metal.each())
    own_region = db.Region()
    for _, box in own:
        own_region.insert(box)
    net_polygons = [polygon for polygon in polygons if not (db.Region(polygon) & own_region).is_empty()]
    around = [polygon for polygon in net_polygons if polygon.bbox().touches(marker_box)]
    if not around:
        fail(f"marker {index} ({name}): no {layer} metal of the GDS at the marker's net shapes")
    net_region = db.Region(net_polygons)
    cuts = [db.Region(top.begin_shapes_rec_touching(layout.find_layer(*cut), window)) for cut in CUTS[layer]]

    # Gap or line end that the marker reports
    probe = marker_box.enlarged(1 if marker_box.width() == 0 else 0, 1 if marker_box.height() == 0 else 0)
    covered = (db.Region(probe) & metal).area() / probe.area()
    sides = []
    for label, test in (("left", lambda b: b.right == marker_box.left), ("right", lambda b: b.left == marker_box.right),
                        ("bottom", lambda b: b.top == marker_box.bottom), ("top", lambda b: b.bottom == marker_box.top)):
        kinds = sorted({shape["kind"] for shape, box in own if test(box) and box.touches(marker_box)})
        if kinds:
            sides.append(f"{label} {' and '.join(kinds)}")
    gap = (f"{marker_box.width() * dbu:.3f} x {marker_box.height() * dbu:.3f} um, "
           + (", ".join(sides) if sides else "no net shape ends at its sides")
           + f", merged metal covers {100 * covered:.0f}%")

    # Margin edge and the side of each net shape
    axis, edge, seam = margin_edge(marker, dbu, pitch, margin)
    letter = "xy"[axis]
    distances = []
    for shape, box in own:
        low, high = (box.left, box.right) if axis == 0 else (box.bottom, box.top)
        distances.append(f"{shape['kind']} {letter} {um(low * dbu)}-{um(high * dbu)}: "
                         f"{side_of(low * dbu, high * dbu, edge * dbu, seam * dbu)}")
    marker_low, marker_high = (marker_box.left, marker_box.right) if axis == 0 else (marker_box.bottom, marker_box.top)
    marker_side = side_of(marker_low * dbu, marker_high * dbu, edge * dbu, seam * dbu)
    seam_low, seam_high = (window.left, window.right) if axis == 0 else (window.bottom, window.top)
    direction = ("east" if seam > edge else "west") if axis == 0 else ("north" if seam > edge else "south")
    seam_note = (f"seam {letter} = {um(seam * dbu)}, {margin:g} um {direction}"
                 + (" (in the window)" if seam_low <= seam <= seam_high else ", outside the window"))

    # Rules on the merged metal
    area = marker_box.enlarged(units(REACH_UM), units(REACH_UM))
    checks = Rules(rules, polygons, metal, area, dbu).all()
    main = checks[RULE_OF_CLASS[marker["type"]]]
    others = [check for key, check in checks.items() if key != main["rule"] and not check["met"]]

    polygon_notes = [describe(polygon, dbu)[0] for polygon in around]
    value = "-" if main["value"] is None else (f"{main['value']:.4f}" if isinstance(main["value"], float)
                                               else str(main["value"]))
    verdict = "met" if main["met"] else "NOT met"
    lines = [
        f"{name}: {marker['type']} on {layer}, report entry {index}, recheck {status}",
        f"net {' and '.join(nets)}",
        f"marker x {um(marker['box'][0])}-{um(marker['box'][2])}, y {um(marker['box'][1])}-{um(marker['box'][3])}",
        f"gap {gap}",
    ] + [f"merged {layer} {note}" for note in polygon_notes] + [
        f"margin edge {letter} = {um(edge * dbu)}, {seam_note}",
        f"marker {marker_side}",
    ] + distances + [
        f"rule {main['text']}",
        f"{verdict}: {main['detail']}",
    ] + ([f"other rules not met: {'; '.join(check['detail'] for check in others)}"] if others else [
        "width, spacing, EOL spacing, keep-out and corner spacing all met near the marker"])

    return {
        "name": name, "index": index, "type": marker["type"], "layer": layer, "nets": nets, "status": status,
        "marker": marker_box, "window": window, "axis": axis, "edge": edge, "seam": seam,
        "net": net_region, "other": metal - net_region, "cuts": cuts,
        "shapes": [(shape_kind(shape, layer), box) for shape, box in own]
        + [("other shape", db.Box(*(units(value) for value in shape["box"]))) for shape in marker["shapes"]
           if not any(shape is mine for mine, _ in own)],
        "lines": lines, "gap": gap, "polygons": polygon_notes, "margin_note": f"{letter} = {um(edge * dbu)}",
        "seam_note": seam_note, "marker_side": marker_side, "distances": distances, "main": main,
        "value": value, "verdict": verdict, "others": others, "checks": checks,
    }


# TABLE

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    text = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    text.append("  ".join("-" * width for width in widths))
    text += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(text)


def shown_path(path):
    # Inputs outside the checkout are named by file only.
    try:
        return str(Path(os.path.abspath(path)).relative_to(Path.cwd()))
    except ValueError:
        return Path(path).name


def write_table(cases, args, count, total, path):
    rows = [[case["name"] + ".png", case["index"], case["type"], case["layer"], " ".join(case["nets"]), case["status"],
             f"{case['marker'].left * args.dbu:.3f} {case['marker'].bottom * args.dbu:.3f} "
             f"{case['marker'].right * args.dbu:.3f} {case['marker'].top * args.dbu:.3f}",
             " / ".join(case["polygons"]), case["gap"], case["margin_note"], case["seam_note"], case["marker_side"],
             " / ".join(case["distances"])] for case in cases]
    header = ["picture", "entry", "type", "layer", "net", "recheck", "marker box (um)", "merged metal at the marker",
              "gap or line end", "margin edge", "seam", "marker", "net shapes against the margin edge"]
    rule_rows = [[case["name"] + ".png", case["main"]["rule"], case["value"], f"{case['main']['required']:g}",
                  case["verdict"], case["main"]["detail"],
                  "; ".join(check["detail"] for check in case["others"]) or "all met"] for case in cases]
    rule_header = ["picture", "rule", "measured", "limit", "result", "measurement", "other rules of the layer"]
    texts = sorted({(case["layer"], check["rule"], check["text"]) for case in cases for check in case["checks"].values()})
    lines = [
        f"Router markers of {shown_path(args.json)}, recheck from {' '.join(shown_path(name) for name in args.recheck)}, "
        f"merged metal from {shown_path(args.gds)}.",
        f"{count} markers per class were picked in report order ({len(cases)} of {total} markers). Within a class the "
        "earliest marker on a layer not yet shown was taken first, then one of a net not yet shown, and nets of "
        "earlier classes were avoided where the class allowed.",
        f"Rules were measured on the GDS metal merged over the window grown by {LOAD_UM:g} um, within {REACH_UM:g} um "
        f"of each marker. Margin edges lie {args.margin:g} um from the tile seams at multiples of {args.pitch:g} um, "
        "in x on M1, M3 and M5 and in y on M2 and M4. Inside means on the seam side of the edge.",
        "",
        "MARKERS",
        "",
        table(rows, header),
        "",
        "RULES",
        "",
        table(rule_rows, rule_header),
        "",
        f"RULE TEXT ({args.lef})",
        "",
        table([list(entry) for entry in texts], ["layer", "rule", "text"]),
        "",
        "Corner spacing is measured as the larger of dx and dy between facing convex corners, as the router does, "
        "and its CORNERONLY within value is not applied, which is stricter. EOL spacing applies ENDTOEND where the "
        "metal ahead ends in a facing EOL edge.",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="marker shapes of marker_shapes.py")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--recheck", required=True, nargs="+", help="recheck files of marker_recheck.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--count", type=int, default=3, help="markers per class")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--pitch", type=float, default=3.99, help="check_drc tile, um")
    parser.add_argument("--margin", type=float, default=2.0, help="check_drc tile margin, um")
    args = parser.parse_args()
    for path in [args.json, args.gds, args.lef] + args.recheck:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    markers = read_markers(args.json)
    status = read_recheck(args.recheck, markers)
    picks = pick(markers, args.count)
    layers = {markers[index]["layer"] for _, index in picks}
    for layer in layers:
        if layer not in METALS:
            fail(f"no layer map for {layer}")
    rules = {layer: read_rules(args.lef, layer) for layer in layers}
    layout = read_gds(args.gds, {METALS[layer] for layer in layers} | {cut for layer in layers for cut in CUTS[layer]})
    args.dbu = layout.dbu

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = []
    for name, index in picks:
        marker = markers[index]
        case = measure(name, index, marker, status[index], layout, rules[marker["layer"]], args.pitch, args.margin)
        close_up(case, layout, out / f"{name}.png", args.width)
        cases.append(case)
        print(f"{name}.png  entry {index} {marker['type']} {marker['layer']} {' '.join(case['nets'])}, "
              f"recheck {case['status']}")
        print(f"    {case['main']['rule']} {case['verdict']}: {case['main']['detail']}"
              + (f"; other rules not met: {'; '.join(check['detail'] for check in case['others'])}"
                 if case["others"] else ""))
    write_table(cases, args, args.count, len(markers), out / "close_ups.txt")
    print(f"marker pictures: {len(cases)} pictures and close_ups.txt in {out}")


if __name__ == "__main__":
    main()
