#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Workload power by cell class, unit and clock gate
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

from clock_tree import CLOCK_PORTS, Library, Netlist, default_liberty, table, trace

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["flip-flops", "clock tree buffers", "clock gates", "SRAMs", "logic"]
FLOP = re.compile(r"sg13g2_s?df\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SRAM = re.compile(r"RM_IHPSG13_")
TREE_BUFFER = re.compile(r"clkbuf_|clkload")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    """Cell and total power in watts of every instance."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}: unknown header '{' '.join(header)}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or not all(map(math.isfinite, values)) or not fields[0]:
                raise ValueError(f"{path}:{number}: row not understood: {line.strip()[:80]}")
            internal, switching, leakage, total = values
            # The parts match total_w only to about 1e-7 of it in sign-off's
            # tables, so a mismatch below 1e-5 is accepted.
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise ValueError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in power:
                raise ValueError(f"{path}:{number}: {fields[0]} appears twice")
            power[fields[0]] = (fields[1], total)
    if not power:
        raise ValueError(f"{path}: no rows")
    return power


def read_duty(path, pins):
    """Fraction of time high of the named pins."""
    duty = {}
    entries = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line.startswith('set "::so::activity('):
                continue
            entries += 1
            match = ACTIVITY.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: line not understood: {line[:80]}")
            name = TCL_ESCAPE.sub(r"\1", match.group(1))
            if name in pins:
                try:
                    duty[name] = float(match.group(3))
                except ValueError:
                    raise ValueError(f"{path}:{number}: duty of {name} is not a number")
    if not entries:
        raise ValueError(f"{path}: no activity entries")
    missing = sorted(set(pins) - set(duty))
    if missing:
        raise ValueError(f"{path}: no activity for {', '.join(missing[:5])}")
    return duty


def cell_class(name, cell):
    if FLOP.match(cell):
        return "flip-flops"
    if TREE_BUFFER.match(name):
        return "clock tree buffers"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SRAM.match(cell):
        return "SRAMs"
    return "logic"


def unit(name):
    if name.startswith("spare_"):
        return "spare cells"
    if TREE_BUFFER.match(name):
        return "clock tree"
    if "." in name:
        return name.split(".")[0]
    return "unnamed logic"


def mw(watts):
    return f"{watts * 1e3:,.2f}"


def ancestors(domain):
    chain = []
    while domain.parent:
        domain = domain.parent
        chain.append(domain)
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", help="routed netlist, to split the clock tree by gate")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--liberty", help="standard-cell Liberty, for pin directions")
    parser.add_argument("--clocks", nargs="+", default=CLOCK_PORTS)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    if args.activity and not args.netlist:
        parser.error("--activity needs --netlist")

    try:
        power = read_power(args.table)
        domains = []
        enables = {}
        if args.netlist:
            library = Library(args.liberty or default_liberty())
            netlist = Netlist(args.netlist)
            missing = [name for name in netlist.cells if name not in power]
            if missing:
                raise ValueError(f"{len(missing):,} instances of {args.netlist} are not in {args.table} "
                                 f"(first {missing[0]})")
            domains = [domain for port in args.clocks for domain in trace(netlist, library, port)]
            enables = {f"{domain.name}.{library.gates[domain.gate][1]}": domain
                       for domain in domains if domain.gate}
        duty = read_duty(args.activity, enables) if args.activity else {}
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
    except ValueError as error:
        fail(error)

    total = sum(watts for _, watts in power.values())
    lines = ["=" * 78, "Power breakdown written by scripts/power_breakdown.py", f"Table     {args.table}"]
    lines += [f"Netlist   {args.netlist}"] if args.netlist else []
    lines += [f"Activity  {args.activity}"] if args.activity else []
    lines += ["=" * 78, "", f"Total power {mw(total)} mW in {len(power):,} instances.", ""]

    # By class
    cells = defaultdict(int)
    watts = defaultdict(float)
    for name, (cell, value) in power.items():
        kind = cell_class(name, cell)
        cells[kind] += 1
        watts[kind] += value
    rows = [[kind, f"{cells[kind]:,}", mw(watts[kind]), f"{100 * watts[kind] / total:.1f}"] for kind in CLASSES]
    lines += ["1. Power by class", ""]
    lines += table(["Class", "Cells", "Power (mW)", "Share (%)"], rows,
                   ["Total", f"{len(power):,}", mw(total), "100.0"])

    # By unit
    flops = defaultdict(int)
    flop_watts = defaultdict(float)
    other_watts = defaultdict(float)
    for name, (cell, value) in power.items():
        group = unit(name)
        if FLOP.match(cell):
            flops[group] += 1
            flop_watts[group] += value
        else:
            other_watts[group] += value
    groups = sorted(set(flop_watts) | set(other_watts), key=lambda group: -flop_watts[group] - other_watts[group])
    rows = [[group, f"{flops[group]:,}", mw(flop_watts[group]), mw(other_watts[group]),
             mw(flop_watts[group] + other_watts[group]),
             f"{100 * (flop_watts[group] + other_watts[group]) / total:.1f}"] for group in groups]
    lines += ["", "2. Power by unit", ""]
    lines += table(["Unit", "Flip-flops", "Flip-flop (mW)", "Other (mW)", "Total (mW)", "Share (%)"], rows,
                   ["Total", f"{sum(flops.values()):,}", mw(sum(flop_watts.values())),
                    mw(sum(other_watts.values())), mw(total), "100.0"])

    # By clock domain
    if domains:
        below = {}
        rows = []
        others = 0
        for domain in domains:
            clocked = [instance for instance, _ in domain.clock_pins]
            buffer_watts = sum(power[name][1] for name in domain.buffers)
            clocked_watts = sum(power[name][1] for name in clocked)
            srams = [instance for instance, _ in domain.macro_pins if SRAM.match(power[instance][0])]
            others += len(domain.macro_pins) + len(domain.other_pins) - len(srams)
            below[domain] = [len(clocked), buffer_watts + clocked_watts]
            rows.append([domain.name, domain.parent.name if domain.parent else "port",
                         f"{len(domain.buffers):,}", mw(buffer_watts), f"{len(clocked):,}", mw(clocked_watts),
                         f"{len(srams):,}", mw(buffer_watts + clocked_watts),
                         f"{100 * (buffer_watts + clocked_watts) / total:.1f}"])
        reached = {name for domain in domains for name in domain.buffers}
        reached |= {instance for domain in domains for instance, _ in domain.clock_pins}
        stray_buffers = [name for name in power if TREE_BUFFER.match(name) and name not in reached]
        stray_flops = [name for name, (cell, _) in power.items() if FLOP.match(cell) and name not in reached]
        stray_watts = [sum(power[name][1] for name in names) for names in (stray_buffers, stray_flops)]
        rows.append(["not reached", "", f"{len(stray_buffers):,}", mw(stray_watts[0]), f"{len(stray_flops):,}",
                     mw(stray_watts[1]), "", mw(sum(stray_watts)), f"{100 * sum(stray_watts) / total:.1f}"])
        lines += ["", "3. Clock tree buffers and flip-flops by clock domain", ""]
        lines += table(["Domain", "Fed by", "Buffers", "Buffer (mW)", "Flip-flops", "Flip-flop (mW)",
                        "SRAM clocks", "Total (mW)", "Share (%)"], rows, left=2)
        if others:
            lines.append(f"The clock nets also reach {others:,} pins that are not clock pins.")

        # Gates under gates count toward the gate above
        for domain in sorted(enables.values(), key=lambda domain: -len(ancestors(domain))):
            parent = domain.parent
            if parent.gate:
                below[parent][0] += below[domain][0]
                below[parent][1] += below[domain][1]

    if duty:
        rows = []
        for pin, domain in enables.items():
            count, value = below[domain]
            rows.append([domain.name, f"{100 * duty[pin]:.2f}", f"{count:,}", mw(value),
                         f"{100 * value / total:.1f}"])
        lines += ["", "4. Clock gate enables over the workload", ""]
        lines += table(["Clock gate", "Enable high (%)", "Flip-flops below", "Power below (mW)", "Share (%)"], rows)
        lines.append("Power below counts the tree buffers and flip-flops of the gate and of any gate under it.")

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"power_breakdown: {mw(total)} mW in {len(power):,} instances, "
              f"{len(enables)} clock gates, wrote {args.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
