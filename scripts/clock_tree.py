#!/usr/bin/env python3
# ============================================================================
# clock_tree.py
# Clock domains of the flat netlist, gate by gate
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCK_PORTS = ["clk", "ring_clk"]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)[^)]*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')


def default_liberty():
    if "PDK_ROOT" not in os.environ:
        raise ValueError("PDK_ROOT is not set, give --liberty")
    return os.path.join(os.environ["PDK_ROOT"], STDCELL_LIBERTY)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Library:
    """Pin directions, repeaters and clock gates of a standard-cell library."""

    def __init__(self, path):
        self.pins = defaultdict(dict)
        with open(path) as handle:
            text = LIBERTY_COMMENT.sub("", handle.read())

        # Pin attributes are kept only at library/cell/pin depth, because the
        # scan flops' test_cell groups repeat their pins with other roles.
        groups = []
        for line in text.splitlines():
            opened = LIBERTY_GROUP.match(line)
            groups += [opened.groups() if opened else ("", "")] * line.count("{")
            if opened:
                if [kind for kind, _ in groups] == ["library", "cell", "pin"]:
                    self.pins[groups[1][1]][groups[2][1]] = {}
            elif [kind for kind, _ in groups] == ["library", "cell", "pin"]:
                attribute = LIBERTY_ATTRIBUTE.search(line)
                if attribute:
                    self.pins[groups[1][1]][groups[2][1]][attribute.group(1)] = attribute.group(2).strip()
            for _ in range(line.count("}")):
                if not groups:
                    raise ValueError(f"{path}: unbalanced braces")
                groups.pop()
        if not self.pins:
            raise ValueError(f"{path}: no cell with pins")

        self.repeaters = {}
        self.gates = {}
        for cell, pins in self.pins.items():
            inputs = [name for name, attributes in pins.items() if attributes.get("direction") == "input"]
            outputs = [name for name, attributes in pins.items() if attributes.get("direction") == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
                if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                    self.repeaters[cell] = (inputs[0], outputs[0])
            roles = {key: name for name, attributes in pins.items() for key in attributes
                     if key.startswith("clock_gate_") and attributes[key] == "true"}
            if {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} <= set(roles):
                self.gates[cell] = (roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"],
                                    roles["clock_gate_out_pin"])

    def is_output(self, cell, pin):
        return self.pins.get(cell, {}).get(pin, {}).get("direction") == "output"

    def is_clock(self, cell, pin):
        return self.pins.get(cell, {}).get(pin, {}).get("clock") == "true"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    """Input ports, instances with their pins' nets, and each net's pins."""

    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.cells = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        modules = 0
        with open(path) as handle:
            text = handle.read()

        statement = []
        start = 0
        for match in TOKEN.finditer(text):
            escaped, name, number, mark = match.groups()
            if not statement:
                start = match.start()
            if mark == ";" or name == "endmodule":
                if statement:
                    if statement[0] == ("name", "module"):
                        modules += 1
                    else:
                        try:
                            self.add_statement(statement)
                        except IndexError:
                            raise ValueError(f"{path}:{line_of(text, start)}: statement not understood")
                        except ValueError as error:
                            raise ValueError(f"{path}:{line_of(text, start)}: {error}")
                statement = []
            elif mark:
                statement.append(("mark", mark))
            elif number:
                statement.append(("number", number))
            else:
                statement.append(("name", escaped or name))
        if statement:
            raise ValueError(f"{path}: text after the last statement")
        if modules != 1:
            raise ValueError(f"{path}: {modules} modules, a flat netlist has one")

        for instance, (cell, pins) in self.cells.items():
            for pin, bits in pins.items():
                for net in bits:
                    if net is not None:
                        self.loads[net].append((instance, pin))

    def add_statement(self, tokens):
        keyword = tokens[0][1] if tokens[0][0] == "name" else None
        if keyword in ("output", "inout", "wire", "supply0", "supply1"):
            return
        if keyword == "input":
            self.inputs.update(declared_bits(tokens[1:]))
            return
        if keyword == "assign":
            equals = tokens.index(("mark", "="))
            left, _ = read_bits(tokens, 1)
            right, _ = read_bits(tokens, equals + 1)
            if len(left) != len(right):
                raise ValueError("assign of unequal widths")
            for target, source in zip(left, right):
                if source is not None:
                    self.aliases[source].append(target)
            return

        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("mark", "("):
            raise ValueError("not an instance of a cell")
        cell, instance = tokens[0][1], tokens[1][1]
        if instance in self.cells:
            raise ValueError(f"instance {instance} appears twice")
        pins = {}
        position = 3
        while tokens[position] != ("mark", ")"):
            if tokens[position] != ("mark", ".") or tokens[position + 2] != ("mark", "("):
                raise ValueError(f"{instance} has a connection that is not by pin name")
            pin = tokens[position + 1][1]
            if tokens[position + 3] == ("mark", ")"):
                bits, position = [], position + 4
            else:
                bits, position = read_bits(tokens, position + 3)
                if tokens[position] != ("mark", ")"):
                    raise ValueError(f"{instance} pin {pin} is not closed")
                position += 1
            pins[pin] = bits
            if tokens[position] == ("mark", ","):
                position += 1
        self.cells[instance] = (cell, pins)

    def driven_net(self, instance, pin):
        bits = self.cells[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def read_bits(tokens, position):
    """Bits of one expression (name, name[i], constant or concatenation)."""
    kind, value = tokens[position]
    if (kind, value) == ("mark", "{"):
        bits = []
        position += 1
        while tokens[position] != ("mark", "}"):
            more, position = read_bits(tokens, position)
            bits += more
            if tokens[position] == ("mark", ","):
                position += 1
        return bits, position + 1
    if kind == "number":
        width = value.split("'")[0] if "'" in value else ""
        return [None] * int(width or 1), position + 1
    if kind != "name":
        raise ValueError(f"unexpected '{value}'")
    if position + 3 < len(tokens) and tokens[position + 1] == ("mark", "["):
        if tokens[position + 2][0] != "number" or tokens[position + 3] != ("mark", "]"):
            raise ValueError(f"part select of {value}, the netlist must be bit-blasted")
        return [f"{value}[{tokens[position + 2][1]}]"], position + 4
    return [value], position + 1


def declared_bits(tokens):
    names = [value for kind, value in tokens if kind == "name"]
    numbers = [int(value) for kind, value in tokens if kind == "number"]
    if not numbers:
        return names
    if len(numbers) != 2:
        raise ValueError("port range not understood")
    low, high = min(numbers), max(numbers)
    return [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Domain:
    def __init__(self, name, parent, gate=None):
        self.name = name
        self.parent = parent
        self.gate = gate
        self.buffers = []
        self.clock_pins = []
        self.macro_pins = []
        self.other_pins = []


def trace(netlist, library, port):
    """Domains below a clock port, through repeaters and clock gates."""
    if port not in netlist.inputs:
        raise ValueError(f"{netlist.path}: no input port {port}")
    root = Domain(port, None)
    domains = [root]
    pending = [(port, root)]
    seen = set()
    while pending:
        net, domain = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending += [(alias, domain) for alias in netlist.aliases.get(net, [])]
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance][0]
            if library.is_output(cell, pin):
                continue
            if cell in library.repeaters and library.repeaters[cell][0] == pin:
                domain.buffers.append(instance)
                below, output = domain, library.repeaters[cell][1]
            elif cell in library.gates and library.gates[cell][0] == pin:
                below, output = Domain(instance, domain, gate=cell), library.gates[cell][2]
                domains.append(below)
            else:
                if cell not in library.pins:
                    domain.macro_pins.append((instance, pin))
                elif library.is_clock(cell, pin):
                    domain.clock_pins.append((instance, pin))
                else:
                    domain.other_pins.append((instance, pin))
                continue
            driven = netlist.driven_net(instance, output)
            if driven is not None:
                pending.append((driven, below))
    return domains


def unreached_clock_pins(netlist, library, domains):
    reached = {pin for domain in domains for pin in domain.clock_pins}
    return [(instance, pin) for instance, (cell, pins) in netlist.cells.items()
            for pin in pins if cell not in library.gates and library.is_clock(cell, pin)
            and pins[pin] and (instance, pin) not in reached]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows, total=None, left=1):
    """Ruled text table, names left and figures right aligned."""
    every = [header] + rows + ([total] if total else [])
    widths = [max(len(row[i]) for row in every) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) if column < left else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows]
    if total:
        lines += ["  ".join("-" * width for width in widths), line(total)]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty")
    parser.add_argument("--clocks", nargs="+", default=CLOCK_PORTS)
    args = parser.parse_args()

    try:
        library = Library(args.liberty or default_liberty())
        netlist = Netlist(args.netlist)
        domains = [domain for port in args.clocks for domain in trace(netlist, library, port)]
    except OSError as error:
        print(f"clock_tree: {error.filename}: {error.strerror}", file=sys.stderr)
        sys.exit(1)
    except ValueError as error:
        print(f"clock_tree: {error}", file=sys.stderr)
        sys.exit(1)

    rows = [[domain.name, domain.parent.name if domain.parent else "port", f"{len(domain.buffers):,}",
             f"{len(domain.clock_pins):,}", f"{len(domain.macro_pins):,}", f"{len(domain.other_pins):,}"]
            for domain in domains]
    header = ["Domain", "Fed by", "Buffers", "Register clocks", "Macro clocks", "Other loads"]
    print("\n".join(table(header, rows, left=2)))
    missed = unreached_clock_pins(netlist, library, domains)
    print(f"Register clock pins not reached from {', '.join(args.clocks)}: {len(missed):,}")


if __name__ == "__main__":
    main()
