import argparse
import hashlib
import sys

import odb

# Nets whose routed shapes differ between two databases of the same block,
# with the routed length and vias of each before and after. Nets that the
# stage did not route itself were taken up by the router's repair.

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--expected", nargs="*", default=[], help="nets that the stage meant to route")
args = parser.parse_args()


def net_shapes(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        length = 0
        vias = 0
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        vias += 1
                        shapes.append(f"v {shape.getTechVia().getName()} {shape.xMin()} {shape.yMin()}")
                    else:
                        length += max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())
                        shapes.append(f"w {shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} "
                                      f"{shape.xMax()} {shape.yMax()}")
        digest = hashlib.sha256("\n".join(sorted(shapes)).encode()).hexdigest()
        nets[net.getName()] = (digest, length / dbu, vias)
    return nets


before = net_shapes(args.before)
after = net_shapes(args.after)
changed = sorted(name for name in set(before) | set(after) if before.get(name, (None,))[0] != after.get(name, (None,))[0])
print(f"changed nets: {len(changed)} of {len(after)} signal nets differ in their routed shapes")
for name in changed:
    old = before.get(name, ("", 0.0, 0))
    new = after.get(name, ("", 0.0, 0))
    print(f"  {name:<24} before {old[1]:8.2f} um {old[2]:4d} vias   after {new[1]:8.2f} um {new[2]:4d} vias"
          f"{'   routed by the stage' if name in args.expected else '   taken up by the router'}")
missing = [name for name in args.expected if name not in changed]
if missing:
    sys.exit(f"changed nets: nets that the stage routed are unchanged {missing}")
