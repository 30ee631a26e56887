#!/usr/bin/env python3
import argparse
import os
import re
import sys

# A port group passes when the model's worst slack, and every port's slack,
# exceeds flat timing's by at most TOLERANCE_PS. It is the allowance that the
# model check gives one arc against the block's own timing, a quarter of the
# 8 ps hold uncertainty, so a top that relies on the models keeps at least
# the rest of its margin. The top keeps the SDC's drivers and loads and
# puts the same clock and data edges on the block's pins in both timings,
# so a difference is the models' own. Every run of edges must pass.
TOLERANCE_PS = 2.0
GROUPS = ("cmd", "hit", "sb", "cpl", "miss", "ahb", "scan")

parser = argparse.ArgumentParser(description="Top of the block with a register on every port, timed through "
                                             "the models and flat")
commands = parser.add_subparsers(dest="command", required=True)
netlist = commands.add_parser("netlist", help="write the top's netlist and port list")
netlist.add_argument("--netlist", required=True, help="the block's netlist (zrr.v)")
netlist.add_argument("--sdc", required=True, help="the block's integration constraints (zrr.sdc)")
netlist.add_argument("--out", required=True)
stitch = commands.add_parser("stitch", help="write the block's port nets as nets of the top")
stitch.add_argument("--spef", required=True, help="the block's extraction (zrr.spef)")
stitch.add_argument("--ports", required=True)
stitch.add_argument("--out", required=True)
compare = commands.add_parser("compare", help="compare the slacks of the model and flat sessions")
compare.add_argument("--ports", required=True)
compare.add_argument("--run", required=True, nargs=4, action="append",
                     metavar=("MODEL_SETUP", "MODEL_HOLD", "FLAT_SETUP", "FLAT_HOLD"),
                     help="the four sessions at one clock and data edge, once for every edge")
compare.add_argument("--faults", help="file for every fault, one a line")
args = parser.parse_args()


def stop(message):
    print(f"top timing: {message}")
    print("top timing: FAIL")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# The scan group is the chains' data ports. Scan enable and scan mode are
# held static by the tester and have no budget.
def group_of(port):
    match = re.match(r"(cmd|hit|sb|cpl|miss|ahb)_|(scan)_(in|out)\b", port)
    return (match.group(1) or match.group(2)) if match else None


