#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The copy's setup arcs of one command input are SHIFT_PS smaller, so that a
# top timed through it reads that much more slack than flat timing.
SHIFT_PS = 25.0

parser = argparse.ArgumentParser(description="A timing model with one input's setup arcs made smaller")
commands = parser.add_subparsers(dest="command", required=True)
write = commands.add_parser("write")
write.add_argument("--model", required=True)
write.add_argument("--out", required=True)
expect = commands.add_parser("expect")
expect.add_argument("--out", required=True)
expect.add_argument("--reference", required=True, help="the comparison's faults on the unchanged model")
expect.add_argument("--result", required=True, help="its faults on the changed copy")
args = parser.parse_args()


def fail(message):
    print(f"bad top model: {message}")
    sys.exit(1)


if args.command == "write":
    text = open(args.model).read()
    for match in re.finditer(r'\n    pin\("(cmd_\w+)"\) \{\n', text):
        end = text.find("\n    }\n", match.end())
        group = text[match.start():end]
        arc = re.search(r'\n      timing\(\) \{\n        related_pin : "core_clk";\n'
                        r'        timing_type : setup_rising;\n.*?\n      \}', group, re.S)
        if arc:
            break
    else:
        fail(f"no command input with a setup arc to core_clk in {args.model}")
    name = match.group(1)
    first = match.start() + arc.start()
    last = match.start() + arc.end()
    changed, count = re.subn(r"values\((.*?)\);", lambda values: "values(" + re.sub(
        r"-?[0-9]+\.[0-9]+", lambda value: f"{float(value.group(0)) - SHIFT_PS:.5f}", values.group(1)) + ");",
        text[first:last], flags=re.S)
    if count != 2:
        fail(f"{name}: {count} constraint tables in its setup arc, not a rise and a fall")
    os.makedirs(args.out, exist_ok=True)
    open(os.path.join(args.out, "smaller_setup.lib"), "w").write(text[:first] + changed + text[last:])
    open(os.path.join(args.out, "smaller_setup.port"), "w").write(name + "\n")
    print(f"bad top model: setup arcs of {name} {SHIFT_PS} ps smaller in {args.out}/smaller_setup.lib")
else:
    name = open(os.path.join(args.out, "smaller_setup.port")).read().strip()

    def faults(path):
        return set(open(path).read().splitlines())

    new = sorted(faults(args.result) - faults(args.reference))
    port_fault = re.compile(rf"setup {re.escape(name)} at clock \S+ ps, data \S+ ps: .* ps through the model, .* ps flat")
    group_fault = re.compile(r"setup cmd at clock \S+ ps, data \S+ ps: worst slack .* ps through the model, .* ps flat")
    if not any(port_fault.fullmatch(fault) for fault in new) or \
            not all(port_fault.fullmatch(fault) or group_fault.fullmatch(fault) for fault in new):
        print(f"bad top model: smaller_setup should fail on {name}, and on the cmd group's worst slack at most")
        print("and failed beyond the unchanged model with")
        print("\n".join(f"  {fault}" for fault in new))
        sys.exit(1)
    print("bad top model: smaller_setup failed on its own fault")
    print("\n".join(f"  {fault}" for fault in new))
