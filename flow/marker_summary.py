#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Router markers of a whole-block check against their recheck")
parser.add_argument("--markers", required=True, help="report of drt::check_drc on the whole block")
parser.add_argument("--recheck", required=True, help="results of flow/marker_recheck.sh")
parser.add_argument("--confirmed", help="report of the confirmed markers only, in the checker's format")
parser.add_argument("--gate", action="store_true", help="fail on any confirmed marker")
args = parser.parse_args()


def stop(message):
    print(f"marker summary: {message}")
    print("marker summary: FAIL")
    sys.exit(1)


# CHECKER REPORT
entries = []
with open(args.markers) as report:
    lines = [line.rstrip("\n") for line in report]
for line in lines:
    text = line.strip()
    if text.startswith("violation type:"):
        entries.append({"type": text.split(":", 1)[1].strip(), "lines": [line]})
    elif text.startswith("srcs:") or text.startswith("bbox"):
        if not entries:
            stop(f"unparsed line '{text}' in {args.markers}")
        entries[-1]["lines"].append(line)
        found = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$", text)
        if found:
            entries[-1]["box"] = found.groups()[:4]
            entries[-1]["layer"] = found.group(5)
    elif text:
        stop(f"unparsed line '{text}' in {args.markers}")
if any("box" not in entry for entry in entries):
    stop(f"a marker without a box in {args.markers}")

# RECHECK
status = {}
with open(args.recheck) as results:
    for line in results:
        fields = line.split()
        if len(fields) < 8 or fields[1] not in ("artifact", "confirmed"):
            stop(f"unparsed line '{line.strip()}' in {args.recheck}")
        index = int(fields[0])
        if index >= len(entries) or index in status:
            stop(f"result {index} does not match the {len(entries)} markers")
        entry = entries[index]
        if (fields[2].replace("_", " "), fields[3], tuple(fields[4:8])) != (entry["type"], entry["layer"], entry["box"]):
            stop(f"result {index} names another marker than the report: '{line.strip()}'")
        status[index] = fields[1]
if len(status) != len(entries):
    stop(f"{len(status)} results for {len(entries)} markers")

# TABLE
table = collections.Counter()
for index, entry in enumerate(entries):
    table[(entry["type"], entry["layer"], status[index])] += 1
classes = sorted({(kind, layer) for kind, layer, _ in table})
print(f"{'class':24s} {'layer':5s} {'markers':>8s} {'artifact':>9s} {'confirmed':>10s}")
for kind, layer in classes:
    artifact = table[(kind, layer, "artifact")]
    confirmed = table[(kind, layer, "confirmed")]
    print(f"{kind:24s} {layer:5s} {artifact + confirmed:8d} {artifact:9d} {confirmed:10d}")
confirmed = [index for index in status if status[index] == "confirmed"]
print(f"marker summary: {len(entries)} markers on the whole block, {len(entries) - len(confirmed)} checker artifacts, "
      f"{len(confirmed)} confirmed on their own boxes")

if args.confirmed:
    with open(args.confirmed, "w") as out:
        for index in sorted(confirmed):
            out.write("\n".join(entries[index]["lines"]) + "\n")

if args.gate:
    if confirmed:
        for index in sorted(confirmed)[:5]:
            print("confirmed: " + " ".join(line.strip() for line in entries[index]["lines"]))
        print("marker summary: FAIL")
        sys.exit(1)
    print("marker summary: PASS")
