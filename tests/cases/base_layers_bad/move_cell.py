#!/usr/bin/env python3
import argparse

import klayout.db as db

# A copy of a block's GDS with one placed cell moved east by one site, the
# bad input of the base layer check. The cell is the first register in the
# order of the top cell's instances.
SITE_UM = 0.054

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
for inst in top.each_inst():
    if inst.cell.name.startswith("DFF") or inst.cell.name.startswith("SDF"):
        before = inst.dcplx_trans
        inst.transform(db.DCplxTrans(SITE_UM, 0))
        print(f"{inst.cell.name} at {before}")
        break
else:
    raise SystemExit("move cell: no register in the top cell")
layout.write(args.out)
