#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Spare cells and rerouted nets of a metal-only change
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

GATE_LIMIT = 30


def fail(message):
    print(f"spare_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Units, spare instances with master and place, and each net's routing."""
    spares = {}
    routing = {}
    units = None
    section = None
    net_name = None
    net_lines = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                if net_name is not None:
                    routing[net_name] = "".join(net_lines)
                section = None
                continue
            if section == "components" and "spare_" in line:
                match = component.match(line)
                if match and match.group(1).startswith("spare_"):
                    spares[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    if net_name is not None:
                        routing[net_name] = "".join(net_lines)
                    net_name = line.split()[1]
                    net_lines = [line]
                elif net_name is not None:
                    net_lines.append(line)
    if units is None:
        fail(f"{path}: no UNITS line")
    if not spares:
        fail(f"{path}: no spare cells")
    if not routing:
        fail(f"{path}: no NETS section")
    return units, spares, routing


def read_used(path):
    used = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "type", "cluster", "change", "function"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: bad line {line!r}")
            used.append(dict(zip(header, fields)))
    if not used:
        fail(f"{path}: no spare cell is used")
    return used


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the database the change started from")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--used", required=True, help="spares_used.tsv of the change")
    parser.add_argument("--title", default="Revision B")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, spares_before, routing_before = read_def(args.before)
    units_after, spares, routing = read_def(args.after)
    if units_after != units:
        fail("the two DEF files have different units")
    if spares_before != spares:
        fail("spare cells differ in master or place between the two DEF files")

    used = read_used(args.used)
    for record in used:
        name = record["instance"]
        if name not in spares:
            fail(f"{name} is not a spare cell of {args.after}")
        if spares[name][0] != record["type"]:
            fail(f"{name} is a {spares[name][0]}, the map says {record['type']}")

    # Gates per change, against the limit
    gates = defaultdict(int)
    flops = defaultdict(int)
    for record in used:
        if "sdf" in record["type"] or "dfr" in record["type"]:
            flops[record["change"]] += 1
        else:
            gates[record["change"]] += 1
    over = [change for change, count in gates.items() if count > GATE_LIMIT]

    # Nets whose routing differs
    added = sorted(set(routing) - set(routing_before))
    removed = sorted(set(routing_before) - set(routing))
    changed = sorted(name for name in set(routing) & set(routing_before) if routing[name] != routing_before[name])

    # What each cluster has left, ties not counted
    cluster_cells = defaultdict(list)
    for name, (master, _, _) in spares.items():
        match = re.match(r"spare_(\d+)_", name)
        if not match or "_tie" in name:
            continue
        cluster_cells[int(match.group(1))].append(name)
    used_names = {record["instance"] for record in used}

    lines = [
        f"Generated by scripts/spare_map.py from {args.after}, {args.before}",
        f"and {args.used}. Do not edit.",
        "",
        f"{args.title}: spare cells used",
        "",
    ]
    rows = []
    for record in used:
        master, x, y = spares[record["instance"]]
        rows.append([record["change"], record["instance"], record["type"], record["cluster"],
                     f"{x / units:.2f}", f"{y / units:.2f}", record["function"]])
    lines += table(rows, ["Change", "Instance", "Cell", "Cluster", "x (um)", "y (um)", "Function"])
    lines += ["", "Gates per change, against the limit of 30", ""]
    rows = [[change, gates[change], flops[change], "over" if change in over else "within"]
            for change in sorted(set(gates) | set(flops))]
    lines += table(rows, ["Change", "Gates", "Flip-flops", "Limit"])
    lines += ["", f"Nets rerouted: {len(changed)} changed, {len(added)} new, {len(removed)} removed", ""]
    for name in changed:
        lines.append(f"  changed  {name}")
    for name in added:
        lines.append(f"  new      {name}")
    for name in removed:
        lines.append(f"  removed  {name}")
    touched_clusters = sorted({int(record["cluster"]) for record in used})
    lines += ["", "Spare cells left in the clusters that the change used (ties not counted)", ""]
    rows = []
    for cluster in touched_clusters:
        left = sorted(name for name in cluster_cells[cluster] if name not in used_names)
        rows.append([cluster, len(cluster_cells[cluster]), len(left),
                     " ".join(name.split("_", 2)[2] for name in left) or "none"])
    lines += table(rows, ["Cluster", "Cells", "Left", "Cells left"])
    total = sum(len(cells) for cells in cluster_cells.values())
    lines += ["", f"All {len(cluster_cells)} clusters: {total} spare cells, {total - len(used_names)} left."]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_map: {len(used)} spare cells in {len(touched_clusters)} clusters, "
          f"{len(changed) + len(added)} nets rerouted, wrote {args.output}")
    if over:
        print(f"spare_map: change {' '.join(over)} uses more than {GATE_LIMIT} gates", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
