#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# An arc passes when the model is within TOLERANCE_PS or TOLERANCE_SHARE of
# the block's own figure, whichever is larger.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.005

# An output transition passes within TRANSITION_TOLERANCE_PS. It reaches the
# top only through the delay of the cell that the port drives. The kit's
# BUFx4, the SDC's boundary cell, gains at most 0.38 ps of delay per ps of
# input transition at SS (0.37 at TT, 0.35 at FF, for transitions up to
# 160 ps and loads up to 23 fF), so 5 ps of transition moves the top's
# timing by at most 1.9 ps, within the 2 ps of an arc.
TRANSITION_TOLERANCE_PS = 5.0

parser = argparse.ArgumentParser(description="Timing model of the block against the block's own timing at one corner")
parser.add_argument("--model", required=True, help="Liberty model written by flow/views.tcl")
parser.add_argument("--view", required=True, choices=("late", "early"),
                    help="the model's clock-to-output view, held to the block's latest or earliest arrival")
parser.add_argument("--figures", required=True, help="block figures written by checks/liberty_check.tcl")
parser.add_argument("--corner", required=True)
parser.add_argument("--listing", help="file for every figure compared, one a line")
args = parser.parse_args()


PREFIX = f"liberty check {args.corner} {args.view}"


def stop(message):
    print(f"{PREFIX}: {message}")
    print(f"{PREFIX}: FAIL")
    sys.exit(1)


