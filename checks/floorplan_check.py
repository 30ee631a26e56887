#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import odb

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
RAM_PREFIXES = ("fakeram", "fakeregfile")


class Report:
    def __init__(self):
        self.items = []

    def add(self, name, ok, detail):
        self.items.append((name, ok, detail))
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def failed(self):
        return [name for name, ok, _ in self.items if not ok]


def load_block(args):
    db = odb.dbDatabase.create()
    if args.db:
        db = odb.read_db(db, args.db)
    else:
        odb.read_lef(db, str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
        for lef in sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")):
            odb.read_lef(db, str(lef))
        for name in ("fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"):
            odb.read_lef(db, str(PLATFORM / "lef" / f"{name}.lef"))
        odb.read_def(db.getTech(), args.def_file)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit("floorplan check: no block in the input")
    return db.getChip().getBlock()


def polygon_area(points):
    area = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def points_of(polygon):
    return [(p.getX(), p.getY()) for p in polygon.getPoints()]


def outline_edges(points):
    vertical, horizontal = [], []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            vertical.append((x1, min(y1, y2), max(y1, y2)))
        else:
            horizontal.append((y1, min(x1, x2), max(x1, x2)))
    return vertical, horizontal


def notch_corner(points):
    # The reflex corner of the L: the vertex whose neighbours are both farther
    # out than itself in x or y (for a rectangle there is none).
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    for x, y in points:
        if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]:
            return x, y
    return None


def macro_pin_side(inst):
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    xs = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append((shape.xMin() + shape.xMax()) / 2)
    if not xs:
        return None
    width = inst.getMaster().getWidth()
    local = sum(xs) / len(xs)
    placed = box.xMin() + (local if inst.getOrient() == "R0" else width - local)
    return "west" if placed < middle else "east"


def check_utilization(block, targets, report):
    core = points_of(block.getCoreAreaPolygon())
    core_area = polygon_area(core)
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.isFiller():
            continue
        used += master.getWidth() * master.getHeight()
    utilization = used / core_area if core_area else 0.0
    target = targets["utilization"]
    tolerance = targets["utilization_tolerance"]
    report.add("utilization", abs(utilization - target) <= tolerance,
               f"{100 * utilization:.1f}% of the L core ({core_area / block.getDbUnitsPerMicron() ** 2:.0f} um2), "
               f"target {100 * target:.0f}% +- {100 * tolerance:.0f}")


