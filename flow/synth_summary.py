#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^fake(ram|regfile)")


def load_stat(path):
    text = open(path).read()
    return json.loads(text[text.index("\n{") + 1:])


def main():
    stat = load_stat(sys.argv[1])
    top = stat["design"]
    by_module = defaultdict(lambda: [0, 0])
    by_unit = defaultdict(int)
    vt_count = defaultdict(int)
    flops = 0
    macros = defaultdict(int)
    cells = 0
    for name, module in stat["modules"].items():
        name = name.lstrip("\\")
        base, _, path = name.partition("$")
        path = path.split(".", 1)[1] if "." in path else ""
        unit = "(top)"
        if path:
            parts = path.split(".")
            first = next(i for i, part in enumerate(parts) if part.startswith("u_"))
            unit = ".".join(parts[:first + 1])
            if "pipe" not in unit:
                unit = re.sub(r"\[\d+\]", "[*]", unit)
        count = 0
        for cell, number in module["num_cells_by_type"].items():
            if CELL.search(cell):
                count += number
                vt_count[CELL.search(cell).group(1)] += number
                if FLOP.match(cell):
                    flops += number
            elif MACRO.match(cell):
                macros[cell] += number
        cells += count
        by_module[base][0] += 1
        by_module[base][1] += count
        by_unit[unit] += count

    print(f"standard cells        {cells}")
    print(f"flip-flops            {flops}")
    print(f"macros                {sum(macros.values())} "
          + " ".join(f"{k}={v}" for k, v in sorted(macros.items())))
    print(f"area (cells, macros)  {top['area']:.1f} um2")
    for vt in ("L", "R", "SL"):
        share = 100.0 * vt_count[vt] / cells if cells else 0.0
        print(f"cells {vt + 'VT':5s}           {vt_count[vt]} ({share:.1f}%)")
    print()
    print(f"{'module':28s} {'copies':>6s} {'cells':>8s}")
    for base, (copies, count) in sorted(by_module.items(), key=lambda x: -x[1][1]):
        print(f"{base:28s} {copies:6d} {count:8d}")
    print()
    print(f"{'instance subtree':40s} {'cells':>8s}")
    for unit, count in sorted(by_unit.items()):
        print(f"{unit:40s} {count:8d}")


if __name__ == "__main__":
    main()