# LIBERTY
# Groups become [name, arguments, attributes, subgroups]. Attributes keep
# their values as strings, complex ones as argument lists.
def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!&|^\'*]+|[(){}:;,]', text)
    at = 0

    def take():
        nonlocal at
        if at >= len(tokens):
            stop(f"{path} ends inside a group")
        at += 1
        return tokens[at - 1]

    def group_body(name, arguments):
        group = [name, arguments, {}, []]
        while True:
            token = take()
            if token == "}":
                return group
            following = take()
            if following == ":":
                value = take()
                while tokens[at] != ";":
                    value += " " + take()
                take()
                group[2].setdefault(token, []).append(value.strip('"'))
            elif following == "(":
                values = []
                while True:
                    item = take()
                    if item == ")":
                        break
                    if item != ",":
                        values.append(item.strip('"'))
                closing = take()
                if closing == "{":
                    group[3].append(group_body(token, values))
                elif closing == ";":
                    group[2].setdefault(token, []).append(values)
                else:
                    stop(f"{path}: '{closing}' after {token}(...)")
            else:
                stop(f"{path}: '{following}' after {token}")

    if take() != "library" or take() != "(":
        stop(f"{path} does not start with a library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        stop(f"{path}: library header unreadable")
    return group_body("library", [name])


def subgroups(group, name):
    return [child for child in group[3] if child[0] == name]


def attribute(group, name):
    values = group[2].get(name)
    return values[0] if values else None


def numbers_of(items):
    return [float(value) for item in items for value in item.split(",") if value.strip()]


# A table as its values and its axes, each axis a variable of its template
# and an index, inline or the template's.
def table(group, name):
    found = subgroups(group, name)
    if len(found) != 1:
        return None
    entry = found[0]
    values = entry[2].get("values")
    if not values:
        return None
    template = templates.get(entry[1][0]) if entry[1] else None
    axes = []
    try:
        for number in (1, 2, 3):
            index = entry[2].get(f"index_{number}")
            variable = template["variables"].get(number) if template else None
            if index is None and template:
                index = template["indexes"].get(number)
            if variable is None and index is None:
                break
            axes.append((variable, numbers_of(index[0]) if index else None))
        numbers = numbers_of(values[0])
    except ValueError:
        stop(f"{args.model}: a {name} table has a value that is not a number")
    return {"values": numbers, "axes": axes}


def at_load(numbers, loads, load):
    if len(loads) != len(numbers) or len(loads) < 2:
        return None
    right = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    left = right - 1
    return numbers[left] + (numbers[right] - numbers[left]) * (load - loads[left]) / (loads[right] - loads[left])


# The arcs' axes by arc type: the clock pin's transition first, then the data
# pin's or the load.
AXES = {
    "setup": ("related_pin_transition", "constrained_pin_transition"),
    "hold": ("related_pin_transition", "constrained_pin_transition"),
    "clock_to_output": ("input_net_transition", "total_output_net_capacitance"),
    "transition": ("input_net_transition", "total_output_net_capacitance"),
    "min_insertion": ("input_net_transition",),
    "max_insertion": ("input_net_transition",),
}


# The table's shape against the grid of the block's figures, or the reason
# that it cannot be compared
def table_fault(kind, found):
    variables = tuple(variable for variable, index in found["axes"])
    if variables != AXES[kind]:
        return f"table indexed by {', '.join(str(variable) for variable in variables) or 'nothing'}, " \
               f"not {', '.join(AXES[kind])}"
    size = 1
    for variable, index in found["axes"]:
        if not index:
            return f"no index for {variable}"
        size *= len(index)
    if size != len(found["values"]):
        return f"{len(found['values'])} values for an index of {size} points"
    wanted = {"related_pin_transition": edges["clock"], "input_net_transition": edges["clock"],
              "constrained_pin_transition": edges["data"]}
    for variable, index in found["axes"]:
        if variable in wanted and [round(value, 3) for value in index] != wanted[variable]:
            return f"{variable} index {', '.join(f'{value:g}' for value in index)}, " \
                   f"not the block's edges {', '.join(f'{value:g}' for value in wanted[variable])}"
    return None


# The value of a checked table at a clock edge and a data edge, or the row of
# a delay table at a clock edge
def at_edges(found, clock_edge, data_edge=None):
    axes = found["axes"]
    row = [round(value, 3) for value in axes[0][1]].index(clock_edge)
    if len(axes) == 1:
        return found["values"][row]
    width = len(axes[1][1])
    if data_edge is None:
        return found["values"][row * width:(row + 1) * width], axes[1][1]
    return found["values"][row * width + [round(value, 3) for value in axes[1][1]].index(data_edge)]


library = read_liberty(args.model)
templates = {}
for group in subgroups(library, "lu_table_template"):
    templates[group[1][0]] = {
        "variables": {number: attribute(group, f"variable_{number}") for number in (1, 2, 3)
                      if attribute(group, f"variable_{number}")},
        "indexes": {number: group[2][f"index_{number}"][0] for number in (1, 2, 3) if f"index_{number}" in group[2]}}
cells = subgroups(library, "cell")
if len(cells) != 1:
    stop(f"{args.model} has {len(cells)} cells, not one")
cell = cells[0]
pins = {}
for pin in subgroups(cell, "pin"):
    pins[pin[1][0]] = pin
for bus in subgroups(cell, "bus"):
    for pin in subgroups(bus, "pin"):
        pins[pin[1][0]] = pin
supplies = {pin[1][0]: attribute(pin, "pg_type") for pin in subgroups(cell, "pg_pin")}
voltage_maps = {entry[0] for entry in library[2].get("voltage_map", [])}

# BLOCK FIGURES
block = {}
edges = None
ports = {}
clock_ports = set()
quiet = {}
async_cells = None
try:
    lines = open(args.figures).read().splitlines()
except OSError as error:
    stop(f"cannot read {args.figures}: {error}")
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    kind = fields[0]
    try:
        if kind == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif kind == "clock_port" and len(fields) == 2:
            clock_ports.add(fields[1])
        elif kind == "edges" and len(fields) == 5 and fields[1] == "clock" and fields[3] == "data":
            edges = {"clock": [round(float(value), 3) for value in fields[2].split(",")],
                     "data": [round(float(value), 3) for value in fields[4].split(",")]}
        elif kind in ("setup", "hold") and len(fields) == 7:
            block.setdefault((kind, fields[1], fields[2], fields[3]), []).append(
                (float(fields[4]), float(fields[5]), float(fields[6])))
        elif kind in ("clock_to_output", "transition") and len(fields) in (7, 8):
            block.setdefault((kind, fields[1], fields[2], fields[3]), []).append(
                (float(fields[4]), float(fields[5]), float(fields[6]), float(fields[7]) if len(fields) == 8 else None))
        elif kind == "insertion" and len(fields) == 6:
            block.setdefault(("min_insertion", fields[1], fields[1], fields[2]), []).append(
                (float(fields[3]), float(fields[4])))
            block.setdefault(("max_insertion", fields[1], fields[1], fields[2]), []).append(
                (float(fields[3]), float(fields[5])))
        elif kind in ("asynchronous_inputs", "unread_inputs", "constant_outputs") and len(fields) in (2, 3) \
                and int(fields[1]) == (len(fields[2].split(",")) if len(fields) == 3 else 0):
            quiet[kind] = fields[2].split(",") if len(fields) == 3 else []
        elif kind == "async_cells" and len(fields) == 2:
            async_cells = int(fields[1])
        else:
            raise ValueError(kind)
    except ValueError:
        stop(f"{args.figures} line {number} unreadable: {line}")
if not ports or not clock_ports or async_cells is None or len(quiet) != 3 or edges is None:
    stop(f"{args.figures} lacks its ports, clock ports, edges, asynchronous cell count or port lists")

# MODEL ARCS
# Keys as in the block figures. Check arcs are tables of the clock pin's and
# the data pin's transition, clock-to-output arcs tables of the clock pin's
# transition and the load, and clock tree arcs tables of the clock pin's
# transition.
model = {}
faults = []
for name, pin in pins.items():
    for timing in subgroups(pin, "timing"):
        kind = attribute(timing, "timing_type")
        related = attribute(timing, "related_pin")
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            for rf in ("rise", "fall"):
                found = table(timing, f"{rf}_constraint")
                if found is None:
                    faults.append(f"{name}: {check} arc to {related} has no {rf}_constraint")
                    continue
                model[(check, name, related, rf)] = found
        elif kind == "rising_edge":
            for rf in ("rise", "fall"):
                found = table(timing, f"cell_{rf}")
                if found is None:
                    faults.append(f"{name}: clock-to-output arc from {related} has no cell_{rf}")
                    continue
                model[("clock_to_output", name, related, rf)] = found
                found = table(timing, f"{rf}_transition")
                if found is None:
                    faults.append(f"{name}: clock-to-output arc from {related} has no {rf}_transition")
                    continue
                model[("transition", name, related, rf)] = found
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for rf in ("rise", "fall"):
                found = table(timing, f"cell_{rf}")
                if found is None:
                    faults.append(f"{name}: {kind} has no cell_{rf}")
                    continue
                model[(f"{kind[:3]}_insertion", name, name, rf)] = found
        else:
            faults.append(f"{name}: arc of type {kind} from {related} is not compared by this check")

# SECTIONS
for name, direction in ports.items():
    if direction in ("power", "ground"):
        if supplies.get(name) != f"primary_{direction}" or name not in voltage_maps:
            faults.append(f"supply {name} is not a primary_{direction} pg_pin with a voltage_map")
    elif name not in pins:
        faults.append(f"port {name} has no pin in the model")
    elif attribute(pins[name], "direction") != direction:
        faults.append(f"pin {name} is {attribute(pins[name], 'direction')}, port {direction}")
for name in pins:
    if name not in ports:
        faults.append(f"model pin {name} is not a port of the block")
for name in clock_ports:
    if name in pins and attribute(pins[name], "clock") != "true":
        faults.append(f"clock port {name} is not a clock pin of the model")
if async_cells:
    faults.append(f"the block has {async_cells} cells with recovery and removal checks, which this check does not compare")


# COMPARE
def tolerance(kind, value):
    if kind == "transition":
        return TRANSITION_TOLERANCE_PS
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value))


