#!/usr/bin/env python3

import argparse
import fnmatch
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

THREADS = 4
TIME_LIMIT = 300
MEMORY_LIMIT = 12 << 30
COVER = re.compile(r'\bcover\s+"([^"]+)"[^;]*;')


def override(text, name, value):
    pattern = re.compile(rf"^(\s*{name}\s*:\s*)[^;]+;", re.MULTILINE)
    text, count = pattern.subn(rf"\g<1>{value};", text)
    if count != 1:
        sys.exit(f"run_model: constant {name} found {count} times")
    return text


def remove_covers(text, patterns):
    names = COVER.findall(text)
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
            sys.exit(f"run_model: no cover matches {pattern!r}")

    def keep(match):
        name = match.group(1)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return ""
        return match.group(0)

    return COVER.sub(keep, text)


def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_LIMIT, MEMORY_LIMIT))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("workdir")
    parser.add_argument("-D", dest="defines", action="append", default=[],
                        metavar="NAME=VALUE")
    parser.add_argument("--expect", choices=["pass", "error"], default="pass")
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--unreachable", action="append", default=[],
                        metavar="COVER", help="a cover that this size cannot reach")
    args = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            sys.exit(f"run_model: {tool} not found")

    workdir = Path(args.workdir)
    workdir.mkdir(parents=True, exist_ok=True)
    text = Path(args.model).read_text()
    for define in args.defines:
        name, _, value = define.partition("=")
        text = override(text, name, value)
    # rumur counts an unreached cover as an error and skips the liveness
    # check after any error, so covers out of reach are taken out.
    text = remove_covers(text, args.unreachable)
    live = re.search(r"^\s*liveness\b", text, re.MULTILINE) is not None
    model = workdir / "model.m"
    model.write_text(text)

    # BUILD
    source = workdir / "verifier.c"
    binary = workdir / "verifier"
    label = Path(args.model).stem + "".join(f" {d}" for d in args.defines)
    for command in (["rumur", "--threads", str(args.threads), "--quiet",
                     "--output", str(source), str(model)],
                    ["cc", "-O2", "-mcx16", "-o", str(binary), str(source),
                     "-lpthread"]):
        if subprocess.run(command).returncode != 0:
            print(f"FAIL {label}: {command[0]} failed")
            return 1

    # RUN
    log = workdir / "verifier.log"
    start = time.monotonic()
    with log.open("w") as out:
        try:
            run = subprocess.run([str(binary)], stdout=out,
                                 stderr=subprocess.STDOUT,
                                 timeout=TIME_LIMIT, preexec_fn=limit_memory)
            code = run.returncode
        except subprocess.TimeoutExpired:
            code = None
    elapsed = time.monotonic() - start
    output = log.read_text(errors="replace")

    # VERDICT
    if code is None:
        print(f"FAIL {label}: no result within {TIME_LIMIT} s ({log})")
        return 1
    explored = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", output)
    if explored is None:
        print(f"FAIL {label}: verifier ended with code {code} and no "
              f"summary ({log})")
        return 1
    size = re.search(r"size of each state is (\d+) bits", output)
    if size is None:
        print(f"FAIL {label}: no state size in the log ({log})")
        return 1
    summary = (f"{size.group(1)} bits, {explored.group(1)} states, "
               f"{explored.group(2)} rules fired, {elapsed:.1f} s")
    clean = re.search(r"Status:\s+No error found\.", output) is not None
    errors = re.search(r"Status:\s+(\d+) error\(s\) found\.", output)
    if clean == (errors is not None):
        print(f"FAIL {label}: status line not understood ({log})")
        return 1
    trace = re.search(r"error trace for the error:\s*\n\s*(.+)", output) \
        or re.search(r"(liveness property \"[^\"]+\" violated)", output)
    missed = re.findall(r'cover "([^"]+)" not hit', output)
    reason = ""
    if trace:
        reason = trace.group(1).strip()
    elif missed:
        reason = "not reached: " + ", ".join(missed)
    elif errors:
        reason = "errors without a trace"
    elif live and "trying to prove remaining liveness" not in output:
        clean = False
        reason = "liveness not checked"
    if clean and args.expect == "pass":
        print(f"PASS {label}: {summary}")
        return 0
    # A fault run needs a trace. Covers left unreached do not count.
    if trace and args.expect == "error":
        print(f"PASS {label}: error found as intended: {reason} ({summary})")
        return 0
    if args.expect == "error":
        print(f"FAIL {label}: no error trace, one was intended: "
              f"{reason or 'clean run'} ({summary})")
    else:
        print(f"FAIL {label}: {reason} ({summary}, trace in {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
