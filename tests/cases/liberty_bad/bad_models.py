#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Each case names what it breaks in a copy of a built model and the fault
# lines that the model check must print for it, as patterns.
SHIFT_PS = 25.0

parser = argparse.ArgumentParser(description="Broken copies of a timing model for the model check")
commands = parser.add_subparsers(dest="command", required=True)
write = commands.add_parser("write")
write.add_argument("--model", required=True)
write.add_argument("--early", required=True)
write.add_argument("--out", required=True)
expect = commands.add_parser("expect")
expect.add_argument("--out", required=True)
expect.add_argument("--case", required=True)
expect.add_argument("--result", required=True)
args = parser.parse_args()


def fail(message):
    print(f"bad models: {message}")
    sys.exit(1)


def pin_groups(text):
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{\n', text):
        end = text.find("\n    }\n", match.end())
        yield match.group(1), match.start(), end + len("\n    }\n")


def timing_groups(text, start, end):
    for match in re.finditer(r"\n      timing\(\) \{\n", text[start:end]):
        first = start + match.start()
        last = text.find("\n      }\n", start + match.end()) + len("\n      }")
        yield first, last


def find_arc(text, pin_pattern, kind, related):
    for name, start, end in pin_groups(text):
        if not re.fullmatch(pin_pattern, name):
            continue
        for first, last in timing_groups(text, start, end):
            group = text[first:last]
            if f"timing_type : {kind};" in group and (related is None or f'related_pin : "{related}";' in group):
                return name, first, last
    fail(f"no {kind} arc on a pin matching {pin_pattern} in the model")


# Every value of one table in an arc group moved by shift, or the one value
# at point, a pair of index values
def shift_table(group, table, shift, point=None):
    match = re.search(rf"{table}\(\w+\) \{{(.*?)\n\s*\}}", group, re.S)
    if not match:
        fail(f"no {table} table in the arc")
    body = match.group(1)
    values = re.search(r"values\((.*?)\);", body, re.S)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
    if point is None:
        rows = [[value + shift for value in row] for row in rows]
    else:
        indexes = [[float(value) for value in index.split(",")]
                   for index in re.findall(r'index_[12]\("([^"]*)"\)', body)]
        if len(indexes) != 2 or point[0] not in indexes[0] or point[1] not in indexes[1]:
            fail(f"{table} has no index point at {point}")
        rows[indexes[0].index(point[0])][indexes[1].index(point[1])] += shift
    text = ", \\\n".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows)
    body = body[:values.start()] + f"values({text});" + body[values.end():]
    return group[:match.start(1)] + body + group[match.end(1):]


def table_index(group, table, number):
    match = re.search(rf'{table}\(\w+\) \{{.*?index_{number}\("([^"]*)"\)', group, re.S)
    if not match:
        fail(f"no index_{number} in the {table} table")
    return [float(value) for value in match.group(1).split(",")]


LOADS = ("5.0", "11.52", "23.04")