def group_of(port):
    match = re.match(r"(cmd|hit|sb|cpl|miss|ahb|scan)_", port)
    return match.group(1) if match else port


def edge_text(clock_edge, second=None, unit=None):
    text = f"clock {clock_edge:g} ps"
    if second is not None:
        text += f", {second:g} ps" if unit is None else f", {second} {unit}"
    return text


summary = {}
by_edge = {}
spread = (0.0, None)
compared = 0
listing = []
for key in sorted(set(block) | set(model)):
    kind, port, clock, rf = key
    row = summary.setdefault((kind, group_of(port), clock), [0, 0, 0.0])
    if key not in model:
        faults.append(f"{kind} {port} {clock} {rf}: in the block, missing from the model")
        row[1] += 1
        continue
    if key not in block:
        faults.append(f"{kind} {port} {clock} {rf}: in the model, no such path in the block")
        row[1] += 1
        continue
    found = model[key]
    problem = table_fault(kind, found)
    if problem:
        faults.append(f"{kind} {port} {clock} {rf}: {problem}")
        row[1] += 1
        continue
    points = []
    if kind in ("clock_to_output", "transition"):
        capacitance = float(attribute(pins[port], "capacitance") or 0)
        for clock_edge, load, latest, earliest in block[key]:
            if kind == "clock_to_output" and earliest is not None and latest - earliest > spread[0]:
                spread = (latest - earliest, f"{port} {rf} at {edge_text(clock_edge, load, 'fF')}")
            figure = latest if args.view == "late" else earliest
            where = f"{edge_text(clock_edge, load, 'fF')}"
            if figure is None:
                faults.append(f"{kind} {port} {clock} {rf} at {where}: no {args.view} figure in the block")
                row[1] += 1
                continue
            numbers, loads = at_edges(found, clock_edge)
            points.append(((kind, clock_edge, None), where, at_load(numbers, loads, load + capacitance), figure))
    elif kind in ("setup", "hold"):
        for clock_edge, data_edge, figure in block[key]:
            where = f"clock {clock_edge:g} ps, data {data_edge:g} ps"
            points.append(((kind, clock_edge, data_edge), where, at_edges(found, clock_edge, data_edge), figure))
    else:
        for clock_edge, figure in block[key]:
            points.append(((kind, clock_edge, None), edge_text(clock_edge), at_edges(found, clock_edge), figure))
    for edge_key, where, value, figure in points:
        compared += 1
        row[0] += 1
        edge_row = by_edge.setdefault(edge_key, [0, 0, 0.0, ""])
        edge_row[0] += 1
        if value is None:
            row[1] += 1
            edge_row[1] += 1
            faults.append(f"{kind} {port} {clock} {rf} at {where}: the model's table and its index differ in length")
            continue
        difference = value - figure
        row[2] = max(row[2], abs(difference))
        if abs(difference) >= edge_row[2]:
            edge_row[2] = abs(difference)
            edge_row[3] = f"{port} {rf}"
        bad = abs(difference) > tolerance(kind, figure)
        if bad:
            row[1] += 1
            edge_row[1] += 1
            faults.append(f"{kind} {port} {clock} {rf} at {where}: model {value:.2f} ps, block {figure:.2f} ps")
        listing.append(f"{kind:15s} {port:22s} {clock:10s} {rf:4s} {where:24s}  {value:10.2f}  {figure:10.2f}"
                       f"  {'FAIL' if bad else 'ok'}")

