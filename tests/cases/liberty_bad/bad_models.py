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


if args.command == "write":
    text = open(args.model).read()
    os.makedirs(args.out, exist_ok=True)
    expected = {}

    # One AHB-Lite setup arc to fabric_clk, later by SHIFT_PS
    name, first, last = find_arc(text, r"ahb_\w+(\[\d+\])?", "setup_rising", "fabric_clk")
    group = re.sub(r'values\("(-?[0-9.]+)"\)', lambda value: f'values("{float(value.group(1)) + SHIFT_PS:.5f}")',
                   text[first:last])
    open(os.path.join(args.out, "changed_arc.lib"), "w").write(text[:first] + group + text[last:])
    expected["changed_arc"] = [rf"setup {re.escape(name)} fabric_clk {rf}: model .* ps, block .* ps" for rf in ("fall", "rise")]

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
    group, count = re.subn(r'(rise_transition\(\w+\) \{\n\s*index_1\("[^"]*"\);\n\s*values\(")([^"]*)',
                           lambda match: match.group(1) + ",".join(f"{float(value) + SHIFT_PS:.5f}"
                                                                   for value in match.group(2).split(",")),
                           text[first:last])
    if count != 1:
        fail(f"no rise_transition table in the arc of {name}")
    open(os.path.join(args.out, "changed_transition.lib"), "w").write(text[:first] + group + text[last:])
    expected["changed_transition"] = [rf"transition {re.escape(name)} core_clk rise at {re.escape(load)} fF: "
                                      rf"model .* ps, block .* ps" for load in sorted(("5.0", "11.52", "23.04"))]

    # The early model's cell_fall table of one completion output, later by
    # SHIFT_PS, which would make a hold check at the top optimistic
    early = open(args.early).read()
    name, first, last = find_arc(early, r"cpl_\w+(\[\d+\])?", "rising_edge", "core_clk")
    group, count = re.subn(r'(cell_fall\(\w+\) \{\n\s*index_1\("[^"]*"\);\n\s*values\(")([^"]*)',
                           lambda match: match.group(1) + ",".join(f"{float(value) + SHIFT_PS:.5f}"
                                                                   for value in match.group(2).split(",")),
                           early[first:last])
    if count != 1:
        fail(f"no cell_fall table in the early arc of {name}")
    open(os.path.join(args.out, "changed_early_arc.lib"), "w").write(early[:first] + group + early[last:])
    loads = sorted(("5.0", "11.52", "23.04"))
    expected["changed_early_arc"] = [rf"clock_to_output {re.escape(name)} core_clk fall at {re.escape(load)} fF: "
                                     rf"model .* ps, block .* ps" for load in loads]

    # One early clock-to-output arc of the miss descriptors left out, its
    # transition tables with it
    name, first, last = find_arc(early, r"miss_\w+(\[\d+\])?", "rising_edge", "core_clk")
    open(os.path.join(args.out, "missing_early_arc.lib"), "w").write(early[:first] + early[last:])
    expected["missing_early_arc"] = [rf"{kind} {re.escape(name)} core_clk {rf}: in the block, missing from the model"
                                     for kind in ("clock_to_output", "transition") for rf in ("fall", "rise")]

    # One early table line without its semicolon, as a cut-short file would
    # leave it
    name, first, last = find_arc(early, r"hit_tdata\[\d+\]", "rising_edge", "core_clk")
    group, count = re.subn(r'(values\("[^"]*"\));', r"\1", early[first:last], count=1)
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
                         r"|every figure compared is listed in .*)")
    faults = sorted(line[prefix.match(line).end():] for line in open(args.result).read().splitlines()
                    if prefix.match(line) and not general.fullmatch(line[prefix.match(line).end():]))
    if len(faults) != len(patterns) or not all(re.fullmatch(pattern, fault) for pattern, fault in zip(patterns, faults)):
        print(f"bad models: {args.case} should fail with exactly")
        print("\n".join(f"  {pattern}" for pattern in patterns))
        print("and failed with")
        print("\n".join(f"  {fault}" for fault in faults))
        sys.exit(1)
    print(f"bad models: {args.case} failed on its own fault")
    print("\n".join(f"  {fault}" for fault in faults))
