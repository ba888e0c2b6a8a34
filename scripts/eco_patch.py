#!/usr/bin/env python3
# =============================================================================
# eco_patch.py
# Metal-only ECO patch from the base and ECO netlists
# =============================================================================
#
# Usage:
#   eco_patch.py derive --base SYNTH.v --eco SYNTH.v --def FINAL.def
#                       --spares SPARES.tcl --liberty FILE.. --out DIR
#   eco_patch.py finish --out DIR --liberty FILE.. --mapped FILE.. [--abc COMMAND]
#
# derive writes DIR/patch_logic.v (the changed logic over tapped nets of the
# base, for synthesis onto the spare kinds), DIR/derive.json and
# DIR/compare.rpt. finish takes the mapped patches, rewrites kinds that the
# clusters near the patch lack, keeps the mapping that the fewest clusters
# hold, proves the base netlist with it equal to the ECO netlist, register by
# register, and writes DIR/patch.tcl for the layout, DIR/patch.rpt and
# DIR/mappings.rpt. Both exit 1 on any fault.

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import ChainMap, defaultdict

SIMULATION_BITS = 8192
SEED = 1


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
class Expression:
    """Boolean function of a Liberty pin, as a small tree."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()]|1|0)")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                fail(f"cannot read the function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot read the function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                factors.append(self.parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^"):
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == "^":
            self.take()
            left = ("xor", [left, self.parse_unary()])
        return left

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", [self.parse_unary()])
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                fail("unbalanced parentheses in a Liberty function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None:
            fail("a Liberty function ends early")
        else:
            node = ("var", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node


def expression_verilog(node, names):
    kind, value = node
    if kind == "var":
        return names[value]
    if kind == "const":
        return f"1'b{value}"
    if kind == "not":
        return f"~{expression_verilog(value[0], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(expression_verilog(item, names) for item in value) + ")"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # output pin: function tree or None
        self.state = None       # ff: (variable, next_state tree)
        self.statetable = False

    @property
    def kind(self):
        if self.state:
            return "flop"
        if self.statetable or any(function is None for function in self.outputs.values()):
            return "box"
        return "logic"


def read_liberty(files, wanted):
    cells = {}
    cell_start = re.compile(r"(?m)^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    pins = list(re.finditer(r"(?m)^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        block = body[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", block)
        if not direction:
            continue
        function = re.search(r"(?<![_\w])function\s*:\s*\"([^\"]*)\"", block)
        if direction.group(1) == "input":
            cell.inputs.append(match.group(1))
        elif direction.group(1) == "output":
            cell.outputs[match.group(1)] = Expression(function.group(1)).tree if function else None
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
    if flop:
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
        cell.state = (flop.group(1), flop.group(2), Expression(next_state.group(1)).tree)
    if re.search(r"\b(statetable|latch)\s*\(", body):
        cell.statetable = True
    return cell


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
class Netlist:
    """One flat module: ports, instances and pin-to-net connections by bit."""

    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}     # name: (cell, {pin bit: net})
        self.assigns = []       # (target net, source net)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = re.search(r"\bmodule\s+([\w$\\.]+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path}: no module")
        self.name = module.group(1)
        body = module.group(3)
        statements = split_statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                bits = declared_bits(words[1])
                if keyword == "input":
                    self.inputs += bits
                elif keyword == "output":
                    self.outputs += bits
                else:
                    fail(f"{path}: inout ports are not handled")
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                target, source = words[1].split("=", 1)
                targets = net_bits(target.strip())
                sources = net_bits(source.strip())
                if len(targets) != len(sources):
                    fail(f"{path}: assign of unequal widths: {statement}")
                self.assigns += list(zip(targets, sources))
            else:
                self.read_instance(statement)

    def read_instance(self, statement):
        match = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{self.path}: cannot read '{statement[:80]}'")
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, expression in pin_connections(pins):
            bits = net_bits(expression)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        self.instances[name] = (cell, connections)


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return [statement for statement in statements if statement]


def declared_bits(text):
    text = text.strip()
    match = re.match(r"(?:wire\s+)?\[(\d+):(\d+)\]\s*(.*)", text)
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        names = [name.strip() for name in match.group(3).split(",")]
        step = -1 if high >= low else 1
        return [f"{clean_name(name)}[{index}]" for name in names
                for index in range(high, low + step, step)]
    return [clean_name(name.strip()) for name in text.split(",")]


def clean_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def pin_connections(text):
    result = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return result
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        result.append((pin, text[open_paren + 1:index].strip()))
        position = index + 1


def net_bits(expression):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        inner = expression[1:-1]
        bits = []
        for part in split_concatenation(inner):
            bits += net_bits(part)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [expression]


def split_concatenation(text):
    parts = []
    current = []
    escaped = False
    depth = 0
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    parts.append("".join(current).strip())
    return [part for part in parts if part]


def register_key(instance):
    return instance.split("$", 1)[0]


# -----------------------------------------------------------------------------
# Logic model
# -----------------------------------------------------------------------------
class Model:
    """Combinational view of a netlist: sources, gates and compared points.

    Sources are input ports, register states (the value captured from D) and
    outputs of boxes (macros, blocks, clock gates). Points are register next
    states, output ports and box inputs."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}            # net: (instance, pin) or ("port", name)
        self.sources = {}           # net: source name
        self.source_names = set()
        self.registers = {}         # key: instance
        self.register_clock = {}    # key: clock net
        self.gates = []             # (instance, output pin, net, tree, {variable: net})
        self.points = {}            # point name: (net, polarity tree or None)
        self.loads = defaultdict(list)
        self.build()

    def build(self):
        unknown = sorted({cell for cell, _ in self.netlist.instances.values() if cell not in self.cells})
        if unknown:
            fail(f"{self.netlist.path}: no Liberty for {', '.join(unknown[:8])}")
        for port in self.netlist.inputs:
            self.set_driver(port, ("port", port))
            self.sources[port] = f"in:{port}"
            self.source_names.add(f"in:{port}")
        for name, (cell_name, connections) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            for pin, net in connections.items():
                if net is None:
                    continue
                base_pin = pin.split("[", 1)[0]
                if pin not in cell.inputs and base_pin not in cell.inputs and \
                        pin not in cell.outputs and base_pin not in cell.outputs:
                    fail(f"{self.netlist.path}: {cell_name} has no pin {pin}")
                if pin in cell.outputs or base_pin in cell.outputs:
                    self.set_driver(net, (name, pin))
                else:
                    self.loads[net].append((name, pin))
            if cell.kind == "flop":
                key = register_key(name)
                if key in self.registers:
                    fail(f"{self.netlist.path}: two registers named {key}")
                self.registers[key] = name
                clock = [pin for pin in cell.inputs if pin in ("CLK", "CK", "C")]
                self.register_clock[key] = connections.get(clock[0]) if clock else None
                variable, complement, next_state = cell.state
                negated = variable.endswith("N")
                names = {pin: connections.get(pin) for pin in cell.inputs}
                self.points[f"reg:{key}"] = (name, next_state, negated, names)
                self.source_names.add(f"reg:{key}")
                for pin, function in cell.outputs.items():
                    net = connections.get(pin)
                    if net is not None:
                        self.gates.append((name, pin, net, ("state", key, function, variable, complement, negated), {}))
            elif cell.kind == "box":
                for pin, net in connections.items():
                    if net is None:
                        continue
                    if (name, pin) == self.driver.get(net):
                        self.sources[net] = f"box:{name}/{pin}"
                        self.source_names.add(f"box:{name}/{pin}")
                    else:
                        self.points[f"box:{name}/{pin}"] = (name, ("var", "_"), False, {"_": net})
            else:
                names = {pin: connections.get(pin) for pin in cell.inputs}
                for pin, function in cell.outputs.items():
                    net = connections.get(pin)
                    if net is not None:
                        self.gates.append((name, pin, net, function, names))
        for target, source in self.netlist.assigns:
            self.set_driver(target, ("assign", source))
            self.gates.append(("assign", target, target, ("var", "_"), {"_": source}))
        for port in self.netlist.outputs:
            self.points[f"out:{port}"] = ("port", ("var", "_"), False, {"_": port})
        self.order_gates()

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            fail(f"{self.netlist.path}: net {net} has two drivers")
        self.driver[net] = driver

    def order_gates(self):
        produced = {}
        for gate in self.gates:
            produced[gate[2]] = gate
        order = []
        state = {}
        for gate in self.gates:
            stack = [(gate, False)]
            while stack:
                item, expanded = stack.pop()
                net = item[2]
                if state.get(net) == 2:
                    continue
                if expanded:
                    state[net] = 2
                    order.append(item)
                    continue
                if state.get(net) == 1:
                    fail(f"{self.netlist.path}: combinational loop through {net}")
                state[net] = 1
                stack.append((item, True))
                for input_net in item[4].values():
                    if input_net in produced and state.get(input_net) != 2:
                        stack.append((produced[input_net], False))
        self.gates = order
        self.gate_of = produced


