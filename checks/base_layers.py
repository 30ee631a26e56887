#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

import klayout.db as db

# GDS layers of the kit's metals and vias (M1 to M9, V0 to V9, V0 label).
# Every other layer is a base layer, which a metal-only change leaves alone.
METAL_AND_VIA = {19, 20, 30, 40, 50, 60, 70, 80, 90, 18, 21, 25, 29, 35, 45, 55, 65, 75, 85, 95}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shape_text(shape):
    if shape.is_box():
        return f"b{shape.box}"
    if shape.is_polygon() or shape.is_path():
        return f"p{shape.polygon}"
    if shape.is_text():
        return f"t{shape.text}"
    return f"o{shape}"


class Layers:
    # Per base layer, a digest of each cell's own shapes and instances, so that
    # two layouts whose digests agree have the same flat geometry on it.
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(str(path))
        self.top = self.layout.top_cell()
        self.base = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer not in METAL_AND_VIA:
                self.base[(info.layer, info.datatype)] = index
        self.memo = {}

    def digest(self, cell, key):
        # Digest of the cell on one layer, or None if nothing below it is on it.
        memo_key = (cell.cell_index(), key)
        if memo_key in self.memo:
            return self.memo[memo_key]
        index = self.base.get(key)
        own = sorted(shape_text(shape) for shape in cell.shapes(index).each()) if index is not None else []
        children = []
        for inst in cell.each_inst():
            child = self.digest(inst.cell, key)
            if child is not None:
                children.append(f"{child}:{inst.cell.name}:{inst.cplx_trans}:{inst.a}:{inst.b}:{inst.na}:{inst.nb}")
        children.sort()
        if not own and not children:
            value = None
        else:
            value = hashlib.sha256("\n".join(own + children).encode()).hexdigest()
        self.memo[memo_key] = value
        return value

    def top_level(self, keys):
        # The top cell in one pass over its instances: a digest per layer, and
        # the placements of the cells that have shapes on it, with their boxes.
        rows = {key: [] for key in keys}
        placed = {key: [] for key in keys}
        self.boxes = {}
        for inst in self.top.each_inst():
            children = [(key, self.digest(inst.cell, key)) for key in keys]
            if all(child is None for _, child in children):
                continue
            where = f"{inst.cplx_trans}:{inst.a}:{inst.b}:{inst.na}:{inst.nb}"
            text = f"{inst.cell.name} at {inst.dcplx_trans}"
            self.boxes[text] = inst.dbbox()
            for key, child in children:
                if child is not None:
                    rows[key].append(f"{child}:{inst.cell.name}:{where}")
                    placed[key].append(text)
        digests = {}
        self.own = {}
        for key in keys:
            index = self.base.get(key)
            own = sorted(shape_text(shape) for shape in self.top.shapes(index).each()) if index is not None else []
            self.own[key] = hashlib.sha256("\n".join(own).encode()).hexdigest()
            lines = own + sorted(rows[key])
            digests[key] = hashlib.sha256("\n".join(lines).encode()).hexdigest() if lines else None
        return digests, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the start of the metal-only change")
    parser.add_argument("--after", required=True, help="GDS after it")
    parser.add_argument("--before-sha256", help="checksum that the start's GDS must have")
    parser.add_argument("--report", required=True)
    parser.add_argument("--eco-cells", help="cells that an ECO added or removed, with their boxes in um")
    parser.add_argument("--margin", type=float, default=0.0, help="um by which a cell's layout may exceed its box")
    args = parser.parse_args()

    # CELLS OF THE ECO
    # A base layer may differ only by placements that lie wholly inside the box
    # of a cell that the ECO added or removed.
    allowed = []
    if args.eco_cells:
        if not Path(args.eco_cells).is_file():
            Path(args.report).write_text(f"not checked: no ECO cell list {args.eco_cells}\n")
            sys.exit(f"no ECO cell list {args.eco_cells}")
        for line in Path(args.eco_cells).read_text().splitlines():
            fields = line.split()
            if not fields or fields[0] == "split":
                continue
            if fields[0] not in ("added", "removed") or len(fields) != 6:
                Path(args.report).write_text(f"not checked: unread line in {args.eco_cells}: {line}\n")
                sys.exit(f"unread line in {args.eco_cells}: {line}")
            grow = args.margin
            x1, y1, x2, y2 = (float(value) for value in fields[2:])
            allowed.append((fields[1], db.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow)))
        if not allowed:
            Path(args.report).write_text(f"not checked: no cell in {args.eco_cells}\n")
            sys.exit(f"no cell in {args.eco_cells}")

    def inside_eco_cell(box):
        return any(eco_box.contains(box.p1) and eco_box.contains(box.p2) for _, eco_box in allowed)

    lines = []
    errors = []
    for path in (args.before, args.after):
        if not Path(path).is_file():
            errors.append(f"no GDS {path}")
    if errors:
        Path(args.report).write_text("\n".join(f"not checked: {error}" for error in errors) + "\n")
        print("\n".join(errors))
        sys.exit(1)
    before_sum = sha256(args.before)
    after_sum = sha256(args.after)
    lines.append(f"before: {args.before} sha256 {before_sum}")
    lines.append(f"after:  {args.after} sha256 {after_sum}")
    if args.before_sha256 and before_sum != args.before_sha256:
        errors.append(f"the start's GDS is not the released one: sha256 {before_sum}, expected {args.before_sha256}")

    before = Layers(args.before)
    after = Layers(args.after)
    if before.top.name != after.top.name:
        errors.append(f"top cells differ: {before.top.name} and {after.top.name}")
    keys = sorted(set(before.base) | set(after.base))
    if not keys:
        errors.append("no base layer in either GDS")
    lines.append("")
    lines.append(f"{'layer':>8}  {'cells placed':>12}  {'before':16}  {'after':16}  result")
    failed = []
    before_digests, before_placed = before.top_level(keys)
    after_digests, after_placed = after.top_level(keys)
    inside_total = 0
    for key in keys:
        left = before_digests[key]
        right = after_digests[key]
        same = left == right
        moved_out = sorted(set(before_placed[key]) - set(after_placed[key]))
        moved_in = sorted(set(after_placed[key]) - set(before_placed[key]))
        outside_out = [text for text in moved_out if not inside_eco_cell(before.boxes[text])]
        outside_in = [text for text in moved_in if not inside_eco_cell(after.boxes[text])]
        unexplained = before.own[key] != after.own[key]
        result = "same"
        if not same and allowed and (moved_out or moved_in) and not outside_out and not outside_in and not unexplained:
            result = f"same outside the ECO's cells ({len(moved_out)} out, {len(moved_in)} in)"
            inside_total += len(moved_out) + len(moved_in)
        elif not same:
            result = "DIFFERENT"
        lines.append(f"{key[0]:>5}/{key[1]:<3} {len(before_placed[key]):>12}  {(left or 'empty')[:16]:16}  "
                     f"{(right or 'empty')[:16]:16}  {result}")
        if result == "DIFFERENT":
            failed.append(key)
            for text in (outside_out if allowed else moved_out)[:3]:
                lines.append(f"          only before: {text}")
            for text in (outside_in if allowed else moved_in)[:3]:
                lines.append(f"          only after:  {text}")
            if unexplained:
                lines.append("          top-level shapes differ")
            if not moved_out and not moved_in and not unexplained:
                lines.append("          the same placements, with a cell's own shapes changed")
    lines.append("")
    lines.append(f"base layers: {len(keys)} compared, {len(failed)} differ"
                 f"{' (' + ' '.join(f'{k[0]}/{k[1]}' for k in failed) + ')' if failed else ''}; "
                 f"metal and via layers {' '.join(str(layer) for layer in sorted(METAL_AND_VIA))} left out")
    if allowed:
        lines.append(f"ECO cells: {len(allowed)} boxes from {args.eco_cells} (margin {args.margin} um), "
                     f"{inside_total} placements inside them differ")
    for error in errors:
        lines.append(f"not checked: {error}")
    verdict = "PASS" if not failed and not errors else "FAIL"
    lines.append(f"base layer check: {verdict}")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