def check_macros(block, targets, report):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.add("macro count", len(macros) == targets["macro_count"],
               f"{len(macros)} macros, expected {targets['macro_count']}")
    if not macros:
        return

    unplaced = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.add("macros fixed", not unplaced, f"{len(unplaced)} not fixed {unplaced[:3]}")

    bad = [f"{m.getName()} {m.getOrient()}" for m in macros if m.getOrient() not in targets["macro_orientations"]]
    report.add("macro orientation", not bad, f"{len(bad)} not in {targets['macro_orientations']} {bad[:3]}")

    layer = block.getTech().findLayer(targets["pin_track_layer"])
    grid = block.findTrackGrid(layer)
    tracks = set(grid.getGridY()) if grid else set()
    off_track = []
    for inst in macros:
        lly = inst.getBBox().yMin()
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None or shape.getTechLayer().getName() != layer.getName():
                        continue
                    center = lly + (shape.yMin() + shape.yMax()) // 2
                    if center not in tracks:
                        off_track.append(f"{inst.getName()}/{mterm.getName()}")
    report.add("macro pins on tracks", bool(tracks) and not off_track,
               f"{len(off_track)} {layer.getName()} pins off the track grid {off_track[:3]}")

    halo = round(targets["macro_halo_um"] * dbu)
    channel = round(targets["channel_um"] * dbu)
    edge_channel = round(targets["edge_channel_um"] * dbu)
    stack_gap = round(targets["stack_gap_um"] * dbu)
    sides = {m.getName(): macro_pin_side(m) for m in macros}
    problems = []
    for i, a in enumerate(macros):
        box_a = a.getBBox()
        for b in macros[i + 1:]:
            box_b = b.getBBox()
            x_gap = max(box_b.xMin() - box_a.xMax(), box_a.xMin() - box_b.xMax())
            y_gap = max(box_b.yMin() - box_a.yMax(), box_a.yMin() - box_b.yMax())
            if x_gap < 0 and y_gap < 0:
                problems.append(f"{a.getName()} overlaps {b.getName()}")
            elif y_gap < 0 and x_gap < channel:
                left, right = (a, b) if box_a.xMin() < box_b.xMin() else (b, a)
                facing = sides[left.getName()] == "east" or sides[right.getName()] == "west"
                if facing or x_gap != 0 and x_gap < 2 * halo:
                    problems.append(f"{left.getName()} and {right.getName()} {x_gap / dbu:.2f} um apart")
            elif x_gap < 0 and 0 < y_gap < channel and y_gap != stack_gap:
                problems.append(f"{a.getName()} and {b.getName()} {y_gap / dbu:.2f} um apart vertically")
    report.add("macro channels", not problems,
               f"{len(problems)} channels under {targets['channel_um']} um or slivers {problems[:3]}")

    vertical, horizontal = outline_edges(points_of(block.getDieAreaPolygon()))
    edge_problems = []
    for inst in macros:
        box = inst.getBBox()
        distances = {"west": [], "east": [], "south": [], "north": []}
        for x, y1, y2 in vertical:
            if y1 < box.yMax() and box.yMin() < y2:
                if x <= box.xMin():
                    distances["west"].append(box.xMin() - x)
                if x >= box.xMax():
                    distances["east"].append(x - box.xMax())
        for y, x1, x2 in horizontal:
            if x1 < box.xMax() and box.xMin() < x2:
                if y <= box.yMin():
                    distances["south"].append(box.yMin() - y)
                if y >= box.yMax():
                    distances["north"].append(y - box.yMax())
        for side, values in distances.items():
            if not values:
                edge_problems.append(f"{inst.getName()} outside the die on its {side}")
                continue
            gap = min(values)
            pins_here = sides[inst.getName()] == side
            if pins_here and gap < edge_channel or not pins_here and 0 < gap < edge_channel:
                edge_problems.append(f"{inst.getName()} {gap / dbu:.2f} um from the {side} edge")
    report.add("macro keep-out from edges", not edge_problems,
               f"{len(edge_problems)} macros neither flush nor {targets['edge_channel_um']} um from an edge "
               f"{edge_problems[:3]}")

    crowded = []
    for row in block.getRows():
        row_box = row.getBBox()
        for inst in macros:
            box = inst.getBBox()
            if (row_box.xMin() < box.xMax() + halo and box.xMin() - halo < row_box.xMax()
                    and row_box.yMin() < box.yMax() + halo and box.yMin() - halo < row_box.yMax()):
                crowded.append(f"{row.getName()} by {inst.getName()}")
    report.add("macro halo", not crowded, f"{len(crowded)} rows inside a {targets['macro_halo_um']} um halo {crowded[:3]}")


def pin_edge(box, die, notch):
    if box.xMin() == die.xMin():
        return "west"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if notch and box.xMax() == notch[0] and box.yMin() >= notch[1]:
        return "notch_west"
    if notch and box.yMax() == notch[1] and box.xMin() >= notch[0]:
        return "notch_south"
    return "inside"