def simulate(model, values, mask):
    """Values of every net, given values of the sources by source name."""
    nets = {"1'b0": 0, "1'b1": mask}
    for net, source in model.sources.items():
        nets[net] = values[source]
    for name, pin, net, function, names in model.gates:
        if function[0] == "state":
            _, key, output, variable, complement, negated = function
            state = values[f"reg:{key}"]
            stored = state ^ mask if negated else state
            nets[net] = evaluate(output, {variable: variable, complement: complement},
                                 {variable: stored, complement: stored ^ mask}, mask)
            continue
        nets[net] = evaluate(function, names, nets, mask)
    return nets


def evaluate(node, names, nets, mask):
    kind, value = node
    if kind == "var":
        net = names[value]
        if net is None:
            return 0
        if net not in nets:
            nets[net] = 0
        return nets[net]
    if kind == "const":
        return mask if value else 0
    if kind == "not":
        return mask ^ evaluate(value[0], names, nets, mask)
    result = evaluate(value[0], names, nets, mask)
    for item in value[1:]:
        other = evaluate(item, names, nets, mask)
        if kind == "and":
            result &= other
        elif kind == "or":
            result |= other
        else:
            result ^= other
    return result


def point_value(model, point, nets, mask):
    name, tree, inverted, names = model.points[point]
    value = evaluate(tree, names, nets, mask)
    return value ^ mask if inverted else value


def source_values(names, mask):
    generator = random.Random(SEED)
    values = {}
    for name in sorted(names):
        values[name] = generator.getrandbits(SIMULATION_BITS) & mask
    return values


