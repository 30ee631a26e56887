import argparse
import collections
import heapq
import json
import sys

import odb

# Every port net of the block: for an input from the pin to its first cells,
# for an output from its last cell to the pin, with its routed length by
# layer from the database and its resistance, wire capacitance and Elmore
# delay from the extraction. Coupling capacitance counts as grounded.

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--json", help="every port net's figures, for the buffer choice")
parser.add_argument("--bound-ps", type=float, help="largest Elmore delay of an input port net")
parser.add_argument("--chosen", help="inputs beyond the bound, one a line")
parser.add_argument("--gate", action="store_true", help="fail when an input port net exceeds the bound")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# PORT NETS IN THE DATABASE
ports = {}
unconnected = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        continue
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        sys.exit(f"port nets: {bterm.getName()} has no placed pin")
    cells = [iterm for iterm in net.getITerms() if not iterm.getInst().getMaster().isFiller()]
    if not cells:
        unconnected.append(bterm.getName())
        continue
    ports[net.getName()] = {
        "port": bterm.getName(),
        "direction": "input" if bterm.getIoType() == "INPUT" else "output",
        "pin": (x / dbu, y / dbu),
        "cells": [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in cells],
        "layers": collections.Counter(),
    }
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            length = abs(shape.getDX() - shape.getDY())
            ports[net.getName()]["layers"][shape.getTechLayer().getName()] += length / dbu
if not ports:
    sys.exit("port nets: no signal port in the database")

# PORT NETS IN THE EXTRACTION
names = {}
nets = {}
with open(args.spef) as spef:
    section = None
    current = None
    for line in spef:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "*NAME_MAP":
            section = "names"
            continue
        if section == "names" and keyword.startswith("*") and keyword[1:].isdigit():
            names[keyword] = fields[1]
            continue
        if keyword == "*D_NET":
            name = names.get(fields[1], fields[1])
            section = "net"
            current = None
            if name in ports:
                current = {"total": float(fields[2]), "caps": collections.Counter(), "res": [], "conn": []}
                nets[name] = current
            continue
        if current is None:
            continue
        if keyword in ("*CONN", "*CAP", "*RES"):
            section = keyword
            continue
        if keyword == "*END":
            current = None
            continue
        if section == "*CONN" and keyword in ("*P", "*I"):
            current["conn"].append((keyword, fields[1], fields[2]))
        elif section == "*CAP" and len(fields) == 3:
            current["caps"][fields[1]] += float(fields[2])
        elif section == "*CAP" and len(fields) == 4:
            current["caps"][fields[1]] += float(fields[3])
        elif section == "*RES" and len(fields) == 4:
            current["res"].append((fields[1], fields[2], float(fields[3])))
        elif section in ("*CAP", "*RES"):
            sys.exit(f"port nets: unread line in {name}: {line.strip()}")
missing = sorted(set(ports) - set(nets))
if missing:
    sys.exit(f"port nets: {len(missing)} port nets have no parasitics in {args.spef}, e.g. {missing[0]}")


def resolve(node):
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        return f"{names.get(head, head)}:{tail}"
    return names.get(node, node)


# RESISTANCE AND ELMORE DELAY
# From the pin of an input, or the driver of an output, to the far end of
# every branch: the largest path resistance and the largest Elmore delay.
for name, figures in ports.items():
    net = nets[name]
    graph = collections.defaultdict(list)
    for a, b, ohms in net["res"]:
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    if figures["direction"] == "input":
        roots = [node for entry, node, kind in net["conn"] if entry == "*P"]
    else:
        roots = [node for entry, node, kind in net["conn"] if entry == "*I" and kind == "O"]
    ends = [node for entry, node, kind in net["conn"] if node not in roots]
    figures["wire_ff"] = net["total"] * 1000
    if not net["res"]:
        figures.update(resistance=0.0, elmore_ps=0.0, far_end="")
        continue
    if len(roots) != 1:
        sys.exit(f"port nets: {name} has {len(roots)} roots in its parasitics")
    root = roots[0]
    parent = {root: None}
    distance = {root: 0.0}
    order = []
    queue = [(0.0, root)]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance[node]:
            continue
        order.append(node)
        for neighbour, step in graph[node]:
            if neighbour not in distance or ohms + step < distance[neighbour]:
                distance[neighbour] = ohms + step
                parent[neighbour] = (node, step)
                heapq.heappush(queue, (ohms + step, neighbour))
    downstream = {node: net["caps"][node] for node in order}
    for node in reversed(order):
        if parent[node] is not None:
            downstream[parent[node][0]] += downstream[node]
    elmore = {root: 0.0}
    for node in order:
        if parent[node] is not None:
            above, step = parent[node]
            elmore[node] = elmore[above] + step * downstream[node]
    reached = [node for node in ends if node in elmore]
    if len(reached) != len(ends):
        sys.exit(f"port nets: {name} has loads that its resistors do not reach")
    far = max(reached, key=lambda node: elmore[node]) if reached else root
    figures.update(resistance=max(distance[node] for node in reached) if reached else 0.0,
                   elmore_ps=elmore[far], far_end=resolve(far))

# REPORT
inputs = [figures for figures in ports.values() if figures["direction"] == "input"]
chosen = []
if args.bound_ps is not None:
    chosen = sorted((figures for figures in inputs if figures["elmore_ps"] > args.bound_ps),
                    key=lambda figures: -figures["elmore_ps"])
layers = sorted({layer for figures in ports.values() for layer in figures["layers"]})
with open(args.report, "w") as report:
    report.write(f"port nets of {args.db}, parasitics of {args.spef}\n")
    report.write("length in um (centre line), resistance in Ohm, wire capacitance in fF, Elmore delay in ps\n")
    heading = f"{'port':<16} {'dir':<6} {'length':>8} " + " ".join(f"{layer:>7}" for layer in layers)
    report.write(heading + f" {'R':>8} {'C wire':>7} {'Elmore':>7}  far end\n")
    for figures in sorted(ports.values(), key=lambda figures: -sum(figures["layers"].values())):
        length = sum(figures["layers"].values())
        by_layer = " ".join(f"{figures['layers'][layer]:7.1f}" for layer in layers)
        report.write(f"{figures['port']:<16} {figures['direction']:<6} {length:8.1f} {by_layer} "
                     f"{figures['resistance']:8.1f} {figures['wire_ff']:7.2f} {figures['elmore_ps']:7.2f}  "
                     f"{figures['far_end']}\n")
    worst = max(inputs, key=lambda figures: figures["elmore_ps"])
    report.write(f"{len(ports)} port nets, {len(inputs)} inputs, {len(unconnected)} ports without a cell; largest input Elmore delay "
                 f"{worst['elmore_ps']:.2f} ps at {worst['port']}\n")
    if args.bound_ps is not None:
        report.write(f"inputs beyond the bound of {args.bound_ps} ps: {len(chosen)}"
                     f"{': ' + ' '.join(figures['port'] for figures in chosen) if chosen else ''}\n")
with open(args.report) as report:
    lines = report.read().splitlines()
print("\n".join(lines[:13] + lines[-2:])[:4000])

if args.json:
    with open(args.json, "w") as handle:
        json.dump(ports, handle, indent=1, sort_keys=True)
if args.chosen:
    with open(args.chosen, "w") as handle:
        handle.writelines(figures["port"] + "\n" for figures in chosen)
if args.gate and chosen:
    sys.exit(f"port nets: {len(chosen)} input port nets exceed {args.bound_ps} ps")
