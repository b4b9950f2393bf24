#!/usr/bin/env python3
# ============================================================================
# check_classes.py
# Compares fault classes with the expected ones
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--faults", required=True, help="faults.txt of a run")
parser.add_argument("--report", required=True, help="report.txt of the same run")
parser.add_argument("--expect", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

classes = {}
with open(args.faults) as faults:
    for line in faults:
        if line.startswith("#"):
            continue
        cls, stuck, cell, pin = line.split()[:4]
        classes[(cell, pin, stuck)] = cls

counts = {}
with open(args.report) as report:
    for line in report:
        match = re.match(r"^  (\S.*?)\s+(\d+)\s+(\d+)$", line)
        if match:
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))

# ----------------------------------------------------------------------------
# Expectations
# ----------------------------------------------------------------------------

# Lines are either "CLASS sa0|sa1 CELL PIN" or "count LABEL = COLLAPSED UNCOLLAPSED".
failures = checked = 0
with open(args.expect) as expect:
    for number, line in enumerate(expect, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        checked += 1
        if line.startswith("count "):
            label, numbers = line[len("count "):].split("=")
            want = tuple(int(value) for value in numbers.split())
            got = counts.get(label.strip())
            if got != want:
                print(f"check_classes: {args.expect}:{number}: {label.strip()} is {got}, expected {want}")
                failures += 1
            continue
        cls, stuck, cell, pin = line.split()
        got = classes.get((cell, pin, stuck))
        if got != cls:
            print(f"check_classes: {args.expect}:{number}: {cell}.{pin} {stuck} is {got}, expected {cls}")
            failures += 1

if checked == 0:
    print(f"check_classes: {args.expect} holds no expectation")
    sys.exit(1)
print(f"check_classes: {checked - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
