#!/usr/bin/env python3
# ============================================================================
# reset_reach.py
# Flops a reset port reaches without a synchronizer
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"reset_reach: {message}", file=sys.stderr)
    sys.exit(2)


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set, or give --liberty")
    files = [os.path.join(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")]
    files += sorted(glob.glob(os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib")))
    return files


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\s*\n|[^\s{}();:,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and not token.startswith("\\")]

    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            stack[-1].attrs[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            close = tokens.index(")", position + 2)
            args = [unquote(item) for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
        else:
            position += 1
    return root


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]")


def expression_variables(text):
    return sorted({token for token in FUNCTION_TOKEN.findall(text) if token[0].isalpha() or token[0] == "_"})


def truth_table(text, variables):
    tokens = FUNCTION_TOKEN.findall(text)
    rows = 1 << len(variables)
    full = (1 << rows) - 1
    masks = {}
    for index, name in enumerate(variables):
        masks[name] = sum(1 << row for row in range(rows) if (row >> index) & 1)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "!":
            value = full ^ primary()
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token in masks:
            value = masks[token]
        else:
            raise ValueError(f"cannot read {token!r} in function {text!r}")
        while peek() == "'":
            take()
            value = full ^ value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return value
            value &= exclusive()

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    table = either()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return table


def rows_matching(count, fixed):
    for row in range(1 << count):
        if all(((row >> index) & 1) == value for index, value in fixed):
            yield row


def constant_value(table, count, fixed):
    seen = set()
    for row in rows_matching(count, fixed):
        seen.add((table >> row) & 1)
        if len(seen) > 1:
            return None
    return seen.pop() if seen else None


def sensitive(table, count, fixed, index):
    bit = 1 << index
    for row in rows_matching(count, fixed):
        if not row & bit and ((table >> row) & 1) != ((table >> (row | bit)) & 1):
            return True
    return False


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "passive"
        self.inputs = []
        self.outputs = []
        self.others = set()
        self.functions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.data_function = None
        self.enable_pins = set()
        self.gate_output = None


def bus_bits(group, types):
    bus_type = types.get(group.attrs.get("bus_type"))
    if bus_type is None:
        fail(f"bus {group.args[0]} has no known bus_type")
    name = group.args[0]
    first, last = int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def build_cell(group, types):
    cell = Cell(group.args[0])
    pins = []
    for member in group.groups:
        if member.kind == "pg_pin":
            cell.others.add(member.args[0])
        elif member.kind == "pin":
            pins.append((member.args[0], member.attrs))
        elif member.kind == "bus":
            for bit in bus_bits(member, types):
                pins.append((bit, member.attrs))

    for name, attrs in pins:
        direction = attrs.get("direction", "")
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            cell.outputs.append(name)
            if "function" in attrs:
                cell.functions[name] = attrs["function"]
        else:
            cell.others.add(name)
        if attrs.get("clock", "").lower() == "true" or attrs.get("clock_gate_clock_pin", "").lower() == "true":
            cell.clock_pins.add(name)
        if attrs.get("clock_gate_enable_pin", "").lower() == "true" or \
           attrs.get("clock_gate_test_pin", "").lower() == "true":
            cell.enable_pins.add(name)
        if attrs.get("clock_gate_out_pin", "").lower() == "true":
            cell.gate_output = name

    storage = group.children("ff") + group.children("latch")
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "gate"
        if cell.gate_output is None or not cell.clock_pins or not cell.enable_pins:
            fail(f"clock gate {cell.name} lacks its clock, enable or output pin")
    elif storage:
        cell.kind = "flop" if storage[0].kind == "ff" else "latch"
        for item in storage:
            clock = item.attrs.get("clocked_on") or item.attrs.get("enable", "")
            cell.clock_pins.update(expression_variables(clock))
            for key in ("clear", "preset"):
                cell.async_pins.update(expression_variables(item.attrs.get(key, "")))
        data = storage[0].attrs.get("next_state") or storage[0].attrs.get("data_in", "0")
        variables = expression_variables(data)
        cell.data_function = (variables, truth_table(data, variables))
    elif cell.outputs and len(cell.functions) == len(cell.outputs):
        cell.kind = "logic"
        for output, text in cell.functions.items():
            variables = [pin for pin in cell.inputs if pin in expression_variables(text)]
            extra = set(expression_variables(text)) - set(variables)
            if extra:
                fail(f"{cell.name}/{output} depends on {sorted(extra)}")
            cell.functions[output] = (variables, truth_table(text, variables))
    elif cell.outputs or group.children("memory"):
        cell.kind = "macro"
    return cell


def load_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        try:
            library = parse_liberty(path)
            for top in library.children("library"):
                types = {group.args[0]: group for group in top.children("type")}
                for group in top.children("cell"):
                    cells.setdefault(group.args[0], build_cell(group, types))
        except (ValueError, IndexError, KeyError) as error:
            fail(f"cannot read {path}: {error}")
    if not cells:
        fail("the Liberty files hold no cells")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Netlist:
    def __init__(self):
        self.ids = {}
        self.names = []
        self.parent = []
        self.ranges = {}
        self.ports = []
        self.instances = []

    def net(self, name):
        index = self.ids.get(name)
        if index is None:
            index = len(self.names)
            self.ids[name] = index
            self.names.append(name)
            self.parent.append(index)
        return index

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if self.names[second].startswith("'"):
                first, second = second, first
            self.parent[second] = first


def constant_bits(token):
    width, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[rest[0].lower()]
    digits = rest[1:].replace("_", "").strip()
    if re.search(r"[xXzZ?]", digits):
        bits = "x" * int(width or 32)
    else:
        bits = bin(int(digits, base))[2:]
        bits = bits.zfill(int(width or len(bits)))[-int(width or len(bits)):]
    return ["'" + bit for bit in bits]


def read_netlist(path):
    with open(path) as handle:
        text = VERILOG_COMMENT.sub(" ", handle.read())
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def bits_of(name, select):
        if select is None:
            span = netlist.ranges.get(name)
            if span is None:
                return [name]
            first, last = span
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        first, last = select
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        token = take()
        if token == "{":
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                repeat = int(take())
                inner = expression()
                take("}")
                return inner * repeat
            bits = expression()
            while tokens[position] == ",":
                take()
                bits += expression()
            take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        select = None
        if tokens[position] == "[":
            take()
            first = int(take())
            last = first
            if tokens[position] == ":":
                take()
                last = int(take())
            take("]")
            select = (first, last)
        return bits_of(name, select)

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    take("module")
    take()
    if tokens[position] == "#":
        fail(f"{path}: module parameters are not expected in a netlist")
    take("(")
    while tokens[position] != ")":
        token = take()
        if token not in (",",) and token not in DECLARATIONS:
            netlist.ports.append(identifier(token))
    take(")")
    take(";")

    while True:
        token = take()
        if token == "endmodule":
            break
        if token in DECLARATIONS:
            while tokens[position] in DECLARATIONS or tokens[position] == "signed":
                take()
            span = None
            if tokens[position] == "[":
                take()
                first = int(take())
                take(":")
                last = int(take())
                take("]")
                span = (first, last)
            while True:
                name = identifier(take())
                if span is not None:
                    netlist.ranges[name] = span
                if take() == ";":
                    break
            continue
        if token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.join(netlist.net(target), netlist.net(source))
            continue

        cell = token
        if tokens[position] == "#":
            take()
            take("(")
            depth = 1
            while depth:
                item = take()
                depth += item == "("
                depth -= item == ")"
        name = identifier(take())
        take("(")
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                take()
                continue
            if take() != ".":
                fail(f"{path}: {name} is connected by position")
            pin = take()
            take("(")
            bits = [] if tokens[position] == ")" else expression()
            take(")")
            connections[pin] = [netlist.net(bit) for bit in bits]
        take(")")
        take(";")
        netlist.instances.append((name, cell, connections))
    return netlist


# ----------------------------------------------------------------------------
# Design graph
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.instances = []
        self.loads = defaultdict(list)
        for name, cell_name, connections in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"no Liberty cell for {cell_name} ({name})")
            pins = {}
            for pin, nets in connections.items():
                expected = [bit for bit in cell.inputs + cell.outputs
                            if bit == pin or bit.startswith(pin + "[")]
                if not expected:
                    if not nets or pin in cell.others:
                        continue
                    fail(f"{name} ({cell_name}) has no pin {pin}")
                if nets and len(nets) != len(expected):
                    fail(f"{name}.{pin} has {len(nets)} bits, {cell_name} has {len(expected)}")
                for bit, net in zip(expected, nets):
                    pins[bit] = netlist.find(net)
            index = len(self.instances)
            self.instances.append((name, cell, pins))
            for pin in cell.inputs:
                if pin in pins:
                    self.loads[pins[pin]].append((index, pin))
        self.constants = {}

    def port_net(self, port):
        net = self.netlist.ids.get(port)
        if net is None or port not in self.netlist.ports:
            fail(f"the netlist has no port {port}, or nothing is connected to it")
        return self.netlist.find(net)

    def port_nets(self):
        found = {}
        for port in self.netlist.ports:
            span = self.netlist.ranges.get(port)
            if span is None:
                names = [port]
            else:
                step = -1 if span[0] > span[1] else 1
                names = [f"{port}[{bit}]" for bit in range(span[0], span[1] + step, step)]
            for name in names:
                if name in self.netlist.ids:
                    found[self.netlist.find(self.netlist.ids[name])] = name
        return found

    def fixed(self, pins, variables):
        fixed = []
        for index, pin in enumerate(variables):
            value = self.constants.get(pins.get(pin))
            if value is not None:
                fixed.append((index, value))
        return fixed

    def propagate_constants(self, cases):
        for net, name in enumerate(self.netlist.names):
            if name in ("'0", "'1") and self.netlist.find(net) == net:
                self.constants[net] = int(name[1])
        for port, value in cases.items():
            self.constants[self.port_net(port)] = value

        pending = deque(range(len(self.instances)))
        queued = set(pending)
        while pending:
            index = pending.popleft()
            queued.discard(index)
            name, cell, pins = self.instances[index]
            if cell.kind != "logic":
                continue
            for output, (variables, table) in cell.functions.items():
                net = pins.get(output)
                if net is None or net in self.constants:
                    continue
                value = constant_value(table, len(variables), self.fixed(pins, variables))
                if value is None:
                    continue
                self.constants[net] = value
                for load, _ in self.loads[net]:
                    if load not in queued:
                        queued.add(load)
                        pending.append(load)

    def passes(self, pins, variables, table, pin):
        if pin not in variables:
            return False
        return sensitive(table, len(variables), self.fixed(pins, variables), variables.index(pin))

    def logic_outputs(self, index, pin):
        name, cell, pins = self.instances[index]
        for output, (variables, table) in cell.functions.items():
            net = pins.get(output)
            if net is not None and net not in self.constants and self.passes(pins, variables, table, pin):
                yield net

    def pin_class(self, index, pin):
        name, cell, pins = self.instances[index]
        if pin in cell.clock_pins:
            return "clock"
        if pin in cell.async_pins:
            return "async"
        if cell.kind == "gate":
            others = [pins.get(other) for other in cell.enable_pins if other != pin]
            if any(self.constants.get(net) == 1 for net in others):
                return None
            return "enable"
        if cell.kind in ("flop", "latch"):
            variables, table = cell.data_function
            return "data" if self.passes(pins, variables, table, pin) else None
        if cell.kind == "macro":
            return "macro"
        return None

    def clock_domains(self, clocks):
        reached = defaultdict(set)
        for clock in clocks:
            start = self.port_net(clock)
            seen = {start}
            pending = deque([start])
            while pending:
                net = pending.popleft()
                for index, pin in self.loads[net]:
                    name, cell, pins = self.instances[index]
                    if cell.kind == "logic":
                        following = list(self.logic_outputs(index, pin))
                    elif cell.kind == "gate" and pin in cell.clock_pins:
                        following = [pins[cell.gate_output]] if cell.gate_output in pins else []
                    else:
                        if pin in cell.clock_pins:
                            reached[index].add(clock)
                        following = []
                    for item in following:
                        if item not in seen:
                            seen.add(item)
                            pending.append(item)
        return reached

    def trace(self, start, through_async=True):
        # A flop cleared or set by the reset passes it on at once, so its
        # outputs carry the reset on to further set and reset pins. Its data
        # paths are crossings of their own and are not followed from there.
        via = {start: None}
        direct = {start}
        pending = deque([start])
        sinks = {}
        outputs = set()
        port_nets = self.port_nets()
        while pending:
            net = pending.popleft()
            is_direct = net in direct
            if is_direct and net in port_nets and net != start:
                outputs.add(port_nets[net])
            for index, pin in self.loads[net]:
                name, cell, pins = self.instances[index]
                following = []
                if cell.kind == "logic":
                    following = list(self.logic_outputs(index, pin))
                    handed = via[net]
                else:
                    kind = self.pin_class(index, pin)
                    if kind is None or (not is_direct and kind in ("data", "enable", "macro")):
                        continue
                    key = (index, pin)
                    if key not in sinks or (is_direct and not sinks[key][1]):
                        sinks[key] = (kind, is_direct, via[net])
                    if kind == "async" and through_async:
                        following = [pins[output] for output in cell.outputs if output in pins]
                        handed = index
                for item in following:
                    if item in self.constants:
                        continue
                    upgrade = is_direct and cell.kind == "logic" and item not in direct
                    if item not in via or upgrade:
                        via[item] = handed
                        if upgrade:
                            direct.add(item)
                        pending.append(item)
        return sinks, outputs


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  " + "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    for row in rows:
        lines.append("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def domain_label(domains, index):
    return "+".join(sorted(domains.get(index, ()))) or "none"


def judge(design, domains, index, kind, home, first_stages):
    register = register_name(design.instances[index][0])
    domain = domain_label(domains, index)
    if kind == "clock":
        return "reset reaches a clock pin", False
    if domain == home:
        return "-", True
    if domain == "none" or "+" in domain:
        return "clock domain unknown", False
    if kind == "async":
        return "set or reset from another domain", False
    if kind == "data" and register in first_stages:
        second = second_stages(design, domains, index, domain)
        if second:
            return "synchronizer first stage, then " + ", ".join(second), True
        return "listed first stage that feeds no second stage alone", False
    return "unsynchronized data in another domain", False


def check_port(design, domains, port, home, first_stages, list_limit):
    sinks, outputs = design.trace(design.port_net(port))
    home_count = sum(1 for index, _ in sinks if domain_label(domains, index) == home)
    list_all = home_count <= list_limit

    violations = []
    listed = []
    grouped = defaultdict(int)
    counts = defaultdict(int)
    for (index, pin), (kind, _, via) in sorted(sinks.items(), key=lambda item: design.instances[item[0][0]][0]):
        register = register_name(design.instances[index][0])
        domain = domain_label(domains, index)
        counts[domain] += 1
        note, allowed = judge(design, domains, index, kind, home, first_stages)
        if not allowed:
            violations.append(f"{register}/{pin} ({domain}, {kind}): {note}")
        if list_all or domain != home or not allowed:
            path = "port" if via is None else register_name(design.instances[via][0])
            order = 2 if domain == home and allowed else int(allowed)
            listed.append((order, (domain, pin, kind, register, path, note)))
        else:
            top = register.split(".")[0] if "." in register else "(top)"
            grouped[(domain, kind, pin, top)] += 1

    lines = [f"{port} (home domain {home})", ""]
    if grouped:
        lines.append(f"  Flops of {home} reached, counted by module:")
        rows = [(domain, pin, kind, top, count) for (domain, kind, pin, top), count in sorted(grouped.items())]
        lines += table(rows, ("domain", "pin", "class", "module", "flops"))
        lines.append("")
    if listed:
        lines.append("  Flops reached, one by one:" if list_all else "  Other flops reached, one by one:")
        rows = [row for _, row in sorted(listed, key=lambda item: item[0])]
        lines += table(rows, ("domain", "pin", "class", "register", "via", "note"))
        lines.append("")
    if outputs:
        lines.append(f"  Output ports reached: {', '.join(sorted(outputs))}")
        lines.append("")

    summary = ", ".join(f"{plural(count, 'pin')} in {domain}" for domain, count in sorted(counts.items()))
    lines.append(f"  {summary or 'no sequential pins'}: {'FAIL' if violations else 'pass'}")
    lines.append("")
    return lines, violations


def second_stages(design, domains, index, domain):
    name, cell, pins = design.instances[index]
    found = []
    for output in cell.outputs:
        if output not in pins:
            continue
        sinks, outputs = design.trace(pins[output], through_async=False)
        if outputs:
            return []
        for (load, pin), (kind, _, _) in sinks.items():
            if kind != "data" or domain_label(domains, load) != domain or design.instances[load][1].kind != "flop":
                return []
            found.append(register_name(design.instances[load][0]))
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("resets", nargs="+", metavar="PORT:CLOCK",
                        help="reset port and the clock of its own domain")
    parser.add_argument("--case", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at 0 or 1")
    parser.add_argument("--clock", action="append", default=[], help="further clock port")
    parser.add_argument("--first-stage", action="append", default=[], metavar="REGISTER",
                        help="synchronizer first stage allowed at D in another domain")
    parser.add_argument("--liberty", action="append", help="Liberty file, else the kit's slow corner")
    parser.add_argument("--list-limit", type=int, default=100, metavar="COUNT",
                        help="flops of the home domain listed one by one up to this count, else counted by module")
    parser.add_argument("-o", "--output", help="report file, else stdout only")
    args = parser.parse_args()

    resets = []
    for item in args.resets:
        port, _, clock = item.partition(":")
        if not port or not clock:
            fail(f"give a reset as PORT:CLOCK, not {item!r}")
        resets.append((port, clock))
    cases = {}
    for item in args.case:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"give a case as PORT=0 or PORT=1, not {item!r}")
        cases[port] = int(value)
    clocks = sorted({clock for _, clock in resets} | set(args.clock))

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]

    cells = load_cells(args.liberty or default_liberty())
    try:
        netlist = read_netlist(args.netlist)
    except (IndexError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error or 'it ends early'}")
    design = Design(netlist, cells)
    design.propagate_constants(cases)
    domains = design.clock_domains(clocks)

    registers = defaultdict(int)
    for index, (name, cell, pins) in enumerate(design.instances):
        if cell.kind in ("flop", "latch"):
            registers[domain_label(domains, index)] += 1
    for register in args.first_stage:
        if not any(register_name(name) == register for name, _, _ in design.instances):
            fail(f"first stage {register} is not in the netlist")

    lines = [f"scripts/reset_reach.py on {args.netlist} (sha256 {digest})", ""]
    held = ", ".join(f"{port} = {value}" for port, value in sorted(cases.items())) or "none"
    lines.append(f"Inputs held: {held}. Clocks: {', '.join(clocks)}.")
    lines.append("Flops by clock domain: " + ", ".join(f"{domain} {count}" for domain, count in sorted(registers.items())) + ".")
    lines.append("A flop reached at its set or reset pin passes the reset on to further set and reset pins.")
    lines.append(f"Flops of the home domain are counted by module where more than {args.list_limit} are reached.")
    lines.append("")

    violations = []
    for port, home in resets:
        section, found = check_port(design, domains, port, home, set(args.first_stage), args.list_limit)
        lines += section
        violations += [f"{port}: {item}" for item in found]

    lines.append(f"Result: {'FAIL, ' + plural(len(violations), 'violation') if violations else 'pass'}")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report)
    for item in violations:
        print(f"reset_reach: {item}", file=sys.stderr)
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