# -----------------------------------------------------------------------------
# DEF of the base layout
# -----------------------------------------------------------------------------
def read_def(path):
    """Instances with their masters, and each net's pins, from a DEF."""
    components = {}
    locations = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                words = text.split()
                if len(words) >= 3 and words[0] == "-":
                    components[unescape_def(words[1])] = words[2]
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                    if place:
                        locations[unescape_def(words[1])] = (int(place.group(1)), int(place.group(2)))
            else:
                head = text.split(" + ", 1)[0]
                words = head.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                nets[unescape_def(words[1])] = [(unescape_def(instance), unescape_def(pin))
                                                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not components or not nets:
        fail(f"{path}: no components or nets")
    return components, locations, nets


def def_drivers(components, nets, cells):
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                drivers.setdefault(net, ("port", pin))
                continue
            cell = cells.get(components.get(instance))
            if cell is not None and pin in cell.outputs:
                drivers[net] = (instance, pin)
    return drivers


def unescape_def(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Derive
# -----------------------------------------------------------------------------
def spare_kinds(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set\s+spare_kinds\s*\{([^}]*)\}", text)
    if not match:
        fail(f"{path}: no spare_kinds table")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def wanted_cells(*netlists):
    names = set()
    for netlist in netlists:
        names |= {cell for cell, _ in netlist.instances.values()}
    return names


def derive(arguments):
    base = Netlist(arguments.base)
    eco = Netlist(arguments.eco)
    kinds = spare_kinds(arguments.spares)
    components, locations, def_nets = read_def(arguments.def_file)
    cells = read_liberty(arguments.liberty, wanted_cells(base, eco) | set(kinds.values()) | set(components.values()))
    base_model = Model(base, cells)
    eco_model = Model(eco, cells)
    layout_drivers = def_drivers(components, def_nets, cells)
    missing = sorted(kind for kind, master in kinds.items() if master not in cells)
    if missing:
        fail(f"no Liberty for the spare kinds {', '.join(missing)}")

    report = []
    # Sources and points on both sides
    base_registers = set(base_model.registers)
    eco_registers = set(eco_model.registers)
    new_registers = sorted(eco_registers - base_registers)
    lost_registers = sorted(base_registers - eco_registers)
    base_boxes = {name for name, (cell, _) in base.instances.items() if cells[cell].kind == "box"}
    eco_boxes = {name for name, (cell, _) in eco.instances.items() if cells[cell].kind == "box"}
    if eco_boxes - base_boxes:
        fail(f"the ECO netlist adds macros or clock gates, which no spare can give: {sorted(eco_boxes - base_boxes)[:8]}")
    if set(base.inputs) != set(eco.inputs) or set(base.outputs) != set(eco.outputs):
        fail("the ECO changes the ports, which a metal-only change cannot")

    clock_counts = defaultdict(int)
    for key, net in eco_model.register_clock.items():
        clock_counts[net] += 1
    main_clock = max(clock_counts, key=clock_counts.get)
    for key in new_registers:
        if eco_model.register_clock[key] != main_clock:
            fail(f"new register {key} is clocked by {eco_model.register_clock[key]}, not by the main "
                 f"clock {main_clock} that clocks the spare flops; write its enable as logic")

    mask = (1 << SIMULATION_BITS) - 1
    source_names = base_model.source_names | eco_model.source_names
    values = source_values(source_names, mask)
    base_nets = simulate(base_model, values, mask)
    eco_nets = simulate(eco_model, values, mask)

    changed = []
    for point in sorted(eco_model.points):
        if point.startswith("reg:") and point[4:] in new_registers:
            continue
        if point not in base_model.points:
            fail(f"point {point} of the ECO netlist has no counterpart in the base")
        if point_value(base_model, point, base_nets, mask) != point_value(eco_model, point, eco_nets, mask):
            changed.append(point)
    report.append(f"new registers      {len(new_registers)}")
    report += [f"  {key}" for key in new_registers]
    report.append(f"lost registers     {len(lost_registers)}")
    report += [f"  {key}" for key in lost_registers]
    report.append(f"changed points     {len(changed)}")
    report += [f"  {point}" for point in changed]
    if not new_registers and not changed:
        fail("the two netlists agree on every register and port; there is nothing to patch")
    for point in changed:
        if point.startswith("box:") or point.startswith("out:"):
            kind = "macro or clock-gate input" if point.startswith("box:") else "output port"
            report.append(f"note: {point} is a changed {kind}")

    # Base nets that the layout can tap: named alike in the DEF, with the same
    # driver. Clock nets are left out, because a patch must never load a tree.
    clock_nets = set()
    for name, (cell_name, connections) in base.instances.items():
        if cells[cell_name].kind != "logic":
            clock_nets |= {net for pin, net in connections.items() if pin in ("CLK", "CK", "clk")}
    taps = {}
    constant = {0, mask}
    for net, driver in base_model.driver.items():
        if net not in base_nets or base_nets[net] in constant or net in clock_nets:
            continue
        if layout_drivers.get(net) != driver:
            continue
        signature = base_nets[net]
        rank = tap_rank(driver, base, cells)
        for value, inverted in ((signature, False), (signature ^ mask, True)):
            best = taps.get(value)
            candidate = (rank, inverted, net)
            if best is None or candidate < best:
                taps[value] = candidate

    # Points of the patch and the form of each. A changed register whose old
    # next state implies the new one keeps its old D net and ORs in a term
    # (the reverse with AND), so only the difference is built from spares.
    new_register_set = set(new_registers)
    point_nets = {}
    for point in [f"reg:{key}" for key in new_registers] + changed:
        name, tree, inverted, names = eco_model.points[point]
        used = tree_variables(tree)
        point_nets[point] = (tree, inverted, {pin: net for pin, net in names.items() if pin in used})
    forms = {}
    old_nets = {}
    for point in changed:
        forms[point] = "plain"
        if not point.startswith("reg:"):
            continue
        instance = base_model.registers[point[4:]]
        old_net = base.instances[instance][1].get("D")
        if old_net is None or layout_drivers.get(old_net) != base_model.driver.get(old_net):
            continue
        new_value = point_value(eco_model, point, eco_nets, mask)
        old_value = point_value(base_model, point, base_nets, mask)
        if old_value != base_nets.get(old_net):
            continue
        if old_value & ~new_value & mask == 0:
            forms[point] = "or"
        elif new_value & ~old_value & mask == 0:
            forms[point] = "and"
        old_nets[point] = (old_net, old_value, new_value)
    for point in point_nets:
        forms.setdefault(point, "plain")

    roots = [net for tree, inverted, names in point_nets.values() for net in names.values()]
    plain = cone(eco_model, eco_nets, taps, new_register_set, roots, {})
    graph = Graph()
    source_literals = {name: graph.input() for name in sorted(source_names)}
    eco_literals, _ = model_literals(graph, eco_model, source_literals.__getitem__)
    base_literals, _ = model_literals(graph, base_model, source_literals.__getitem__)
    while True:
        forced = simplify(eco_model, eco_nets, taps, new_register_set, point_nets, forms, old_nets, mask)
        failed = prove_forms(arguments.out, graph, eco_model, eco_literals, eco_nets, base_model, base_literals,
                             point_nets, forms, old_nets, forced, taps, new_register_set)
        if failed is None:
            break
        report.append(f"note: the {forms[failed]} form of {failed} failed its proof and is built whole")
        forms[failed] = "plain"
    reduced = cone(eco_model, eco_nets, taps, new_register_set, roots, forced)
    plain_cost = len(plain[0]) + len(plain[1])
    reduced_cost = len(reduced[0]) + len(reduced[1]) + sum(1 for form in forms.values() if form != "plain")
    if reduced_cost >= plain_cost:
        forms = {point: "plain" for point in point_nets}
        forced = {}
        reduced = plain
    included, used_taps, new_states = reduced
    report.append(f"patch form         {sum(1 for form in forms.values() if form == 'or')} OR with the old D net, "
                  f"{sum(1 for form in forms.values() if form == 'and')} AND with it, "
                  f"{sum(1 for form in forms.values() if form == 'plain')} whole")
    report.append(f"patch gates        {len(included)} before mapping ({len(plain[0])} for whole cones)")
    report.append(f"tapped nets        {len(set(tap[2] for tap in used_taps.values()))}")
    for net, (rank, inverted, base_net) in sorted(used_taps.items(), key=lambda item: item[1][2]):
        driver = base_model.driver[base_net]
        report.append(f"  {base_net:<24} {'inverted' if inverted else 'direct':<9} driven by {driver[0]}/{driver[1]}")
    for point, form in sorted(forms.items()):
        if form != "plain":
            report.append(f"  {old_nets[point][0]:<24} {'old D':<9} of {point[4:]}")
            used_taps[f"old:{point}"] = (3, False, old_nets[point][0])

    write_patch_logic(arguments.out, eco_model, included, used_taps, new_states, point_nets, forms, old_nets, forced)
    spare_pattern = re.compile(r"spare_c(\d+)_(\w+?)_(\d+)$")
    clusters = {}
    for instance, master in components.items():
        match = spare_pattern.match(instance)
        if not match or match.group(2) not in kinds:
            continue
        if kinds[match.group(2)] != master:
            fail(f"spare {instance} is a {master}, not the {kinds[match.group(2)]} of its kind")
        cluster = clusters.setdefault(match.group(1), {"kinds": defaultdict(int), "points": []})
        cluster["kinds"][match.group(2)] += 1
        cluster["points"].append(locations[instance])
    if not clusters:
        fail(f"{arguments.def_file} holds no spare cells")
    anchors = [locations[base_model.driver[tap[2]][0]] for tap in used_taps.values()
               if base_model.driver[tap[2]][0] in locations]
    anchors += [locations[base_model.registers[point[4:]]] for point in changed
                if point.startswith("reg:") and base_model.registers[point[4:]] in locations]
    if not anchors:
        fail("no placed cell anchors the patch")
    anchor = [sum(point[0] for point in anchors) / len(anchors), sum(point[1] for point in anchors) / len(anchors)]
    supply = {}
    for cluster, entry in clusters.items():
        points = entry["points"]
        supply[cluster] = {"x": sum(point[0] for point in points) / len(points),
                           "y": sum(point[1] for point in points) / len(points),
                           "kinds": dict(entry["kinds"])}
    state = {
        "supply": supply,
        "out": arguments.out,
        "anchor": anchor,
        "base": arguments.base,
        "eco": arguments.eco,
        "def": arguments.def_file,
        "spares": arguments.spares,
        "new_registers": new_registers,
        "changed": changed,
        "register_instances": {key: base_model.registers[key] for key in base_model.registers},
        "eco_register_instances": {key: eco_model.registers[key] for key in new_registers},
        "taps": {f"tap_{index}": base_net for index, base_net in enumerate(sorted({tap[2] for tap in used_taps.values()}))},
        "old_d": {point: old_nets[point][0] for point, form in forms.items() if form != "plain"},
        "kinds": kinds,
        "main_clock": main_clock,
    }
    with open(f"{arguments.out}/derive.json", "w") as handle:
        json.dump(state, handle, indent=1, sort_keys=True)
    with open(f"{arguments.out}/compare.rpt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:12]))


def tree_variables(node):
    kind, value = node
    if kind == "var":
        return {value}
    if kind == "const":
        return set()
    return set().union(*(tree_variables(item) for item in value))


def cone(model, nets, taps, new_registers, roots, forced):
    """ECO gates back from the roots to tapped nets, new registers' states and forced nets."""
    included = {}
    used_taps = {}
    new_states = set()
    pending = list(roots)
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        if net in ("1'b0", "1'b1") or net in forced:
            continue
        gate = model.gate_of.get(net)
        if gate is not None and gate[3][0] == "state" and gate[3][1] in new_registers:
            new_states.add(gate[3][1])
            continue
        signature = nets.get(net)
        tie = gate is not None and gate[3][0] == "const"
        if signature is not None and not tie and signature in taps:
            used_taps[net] = taps[signature]
            continue
        if gate is None:
            fail(f"ECO net {net} has neither a driver in the patch nor a base net of the same function")
        if gate[3][0] == "state":
            fail(f"register {gate[3][1]} feeds the patch but no base net carries its state")
        included[net] = gate
        pending += [input_net for input_net in gate[4].values() if input_net is not None]
    return included, used_taps, new_states


def simplify(model, nets, taps, new_registers, point_nets, forms, old_nets, mask):
    """Nets of the patch cone held at a constant where the OR or AND form leaves
    them free, tried from the points backwards, each kept only if every point
    still holds on the simulated vectors. Nets in the cone of a whole point are
    never held. The forms are then proved."""
    forced = {}
    roots = [net for tree, inverted, names in point_nets.values() for net in names.values()]
    whole_roots = [net for point, (tree, inverted, names) in point_nets.items()
                   if forms[point] == "plain" for net in names.values()]
    included, used_taps, _ = cone(model, nets, taps, new_registers, roots, forced)
    whole, whole_taps, _ = cone(model, nets, taps, new_registers, whole_roots, forced)
    protected = set(whole) | set(whole_taps)
    order = [gate[2] for gate in model.gates if gate[2] in included]
    candidates = [net for net in list(reversed(order)) + sorted(used_taps) if net not in protected]

    def holds(trial):
        overlay = {net: value for net, value in trial.items()}
        values = ChainMap(overlay, nets)
        for net in order:
            if net in trial:
                continue
            name, pin, _, function, names = model.gate_of[net]
            overlay[net] = evaluate(function, names, values, mask)
        for point, (tree, inverted, names) in point_nets.items():
            value = evaluate(tree, names, values, mask)
            value = value ^ mask if inverted else value
            form = forms[point]
            if form == "plain":
                if value != evaluate(tree, names, nets, mask) ^ (mask if inverted else 0):
                    return False
                continue
            old_net, old_value, new_value = old_nets[point]
            if form == "or" and (new_value & ~old_value & ~value & mask or value & ~new_value & mask):
                return False
            if form == "and" and (new_value & ~value & mask or value & old_value & ~new_value & mask):
                return False
        return True

    for net in candidates:
        for value in (0, mask):
            trial = dict(forced)
            trial[net] = value
            if holds(trial):
                forced = trial
                break
    return forced


def prove_forms(folder, graph, eco_model, eco_literals, eco_nets, base_model, base_literals,
                point_nets, forms, old_nets, forced, taps, new_registers):
    """Proves that each OR or AND form, with its held nets, gives the new next
    state. Returns the first point that fails, or None."""
    points = [point for point in sorted(point_nets) if forms[point] != "plain"]
    if not points:
        return None
    roots = [net for point in points for net in point_nets[point][2].values()]
    included, _, _ = cone(eco_model, eco_nets, taps, new_registers, roots, forced)
    literals = dict(eco_literals)
    for net, value in forced.items():
        literals[net] = 1 if value else 0

    def lookup(net):
        return literals.get(net, 0) if net is not None else 0

    for gate in eco_model.gates:
        if gate[2] in included and gate[2] not in forced and gate[3][0] != "state":
            literals[gate[2]] = graph.tree(gate[3], gate[4], lookup)
    outputs = []
    for point in points:
        tree, inverted, names = point_nets[point]
        term = graph.tree(tree, names, lookup) ^ (1 if inverted else 0)
        new_value = graph.tree(tree, names, lambda net: eco_literals.get(net, 0) if net else 0) ^ (1 if inverted else 0)
        old_value = base_literals[old_nets[point][0]]
        if forms[point] == "or":
            patched = graph.disjunction(old_value, term)
        else:
            patched = graph.conjunction(old_value, term)
        outputs.append(graph.exclusive(patched, new_value))
    failed = run_miter(graph, outputs, f"{folder}/forms.aig", f"{folder}/forms.log")
    return None if failed is None else points[failed]


def run_miter(graph, outputs, path, log_path, abc="yosys-abc"):
    """Index of an output that can be 1, or None when every output is proved 0."""
    graph.write(path, outputs)
    command = [abc, "-c", f"read {path}; iprove"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + log)
    found = re.search(r"SATISFIABLE \(output = (\d+)\)", log)
    if found:
        return int(found.group(1))
    if result.returncode != 0 or not re.search(r"(?m)^UNSATISFIABLE", log):
        fail(f"no verdict from the miter; see {log_path}")
    return None


def tap_rank(driver, netlist, cells):
    if driver[0] == "port":
        return 0
    cell = cells[netlist.instances[driver[0]][0]]
    return 1 if cell.kind == "flop" else 2


def port_name(kind, name):
    return re.sub(r"[^A-Za-z0-9_]", "_", f"{kind}_{name}")


def write_patch_logic(folder, model, included, used_taps, new_states, point_nets, forms, old_nets, forced):
    taps = sorted({tap[2] for tap in used_taps.values()})
    tap_port = {net: f"tap_{index}" for index, net in enumerate(taps)}
    names = {}
    for net, (rank, inverted, base_net) in used_taps.items():
        names[net] = f"~{tap_port[base_net]}" if inverted else tap_port[base_net]
    state_port = {key: port_name("state_n", key) for key in sorted(new_states)}
    for key, port in state_port.items():
        for gate in model.gates:
            if gate[3][0] == "state" and gate[3][1] == key:
                _, _, output, variable, complement, negated = gate[3]
                stored = port if negated else f"~{port}"
                names[gate[2]] = expression_verilog(output, {variable: stored, complement: f"~({stored})"})
    wires = {}
    for index, net in enumerate(sorted(included)):
        wires[net] = f"w_{index}"
        names[net] = f"w_{index}"
    names["1'b0"] = "1'b0"
    names["1'b1"] = "1'b1"
    for net, value in forced.items():
        names[net] = "1'b1" if value else "1'b0"

    outputs = {}
    for point, (tree, inverted, pin_nets) in point_nets.items():
        expression = expression_verilog(tree, {pin: names.get(net, "1'b0") for pin, net in pin_nets.items()})
        expression = f"~({expression})" if inverted else expression
        if forms[point] == "or":
            expression = f"{tap_port[old_nets[point][0]]} | ({expression})"
        elif forms[point] == "and":
            expression = f"{tap_port[old_nets[point][0]]} & ({expression})"
        outputs[point] = expression

    lines = ["module eco_patch ("]
    ports = [f"  input  wire {tap_port[net]}" for net in taps]
    ports += [f"  input  wire {port}" for port in state_port.values()]
    ports += [f"  output wire {point_port(point)}" for point in point_nets]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(included, key=lambda item: wires[item]):
        lines.append(f"  wire {wires[net]};")
    for net in sorted(included, key=lambda item: wires[item]):
        instance, pin, _, tree, pin_nets = included[net]
        expression = expression_verilog(tree, {name: names.get(value, "1'b0") for name, value in pin_nets.items()})
        lines.append(f"  assign {wires[net]} = {expression};")
    for point, expression in outputs.items():
        lines.append(f"  assign {point_port(point)} = {expression};")
    lines.append("endmodule")
    with open(f"{folder}/patch_logic.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(f"{folder}/patch_ports.json", "w") as handle:
        json.dump({"taps": {port: net for net, port in tap_port.items()},
                   "states": {port: key for key, port in state_port.items()},
                   "points": {point_port(point): point for point in point_nets}},
                  handle, indent=1, sort_keys=True)


def point_port(point):
    kind, name = point.split(":", 1)
    return port_name({"reg": "next", "out": "port", "box": "pin"}[kind], name)


# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
def finish(arguments):
    with open(f"{arguments.out}/derive.json") as handle:
        state = json.load(handle)
    with open(f"{arguments.out}/patch_ports.json") as handle:
        ports = json.load(handle)
    kinds = state["kinds"]
    kind_of = {master: kind for kind, master in kinds.items()}
    patch, choice = choose_mapping(arguments.mapped, state, kind_of)
    base = Netlist(state["base"])
    eco = Netlist(state["eco"])
    cells = read_liberty(arguments.liberty, wanted_cells(base, eco, patch) | set(kinds.values()))
    port_of = {}
    for port, net in ports["taps"].items():
        port_of[port] = ("tap", net)
    for port, key in ports["states"].items():
        port_of[port] = ("state", key)

    # Patch nets: tap ports become base nets, new register states become the
    # QN nets of their flops, points drive the sinks.
    def patch_net(net):
        if net in ("1'b0", "1'b1"):
            return ("tie", net)
        if net in port_of:
            kind, value = port_of[net]
            return ("base", value) if kind == "tap" else ("base", state_net(value))
        return ("base", f"eco_{net}")

    def state_net(key):
        return f"eco_state_{re.sub(r'[^A-Za-z0-9_]', '_', key)}"

    aliases = {}
    for target, source in patch.assigns:
        aliases[target] = source

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    point_driver = {}
    for port, point in ports["points"].items():
        point_driver[point] = patch_net(resolve(port))

    # Patched base netlist for the proof
    merged = Netlist.__new__(Netlist)
    merged.path = "base with patch"
    merged.name = base.name
    merged.inputs = list(base.inputs)
    merged.outputs = list(base.outputs)
    merged.assigns = list(base.assigns)
    merged.instances = {name: (cell, dict(connections)) for name, (cell, connections) in base.instances.items()}

    layout_cells = []
    for index, (name, (cell, connections)) in enumerate(sorted(patch.instances.items())):
        pins = {pin: patch_net(resolve(net))[1] for pin, net in connections.items() if net is not None}
        merged.instances[f"eco_cell_{index}"] = (cell, pins)
        layout_cells.append((f"eco_cell_{index}", kind_of[cell], pins))
    flop_master = kinds["flop"]
    flop_cell = cells[flop_master]
    layout_flops = []
    main_clock = state["main_clock"]
    for key in state["new_registers"]:
        next_net = point_driver[f"reg:{key}"][1]
        tie = tie_pins(flop_cell)
        pins = {"D": next_net, "CLK": main_clock, "QN": state_net(key)}
        pins.update({pin: "1'b0" for pin in tie})
        merged.instances[state["eco_register_instances"][key]] = (flop_master, pins)
        layout_flops.append((key, next_net, state_net(key)))
    sinks = []
    for point in state["changed"]:
        net = point_driver[point][1]
        kind, name = point.split(":", 1)
        if kind == "reg":
            instance = state["register_instances"][name]
            cell, connections = merged.instances[instance]
            data_pins = [pin for pin in cells[cell].inputs if pin == "D"]
            if not data_pins:
                fail(f"register {instance} has no D pin to move")
            connections["D"] = net
            sinks.append(("pin", instance, "D", net))
        elif kind == "box":
            instance, pin = name.split("/", 1)
            merged.instances[instance][1][pin] = net
            sinks.append(("pin", instance, pin, net))
        else:
            merged.assigns = [(target, source) for target, source in merged.assigns if target != name]
            rename_driver(merged, name, f"eco_old_{name}")
            merged.assigns.append((name, net))
            sinks.append(("port", name, "", net))

    prove(arguments, merged, eco, cells, state)

    # Layout patch
    counts = defaultdict(int)
    for _, kind, _ in layout_cells:
        counts[kind] += 1
    counts["flop"] += len(layout_flops)
    lines = ["# Patch for the layout, written by scripts/eco_patch.py", ""]
    lines.append("set eco_cells {")
    for name, kind, pins in layout_cells:
        lines.append(f"  {{{name} {kind} {{{tcl_pairs(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for key, next_net, state_output in layout_flops:
        lines.append(f"  {{{tcl_word(key)} {tcl_word(next_net)} {tcl_word(state_output)}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for kind, name, pin, net in sinks:
        lines.append(f"  {{{kind} {tcl_word(name)} {tcl_word(pin) if pin else '{}'} {tcl_word(net)}}}")
    lines.append("}")
    lines.append("set eco_taps {")
    for port, net in sorted(ports["taps"].items()):
        lines.append(f"  {tcl_word(net)}")
    lines.append("}")
    lines.append("set eco_old_d {")
    for point, net in sorted(state.get("old_d", {}).items()):
        instance = state["register_instances"][point.split(":", 1)[1]]
        lines.append(f"  {{{tcl_word(net)} {tcl_word(instance)} D}}")
    lines.append("}")
    with open(f"{arguments.out}/patch.tcl", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = [f"{'kind':<8} {'cells':>5}"]
    for kind in kinds:
        if counts.get(kind):
            report.append(f"{kind:<8} {counts[kind]:>5}")
    report.append(f"{'total':<8} {sum(counts.values()):>5}")
    report.append(f"sinks moved {len(sinks)}, nets tapped {len(ports['taps'])}")
    report.append(f"mapping {choice}")
    with open(f"{arguments.out}/patch.rpt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


# Kinds that stand in for each other in the layout: the same function at
# another drive.
KIND_GROUPS = {"inv1": "inv", "inv2": "inv", "buf2": "buf", "buf4": "buf"}


# Rewrites of one spare kind into others of the same function, for a patch
# that asks more of a kind than the clusters near it hold. Pins name the
# cell's own pins, t0 and t1 new nets.
REWRITES = {
    "or2":   [[("nor2", "A B t0"), ("inv", "t0 Y")], [("inv", "A t0"), ("inv", "B t1"), ("nand2", "t0 t1 Y")]],
    "and2":  [[("nand2", "A B t0"), ("inv", "t0 Y")], [("inv", "A t0"), ("inv", "B t1"), ("nor2", "t0 t1 Y")]],
    "nand2": [[("and2", "A B t0"), ("inv", "t0 Y")], [("inv", "A t0"), ("inv", "B t1"), ("or2", "t0 t1 Y")]],
    "nor2":  [[("or2", "A B t0"), ("inv", "t0 Y")], [("inv", "A t0"), ("inv", "B t1"), ("and2", "t0 t1 Y")]],
    "aoi21": [[("and2", "A1 A2 t0"), ("nor2", "t0 B Y")], [("nand2", "A1 A2 t0"), ("inv", "B t1"), ("and2", "t0 t1 Y")]],
    "oai21": [[("or2", "A1 A2 t0"), ("nand2", "t0 B Y")], [("nor2", "A1 A2 t0"), ("inv", "B t1"), ("or2", "t0 t1 Y")]],
    "aoi22": [[("and2", "A1 A2 t0"), ("and2", "B1 B2 t1"), ("nor2", "t0 t1 Y")],
              [("nand2", "A1 A2 t0"), ("nand2", "B1 B2 t1"), ("and2", "t0 t1 Y")]],
    "oai22": [[("or2", "A1 A2 t0"), ("or2", "B1 B2 t1"), ("nand2", "t0 t1 Y")],
              [("nor2", "A1 A2 t0"), ("nor2", "B1 B2 t1"), ("or2", "t0 t1 Y")]],
    "xor2":  [[("xnor2", "A B t0"), ("inv", "t0 Y")]],
    "xnor2": [[("xor2", "A B t0"), ("inv", "t0 Y")]],
    "inv":   [[("nand2", "A A Y")], [("nor2", "A A Y")]],
}
GROUP_KIND = {"inv": "inv1", "buf": "buf2"}


def rebalance(netlist, kind_of, kinds, supply):
    """A copy of the mapped patch whose demand by kind fits the supply, or None."""
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}

    def group(cell):
        kind = kind_of[cell]
        return KIND_GROUPS.get(kind, kind)

    demand = defaultdict(int)
    for cell, _ in instances.values():
        demand[group(cell)] += 1
    serial = 0
    while True:
        over = sorted((demand[kind] - supply.get(kind, 0), kind) for kind in demand
                      if demand[kind] > supply.get(kind, 0))
        if not over:
            break
        kind = over[-1][1]
        applied = False
        for variant in REWRITES.get(kind, []):
            need = defaultdict(int)
            for new_kind, _ in variant:
                need[new_kind] += 1
            need[kind] -= 1
            if any(demand[new_kind] + count > supply.get(new_kind, 0) for new_kind, count in need.items() if count > 0):
                continue
            name = next(name for name, (cell, _) in sorted(instances.items()) if group(cell) == kind)
            cell, pins = instances.pop(name)
            local = {}
            for index, (new_kind, wiring) in enumerate(variant):
                master = kinds[GROUP_KIND.get(new_kind, new_kind)]
                words = wiring.split()
                new_pins = {}
                for pin, word in zip(["A", "B"] if len(words) == 3 else ["A"], words[:-1]):
                    new_pins[pin] = pins[word] if word in pins else local.setdefault(word, f"rewrite_{serial}_{word}")
                output = words[-1]
                new_pins["Y"] = pins["Y"] if output == "Y" else local.setdefault(output, f"rewrite_{serial}_{output}")
                instances[f"rewrite_{serial}_{index}"] = (master, new_pins)
            serial += 1
            for new_kind, count in need.items():
                demand[new_kind] += count
            applied = True
            break
        if not applied:
            return None
    copy = Netlist.__new__(Netlist)
    copy.path = netlist.path
    copy.name = netlist.name
    copy.inputs = netlist.inputs
    copy.outputs = netlist.outputs
    copy.assigns = netlist.assigns
    copy.instances = instances
    return copy


def choose_mapping(paths, state, kind_of):
    """The mapping, rewritten where a kind runs short, that the fewest
    clusters nearest the patch can hold."""
    kinds = state["kinds"]
    clusters = sorted(state["supply"].values(),
                      key=lambda entry: abs(entry["x"] - state["anchor"][0]) + abs(entry["y"] - state["anchor"][1]))
    flops = len(state["new_registers"])
    candidates = []
    lines = []
    for path in paths:
        netlist = Netlist(path)
        foreign = sorted({cell for cell, _ in netlist.instances.values() if cell not in kind_of})
        if foreign:
            fail(f"{path} uses cells that are no spare kind: {', '.join(foreign)}")
        held = defaultdict(int)
        found = None
        for needed, entry in enumerate(clusters, 1):
            for kind, count in entry["kinds"].items():
                held[KIND_GROUPS.get(kind, kind)] += count
            if held["flop"] < flops:
                continue
            rewritten = rebalance(netlist, kind_of, kinds, held)
            if rewritten is not None:
                found = (needed, rewritten)
                break
        if found is None:
            demand = defaultdict(int)
            for cell, _ in netlist.instances.values():
                demand[KIND_GROUPS.get(kind_of[cell], kind_of[cell])] += 1
            demand["flop"] += flops
            lines.append(f"{path}: spares fall short even after rewriting: " + ", ".join(
                f"{kind} {count} needed, {held.get(kind, 0)} in the level" for kind, count in sorted(demand.items())))
            continue
        needed, rewritten = found
        demand = defaultdict(int)
        for cell, _ in rewritten.instances.values():
            demand[kind_of[cell]] += 1
        if flops:
            demand["flop"] += flops
        candidates.append((needed, sum(demand.values()), path, rewritten))
        lines.append(f"{path}: {len(netlist.instances)} gates mapped, {len(rewritten.instances)} after rewriting, "
                     f"held by the {needed} nearest clusters ("
                     + ", ".join(f"{kind} {count}" for kind, count in sorted(demand.items())) + ")")
    with open(f"{state['out']}/mappings.rpt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if not candidates:
        fail("every mapping of the patch needs more spares than the level holds; see mappings.rpt")
    needed, cells, path, netlist = min(candidates, key=lambda item: item[:3])
    return netlist, f"{path} ({cells} cells from the {needed} nearest clusters)"


def tie_pins(cell):
    return [pin for pin in cell.inputs if pin in ("SE", "SI")]


def rename_driver(netlist, net, new_name):
    for name, (cell, connections) in netlist.instances.items():
        for pin, value in connections.items():
            if value == net:
                connections[pin] = new_name


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.$:/\-]+", text) and "$" not in text:
        return text
    return "{" + text + "}"


def tcl_pairs(pins):
    return " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))


# -----------------------------------------------------------------------------
# Proof by miter
# -----------------------------------------------------------------------------
class Graph:
    """And-inverter graph with structural hashing, literals as in AIGER."""

    def __init__(self):
        self.inputs = []
        self.ands = []
        self.table = {}
        self.next_variable = 1

    def input(self):
        literal = 2 * self.next_variable
        self.next_variable += 1
        self.inputs.append(literal)
        return literal

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0:
            return 0
        if left == 1:
            return right
        if left == right:
            return left
        if left ^ 1 == right:
            return 0
        key = (left, right)
        if key not in self.table:
            literal = 2 * self.next_variable
            self.next_variable += 1
            self.ands.append((literal, right, left))
            self.table[key] = literal
        return self.table[key]

    def disjunction(self, left, right):
        return self.conjunction(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjunction(self.conjunction(left, right ^ 1), self.conjunction(left ^ 1, right))

    def tree(self, node, names, literal_of):
        kind, value = node
        if kind == "var":
            return literal_of(names[value])
        if kind == "const":
            return 1 if value else 0
        if kind == "not":
            return self.tree(value[0], names, literal_of) ^ 1
        result = self.tree(value[0], names, literal_of)
        for item in value[1:]:
            other = self.tree(item, names, literal_of)
            if kind == "and":
                result = self.conjunction(result, other)
            elif kind == "or":
                result = self.disjunction(result, other)
            else:
                result = self.exclusive(result, other)
        return result

    def write(self, path, outputs):
        # Binary AIGER needs the inputs first and every gate after its fanins.
        with open(path, "wb") as handle:
            maximum = self.next_variable - 1
            handle.write(f"aig {maximum} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            for literal, right, left in self.ands:
                for delta in (literal - right, right - left):
                    while delta & ~0x7F:
                        handle.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))


def model_literals(graph, model, source_literal):
    literals = {"1'b0": 0, "1'b1": 1}

    def literal_of(net):
        if net is None:
            return 0
        if net not in literals:
            return 0
        return literals[net]

    for net, source in model.sources.items():
        literals[net] = source_literal(source)
    for name, pin, net, function, names in model.gates:
        if function[0] == "state":
            _, key, output, variable, complement, negated = function
            stored = source_literal(f"reg:{key}") ^ (1 if negated else 0)
            values = {variable: stored, complement: stored ^ 1}
            literals[net] = graph.tree(output, {variable: variable, complement: complement}, values.__getitem__)
            continue
        literals[net] = graph.tree(function, names, literal_of)
    return literals, literal_of


def prove(arguments, merged, eco, cells, state):
    merged_model = Model(merged, cells)
    eco_model = Model(eco, cells)
    # Inputs must precede every gate in the file, so sources are numbered first.
    graph = Graph()
    names = sorted(merged_model.source_names | eco_model.source_names)
    source_literals = {name: graph.input() for name in names}
    merged_literals, merged_lookup = model_literals(graph, merged_model, source_literals.__getitem__)
    eco_literals, eco_lookup = model_literals(graph, eco_model, source_literals.__getitem__)

    outputs = []
    compared = []
    for point in sorted(eco_model.points):
        if point not in merged_model.points:
            fail(f"the patched base has no {point}")
        left = point_literal(graph, merged_model, point, merged_lookup)
        right = point_literal(graph, eco_model, point, eco_lookup)
        outputs.append(graph.exclusive(left, right))
        compared.append(point)
    if len(graph.inputs) + len(graph.ands) != graph.next_variable - 1:
        fail("internal: the graph's numbering has gaps")

    # Cheap test first: a random run names the first failing points.
    mask = (1 << 1024) - 1
    values = {name: random.Random(SEED + 7).getrandbits(1024) for name in names}
    merged_nets = simulate(merged_model, values, mask)
    eco_nets = simulate(eco_model, values, mask)
    differ = [point for point in compared
              if point_value(merged_model, point, merged_nets, mask) != point_value(eco_model, point, eco_nets, mask)]
    if differ:
        fail(f"the patched base differs from the ECO netlist at {len(differ)} points, such as {', '.join(differ[:6])}")

    failed = run_miter(graph, outputs, f"{arguments.out}/miter.aig", f"{arguments.out}/miter.log", arguments.abc)
    if failed is not None:
        fail(f"the patched base differs from the ECO netlist at {compared[failed]}; see {arguments.out}/miter.log")
    print(f"eco_patch: {len(compared)} points of the patched base proved equal to the ECO netlist")


def point_literal(graph, model, point, lookup):
    name, tree, inverted, names = model.points[point]
    literal = graph.tree(tree, names, lookup)
    return literal ^ 1 if inverted else literal


# -----------------------------------------------------------------------------
# Highest routing layer of each net
# -----------------------------------------------------------------------------
# Vias count at their upper layer, so a net whose highest shape is a VIA56
# reaches M6.
def layers(arguments):
    highest = {}
    net = None
    inside = False
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                highest[net] = 0
                continue
            if net is None:
                continue
            for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)", text):
                highest[net] = max(highest[net], int(match.group(1)))
            for match in re.finditer(r"\b(?:VIA|via)(\d)_?(\d)", text):
                highest[net] = max(highest[net], int(match.group(2)))
    if not inside:
        sys.exit(f"eco_patch: no NETS section in {arguments.def_file}")
    with open(arguments.out, "w") as stream:
        for name in sorted(highest):
            stream.write(f"{name} {highest[name]}\n")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("derive")
    derive_parser.add_argument("--base", required=True)
    derive_parser.add_argument("--eco", required=True)
    derive_parser.add_argument("--def", dest="def_file", required=True)
    derive_parser.add_argument("--spares", required=True)
    derive_parser.add_argument("--liberty", nargs="+", required=True)
    derive_parser.add_argument("--out", required=True)
    finish_parser = commands.add_parser("finish")
    finish_parser.add_argument("--out", required=True)
    finish_parser.add_argument("--liberty", nargs="+", required=True)
    finish_parser.add_argument("--mapped", nargs="+", required=True)
    finish_parser.add_argument("--abc", default="yosys-abc")
    layers_parser = commands.add_parser("layers")
    layers_parser.add_argument("--def", dest="def_file", required=True)
    layers_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "derive":
        derive(arguments)
    elif arguments.command == "layers":
        layers(arguments)
    else:
        finish(arguments)


if __name__ == "__main__":
    main()
