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


def table(group, name):
    found = subgroups(group, name)
    if len(found) != 1:
        return None
    values = found[0][2].get("values")
    if not values:
        return None
    index = found[0][2].get("index_1")
    try:
        numbers = [float(value) for item in values[0] for value in item.split(",")]
        loads = [float(value) for item in index[0] for value in item.split(",")] if index else None
    except ValueError:
        stop(f"{args.model}: a {name} table has a value that is not a number")
    return numbers, loads


def at_load(numbers, loads, load):
    if loads is None:
        return numbers[0]
    if len(loads) != len(numbers) or len(loads) < 2:
        return None
    right = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    left = right - 1
    return numbers[left] + (numbers[right] - numbers[left]) * (load - loads[left]) / (loads[right] - loads[left])


library = read_liberty(args.model)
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
        elif kind in ("setup", "hold") and len(fields) == 5:
            block[(kind, fields[1], fields[2], fields[3])] = float(fields[4])
        elif kind in ("clock_to_output", "transition") and len(fields) in (6, 7):
            block.setdefault((kind, fields[1], fields[2], fields[3]), []).append(
                (float(fields[4]), float(fields[5]), float(fields[6]) if len(fields) == 7 else None))
        elif kind == "insertion" and len(fields) == 5:
            block[("min_insertion", fields[1], fields[1], fields[2])] = float(fields[3])
            block[("max_insertion", fields[1], fields[1], fields[2])] = float(fields[4])
        elif kind in ("asynchronous_inputs", "unread_inputs", "constant_outputs") and len(fields) in (2, 3) \
                and int(fields[1]) == (len(fields[2].split(",")) if len(fields) == 3 else 0):
            quiet[kind] = fields[2].split(",") if len(fields) == 3 else []
        elif kind == "async_cells" and len(fields) == 2:
            async_cells = int(fields[1])
        else:
            raise ValueError(kind)
    except ValueError:
        stop(f"{args.figures} line {number} unreadable: {line}")
if not ports or not clock_ports or async_cells is None or len(quiet) != 3:
    stop(f"{args.figures} lacks its ports, clock ports, asynchronous cell count or port lists")

# MODEL ARCS
# Keys as in the block figures. Check arcs are scalars, clock-to-output arcs
# tables on the load.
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
                model[(check, name, related, rf)] = found[0][0]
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
                model[(f"{kind[:3]}_insertion", name, name, rf)] = found[0][0]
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


summary = {}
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
    if kind in ("clock_to_output", "transition"):
        numbers, loads = model[key]
        capacitance = float(attribute(pins[port], "capacitance") or 0)
        points = []
        for load, latest, earliest in block[key]:
            if kind == "clock_to_output" and earliest is not None and latest - earliest > spread[0]:
                spread = (latest - earliest, f"{port} {rf} at {load} fF")
            figure = latest if args.view == "late" else earliest
            if figure is None:
                faults.append(f"{kind} {port} {clock} {rf} at {load} fF: no {args.view} figure in the block")
                row[1] += 1
                continue
            points.append((load, at_load(numbers, loads, load + capacitance), figure))
    else:
        points = [(None, model[key], block[key])]
    for load, value, figure in points:
        compared += 1
        row[0] += 1
        if value is None:
            row[1] += 1
            faults.append(f"{kind} {port} {clock} {rf} at {load} fF: the model's table and its index differ in length")
            continue
        difference = value - figure
        row[2] = max(row[2], abs(difference))
        bad = abs(difference) > tolerance(kind, figure)
        if bad:
            row[1] += 1
            faults.append(f"{kind} {port} {clock} {rf}{f' at {load} fF' if load is not None else ''}: "
                          f"model {value:.2f} ps, block {figure:.2f} ps")
        where = f"{load:6.2f}" if load is not None else "     -"
        listing.append(f"{kind:15s} {port:22s} {clock:10s} {rf:4s} {where}  {value:10.2f}  {figure:10.2f}"
                       f"  {'FAIL' if bad else 'ok'}")

if args.listing:
    with open(args.listing, "w") as handle:
        handle.write(f"{'arc':15s} {'pin':22s} {'clock':10s} {'edge':4s} {'load':>6s}  {'model ps':>10s}  {'block ps':>10s}\n")
        handle.write("\n".join(listing) + "\n")

print()
print(f"{PREFIX}: {args.model} against {args.figures}")
print(f"{'arc':15s} {'ports':10s} {'clock':10s} {'compared':>8s} {'failed':>6s} {'worst ps':>9s}")
for (kind, group, clock), (count, failed, worst) in sorted(summary.items()):
    print(f"{kind:15s} {group:10s} {clock:10s} {count:8d} {failed:6d} {worst:9.2f}")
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
