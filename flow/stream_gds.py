#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

M7 = (70, 0)
M7_PIN = (70, 251)


def read_def(def_file, tech_file, lef_files):
    # The technology's layer map and reader options, with the LEF paths given
    # absolute: the .lyt counts its own from the DEF's folder.
    tech = db.Technology()
    tech.load(str(tech_file))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in lef_files]
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def merge_cells(layout, top_name, gds_files, allow_empty):
    top = layout.cell(top_name)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files:
        layout.read(str(gds))
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(layout.cell(top_name))
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not re.match(allow_empty, cell.name)]
    orphans = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
    return merged, empty, orphans


def reserved_track_hits(layout, top_name, reserved):
    # Every M7 shape below the top cell (signal, clock and supply wires, the
    # via cells' metal and pins) against the reserved tracks of the whole die.
    # The standard cells have no M7 and the macros no layout here.
    top = layout.cell(top_name)
    die = top.bbox()
    tracks = db.Region()
    dbu = layout.dbu
    first = reserved["origin_um"] + reserved["index"] * reserved["pitch_um"]
    step = reserved["every"] * reserved["pitch_um"]
    half = reserved["width_um"] / 2
    x = first
    while x <= die.right * dbu:
        tracks.insert(db.Box(round((x - half) / dbu), die.bottom, round((x + half) / dbu), die.top))
        x += step
    metal = db.Region()
    for layer, datatype in (M7, M7_PIN):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    return (metal & tracks).count(), metal.count()


def low_trunk_wires(layout, top_name, trunk_names, stub_um):
    # Wire segments of trunk nets on M1 to M5 that are longer than a pin stub.
    # The DEF reader puts each wire's net name in property 1.
    top = layout.cell(top_name)
    found = []
    for level in (19, 20, 30, 40, 50):
        index = layout.find_layer(level, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net is None or net.replace("\\", "") not in trunk_names:
                continue
            box = shape.bbox()
            if max(box.width(), box.height()) * layout.dbu > stub_um:
                found.append((net, level, box))
    return found


def routed_picture(layout, top_name, png, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = layout.cell(top_name)
    view.max_hier()
    view.clear_layers()
    colours = {19: 0x9c88ff, 20: 0x0097e6, 30: 0x44bd32, 40: 0xe1b12c, 50: 0xc23616, 60: 0x8c7ae6, 70: 0x273c75}
    for layer, colour in colours.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0@{index + 1}"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = layout.cell(top_name).dbbox()
    view.save_image(str(png), width, int(width * box.height() / box.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default=r"fake(ram|regfile).*")
    parser.add_argument("--reserved", required=True)
    parser.add_argument("--trunks", required=True)
    parser.add_argument("--stub-um", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", required=True)
    # The rule findings fail the run only when asked: in the flow, the DFM
    # rule report judges them and the GDS is kept for the layout checks.
    parser.add_argument("--rules-fail", action="store_true")
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    trunk_names = {line.strip().replace("\\", "") for line in Path(args.trunks).read_text().splitlines() if line.strip()}
    low = low_trunk_wires(layout, args.top, trunk_names, args.stub_um)
    print(f"stream: {len(trunk_names)} trunk nets, {len(low)} of their wires below M6 longer than {args.stub_um} um")
    for net, level, box in low[:20]:
        print(f"stream:   {net} layer {level} {box}")
    merged, empty, orphans = merge_cells(layout, args.top, args.gds, args.allow_empty)
    # Dates are left out of the library and cell records, so that a rebuild
    # of the same layout gives the same file and checksum.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"stream: {args.out} written, {len(list(merged.each_cell()))} cells")

    hits, shapes = reserved_track_hits(merged, args.top, json.loads(Path(args.reserved).read_text()))
    print(f"stream: {hits} of {shapes} M7 shapes touch a reserved track")

    routed_picture(merged, args.top, args.picture, 1600)
    print(f"stream: picture {args.picture}")

    failed = False
    if empty:
        print(f"stream: cells without layout: {' '.join(sorted(empty))}")
        failed = True
    if orphans:
        print(f"stream: orphan cells: {' '.join(sorted(orphans))}")
        failed = True
    if not trunk_names:
        print("stream: no trunk nets listed")
        failed = True
    if args.rules_fail and (hits or low):
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