def check_pins(block, targets, report):
    die = block.getDieArea()
    notch = notch_corner(points_of(block.getDieAreaPolygon()))
    report.add("L outline", notch is not None,
               f"notch corner at {notch}" if notch else "the die is not an L")
    wrong, missing, off_layer, supply = [], [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            supply += [f"{name} on {box.getTechLayer().getName()}" for bpin in bterm.getBPins()
                       for box in bpin.getBoxes() if box.getTechLayer().getName() not in targets["supply_pin_layers"]]
            continue
        rule = next((r for r in targets["pin_sides"] if name.startswith(r[0])), None)
        pins = bterm.getBPins()
        if not pins:
            missing.append(name)
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in targets["signal_layers"]:
                    off_layer.append(f"{name} on {layer}")
                edge = pin_edge(box, die, notch)
                if rule is None:
                    wrong.append(f"{name} has no side rule")
                    continue
                _, side, part = rule
                y = (box.yMin() + box.yMax()) / 2
                in_part = (part is None or notch is None
                           or part == "below_notch" and y < notch[1]
                           or part == "above_notch" and y > notch[1])
                if edge != side or not in_part:
                    wrong.append(f"{name} on {edge}")
    report.add("pins placed", not missing, f"{len(missing)} ports without a pin {missing[:3]}")
    report.add("pin sides", not wrong, f"{len(wrong)} pins off their interface's side {wrong[:3]}")
    report.add("pin layers", not off_layer, f"{len(off_layer)} pins outside {targets['signal_layers']} {off_layer[:3]}")
    report.add("supply pin layers", not supply,
               f"{len(supply)} supply pins outside {targets['supply_pin_layers']} {supply[:3]}")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        opcode = decoder.next()
    return layers


def check_layers(block, targets, report):
    allowed = set(targets["signal_layers"])
    above = []
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        if wire_layers(wire) - allowed:
            above.append(net.getName())
    top = block.getMaxRoutingLayer()
    tech = block.getTech()
    top_name = tech.findRoutingLayer(top).getName() if top and tech.findRoutingLayer(top) else None
    setting_ok = top_name is None or top_name in allowed
    report.add("signal routing layers", not above and setting_ok,
               f"{wired} routed nets, {len(above)} with wires outside M1-M7; database top layer {top_name}")

    rule = targets["reserved_track"]
    layer = tech.findLayer(rule["layer"])
    grid = block.findTrackGrid(layer)
    xs = grid.getGridX()
    reserved = {x for i, x in enumerate(xs) if i % rule["every"] == rule["index"]}
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == rule["layer"]:
            blocked.add((box.xMin() + box.xMax()) // 2)
    report.add("reserved M7 tracks blocked", bool(reserved) and reserved <= blocked,
               f"{len(reserved & blocked)} of {len(reserved)} reserved tracks under an obstruction")

    width = layer.getWidth()
    on_reserved = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                spans = []
                if sbox.isVia():
                    via = sbox.getTechVia()
                    x, _ = sbox.getViaXY()
                    if via is not None:
                        spans = [(x + b.xMin(), x + b.xMax()) for b in via.getBoxes()
                                 if b.getTechLayer() is not None and b.getTechLayer().getName() == rule["layer"]]
                elif sbox.getTechLayer().getName() == rule["layer"]:
                    spans = [(sbox.xMin(), sbox.xMax())]
                for low, high in spans:
                    if any(low < x + width // 2 and x - width // 2 < high for x in reserved):
                        on_reserved += 1
    report.add("no supply shape on reserved tracks", on_reserved == 0,
               f"{on_reserved} M7 supply shapes overlap a reserved track")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def trace_to_port(iterm, through):
    # Walks back from an input pin through the cells whose input pin is named
    # in through (buffers, inverters, clock gates) to a port. Returns the port
    # name and the number of inversions, or the reason the walk stopped.
    inversions = 0
    seen = set()
    net = iterm.getNet()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName(), inversions, None
        inst = driver_of(net)
        if inst is None:
            return None, inversions, f"net {net.getName()} has no driver"
        master = inst.getMaster().getName()
        pin = next((pin for prefix, pin in through if master.startswith(prefix)), None)
        if pin is None:
            return None, inversions, f"net {net.getName()} is driven by {master}"
        if master.startswith(("INV", "CKINV")):
            inversions += 1
        net = inst.findITerm(pin).getNet()
    return None, inversions, f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is unconnected"


CLOCK_PATH = (("ICG", "CLK"), ("BUF", "A"), ("HB", "A"), ("INV", "A"), ("CKINV", "A"))
ENABLE_PATH = (("BUF", "A"), ("HB", "A"), ("INV", "A"))


def is_latch(master):
    return master.startswith(("DHL", "DLL"))


def next_in_chain(net):
    # The next scan input, lockup latch or scan_out port that this net reaches,
    # through the buffers that repair put on the chain.
    found = []
    front, seen = [net], set()
    while front:
        net = front.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", b.getName()) for b in net.getBTerms() if b.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI" or pin == "D" and is_latch(master):
                found.append(("cell", inst))
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                front.append(inst.findITerm("Y").getNet())
    return found


def check_scan(block, targets, report):
    plan = targets["scan"]
    domains = plan["chain_domains"]
    first_stage = plan["synchronizer_first_stage"]
    report.add("scan plan", len(domains) == plan["chains"],
               f"{len(domains)} chain domains in the settings for {plan['chains']} chains")

    # Ports
    names = {bterm.getName() for bterm in block.getBTerms()}
    expected = {f"scan_{side}[{i}]" for side in ("in", "out") for i in range(plan["chains"])}
    expected |= {plan["enable_port"], plan["mode_port"]}
    extra = sorted(n for n in names if n.startswith(("scan_in", "scan_out")) and n not in expected)
    missing = sorted(expected - names)
    report.add("scan ports", not missing and not extra,
               f"{len(expected) - len(missing)} of {len(expected)} scan ports, missing {missing[:3]}, "
               f"unplanned {extra[:3]}")

    # Every flip-flop a scan flip-flop
    flops, plain, latches = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            flops.append(inst)
        elif master.startswith(("DFF", "ASYNC")):
            plain.append(inst.getName())
        elif is_latch(master):
            latches.append(inst.getName())
    report.add("scan flops", bool(flops) and not plain,
               f"{len(flops)} scan flops, {len(plain)} plain flops {plain[:3]}")

    # Scan enable to every scan flop and clock gate, without inversion
    unreached = []
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for inst in flops + gates:
        port, inversions, reason = trace_to_port(inst.findITerm("SE"), ENABLE_PATH)
        if port != plan["enable_port"]:
            unreached.append(f"{inst.getName()}: {reason or port}")
        elif inversions % 2:
            unreached.append(f"{inst.getName()}: {port} inverted")
    report.add("scan enable", not unreached,
               f"{len(flops)} scan flops and {len(gates)} clock gates, {len(unreached)} not on "
               f"{plan['enable_port']} {unreached[:3]}")

    # Clock domain of every scan flop, against the chains planned for it
    domain_of, unclocked = {}, []
    for inst in flops:
        port, _, reason = trace_to_port(inst.findITerm("CLK"), CLOCK_PATH)
        if port in domains:
            domain_of[inst.getName()] = port
        else:
            unclocked.append(f"{inst.getName()}: {reason or port}")
    planned = {domain: domains.count(domain) for domain in dict.fromkeys(domains)}
    lengths, short = [], []
    for domain, count in planned.items():
        members = [name for name, d in domain_of.items() if d == domain]
        free_ends = [name for name in members if first_stage not in name]
        lengths.append(f"{domain} {len(members)} flops in {count} chains of at most {-(-len(members) // count)}")
        if len(free_ends) < count:
            short.append(f"{domain} has {len(free_ends)} flops outside a synchronizer's first stage for {count} chains")
    report.add("scan domains", not unclocked and not short,
               f"{'; '.join(lengths)}; {len(unclocked)} flops on no planned clock {unclocked[:3]} {short[:2]}")

    # Lockup latches only where the settings allow a chain to change domain
    report.add("lockup latches", plan["lockup_latches"] or not latches,
               f"{len(latches)} latches, the settings "
               f"{'allow' if plan['lockup_latches'] else 'plan none, since every chain keeps one domain'}")

    # The chains are stitched after placement repair. Until then the database
    # is held to the plan above, and the stitched chains are walked here on the
    # finished block and shifted by scan_shift_sim.
    open_si = [f for f in flops if f.findITerm("SI").getNet() is None]
    if flops and len(open_si) == len(flops):
        report.add("scan chains", not missing and not unclocked and not short,
                   f"{plan['chains']} chains planned over {len(flops)} scan flops, not stitched yet "
                   f"(every SI open), so the stitched chains are left to the finished block")
        return
    if open_si:
        report.add("scan chains", False, f"partly stitched: {len(open_si)} of {len(flops)} scan flops have SI open")
        return
    chains = 0
    covered = set()
    wrong = []
    for i, domain in enumerate(domains):
        bterm = block.findBTerm(f"scan_in[{i}]")
        if bterm is None:
            wrong.append(f"chain {i} has no scan_in")
            continue
        net = bterm.getNet()
        members = []
        while True:
            found = next_in_chain(net)
            if len(found) != 1:
                wrong.append(f"chain {i} reaches {len(found)} scan inputs or ports after {len(members)} cells")
                break
            kind, target = found[0]
            if kind == "port":
                if target != f"scan_out[{i}]":
                    wrong.append(f"chain {i} ends on {target}")
                elif any(domain_of.get(m, domain) != domain for m in members):
                    wrong.append(f"chain {i} leaves {domain}")
                elif members and first_stage in members[-1]:
                    wrong.append(f"chain {i} ends on {members[-1]}")
                else:
                    chains += 1
                    covered.update(members)
                break
            if target.getName() in members:
                wrong.append(f"chain {i} loops at {target.getName()}")
                break
            members.append(target.getName())
            output = target.findITerm("QN") or target.findITerm("Q")
            net = output.getNet()
    flop_names = {f.getName() for f in flops}
    ok = chains == plan["chains"] and flop_names <= covered and not wrong
    report.add("scan chains", ok, f"{chains} chains from scan_in to scan_out covering "
               f"{len(flop_names & covered)} of {len(flops)} scan flops, expected {plan['chains']} {wrong[:3]}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--finished", action="store_true")
    args = parser.parse_args()
    targets = json.loads(Path(args.settings).read_text())
    report = Report()
    try:
        block = load_block(args)
        # The specification's utilization is the starting one. Tree, repair
        # and ECO cells raise it afterwards, so on a finished block it is
        # reported here and judged from the floorplan by block_figures.
        if args.finished:
            print("NOT JUDGED utilization: a starting target, judged at global placement and by block_figures")
        else:
            check_utilization(block, targets, report)
        check_macros(block, targets, report)
        check_pins(block, targets, report)
        check_layers(block, targets, report)
        check_scan(block, targets, report)
    except Exception as error:
        report.add("check ran", False, f"{type(error).__name__}: {error}")
    failed = report.failed()
    passed = len(report.items) - len(failed)
    print(f"floorplan check: {passed} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
