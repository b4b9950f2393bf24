#!/usr/bin/env python3
# ============================================================================
# timing_correlation.py
# Path terms of the flow's timing against the sign-off's
# ============================================================================
"""Compares the setup paths of the same endpoints, read with two sets of
parasitics, term by term.

Each reading is a folder written by timing_correlation.tcl (paths.rpt). The
reference slacks come from the sign-off's own endpoint table (sta.tsv), so a
path report that reads the sign-off's parasitics can be shown to match it.
"""

import argparse
import re
import sys

TERMS = ["launch_clock_cell", "launch_clock_wire", "data_cell", "data_wire",
         "capture_clock_cell", "capture_clock_wire", "pessimism", "uncertainty",
         "library", "external"]

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)")
EDGE = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
ADJUST = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+(clock reconvergence pessimism|clock uncertainty|"
                    r"library setup time|library recovery time|output external delay|clock source latency)")
SLACK = re.compile(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)")


class ParseError(Exception):
    pass


def parse_paths(text):
    paths = {}
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        terms = dict.fromkeys(TERMS, 0.0)
        section = None
        clock_part = True
        endpoint = None
        slack = None
        points = 0
        for line in lines[1:]:
            if line.startswith("-----") or line.startswith("Fanout") or not line.strip():
                continue
            if "data arrival time" in line:
                section = "done_arrival"
                continue
            if "data required time" in line:
                section = "done_required"
                continue
            match = EDGE.match(line)
            if match:
                section = "arrival" if section is None else "required"
                clock_part = True
                continue
            if re.match(r"^\s+[-\d.]+\s+[-\d.]+\s+max_delay$", line):
                section = "required"
                clock_part = False
                continue
            match = ADJUST.match(line)
            if match:
                value = float(match.group(1))
                kind = match.group(3)
                if kind == "clock reconvergence pessimism":
                    terms["pessimism"] += value
                elif kind == "clock uncertainty":
                    terms["uncertainty"] += value
                elif kind.startswith("library"):
                    terms["library"] += value
                elif kind == "output external delay":
                    terms["external"] += value
                elif value != 0.0:
                    raise ParseError(f"{start}: source latency {value}")
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                break
            match = POINT.match(line)
            if match and section is None:
                section = "arrival"
                clock_part = False
            if match and section in ("arrival", "required"):
                fanout, _cap, _slew, delay, _time, pin = match.groups()
                delay = float(delay)
                driver = fanout is not None or pin.endswith("(in)") or line.rstrip().endswith("(in)")
                if section == "arrival" and clock_part:
                    prefix = "launch_clock"
                elif section == "arrival":
                    prefix = "data"
                else:
                    prefix = "capture_clock"
                terms[prefix + ("_cell" if driver else "_wire")] += delay
                points += 1
                instance = pin.rsplit("/", 1)[0]
                if section == "arrival" and clock_part and instance == start:
                    clock_part = False
                if section == "arrival":
                    endpoint = pin
                continue
            if re.match(r"^\s*(Endpoint|Path Group|Path Type|Corner|\(|\s*\()", line):
                continue
            if section in ("done_required",) and re.match(r"^\s+[-\d.]+\s+data", line):
                continue
            raise ParseError(f"{start}: unparsed line: {line.strip()}")
        if slack is None or endpoint is None or points == 0:
            raise ParseError(f"{start}: path without slack or points")
        # the capture side adds to required time, so its delays count against slack
        if endpoint not in paths or slack < paths[endpoint]["slack"]:
            paths[endpoint] = {"start": start, "slack": slack, **terms}
    return paths


def read_reference(path):
    slacks = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
                slacks[fields[5]] = float(fields[4])
    if not slacks:
        raise ParseError(f"{path}: no setup slacks")
    return slacks