if args.command == "write":
    text = open(args.model).read()
    os.makedirs(args.out, exist_ok=True)
    expected = {}

    # One AHB-Lite setup arc to fabric_clk, later by SHIFT_PS at every edge
    name, first, last = find_arc(text, r"ahb_\w+(\[\d+\])?", "setup_rising", "fabric_clk")
    group = shift_table(shift_table(text[first:last], "rise_constraint", SHIFT_PS), "fall_constraint", SHIFT_PS)
    open(os.path.join(args.out, "changed_arc.lib"), "w").write(text[:first] + group + text[last:])
    expected["changed_arc"] = [rf"setup {re.escape(name)} fabric_clk {rf} at clock {clock:g} ps, data {data:g} ps: "
                               rf"model .* ps, block .* ps" for rf in ("fall", "rise")
                               for clock in table_index(group, "rise_constraint", 1)
                               for data in table_index(group, "rise_constraint", 2)]

    # One setup value of a stripe-buffer input, at one clock edge and one
    # data edge between the ideal and the slowest, later by SHIFT_PS
    name, first, last = find_arc(text, r"sb_\w+(\[\d+\])?", "setup_rising", "core_clk")
    group = shift_table(text[first:last], "rise_constraint", SHIFT_PS, point=(20.0, 10.0))
    open(os.path.join(args.out, "changed_table_point.lib"), "w").write(text[:first] + group + text[last:])
    expected["changed_table_point"] = [rf"setup {re.escape(name)} core_clk rise at clock 20 ps, data 10 ps: "
                                       rf"model .* ps, block .* ps"]

    # One clock-to-output arc of the hit stream left out, its transition
    # tables with it
    name, first, last = find_arc(text, r"hit_tdata\[\d+\]", "rising_edge", "core_clk")
    open(os.path.join(args.out, "missing_arc.lib"), "w").write(text[:first] + text[last:])
    expected["missing_arc"] = [rf"{kind} {re.escape(name)} core_clk {rf}: in the block, missing from the model"
                               for kind in ("clock_to_output", "transition") for rf in ("fall", "rise")]

    # Supply pins and voltage maps left out
    stripped = re.sub(r'\n    pg_pin\("[^"]+"\) \{\n[^}]*\}(?=\n)', "", text)
    stripped = re.sub(r"\n  voltage_map\([^)]*\);", "", stripped)
    supplies = re.findall(r'pg_pin\("([^"]+)"\)', text)
    if not supplies or "pg_pin" in stripped:
        fail("no supply pins to leave out")
    open(os.path.join(args.out, "missing_supplies.lib"), "w").write(stripped)
    expected["missing_supplies"] = [rf"supply {re.escape(supply)} is not a primary_\w+ pg_pin with a voltage_map"
                                    for supply in sorted(supplies)]

    # The rise_transition table of one read address output, slower by
    # SHIFT_PS, which the top would carry into the delay of its next cell
    name, first, last = find_arc(text, r"sb_araddr\[\d+\]", "rising_edge", "core_clk")
    group = shift_table(text[first:last], "rise_transition", SHIFT_PS)
    open(os.path.join(args.out, "changed_transition.lib"), "w").write(text[:first] + group + text[last:])
    expected["changed_transition"] = [rf"transition {re.escape(name)} core_clk rise at clock {clock:g} ps, "
                                      rf"{re.escape(load)} fF: model .* ps, block .* ps"
                                      for clock in table_index(group, "rise_transition", 1) for load in LOADS]

    # The early model's cell_fall table of one completion output, later by
    # SHIFT_PS, which would make a hold check at the top optimistic
    early = open(args.early).read()
    name, first, last = find_arc(early, r"cpl_\w+(\[\d+\])?", "rising_edge", "core_clk")
    group = shift_table(early[first:last], "cell_fall", SHIFT_PS)
    open(os.path.join(args.out, "changed_early_arc.lib"), "w").write(early[:first] + group + early[last:])
    expected["changed_early_arc"] = [rf"clock_to_output {re.escape(name)} core_clk fall at clock {clock:g} ps, "
                                     rf"{re.escape(load)} fF: model .* ps, block .* ps"
                                     for clock in table_index(group, "cell_fall", 1) for load in LOADS]

    # One early clock-to-output arc of the miss descriptors left out, its
    # transition tables with it
    name, first, last = find_arc(early, r"miss_\w+(\[\d+\])?", "rising_edge", "core_clk")
    open(os.path.join(args.out, "missing_early_arc.lib"), "w").write(early[:first] + early[last:])
    expected["missing_early_arc"] = [rf"{kind} {re.escape(name)} core_clk {rf}: in the block, missing from the model"
                                     for kind in ("clock_to_output", "transition") for rf in ("fall", "rise")]

    # One early table line without its semicolon, as a cut-short file would
    # leave it
    name, first, last = find_arc(early, r"hit_tdata\[\d+\]", "rising_edge", "core_clk")
    group, count = re.subn(r"(values\([^;]*\));", r"\1", early[first:last], count=1)
    if count != 1:
        fail(f"no table in the early arc of {name}")
    unreadable = os.path.join(args.out, "unreadable_early_table.lib")
    open(unreadable, "w").write(early[:first] + group + early[last:])
    expected["unreadable_early_table"] = [rf"{re.escape(unreadable)}: '\}}' after values\(\.\.\.\)"]

    # No model at all
    missing = os.path.join(args.out, "missing_file.lib")
    if os.path.exists(missing):
        os.remove(missing)
    expected["missing_file"] = [rf"cannot read {re.escape(missing)}: .*"]

    for case, patterns in expected.items():
        open(os.path.join(args.out, f"{case}.expected"), "w").write("\n".join(patterns) + "\n")
    print(f"bad models: {', '.join(expected)} written to {args.out}")
else:
    patterns = open(os.path.join(args.out, f"{args.case}.expected")).read().split("\n")[:-1]
    prefix = re.compile(r"liberty check \w+ \w+: ")
    general = re.compile(r"(FAIL|.* compared within .*|without arcs as in the block: .*"
                         r"|the block's earliest clock-to-output delay .*|.* against .*"
                         r"|every figure compared is listed in .*|by edge at the clock pins and the data inputs \(ps\))")
    faults = sorted(line[prefix.match(line).end():] for line in open(args.result).read().splitlines()
                    if prefix.match(line) and not general.fullmatch(line[prefix.match(line).end():]))
    matched = [sum(1 for fault in faults if re.fullmatch(pattern, fault)) for pattern in patterns]
    if len(faults) != len(patterns) or matched != [1] * len(patterns):
        print(f"bad models: {args.case} should fail with exactly")
        print("\n".join(f"  {pattern}" for pattern in patterns))
        print("and failed with")
        print("\n".join(f"  {fault}" for fault in faults))
        sys.exit(1)
    print(f"bad models: {args.case} failed on its own fault")
    print("\n".join(f"  {fault}" for fault in faults))