# TOP NETLIST
# Every port of a group gets a register of its own outside the block, on a
# neighbour clock of the same period. An input register drives the port
# through the SDC's driving cell, and an output register takes the port on
# a net with the SDC's load. The block's clock ports are top ports with no
# driving cell, so that the clock edge at the pin is ideal, as the models
# assume.
if args.command == "netlist":
    text = read(args.netlist)
    header = re.search(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\n\s*(wire|endmodule|\w+\s+\w+\s*\()", text, re.S)
    if not header:
        stop(f"{args.netlist}: no module header")
    block = header.group(1)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(2), re.M):
        direction, msb, lsb, name = match.groups()
        if direction == "inout":
            stop(f"{args.netlist}: inout port {name}")
        bits = [None] if msb is None else list(range(int(msb), int(lsb) - 1 if int(msb) >= int(lsb) else int(lsb) + 1,
                                                     -1 if int(msb) >= int(lsb) else 1))
        ports.append((direction, name, bits))
    if not ports:
        stop(f"{args.netlist}: no ports in module {block}")

    sdc = read(args.sdc)
    clocks = {}
    for name, period, port in re.findall(r"^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{([^}]+)\}\]$",
                                         sdc, re.M):
        clocks[name] = (float(period), port)
    delays = {}
    references = {}
    for kind, value, clock, side, reference, port in re.findall(
            r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay "
            r"-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$", sdc, re.M):
        delays.setdefault(port, {"direction": kind, "clock": clock})
        if delays[port]["clock"] != clock or delays[port]["direction"] != kind:
            stop(f"{args.sdc}: {port} has delays to two clocks or both directions")
        delays[port][side] = float(value)
        if references.setdefault(clock, reference) != reference:
            stop(f"{args.sdc}: {clock} has two reference pins, {references[clock]} and {reference}")
    loads = dict((port, float(value)) for value, port in
                 re.findall(r"^set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]$", sdc, re.M))
    drivers = dict((port, (cell, pin)) for cell, pin, port in re.findall(
        r"^set_driving_cell -lib_cell (\S+) -pin \{(\w+)\} .*\[get_ports \{([^}]+)\}\]$", sdc, re.M))
    if not clocks or not delays or not loads or not drivers:
        stop(f"{args.sdc}: no clocks, port delays, loads or driving cells read")
    if len(set(drivers.values())) != 1:
        stop(f"{args.sdc}: more than one driving cell: {sorted(set(drivers.values()))}")
    driver_cell, driver_pin = next(iter(drivers.values()))
    clock_ports = {port: name for name, (period, port) in clocks.items()}

    lines = []
    top_ports = []
    body = []
    connections = []
    listing = []
    pins = []
    count = 0
    for direction, name, bits in ports:
        nets = []
        for bit in bits:
            port = name if bit is None else f"{name}[{bit}]"
            group = group_of(port)
            if port in clock_ports:
                net = name
                top_ports.append(("input", name))
                pins.append(f"pin {port} {name} {name}")
            elif group is None:
                net = f"top_{name}" if bit is None else f"top_{name}_{bit}"
                top_ports.append((direction, net))
                pins.append(f"pin {port} {net} {net}")
            else:
                if port not in delays or "min" not in delays[port] or "max" not in delays[port]:
                    stop(f"{args.sdc}: {port} of the {group} group has no min and max delay")
                if delays[port]["direction"] != direction:
                    stop(f"{args.sdc}: {port} is an {direction} with an {delays[port]['direction']} delay")
                delay = delays[port]
                neighbour = f"{delay['clock']}_neighbour"
                net = f"port_{count}"
                if direction == "input":
                    body.append(f"  DFFHQNx1_ASAP7_75t_R launch_{count} (.CLK({neighbour}), .QN(launch_{count}_q));")
                    body.append(f"  {driver_cell} drive_{count} (.A(launch_{count}_q), .{driver_pin}({net}));")
                    pins.append(f"pin {port} {net} drive_{count}/{driver_pin}")
                else:
                    if port not in loads:
                        stop(f"{args.sdc}: output {port} has no load")
                    body.append(f"  DFFHQNx1_ASAP7_75t_R capture_{count} (.CLK({neighbour}), .D({net}));")
                    pins.append(f"pin {port} {net} capture_{count}/D")
                listing.append(f"port {count} {direction} {group} {delay['clock']} {delay['max']:g} {delay['min']:g} "
                               f"{loads.get(port, 0):g} {port}")
                count += 1
            nets.append(net)
        connections.append(f"    .{name}({nets[0] if bits == [None] else '{' + ', '.join(nets) + '}'})")

    for name in sorted(clocks):
        top_ports.append(("input", f"{name}_neighbour"))
    lines.append(f"// Generated by checks/top_timing.py from {os.path.basename(args.netlist)} and "
                 f"{os.path.basename(args.sdc)}.")
    lines.append(f"module {block}_top ({', '.join(name for _, name in top_ports)});")
    lines += [f"  {direction} {name};" for direction, name in top_ports]
    lines += [f"  wire port_{index};" for index in range(count)]
    lines += [f"  wire launch_{index}_q;" for index in range(count)]
    lines += body
    lines.append(f"  {block} u_{block} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")

    os.makedirs(args.out, exist_ok=True)
    open(os.path.join(args.out, "top.v"), "w").write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "ports.txt"), "w") as handle:
        handle.write(f"# Generated by checks/top_timing.py from {args.netlist} and {args.sdc}\n")
        handle.write(f"top {block}_top u_{block} {driver_cell} {driver_pin}\n")
        for name, (period, port) in sorted(clocks.items()):
            handle.write(f"clock {name} {period:g} {port} {references.get(name, '-')}\n")
        handle.write("\n".join(listing) + "\n")
        handle.write("\n".join(pins) + "\n")
    found = {group: sum(1 for line in listing if line.split()[3] == group) for group in GROUPS}
    missing = [group for group, number in found.items() if number == 0]
    if missing:
        stop(f"no port of the {', '.join(missing)} group in {args.netlist}")
    print(f"top timing: {block}_top written to {args.out}, {count} port registers, "
          + ", ".join(f"{group} {number}" for group, number in found.items()))
    sys.exit(0)


