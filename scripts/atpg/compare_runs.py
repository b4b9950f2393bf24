#!/usr/bin/env python3
# ============================================================================
# compare_runs.py
# Checks that two pattern runs gave the same outputs
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("first", help="output folder of one run")
parser.add_argument("second", help="output folder of the other run")
args = parser.parse_args()

NAMES = ["faults.txt", "atpg_checks.txt", "atpg_checks.svh", "atpg_load.hex", "atpg_expect.hex",
         "atpg_care.hex", "atpg_pi.hex", "atpg_po.hex", "atpg_po_care.hex", "atpg_clock.hex"]


def stil_of(folder):
    found = sorted(name for name in os.listdir(folder) if name.endswith(".stil"))
    if len(found) != 1:
        sys.exit(f"compare_runs: {folder} holds {len(found)} STIL files")
    return found[0]


def report_lines(path):
    # Run times and the thread count may differ, nothing else.
    lines = []
    with open(path) as report:
        for line in report:
            if line.startswith("netlist "):
                continue
            line = re.sub(r"\b\d+\.\d s\b", "- s", line)
            line = re.sub(r"\bon \d+ threads\b", "on - threads", line)
            lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

differ = 0
for name in NAMES + [stil_of(args.first)]:
    paths = [os.path.join(folder, name) for folder in (args.first, args.second)]
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"compare_runs: {path} is missing")
    with open(paths[0], "rb") as one, open(paths[1], "rb") as two:
        if one.read() != two.read():
            print(f"compare_runs: {name} differs")
            differ += 1

one = report_lines(os.path.join(args.first, "report.txt"))
two = report_lines(os.path.join(args.second, "report.txt"))
if one != two:
    for a, b in zip(one, two):
        if a != b:
            print(f"compare_runs: report differs:\n  {a.rstrip()}\n  {b.rstrip()}")
            break
    else:
        print("compare_runs: report differs in length")
    differ += 1

if not one or not any(line.startswith("  test coverage") for line in one):
    sys.exit("compare_runs: no test coverage in the report")
print(f"compare_runs: {len(NAMES) + 2} files compared, {differ} differ")
sys.exit(1 if differ else 0)
