#!/usr/bin/env python3
# ============================================================================
# netlist_plant.py
# Netlist copies for planted stuck-at and transition faults
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
OUTPUT_PINS = ("X", "Y", "Q", "L_HI", "L_LO", "GCLK")


def fail(message):
    print(f"netlist_plant: {message}", file=sys.stderr)
    sys.exit(1)


def split_name(text):
    """Splits 'NAME REST' where an escaped NAME keeps its closing space."""
    if text.startswith("\\"):
        end = text.index(" ")
        return text[:end + 1], text[end + 1:].strip()
    name, _, rest = text.partition(" ")
    return name, rest.strip()


def reconnect(text, match, pin, new):
    """Moves one pin of the instance in match to net new."""
    body = match.group(3)
    spelled = f"{new} " if new.startswith("\\") else new
    changed, count = re.subn(rf"\.{pin}\((.*?)\)", lambda found: f".{pin}({spelled})", body, count=1, flags=re.S)
    if count != 1:
        fail(f"{match.group(2).strip()} has no pin {pin}")
    old = re.search(rf"\.{pin}\((.*?)\)", body, re.S).group(1).strip()
    old = old + " " if old.startswith("\\") else old
    return text[:match.start(3)] + changed + text[match.end(3):], old


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["plant", "transition", "stuck"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--checks", help="atpg_checks.txt; stuck takes its first detected net")
parser.add_argument("--net", help="stuck: the net, as spelled in the netlist")
parser.add_argument("--value", type=int, choices=[0, 1], help="stuck: the value, else the listed one")
parser.add_argument("--delay-ns", type=float, default=10.0,
                    help="transition: lateness of a planted transition, over the clock period and under the slow cycles")
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()
end = text.rfind("endmodule")
if end < 0:
    fail(f"{args.netlist} has no endmodule")
added = []

# ----------------------------------------------------------------------------
# Planted faults behind a new input port
# ----------------------------------------------------------------------------

def driver_of(text, spelled):
    for match in INSTANCE.finditer(text):
        for pin in OUTPUT_PINS:
            found = re.search(rf"\.{pin}\((.*?)\)", match.group(3), re.S)
            if found and found.group(1).strip() == spelled.strip():
                return match, pin
    fail(f"no cell drives {spelled.strip()}")


def instance_named(text, name):
    for match in INSTANCE.finditer(text):
        if match.group(2).strip() == name.strip():
            return match
    fail(f"instance {name.strip()} not found")


# A slow-to-rise site is the good value ANDed with itself delayed, a
# slow-to-fall site ORed with it. The delay is a transport delay, so that the
# launch frame, which settles over a slow cycle, stays fault free.
def late_value(kind, index, good):
    late = f"atpg_late_{index}"
    operator = {"slow-to-rise": "&", "slow-to-fall": "|"}.get(kind)
    if operator is None:
        fail(f"entry {index} is no transition fault: {kind}")
    declaration = f" reg {late};\n always @({good}) {late} <= #({args.delay_ns}) {good};\n"
    return declaration, f"({good} {operator} {late})"


if args.mode in ("plant", "transition"):
    if not args.checks:
        fail(f"{args.mode} needs --checks")
    with open(args.checks) as checks:
        entries = [line.rstrip("\n").split(" ", 5) for line in checks if line.strip()]
    count = len(entries)
    if count == 0:
        fail(f"{args.checks} lists no fault")
    header = re.search(r"\bmodule\s+\S+\s*\(", text)
    if not header:
        fail("module header not found")
    text = text[:header.end()] + "atpg_plant,\n    " + text[header.end():]
    added.append(f" input [{count - 1}:0] atpg_plant;\n")
    for index, _, _, _, stuck, where in entries:
        kind, target = where.split(" ", 1)
        if kind == "net":
            spelled = target.rstrip() + " " if target.startswith("\\") else target
            match, pin = driver_of(text, spelled)
            good = f"atpg_good_{index}"
            text, _ = reconnect(text, match, pin, good)
            source = good
        else:
            instance, pin = split_name(target)
            spelled = f"atpg_branch_{index}"
            text, source = reconnect(text, instance_named(text, instance), pin, spelled)
            good = None
        if args.mode == "plant":
            faulty = f"1'b{int(stuck.split('-')[-1])}"
            declaration = ""
        else:
            declaration, faulty = late_value(stuck, index, source)
        wires = f" wire {good};\n" if good else f" wire {spelled};\n"
        added.append(wires + declaration + f" assign {spelled} = atpg_plant[{index}] ? {faulty} : {source};\n")
    print(f"netlist_plant: {count} faults behind atpg_plant")

# ----------------------------------------------------------------------------
# One stuck net
# ----------------------------------------------------------------------------

else:
    net, value = args.net, args.value
    if net is None:
        if not args.checks:
            fail("stuck needs --net or --checks")
        with open(args.checks) as checks:
            for line in checks:
                fields = line.rstrip("\n").split(" ", 5)
                if fields[1] == "detected" and fields[5].startswith("net "):
                    net = fields[5][4:]
                    if value is None:
                        value = int(fields[4].split("-")[-1])
                    break
        if net is None:
            fail(f"{args.checks} lists no detected net")
    if value is None:
        fail("stuck needs --value")
    spelled = net.rstrip() + " " if net.startswith("\\") else net
    match, pin = driver_of(text, spelled)
    body = re.sub(rf"\.{pin}\((.*?)\)", f".{pin}()", match.group(3), count=1, flags=re.S)
    text = text[:match.start(3)] + body + text[match.end(3):]
    added.append(f" assign {spelled} = 1'b{value};\n")
    print(f"netlist_plant: {net.strip()} stuck at {value}, cut from {match.group(2).strip()}.{pin}")

end = text.rfind("endmodule")
text = text[:end] + "".join(added) + text[end:]
with open(args.out, "w") as out:
    out.write(f"// Generated by scripts/atpg/netlist_plant.py {args.mode} from {args.netlist}, do not edit\n")
    if args.mode == "transition":
        out.write("`timescale 1ns/1ps\n")
    out.write(text)