# PORT NETS AT THE TOP
# read_spef -path puts the block's parasitics on the block's own nets, and a
# port net of the block is a net of the top there, so the top's driver or
# capture register would see no wire. Each port net is written again under
# its top net, with the port's node on the top pin that sits at the port and
# every other name inside the block instance. Coupling capacitors are
# grounded on the port net's own node, as read_spef does without
# -keep_capacitive_coupling.
if args.command == "stitch":
    top_pins = {}
    instance = None
    for number, line in enumerate(read(args.ports).splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "top":
            top, instance = fields[1:3]
        if fields and fields[0] == "pin":
            if len(fields) != 4:
                stop(f"{args.ports} line {number} unreadable: {line}")
            top_pins[fields[1]] = (fields[2], fields[3])
    if instance is None or not top_pins:
        stop(f"{args.ports} has no top line or no pin lines")

    names = {}
    header = []
    nets = {}
    section = "header"
    lines = []
    try:
        spef = open(args.spef)
    except OSError as error:
        stop(f"cannot read {args.spef}: {error}")
    with spef:
        for line in spef:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*"):
                    header.append(line.rstrip("\n"))
                continue
            if section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = "body"
                continue
            if line.startswith("*D_NET"):
                lines = [line.rstrip("\n")]
                continue
            if not lines:
                continue
            lines.append(line.rstrip("\n"))
            if line.startswith("*P "):
                port = line.split()[1]
                nets[port] = lines
            if line.startswith("*END"):
                lines = []
    if not names or not nets:
        stop(f"{args.spef}: no name map or no port nets")

    def node(token, net_id, port):
        if ":" in token and token.startswith("*"):
            name, index = token.split(":", 1)
            if name == net_id:
                return f"{top_pins[port][0]}:{index}"
            if name not in names:
                stop(f"{args.spef}: {token} is not in the name map")
            return f"{instance}/{escaped(names[name])}:{index}"
        if token not in top_pins:
            stop(f"{args.spef}: node {token} on the net of port {port} is no port of the block")
        return pin_node(top_pins[token][1])

    def pin_node(pin):
        return pin.replace("/", ":")

    # The block's netlist is flat, so a divider in one of its names is part
    # of the name and must be escaped below the block instance.
    def escaped(name):
        return re.sub(r"(?<!\\)/", r"\\/", name)

    out = [f'*DESIGN "{top}"' if line.startswith("*DESIGN ") else line for line in header]
    stitched = 0
    for port, (net, pin) in sorted(top_pins.items()):
        if port not in nets:
            continue
        lines = nets[port]
        net_id = lines[0].split()[1]
        section = None
        net_pins = set()
        for line in lines:
            fields = line.split()
            if fields[0] == "*D_NET":
                out.append(f"*D_NET {net} {fields[2]}")
            elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
                out.append(line)
            elif fields[0] == "*P":
                direction = "O" if fields[2] == "I" else "I"
                if "/" in pin:
                    out.append(f"*I {pin_node(pin)} {direction}")
                else:
                    out.append(f"*P {pin} {fields[2]}")
            elif fields[0] == "*I":
                net_pins.add(fields[1])
                out.append(" ".join(["*I", node(fields[1], net_id, port)] + fields[2:]))
            elif section == "*CAP" and len(fields) == 3:
                out.append(" ".join([fields[0], node(fields[1], net_id, port), fields[2]]))
            elif section == "*CAP" and len(fields) == 4:
                local = [token for token in fields[1:3] if token == port or token.startswith(net_id + ":")
                         or token in net_pins]
                if len(local) != 1:
                    stop(f"{args.spef}: coupling capacitor of port {port} between {fields[1]} and {fields[2]}")
                out.append(" ".join([fields[0], node(local[0], net_id, port), fields[3]]))
            elif section == "*RES" and len(fields) == 4:
                nodes = [node(token, net_id, port) for token in fields[1:3]]
                out.append(" ".join([fields[0]] + nodes + [fields[3]]))
            elif fields:
                stop(f"{args.spef}: net of port {port} has an unreadable line: {line}")
        out.append("")
        stitched += 1
    open(args.out, "w").write("\n".join(out) + "\n")
    unconnected = sorted(set(top_pins) - set(nets))
    print(f"top timing: {stitched} port nets of {args.spef} written under their top nets to {args.out}, "
          f"{len(unconnected)} ports without a net in the block")
    sys.exit(0)


# COMPARISON
ports = {}
for number, line in enumerate(read(args.ports).splitlines(), 1):
    fields = line.split()
    if fields and fields[0] == "port":
        if len(fields) != 9:
            stop(f"{args.ports} line {number} unreadable: {line}")
        ports[fields[8]] = (fields[2], fields[3])
if not ports:
    stop(f"{args.ports} lists no port")


def read_slacks(path, check):
    slacks = {}
    header = None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "session" and len(fields) >= 4:
            header = fields[1:]
            continue
        if fields[0] == "slack" and len(fields) == 3:
            try:
                slacks[fields[1]] = None if fields[2] == "untimed" else float(fields[2])
            except ValueError:
                stop(f"{path} line {number} unreadable: {line}")
            continue
        stop(f"{path} line {number} unreadable: {line}")
    if header is None or header[1] != check:
        stop(f"{path} has no session line for {check}")
    if set(slacks) != set(ports):
        stop(f"{path} has slacks for {len(slacks)} ports, the port list {len(ports)}")
    return header, slacks


def edge_text(header):
    return f"clock {float(header[3]):g} ps, data {float(header[4]):g} ps"


faults = []
rows = []
extremes = []
for paths in args.run:
    edge = None
    for check, model_path, flat_path in (("setup", paths[0], paths[2]), ("hold", paths[1], paths[3])):
        model_header, model = read_slacks(model_path, check)
        flat_header, flat = read_slacks(flat_path, check)
        if len(model_header) < 5 or model_header[2] != "model" or flat_header[2] != "flat":
            stop(f"{model_path} and {flat_path} are not a model and a flat session")
        for header, path in ((model_header, model_path), (flat_header, flat_path)):
            if edge is None:
                edge = header[3:5]
            if header[3:5] != edge:
                stop(f"{path} is timed at {edge_text(header)}, the run at {edge_text(['', '', ''] + edge)}")
        at = edge_text(model_header)
        for group in GROUPS:
            names = [name for name, (direction, port_group) in ports.items() if port_group == group]
            timed = [name for name in names if model[name] is not None and flat[name] is not None]
            for name in names:
                if (model[name] is None) != (flat[name] is None):
                    faults.append((float("inf"), f"{check} {name} at {at}: "
                                                 f"{'no path' if model[name] is None else 'a path'} through the model, "
                                                 f"{'no path' if flat[name] is None else 'a path'} flat"))
            if not timed:
                faults.append((float("inf"), f"{check} {group} at {at}: no port of the group is timed"))
                rows.append((model_header, check, group, len(names), 0, None, None, None, None))
                continue
            worst_model = min(model[name] for name in timed)
            worst_flat = min(flat[name] for name in timed)
            gains = sorted((model[name] - flat[name], name) for name in timed)
            if worst_model - worst_flat > TOLERANCE_PS:
                faults.append((worst_model - worst_flat, f"{check} {group} at {at}: worst slack {worst_model:.2f} ps "
                                                         f"through the model, {worst_flat:.2f} ps flat"))
            for gain, name in reversed(gains):
                if gain > TOLERANCE_PS:
                    faults.append((gain, f"{check} {name} at {at}: {model[name]:.2f} ps through the model, "
                                         f"{flat[name]:.2f} ps flat"))
            rows.append((model_header, check, group, len(names), len(timed), worst_flat, worst_model, gains[-1],
                         gains[0]))
        gains = sorted((model[name] - flat[name], name) for name in ports
                       if model[name] is not None and flat[name] is not None)
        extremes.append((model_header, check, gains))

print()
print(f"top timing: slack in ps, model less flat; a positive difference reads the model as more optimistic")
print(f"{'clock':>5s} {'data':>5s} {'check':6s} {'corner':6s} {'group':6s} {'ports':>5s} {'timed':>5s} {'flat':>9s} "
      f"{'model':>9s} {'worst':>7s} {'largest':>8s} {'smallest':>9s}  port of the largest")
for header, check, group, count, timed, worst_flat, worst_model, largest, smallest in rows:
    edges = f"{float(header[3]):5g} {float(header[4]):5g}"
    if worst_flat is None:
        print(f"{edges} {check:6s} {header[0]:6s} {group:6s} {count:5d} {timed:5d} {'-':>9s} {'-':>9s}")
        continue
    print(f"{edges} {check:6s} {header[0]:6s} {group:6s} {count:5d} {timed:5d} {worst_flat:9.2f} {worst_model:9.2f} "
          f"{worst_model - worst_flat:7.2f} {largest[0]:8.2f} {smallest[0]:9.2f}  {largest[1]}")
print()
print(f"top timing: port differences in ps by edge, model less flat, over every timed port")
print(f"{'clock':>5s} {'data':>5s} {'check':6s} {'ports':>5s} {'largest':>8s} {'port':20s} {'next':>8s} {'port':20s} "
      f"{'smallest':>8s} port")
for header, check, gains in extremes:
    print(f"{float(header[3]):5g} {float(header[4]):5g} {check:6s} {len(gains):5d} {gains[-1][0]:8.2f} "
          f"{gains[-1][1]:20s} {gains[-2][0]:8.2f} {gains[-2][1]:20s} {gains[0][0]:8.2f} {gains[0][1]}")
# Faults by optimism, the largest first
faults = [fault for gain, fault in sorted(faults, key=lambda item: -item[0])]
if args.faults:
    with open(args.faults, "w") as handle:
        handle.write("".join(f"{fault}\n" for fault in faults))
print()
print(f"top timing: {len(ports)} ports, {len(args.run)} runs of edges, tolerance {TOLERANCE_PS} ps of optimism")
for fault in faults[:40]:
    print(f"top timing: {fault}")
if len(faults) > 40:
    print(f"top timing: {len(faults) - 40} more faults{f', every fault in {args.faults}' if args.faults else ''}")
print(f"top timing: {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