def slack_effect(terms):
    """Each term's part in the slack: arrival terms count against it."""
    effect = {}
    for term in TERMS:
        value = terms[term]
        if term.startswith("launch") or term.startswith("data") or term == "external":
            effect[term] = -value
        elif term == "library":
            effect[term] = value
        else:
            effect[term] = value
    return effect


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="sign-off sta.tsv of the slow corner")
    parser.add_argument("--endpoints", required=True, help="endpoints compared, one a line")
    parser.add_argument("--signoff", required=True, help="paths.rpt read with the sign-off's parasitics")
    parser.add_argument("--flow", required=True, help="paths.rpt read with the flow's parasitics")
    parser.add_argument("--flow-endpoints", required=True, help="endpoints.tsv of the flow's reading")
    parser.add_argument("--label", default="flow")
    parser.add_argument("--worst-limit", type=float, default=0.05)
    parser.add_argument("--endpoint-limit", type=float, default=0.10)
    parser.add_argument("--match-limit", type=float, default=0.002,
                        help="largest difference allowed between sta.tsv and the sign-off reading")
    args = parser.parse_args()

    reference = read_reference(args.reference)
    endpoints = [line.strip() for line in open(args.endpoints) if line.strip()]
    signoff = parse_paths(open(args.signoff).read())
    flow = parse_paths(open(args.flow).read())

    faults = []
    notes = []
    rows = []
    sums = dict.fromkeys(TERMS, 0.0)
    for endpoint in endpoints:
        if endpoint not in reference:
            faults.append(f"{endpoint}: not in the sign-off's table")
            continue
        if endpoint not in signoff or endpoint not in flow:
            faults.append(f"{endpoint}: no path in both readings")
            continue
        mismatch = abs(signoff[endpoint]["slack"] - reference[endpoint])
        if mismatch > args.match_limit:
            notes.append(f"{endpoint}: the path report with the sign-off's parasitics reads "
                         f"{signoff[endpoint]['slack']:.4f} ns against its table's {reference[endpoint]:.4f} ns, "
                         f"so its terms are approximate")
        before = slack_effect(signoff[endpoint])
        after = slack_effect(flow[endpoint])
        difference = {term: after[term] - before[term] for term in TERMS}
        for term in TERMS:
            sums[term] += difference[term]
        rows.append((endpoint, reference[endpoint], flow[endpoint]["slack"], difference,
                     signoff[endpoint]["start"] == flow[endpoint]["start"]))

    print(f"# {args.label} against the sign-off, {len(rows)} endpoints")
    print("endpoint\tsignoff_ns\tflow_ns\tdifference_ns\t" + "\t".join(TERMS) + "\tsame_start")
    for endpoint, ref, got, difference, same in rows:
        print(f"{endpoint}\t{ref:.4f}\t{got:.4f}\t{got - ref:+.4f}\t" +
              "\t".join(f"{difference[t]:+.4f}" for t in TERMS) + f"\t{int(same)}")

    if not rows:
        print("ERROR: nothing compared")
        return 1
    worst_reference = min(reference[e] for e in reference)
    worst_flow = min(float(line.split("\t")[2]) for line in open(args.flow_endpoints) if line.strip())
    differences = [row[2] - row[1] for row in rows]
    largest = max(differences, key=abs)
    print(f"# mean term difference over {len(rows)} paths (flow minus sign-off, in slack):")
    for term in TERMS:
        print(f"#   {term:20s} {sums[term] / len(rows):+.4f} ns")
    print(f"# worst setup slack: sign-off {worst_reference:+.4f} ns, {args.label} {worst_flow:+.4f} ns "
          f"difference {worst_flow - worst_reference:+.4f} ns")
    print(f"# endpoint differences: mean {sum(differences) / len(differences):+.4f} ns, largest {largest:+.4f} ns")
    for note in notes:
        print(f"# note: {note}")
    for fault in faults:
        print(f"ERROR: {fault}")
    failed = bool(faults)
    if abs(worst_flow - worst_reference) > args.worst_limit:
        print(f"FAIL: worst slack differs by more than {args.worst_limit} ns")
        failed = True
    if abs(largest) > args.endpoint_limit:
        print(f"FAIL: an endpoint differs by more than {args.endpoint_limit} ns")
        failed = True
    if not failed:
        print("PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError) as error:
        print(f"ERROR: {error}")
        sys.exit(1)
