#!/usr/bin/env python3
import argparse
import csv
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CONGESTION_COLOURS = [
    (0.5, 0x1a9850),
    (0.7, 0x91cf60),
    (0.85, 0xfee08b),
    (1.0, 0xfc8d59),
    (float("inf"), 0xd73027),
]


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(path) for path in lef_files]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def render(picture, styles, png, width):
    # styles: (layer index, fill colour or None, frame colour), drawn in order
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame in styles:
        props = lay.LayerPropertiesNode()
        info = picture.get_info(layer)
        props.source = f"{info.layer}/{info.datatype}"
        props.frame_color = frame
        if fill is None:
            props.dither_pattern = 1
        else:
            props.fill_color = fill
            props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = picture.top_cell().dbbox()
    view.save_image(str(png), width, int(width * box.height() / box.width()))


def new_picture(layout, name):
    picture = db.Layout()
    picture.dbu = layout.dbu
    return picture, picture.create_cell(name)


def die_outline(layout):
    # KLayout puts the DEF's DIEAREA polygon on the outline layer of the top
    # cell, beside the outlines of the cells below it.
    top = layout.top_cell()
    index = layout.find_layer("OUTLINE")
    if index is None:
        raise SystemExit("pictures: no die outline in the DEF")
    region = db.Region(top.shapes(index))
    if region.is_empty():
        raise SystemExit("pictures: no die outline in the DEF")
    return region


def layout_picture(layout, png, width):
    picture, top = new_picture(layout, "placement")
    cells = picture.layer(1, 0)
    macros = picture.layer(2, 0)
    pins = picture.layer(3, 0)
    outline = picture.layer(4, 0)
    for inst in layout.top_cell().each_inst():
        name = inst.cell.name
        box = inst.bbox()
        if name.startswith(("fakeram", "fakeregfile")):
            top.shapes(macros).insert(box)
        elif "_ASAP7_75t_" in name and not name.startswith("TAPCELL"):
            top.shapes(cells).insert(box)
    signal_pins = {f"M{level}.PIN" for level in range(1, 8)}
    for index in layout.layer_indexes():
        if layout.get_info(index).name in signal_pins:
            for shape in layout.top_cell().shapes(index).each():
                top.shapes(pins).insert(shape.bbox().enlarged(200))
    top.shapes(outline).insert(die_outline(layout))
    render(picture, [(cells, 0x7f8fa6, 0x7f8fa6), (macros, 0x273c75, 0x000000),
                     (pins, 0xe84118, 0xe84118), (outline, None, 0x000000)], png, width)


def read_congestion(congestion_csv, merge):
    # Global-route cells are summed over merge x merge blocks, so the map shows
    # a block's share of used tracks in its busier direction.
    bins = {}
    with open(congestion_csv) as table:
        rows = list(csv.DictReader(table))
    xs = sorted({int(row["x1"]) for row in rows})
    ys = sorted({int(row["y1"]) for row in rows})
    column = {x: i // merge for i, x in enumerate(xs)}
    line = {y: i // merge for i, y in enumerate(ys)}
    for row in rows:
        key = (column[int(row["x1"])], line[int(row["y1"])])
        entry = bins.setdefault(key, [int(row["x1"]), int(row["y1"]), int(row["x2"]), int(row["y2"]), 0.0, 0.0, 0.0, 0.0])
        entry[0] = min(entry[0], int(row["x1"]))
        entry[1] = min(entry[1], int(row["y1"]))
        entry[2] = max(entry[2], int(row["x2"]))
        entry[3] = max(entry[3], int(row["y2"]))
        for offset, field in enumerate(("h_usage", "h_capacity", "v_usage", "v_capacity")):
            entry[4 + offset] += float(row[field])
    return bins.values()


def congestion_picture(layout, congestion_csv, png, width, merge):
    picture, top = new_picture(layout, "congestion")
    buckets = [picture.layer(10 + i, 0) for i in range(len(CONGESTION_COLOURS))]
    macros = picture.layer(2, 0)
    outline = picture.layer(4, 0)
    # The router counts blocked tracks as used, so macros and the notch would
    # read as full: they are greyed out and left out of the busiest figure.
    worst = 0.0
    blocked = db.Region()
    for inst in layout.top_cell().each_inst():
        if inst.cell.name.startswith(("fakeram", "fakeregfile")):
            blocked.insert(inst.bbox())
    die = die_outline(layout)
    blocked += db.Region(die.bbox()) - die
    for x1, y1, x2, y2, h_usage, h_capacity, v_usage, v_capacity in read_congestion(congestion_csv, merge):
        ratios = []
        for usage, capacity in ((h_usage, h_capacity), (v_usage, v_capacity)):
            if capacity > 0:
                ratios.append(usage / capacity)
            elif usage > 0:
                ratios.append(float("inf"))
        if not ratios:
            continue
        ratio = max(ratios)
        box = db.Box(x1, y1, x2, y2)
        if (db.Region(box) - blocked).is_empty():
            continue
        worst = max(worst, ratio)
        bucket = next(i for i, (limit, _) in enumerate(CONGESTION_COLOURS) if ratio <= limit)
        top.shapes(buckets[bucket]).insert(box)
    top.shapes(macros).insert(blocked)
    top.shapes(outline).insert(die)
    styles = [(layer, colour, colour) for (_, colour), layer in zip(CONGESTION_COLOURS, buckets)]
    styles += [(macros, 0xdcdde1, 0x000000), (outline, None, 0x000000)]
    render(picture, styles, png, width)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--merge", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    layout = read_layout(args.def_file, args.lef)
    layout_picture(layout, out / "place_layout.png", args.width)
    worst = congestion_picture(layout, args.congestion, out / "place_congestion.png", args.width, args.merge)
    print(f"pictures: {out / 'place_layout.png'}, {out / 'place_congestion.png'}; "
          f"busiest {args.merge}x{args.merge} block of global-route cells at {100 * worst:.0f}% of its tracks")


if __name__ == "__main__":
    main()