if args.listing:
    with open(args.listing, "w") as handle:
        handle.write(f"{'arc':15s} {'pin':22s} {'clock':10s} {'edge':4s} {'at':24s}  {'model ps':>10s}  {'block ps':>10s}\n")
        handle.write("\n".join(listing) + "\n")

print()
print(f"{PREFIX}: {args.model} against {args.figures}")
print(f"{'arc':15s} {'ports':10s} {'clock':10s} {'compared':>8s} {'failed':>6s} {'worst ps':>9s}")
for (kind, group, clock), (count, failed, worst) in sorted(summary.items()):
    print(f"{kind:15s} {group:10s} {clock:10s} {count:8d} {failed:6d} {worst:9.2f}")
print()
print(f"{PREFIX}: by edge at the clock pins and the data inputs (ps)")
print(f"{'arc':15s} {'clock':>5s} {'data':>5s} {'compared':>8s} {'failed':>6s} {'worst ps':>9s}  pin of the worst")
for (kind, clock_edge, data_edge), (count, failed, worst, where) in sorted(
        by_edge.items(), key=lambda item: (item[0][0], item[0][1], -1 if item[0][2] is None else item[0][2])):
    data = "-" if data_edge is None else f"{data_edge:g}"
    print(f"{kind:15s} {clock_edge:5g} {data:>5s} {count:8d} {failed:6d} {worst:9.2f}  {where}")
if args.listing:
    print(f"{PREFIX}: every figure compared is listed in {args.listing}")
print()
print(f"{PREFIX}: {compared} figures compared within {TOLERANCE_PS} ps or "
      f"{100 * TOLERANCE_SHARE:g}%, transitions within {TRANSITION_TOLERANCE_PS} ps, {len(pins)} pins, "
      f"{len(supplies)} supply pins, {async_cells} asynchronous cells")
print(f"{PREFIX}: without arcs as in the block: asynchronous inputs "
      f"{', '.join(quiet['asynchronous_inputs']) or 'none'}, {len(quiet['unread_inputs'])} unread inputs, "
      f"{len(quiet['constant_outputs'])} constant outputs")
if spread[1] is not None:
    print(f"{PREFIX}: the block's earliest clock-to-output delay is up to {spread[0]:.1f} ps below its latest "
          f"({spread[1]})")
for fault in faults[:40]:
    print(f"{PREFIX}: {fault}")
if len(faults) > 40:
    print(f"{PREFIX}: {len(faults) - 40} more faults")
print(f"{PREFIX}: {'FAIL' if faults or compared == 0 else 'PASS'}")
sys.exit(1 if faults or compared == 0 else 0)
