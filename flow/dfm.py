#!/usr/bin/env python3
import argparse
import gzip
import json
import re
from pathlib import Path

PADDED_PIN_COUNT = 5
RESERVED_EVERY = 4
RESERVED_INDEX = 3
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def lef_signal_pins(path):
    pins = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
            pins[macro][pin] = "SIGNAL"
        elif words[0] == "USE" and pin:
            pins[macro][pin] = words[1].rstrip(";")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return {
        name: sorted(p for p, use in cell.items() if use not in ("POWER", "GROUND"))
        for name, cell in pins.items()
    }


def liberty_signal_pins(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if found:
                    cell = found.group(1)
                    cells[cell] = set()
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin:
                    if found.group(1) != "internal":
                        cells[cell].add(pin)
                    pin = None
    return cells


def track_rule(make_tracks, layer):
    for line in open(make_tracks):
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks" and words[1] == layer:
            options = dict(zip(words[2::2], (float(w) for w in words[3::2])))
            return options
    raise SystemExit(f"dfm: no tracks for {layer} in {make_tracks}")


def layer_rule(tech_lef, layer):
    rule = {}
    inside = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            inside = words[1] == layer
        elif inside and words[0] in ("DIRECTION", "WIDTH", "SPACING", "PITCH") and len(words) >= 3:
            rule.setdefault(words[0], words[1])
        elif inside and words[0] == "END":
            inside = False
    return rule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # CELLS WITH FIVE OR MORE SIGNAL PINS
    # The LEF decides, and every cell must agree with its SS Liberty view, so
    # that a pin missing from one view cannot drop a cell from the list.
    padded = []
    for vt in args.vt.split():
        tag = VT_TAGS[vt]
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        libs = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
        libs = [lib for lib in libs if "FAKE" not in lib.name]
        lef_pins = lef_signal_pins(lef)
        lib_pins = liberty_signal_pins(libs)
        if not lef_pins or not lib_pins:
            raise SystemExit(f"dfm: no cells read for {vt}")
        for cell, pins in sorted(lef_pins.items()):
            if cell in lib_pins and set(pins) != lib_pins[cell]:
                raise SystemExit(f"dfm: {cell} pins differ between LEF {pins} and Liberty {sorted(lib_pins[cell])}")
            if len(pins) >= PADDED_PIN_COUNT:
                padded.append(cell)
    if not padded:
        raise SystemExit("dfm: no padded cell found")
    (out / "padded_cells.txt").write_text("\n".join(padded) + "\n")
    with open(out / "padded_cells.tcl", "w") as tcl:
        tcl.write(f"# {len(padded)} masters with {PADDED_PIN_COUNT} or more signal pins\n")
        tcl.write("set padded_masters {\n")
        for cell in padded:
            tcl.write(f"  {cell}\n")
        tcl.write("}\n")
        tcl.write("set_placement_padding -masters $padded_masters -left 1 -right 1\n")

    # RESERVED M7 TRACKS
    tracks = track_rule(platform / "openRoad" / "make_tracks.tcl", "M7")
    rule = layer_rule(platform / "lef" / "asap7_tech_1x_201209.lef", "M7")
    if rule.get("DIRECTION") != "VERTICAL":
        raise SystemExit(f"dfm: M7 is not vertical in the tech LEF ({rule})")
    if abs(float(rule["PITCH"]) - tracks["-x_pitch"]) > 1e-6:
        raise SystemExit("dfm: M7 pitch differs between tech LEF and make_tracks")
    reserved = {
        "layer": "M7",
        "origin_um": tracks["-x_offset"],
        "pitch_um": tracks["-x_pitch"],
        "every": RESERVED_EVERY,
        "index": RESERVED_INDEX,
        "width_um": float(rule["WIDTH"]),
    }
    (out / "reserved_m7.json").write_text(json.dumps(reserved, indent=2) + "\n")
    first = reserved["origin_um"] + RESERVED_INDEX * reserved["pitch_um"]
    step = RESERVED_EVERY * reserved["pitch_um"]
    with open(out / "reserved_m7.tcl", "w") as tcl:
        tcl.write(f"""# M7 tracks {RESERVED_INDEX} mod {RESERVED_EVERY} from the origin of make_tracks
set reserved_m7_first {first:.3f}
set reserved_m7_step {step:.3f}
set reserved_m7_width {reserved['width_um']:.3f}

# One obstruction of track width over each reserved track, the full height
# of the die. The router and pdngen both keep off obstructions, and the pin
# placer uses no M7.
proc block_reserved_m7 {{}} {{
  global reserved_m7_first reserved_m7_step reserved_m7_width
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set half [ord::microns_to_dbu [expr {{$reserved_m7_width / 2.0}}]]
  set count 0
  for {{set x $reserved_m7_first}} {{[ord::microns_to_dbu $x] + $half <= [$die xMax]}} {{set x [expr {{$x + $reserved_m7_step}}]}} {{
    set center [ord::microns_to_dbu $x]
    odb::dbObstruction_create $block $layer [expr {{$center - $half}}] [$die yMin] [expr {{$center + $half}}] [$die yMax]
    incr count
  }}
  return $count
}}
""")
    print(f"dfm: {len(padded)} padded masters, reserved M7 tracks from {first:.3f} um every {step:.3f} um")


if __name__ == "__main__":
    main()
