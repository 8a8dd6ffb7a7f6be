#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock tree", "registers", "logic", "macros"]
SIGNOFF_FIGURES = {"clock tree": "clock_power_mw", "registers": "sequential_power_mw",
                   "logic": "combinational_power_mw", "macros": "macro_power_mw"}
TOTAL_TOLERANCE = 0.005
WIDTH_BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, None)]
TOP_UNIT = "top level"
PORTS = "ports"
CLOCK_TREE = "clock tree"
FILL = "fill"
SPARES = "spare cells"
MAX_LEAVES = 18
REST_LEAVES = 12
MAX_DEPTH = 8
MAX_FANIN = 3000


class BreakdownError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


# pins, output functions, registers and clock gates of the liberty's cells
def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if found and depth == 1:
                cell = {"pins": {}, "kind": "logic"}
                cells[found.group(1)] = cell
            elif cell is not None and depth == 2:
                found = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if found:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][found.group(1)] = pin
                elif re.match(r"ff\s*\(", text):
                    cell["kind"] = "flip-flop"
                elif re.match(r"latch\s*\(", text):
                    cell["kind"] = "latch"
                elif re.match(r"(statetable\s*\(|clock_gating_integrated_cell\s*:)", text):
                    cell["kind"] = "clock gate"
            elif cell is not None and pin is not None and depth == 3:
                found = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if found:
                    pin["direction"] = found.group(1)
                found = re.match(r'function\s*:\s*"([^"]*)"', text)
                if found:
                    pin["function"] = parse_function(found.group(1))
                if re.match(r"clock\s*:\s*true", text):
                    pin["clock"] = True
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
    if not cells:
        raise BreakdownError(f"{path}: no cell read")
    for name, cell in cells.items():
        if cell["kind"] == "clock gate":
            outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
            clocks = [pin for pin, data in cell["pins"].items() if data["clock"]]
            if len(outputs) != 1 or len(clocks) != 1:
                cell["kind"] = "logic"
    return cells


# macro pins from LEF, for cells that the liberty does not hold
def read_lef(path, cells):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = {"pins": {}, "kind": "macro"}
                if words[1] not in cells:
                    cells[words[1]] = macro
            elif macro is not None and len(words) >= 2 and words[0] == "PIN":
                pin = {"direction": None, "function": None, "clock": False}
                macro["pins"][words[1]] = pin
            elif pin is not None and len(words) >= 2 and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand_starts(token):
        return token is not None and (token in ("(", "!") or re.match(r"\w", token))

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or operand_starts(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise BreakdownError(f"liberty function {text!r}: no closing parenthesis")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is not None and re.match(r"[A-Za-z_]\w*$", token):
            return ("var", token)
        raise BreakdownError(f"liberty function {text!r}: unexpected {token!r}")

    node = parse_or()
    if position != len(tokens):
        raise BreakdownError(f"liberty function {text!r}: unread {tokens[position]!r}")
    return node


def evaluate(node, values, full):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full & ~evaluate(node[1], values, full)
    left = evaluate(node[1], values, full)
    right = evaluate(node[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_inputs(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_inputs(part) for part in node[1:]))


def read_def(path):
    components = {}
    nets = {}
    ports = {}
    section = None
    connections = None
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = plain(words[1])
                if name in components:
                    raise BreakdownError(f"{path}: component {name} twice")
                components[name] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                    found = re.search(r"\+ NET (\S+)", line)
                    ports[port] = {"net": plain(found.group(1)) if found else None, "direction": None}
                found = re.search(r"\+ DIRECTION (\w+)", line)
                if found and port is not None:
                    ports[port]["direction"] = found.group(1).lower()
            elif section == "NETS":
                if words[0] == "-":
                    connections = []
                    nets[plain(words[1])] = connections
                    words = words[2:]
                while connections is not None and words:
                    if words[0] != "(" or len(words) < 4:
                        connections = None
                        break
                    connections.append((plain(words[1]), plain(words[2])))
                    words = words[4:]
    if not components or not nets:
        raise BreakdownError(f"{path}: no components or nets read")
    return components, nets, ports


def read_netlist_instances(path):
    names = set()
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                names.add(plain(found.group(2)))
    if not names:
        raise BreakdownError(f"{path}: no instance read")
    return names


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: missing column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: unparsed line, {len(fields)} fields for {len(header)} columns")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line, a power that is not a number")
            name = fields[index["instance"]]
            if name in rows:
                raise BreakdownError(f"{path}:{number}: instance {name} twice")
            rows[name] = {"cell": fields[index["cell"]], "internal": values[0], "switching": values[1],
                          "leakage": values[2], "total": values[3]}
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line.strip())
            if not found:
                raise BreakdownError(f"{path}:{number}: unparsed line")
            activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    return activity


class Design:
    def __init__(self, components, nets, ports, cells):
        self.components = components
        self.nets = nets
        self.ports = ports
        self.cells = cells
        self.pins = defaultdict(dict)
        self.driver = {}
        for name, cell in components.items():
            if cell not in cells:
                raise BreakdownError(f"cell {cell} of {name} is in no liberty or LEF")
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if ports.get(pin, {}).get("direction") == "input":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in components:
                    raise BreakdownError(f"net {net} reaches {instance}, which is no component")
                self.pins[instance][pin] = net
                if self.direction(instance, pin) == "output":
                    self.driver[net] = (instance, pin)

    def cell(self, instance):
        return self.cells[self.components[instance]]

    def direction(self, instance, pin):
        data = self.cell(instance)["pins"].get(pin)
        return data["direction"] if data else None

    def outputs(self, instance):
        return [pin for pin in self.pins[instance] if self.direction(instance, pin) == "output"]

    def inputs(self, instance):
        return [pin for pin in self.pins[instance] if self.direction(instance, pin) == "input"]

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance == "PIN" or self.direction(instance, pin) != "output"]

    # single-output combinational cell, or None
    def gate_function(self, instance):
        cell = self.cell(instance)
        if cell["kind"] != "logic":
            return None
        outputs = [data for data in cell["pins"].values() if data["direction"] == "output"]
        if len(outputs) != 1 or outputs[0]["function"] is None:
            return None
        return outputs[0]["function"]

    def repeater(self, instance):
        function = self.gate_function(instance)
        if function is None or len(self.inputs(instance)) != 1:
            return None
        if function[0] == "var":
            return "buffer"
        if function[0] == "not" and function[1][0] == "var":
            return "inverter"
        return None

    def clock_pin(self, instance):
        for pin, data in self.cell(instance)["pins"].items():
            if data["clock"] and data["direction"] == "input":
                return pin
        return None


# the clock network, from each input port through repeaters and clock gates
def trace_clocks(design):
    reached = {}
    tree = {}
    roots = set()
    for port, data in sorted(design.ports.items()):
        if data["direction"] != "input" or data["net"] is None:
            continue
        seen = {data["net"]: ()}
        front = [data["net"]]
        cells = {}
        feeds_registers = False
        while front:
            net = front.pop()
            gates = seen[net]
            for instance, pin in design.sinks(net):
                if instance == "PIN":
                    continue
                cell = design.cell(instance)
                if cell["kind"] in ("flip-flop", "latch") and cell["pins"][pin]["clock"]:
                    feeds_registers = True
                    continue
                passed = None
                if cell["kind"] == "clock gate" and cell["pins"][pin]["clock"]:
                    passed = gates + (instance,)
                elif design.repeater(instance):
                    passed = gates
                if passed is None:
                    continue
                cells[instance] = gates
                for output in design.outputs(instance):
                    out_net = design.pins[instance][output]
                    if out_net not in seen:
                        seen[out_net] = passed
                        front.append(out_net)
        if feeds_registers:
            roots.add(port)
            for net, gates in seen.items():
                if net in reached and reached[net][0] != port:
                    raise BreakdownError(f"clock net {net} is reached from {reached[net][0]} and {port}")
                reached[net] = (port, gates)
            for instance, gates in cells.items():
                tree[instance] = (port, gates)
    if not roots:
        raise BreakdownError("no input port reaches a register clock pin")
    return roots, reached, tree


class Placer:
    def __init__(self, design, synthesized, tree):
        self.design = design
        self.synthesized = synthesized
        self.tree = tree
        self.units = {}

    def named_unit(self, instance):
        if instance in self.synthesized:
            return instance.split(".", 1)[0] if "." in instance else TOP_UNIT
        return None

    def unit(self, instance, stack=()):
        if instance in self.units:
            return self.units[instance]
        result = self.named_unit(instance)
        if result is None:
            result = self.flow_unit(instance, stack)
        if result is not None and not stack:
            self.units[instance] = result
        return result

    def flow_unit(self, instance, stack):
        design = self.design
        if instance in self.tree:
            return CLOCK_TREE
        if instance.startswith("spare_g"):
            return SPARES
        signal_pins = [pin for pin in design.cell(instance)["pins"]
                       if design.cell(instance)["pins"][pin]["direction"] in ("input", "output", "inout")]
        if not signal_pins:
            return FILL
        if not design.pins[instance]:
            return None
        outputs = design.outputs(instance)
        for pin in design.inputs(instance):
            if design.driver.get(design.pins[instance][pin], (None,))[0] == "PIN":
                return PORTS
        for pin in outputs:
            if any(sink[0] == "PIN" for sink in design.sinks(design.pins[instance][pin])):
                return PORTS
        if not outputs:
            return self.net_unit(design.pins[instance][design.inputs(instance)[0]], instance, stack)
        destinations = set()
        for pin in outputs:
            destinations |= self.destinations(design.pins[instance][pin], instance, stack)
        if len(destinations) == 1:
            return destinations.pop()
        return self.source_unit(instance, stack)

    def destinations(self, net, instance, stack):
        found = set()
        for sink, pin in self.design.sinks(net):
            if sink == "PIN":
                found.add(PORTS)
            elif sink != instance and sink not in stack:
                if not self.design.outputs(sink) and self.named_unit(sink) is None:
                    continue
                unit = self.unit(sink, stack + (instance,))
                if unit is not None:
                    found.add(unit)
        return found

    # a diode takes the unit of the cells on its net, else of its driver
    def net_unit(self, net, instance, stack):
        destinations = self.destinations(net, instance, stack)
        if len(destinations) == 1:
            return destinations.pop()
        driver = self.design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return PORTS
        return self.unit(driver[0], stack + (instance,))

    def source_unit(self, instance, stack):
        design = self.design
        sources = set()
        for pin in design.inputs(instance):
            driver = design.driver.get(design.pins[instance][pin])
            if driver is None:
                continue
            if driver[0] == "PIN":
                sources.add(PORTS)
            elif driver[0] not in stack:
                unit = self.unit(driver[0], stack + (instance,))
                if unit is not None:
                    sources.add(unit)
        return sources.pop() if len(sources) == 1 else None


def cell_class(design, instance, tree):
    kind = design.cell(instance)["kind"]
    if kind == "macro":
        return "macros"
    if instance in tree or kind == "clock gate":
        return "clock tree"
    if kind in ("flip-flop", "latch"):
        return "registers"
    return "logic"


def is_hold(instance, cell):
    return re.match(r"hold\d+$", instance) is not None or "dlygate" in cell


def variable_table(index, count, cache={}):
    key = (index, count)
    if key not in cache:
        block = 1 << index
        table = ((1 << block) - 1) << block
        length = 2 * block
        while length < (1 << count):
            table |= table << length
            length *= 2
        cache[key] = table
    return cache[key]


class Enables:
    def __init__(self, design, activity):
        self.design = design
        self.activity = activity
        self.reached = {}
        self.roots = {}
        self.known = set()

    def root(self, net):
        if net not in self.roots:
            self.roots[net] = self.trace_root(net)
        return self.roots[net]

    def trace_root(self, net):
        polarity = True
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "PIN":
                break
            kind = self.design.repeater(driver[0])
            if kind is None:
                break
            if kind == "inverter":
                polarity = not polarity
            net = self.design.pins[driver[0]][self.design.inputs(driver[0])[0]]
        return net, polarity

    # cells that a net reaches through repeaters
    def reach(self, net):
        if net not in self.reached:
            self.reached[net] = 0
            count = 0
            for instance, pin in self.design.sinks(net):
                if instance != "PIN" and self.design.repeater(instance):
                    count += self.reach(self.design.pins[instance][self.design.outputs(instance)[0]])
                else:
                    count += 1
            self.reached[net] = count
        return self.reached[net]

    # share of the run in which a net is high
    def high(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return None
        name = driver[1] if driver[0] == "PIN" else f"{driver[0]}.{driver[1]}"
        value = self.activity.get(name)
        return None if value is None else value[1]

    def gate(self, net):
        if self.known and self.root(net)[0] in self.known:
            return None
        driver = self.design.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        function = self.design.gate_function(driver[0])
        if function is None:
            return None
        pins = {pin: self.design.pins[driver[0]].get(pin) for pin in function_inputs(function)}
        if any(value is None for value in pins.values()):
            return None
        return function, pins

    # nets on a path from Q to D first, then the rest while the leaves allow
    def cone(self, d_net, q_net):
        depth_of = {d_net: 0}
        inputs = {}
        order = [d_net]
        for net in order:
            if net == q_net or depth_of[net] >= MAX_DEPTH or len(order) > MAX_FANIN:
                continue
            gate = self.gate(net)
            if gate is None:
                continue
            inputs[net] = set(gate[1].values())
            step = 0 if len(inputs[net]) == 1 else 1
            for value in inputs[net]:
                if value not in depth_of:
                    depth_of[value] = depth_of[net] + step
                    order.append(value)
        if q_net not in depth_of:
            return None, False
        reaches = {q_net}
        changed = True
        while changed:
            changed = False
            for net, values in inputs.items():
                if net not in reaches and values & reaches:
                    reaches.add(net)
                    changed = True
        nodes = {}
        leaves = [d_net]
        limit = MAX_LEAVES
        for phase in ("spine", "rest"):
            front = list(leaves)
            for depth in range(MAX_DEPTH):
                following = []
                for net in front:
                    if net == q_net or net in nodes or net not in leaves:
                        continue
                    if phase == "spine" and net not in reaches:
                        continue
                    gate = self.gate(net)
                    if gate is None:
                        continue
                    new = [value for value in sorted(set(gate[1].values()))
                           if value not in nodes and value not in leaves]
                    if len(leaves) - 1 + len(new) > limit:
                        if phase == "spine":
                            return None, True
                        continue
                    nodes[net] = gate
                    leaves.remove(net)
                    leaves.extend(new)
                    if len(gate[1]) == 1:
                        front.extend(new)
                    else:
                        following.extend(new)
                front = following
                if not front:
                    break
            limit = max(REST_LEAVES, len(leaves))
        if q_net not in leaves:
            return None, True
        return nodes, sorted(leaves)

    # The enable is the net whose inactive value is exactly the register's hold, else the net or pair
    # of nets that holds it for the largest share of the run. A counter takes the one that reaches the
    # most cells, which its bits share, and a register that only inverts when loaded has none.
    def analyse(self, instance):
        pins = self.design.pins[instance]
        d_net = pins.get("D")
        q_net = pins.get("Q")
        if d_net is None or q_net is None:
            return {"kind": "plain"}
        nodes, leaves = self.cone(d_net, q_net)
        if nodes is None:
            return {"kind": "undecided" if leaves else "plain"}
        variables = sorted({self.root(net)[0] for net in leaves})
        count = len(variables)
        full = (1 << (1 << count)) - 1
        tables = {}
        for net in leaves:
            root, polarity = self.root(net)
            value = variable_table(variables.index(root), count)
            tables[net] = value if polarity else full & ~value

        def table(net):
            if net not in tables:
                function, inputs = nodes[net]
                tables[net] = evaluate(function, {pin: table(value) for pin, value in inputs.items()}, full)
            return tables[net]

        d_table = table(d_net)
        for net in nodes:
            table(net)
        q_index = variables.index(self.root(q_net)[0])
        shift = 1 << q_index
        q_low = full & ~variable_table(q_index, count)
        with_low = d_table & q_low
        with_high = (d_table >> shift) & q_low
        hold = q_low & ~with_low & with_high
        toggle = q_low & with_low & ~with_high
        if not hold:
            return {"kind": "plain"}
        form = "counter" if toggle else "multiplexer"
        load = q_low & ~hold
        if not load:
            return {"kind": "enabled", "form": form, "key": ("never loads",), "load": 0.0}

        candidates = []
        for net, value in tables.items():
            if net == q_net or ((value >> shift) & q_low) != (value & q_low):
                continue
            root, same = self.root(net)
            high = self.high(root)
            for polarity, active in ((same, value & q_low), (not same, q_low & ~value)):
                if active & load != load or active == toggle:
                    continue
                share = None if high is None else (high if polarity else 1.0 - high)
                candidates.append((active, ("net", root, polarity), share, active == load))
        if not any(exact for active, key, share, exact in candidates):
            candidates += self.pairs(variables, q_index, count, q_low, load, toggle)
        if not candidates and not toggle:
            candidates.append(self.expression(variables, q_index, count, q_low, load))
        best = None
        for active, key, share, exact in candidates:
            rows = bin(q_low & ~active).count("1") / bin(q_low).count("1")
            held = rows if share is None else 1.0 - share
            nets = [key[1]] if key[0] == "net" else [net for net, polarity in key[1]]
            shared = min(self.reach(net) for net in nets) if nets else 0
            if toggle:
                score = (shared, round(held, 2), -len(nets), str(key))
            else:
                score = (exact, round(held, 2), rows, -len(nets), shared, str(key))
            if best is None or score > best[0]:
                best = (score, key, share)
        if best is None:
            return {"kind": "plain"}
        return {"kind": "enabled", "form": form, "key": best[1], "load": best[2]}

    def pairs(self, variables, q_index, count, q_low, load, toggle):
        found = []
        others = [index for index in range(count) if index != q_index]
        for first in others:
            for second in others:
                if second <= first:
                    continue
                rows = []
                active = 0
                for assignment in range(4):
                    mask = q_low
                    for bit, index in enumerate((first, second)):
                        pattern = variable_table(index, count)
                        mask &= pattern if assignment >> bit & 1 else ~pattern
                    rows.append(1 if load & mask else 0)
                    active |= mask if rows[-1] else 0
                if all(rows) or active == toggle:
                    continue
                found.append(self.keyed(variables, (first, second), rows, active, active == load))
        return found

    def expression(self, variables, q_index, count, q_low, load):
        support = []
        for index in range(count):
            if index == q_index:
                continue
            step = 1 << index
            mask = q_low & ~variable_table(index, count)
            if (load & mask) != ((load >> step) & mask):
                support.append(index)
        rows = []
        for assignment in range(1 << len(support)):
            row = sum(1 << support[bit] for bit in range(len(support)) if assignment >> bit & 1)
            rows.append(load >> row & 1)
        return self.keyed(variables, support, rows, load, True)

    def keyed(self, variables, indices, rows, active, exact):
        roots = tuple((variables[index], True) for index in indices)
        highs = []
        for net, polarity in roots:
            high = self.high(net)
            highs.append(None if high is None else (high if polarity else 1.0 - high))
        share = None
        if None not in highs:
            share = 0.0
            for assignment, loads in enumerate(rows):
                if loads:
                    term = 1.0
                    for bit, high in enumerate(highs):
                        term *= high if assignment >> bit & 1 else 1.0 - high
                    share += term
        return active, ("expression", roots, tuple(rows)), share, exact


def width_bin(width):
    for low, high in WIDTH_BINS:
        if width >= low and (high is None or width <= high):
            return bin_name(low, high)
    raise BreakdownError(f"no bin for {width} bits")


def bin_name(low, high):
    if high is None:
        return f"{low}+"
    return str(low) if low == high else f"{low}-{high}"


def milliwatts(value):
    return value * 1000.0


def table_text(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def percent(ours, theirs):
    return f"{100.0 * (ours - theirs) / theirs:+.2f}%" if theirs else "-"


def literal(name):
    return f"``{name}``"


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def breakdown(options):
    run = Path(options.run)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    for figure in ["power_mw"] + list(SIGNOFF_FIGURES.values()):
        if figure not in figures:
            raise BreakdownError(f"{run / 'report.json'}: no figure {figure}")
    power = read_power(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")

    def_digest = sha256(options.def_path)
    recorded = report.get("inputs", {})
    if def_digest not in recorded.values():
        raise BreakdownError(f"{options.def_path} (sha256 {def_digest[:12]}) is not among the inputs of {run}")
    def_name = next(name for name, digest in recorded.items() if digest == def_digest)

    cells = read_liberty(options.liberty)
    for lef in options.lef:
        read_lef(lef, cells)
    components, nets, ports = read_def(options.def_path)
    design = Design(components, nets, ports, cells)
    synthesized = read_netlist_instances(options.netlist)
    roots, reached, tree = trace_clocks(design)
    placer = Placer(design, synthesized, tree)

    errors = []
    for name in sorted(set(components) - set(power)):
        errors.append(f"DEF instance {name} has no row in the power report")
    placed = {}
    for name, row in power.items():
        if name not in components:
            errors.append(f"cannot place {name}: no instance of that name in the DEF, so no unit or class")
            continue
        if row["cell"] != components[name]:
            errors.append(f"{name} is a {row['cell']} in the power report and a {components[name]} in the DEF")
            continue
        unit = placer.unit(name)
        if unit is None:
            errors.append(f"cannot place {name} ({components[name]}) in a unit by its connections")
            continue
        placed[name] = (unit, cell_class(design, name, tree))
    if errors:
        raise BreakdownError("\n".join(errors))

    totals = defaultdict(float)
    per_unit = defaultdict(lambda: defaultdict(float))
    per_macro = {}
    hold_count = Counter()
    for name, (unit, group) in placed.items():
        value = power[name]["total"]
        totals[group] += value
        totals["all"] += value
        per_unit[unit][group] += value
        per_unit[unit]["total"] += value
        if group == "macros":
            per_macro[name] = (unit, components[name], value)
        if group == "logic" and is_hold(name, components[name]):
            per_unit[unit]["hold"] += value
            totals["hold"] += value
            hold_count[unit] += 1

    signoff_total = figures["power_mw"]
    total_mw = milliwatts(totals["all"])
    compare = []
    for group in CLASSES:
        compare.append((group, milliwatts(totals[group]), figures[SIGNOFF_FIGURES[group]]))
    compare.append(("total", total_mw, signoff_total))

    # A second pass cuts the cones at the enable nets found in the first, so that a register whose
    # enable was merged into its own logic still finds the net that its neighbours share.
    enables = Enables(design, activity)
    first = {name: enables.analyse(name) for name, (unit, group) in placed.items()
             if group == "registers" and unit != SPARES}
    enables.known = {result["key"][1] for result in first.values()
                     if result["kind"] == "enabled" and result["key"][0] == "net"}
    registers = []
    for name, (unit, group) in placed.items():
        if group != "registers" or unit == SPARES:
            continue
        clock_pin = design.clock_pin(name)
        clock_net = design.pins[name].get(clock_pin) if clock_pin else None
        if clock_net not in reached:
            raise BreakdownError(f"cannot trace the clock of register {name} to a clock port")
        domain, gates = reached[clock_net]
        result = first[name]
        if result["kind"] == "undecided" or result.get("key", ("",))[0] == "expression":
            second = enables.analyse(name)
            if second["kind"] == "enabled" and (result["kind"] != "enabled" or second["key"][0] == "net"):
                result = second
        load = result.get("load")
        d_toggles = activity.get(f"{name}.D", (None,))[0]
        q_toggles = activity.get(f"{name}.Q", (None,))[0]
        registers.append({"name": name, "unit": unit, "domain": domain, "gates": gates, "cell": components[name],
                          "enable": result, "load": load, "power": power[name],
                          "static": d_toggles == 0 and q_toggles == 0})

    # a register's clock-pin power is the internal power of those whose D and Q never toggle
    static = defaultdict(list)
    for register in registers:
        if register["static"] and not register["gates"]:
            static[(register["domain"], register["cell"])].append(register["power"]["internal"])
    clock_pin = {key: statistics.median(values) for key, values in static.items()}
    for register in registers:
        key = (register["domain"], register["cell"])
        register["clock_pin"] = clock_pin.get(key)

    leaves = set()
    for name in tree:
        for pin in design.outputs(name):
            for sink, sink_pin in design.sinks(design.pins[name][pin]):
                if sink != "PIN" and placed.get(sink, ("", ""))[1] == "registers":
                    leaves.add(name)

    domains = sorted(roots)
    return {
        "run": run, "report": report, "def_name": def_name, "def_digest": def_digest, "compare": compare,
        "per_unit": per_unit, "per_macro": per_macro, "hold_count": hold_count, "totals": totals,
        "registers": registers, "domains": domains, "clock_pin": clock_pin, "static": static, "tree": tree,
        "placed": placed, "power": power, "components": components, "synthesized": synthesized, "leaves": leaves,
    }


def summarise(registers):
    free = [register for register in registers if not register["gates"]]
    enabled = [register for register in free if register["enable"]["kind"] == "enabled"]
    without = [register for register in free if register["enable"]["kind"] != "enabled"]
    clock_mw = 0.0
    held_mw = 0.0
    for register in enabled:
        if register["clock_pin"] is not None:
            pin_mw = milliwatts(register["clock_pin"])
            clock_mw += pin_mw
            held_mw += pin_mw * (1.0 - (register["load"] if register["load"] is not None else 1.0))
    return {
        "registers": len(registers),
        "registers_mw": milliwatts(sum(register["power"]["total"] for register in registers)),
        "behind_gates": len(registers) - len(free),
        "enabled": len(enabled),
        "counters": sum(1 for register in enabled if register["enable"]["form"] == "counter"),
        "enables": len({register["enable"]["key"] for register in enabled}),
        "enabled_mw": milliwatts(sum(register["power"]["total"] for register in enabled)),
        "clock_pin_mw": clock_mw,
        "held_mw": held_mw,
        "without_enable": len(without),
        "without_enable_mw": milliwatts(sum(register["power"]["total"] for register in without)),
        "undecided": sum(1 for register in without if register["enable"]["kind"] == "undecided"),
        "no_clock_pin_figure": sum(1 for register in enabled if register["clock_pin"] is None),
    }


def tsv_value(value):
    return f"{value:.6f}" if isinstance(value, float) else str(value)


def group_name(unit):
    return unit if unit in (TOP_UNIT, PORTS, CLOCK_TREE, FILL, SPARES) else literal(unit)


def write_outputs(result, options):
    run = result["run"]
    report = result["report"]
    per_unit = result["per_unit"]
    registers = result["registers"]
    domains = result["domains"]
    power = result["power"]
    total = sum(values["total"] for values in per_unit.values())
    lines = []
    tsv = [("table", "row", "column", "value")]

    def add(text=""):
        lines.append(text)

    def heading(text):
        add(text)
        add("=" * len(text))
        add()

    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    window = next((re.search(r"counted from ([0-9.]+) to ([0-9.]+) ns", note) for note in notes
                   if re.search(r"counted from ([0-9.]+) to ([0-9.]+) ns", note)), None)
    title = options.title or f"Power breakdown of {report.get('name', run.name)}"
    if window and not options.title:
        title += f" from {window.group(1)} to {window.group(2)} ns"
    add("=" * len(title))
    add(title)
    add("=" * len(title))
    add()
    add(f"Generated by ``scripts/power_breakdown.py`` from the per-instance power of the sign-off run in "
        f"``{run}`` ({report.get('name')}, {report.get('verdict')}), on the layout "
        f"``{result['def_name']}`` (sha256 ``{result['def_digest'][:16]}``), over "
        f"{report['figures'].get('workload_ns', 0):,.1f} ns of the workload. Power is in mW.")
    add()
    if notes:
        add("The sign-off's power check notes:")
        add()
        for note in notes:
            add(f"- {note}")
        add()

    heading("Classes against the sign-off")
    rows = []
    for group, ours, theirs in result["compare"]:
        rows.append([group, number(ours), number(theirs), percent(ours, theirs)])
        tsv.append(("classes", group, "this_mw", tsv_value(ours)))
        tsv.append(("classes", group, "signoff_mw", tsv_value(theirs)))
    add(table_text(["class", "this breakdown", "sign-off", "difference"], rows))
    hold_mw = milliwatts(result["totals"]["hold"])
    add(f"Hold buffers and delay cells, within logic: {number(hold_mw)} mW in "
        f"{sum(result['hold_count'].values()):,} cells.")
    tsv.append(("classes", "hold", "this_mw", tsv_value(hold_mw)))
    add()

    heading("Units and classes")
    add("Flow-added cells stand in the unit of the cells they drive, or of their source where they drive several "
        "units. Port buffers and the buffer trees of input ports that reach several units are under ports, the "
        "clock tree builder's cells under clock tree, and the top module's own cells under top level.")
    add()
    rows = []
    units = sorted(per_unit, key=lambda unit: -per_unit[unit]["total"])
    for unit in units:
        values = per_unit[unit]
        figures = [milliwatts(values[group]) for group in CLASSES]
        figures.insert(3, milliwatts(values["hold"]))
        rows.append([group_name(unit)] + [number(value) for value in figures]
                    + [number(milliwatts(values["total"])), f"{100.0 * values['total'] / total:.1f}"])
        for column, value in zip(["clock_tree", "registers", "logic", "hold", "macros", "total"],
                                 figures + [milliwatts(values["total"])]):
            tsv.append(("units", unit, column + "_mw", tsv_value(value)))
    sums = [milliwatts(sum(per_unit[unit][group] for unit in units)) for group in CLASSES]
    sums.insert(3, milliwatts(sum(per_unit[unit]["hold"] for unit in units)))
    rows.append(["total"] + [number(value) for value in sums] + [number(milliwatts(total)), "100.0"])
    add(table_text(["unit", "clock tree", "registers", "logic", "of which hold", "macros", "total", "%"], rows))
    add()

    heading("Macros")
    rows = []
    for name, (unit, cell, value) in sorted(result["per_macro"].items()):
        rows.append([literal(name), cell, number(milliwatts(value))])
        tsv.append(("macros", name, "total_mw", tsv_value(milliwatts(value))))
    add(table_text(["instance", "macro", "mW"], rows))
    add()

    heading("Five largest units")
    rows = []
    design_units = [unit for unit in units if unit not in (PORTS, CLOCK_TREE, FILL, SPARES, TOP_UNIT)]
    for rank, unit in enumerate(design_units[:5], start=1):
        values = per_unit[unit]
        rows.append([str(rank), literal(unit), number(milliwatts(values["registers"])),
                     number(milliwatts(values["macros"])), number(milliwatts(values["total"])),
                     f"{100.0 * values['total'] / total:.1f}"])
        tsv.append(("largest", str(rank), unit, tsv_value(milliwatts(values["total"]))))
    add(table_text(["rank", "unit", "registers", "macros", "total", "%"], rows))
    add()

    heading("Clock tree by domain")
    add("Repeaters of the tree and the existing clock gates, ahead of those gates and behind them, and the leaf "
        "cells among them, which drive register clock pins. A cell's power includes the switching of the net "
        "that it drives, so a leaf cell's holds that of its registers' clock pins and wires.")
    add()
    rows = []
    for domain in domains:
        cells = {name: gates for name, (root, gates) in result["tree"].items() if root == domain}
        figures = []
        for group in ([name for name in cells if not cells[name]], [name for name in cells if cells[name]]):
            leaves = [name for name in group if name in result["leaves"]]
            figures += [len(group), milliwatts(sum(power[name]["total"] for name in group)), len(leaves),
                        milliwatts(sum(power[name]["total"] for name in leaves))]
        rows.append([domain] + [number(value) if isinstance(value, float) else str(value) for value in figures])
        for column, value in zip(["ahead_of_gates", "ahead_of_gates_mw", "ahead_leaves", "ahead_leaves_mw",
                                  "behind_gates", "behind_gates_mw", "behind_leaves", "behind_leaves_mw"], figures):
            tsv.append(("clock_tree", domain, column, tsv_value(value)))
    add(table_text(["domain", "ahead of gates", "mW", "leaves", "mW", "behind gates", "mW", "leaves", "mW"], rows))
    add()

    heading("Registers by domain")
    add("A register has an enable where its D returns its own Q while a net, or a pair of nets, is inactive: a "
        "hold multiplexer, or its reset and AND forms (multiplexer), or a counter or other register whose loaded "
        "value also depends on Q (counter). The enable chosen is the one that holds the register for the largest "
        "share of the run. Registers behind the existing gates are counted apart, and every other column leaves "
        "them out. Clock pins is the clock-pin power of the enabled registers, taken as the median internal power "
        "of the registers of the same domain and cell whose D and Q never toggle in the run, and held is that "
        "power times the share of the run in which the enable is inactive (from the run's activity, pairs of nets "
        "taken as independent). Undecided registers have a path from Q to D that the analysis could not resolve "
        f"within {MAX_LEAVES} inputs, and are counted without an enable.")
    add()
    rows = []
    columns = ["registers", "registers_mw", "behind_gates", "enabled", "counters", "enables", "clock_pin_mw",
               "held_mw", "without_enable", "undecided"]
    every = defaultdict(float)
    for domain in domains:
        summary = summarise([register for register in registers if register["domain"] == domain])
        rows.append([domain] + [number(summary[column]) if isinstance(summary[column], float) else
                                f"{summary[column]:,}" for column in columns])
        for column, value in summary.items():
            tsv.append(("domains", domain, column, tsv_value(value)))
            every[column] += value
    rows.append(["all"] + [number(every[column]) if column.endswith("_mw") else f"{int(every[column]):,}"
                           for column in columns])
    add(table_text(["domain", "registers", "mW", "behind gates", "enabled", "counters", "enables",
                    "clock pins mW", "held mW", "no enable", "undecided"], rows))
    add()
    rows = []
    gates = Counter((register["domain"], register["gates"][-1]) for register in registers if register["gates"])
    for (domain, gate), count in sorted(gates.items()):
        rows.append([literal(gate), domain, count])
        tsv.append(("gates", gate, domain, str(count)))
    add(table_text(["existing gate", "domain", "registers behind"], rows))
    add()
    rows = []
    for (domain, cell), values in sorted(result["static"].items()):
        rows.append([domain, cell, f"{len(values):,}", f"{1e6 * statistics.median(values):.2f}"])
        tsv.append(("clock_pin", domain, cell, f"{1e6 * statistics.median(values):.4f}"))
    add(table_text(["domain", "cell", "registers that never toggle", "clock pin uW"], rows))
    add()

    heading("Registers by unit and domain")
    rows = []
    by_unit = defaultdict(list)
    for register in registers:
        by_unit[(register["unit"], register["domain"])].append(register)
    columns = ["registers", "behind_gates", "enabled", "enables", "enabled_mw", "clock_pin_mw", "held_mw",
               "without_enable", "without_enable_mw"]
    for (unit, domain), group in sorted(by_unit.items()):
        summary = summarise(group)
        rows.append([group_name(unit), domain] + [number(summary[column]) if isinstance(summary[column], float)
                                                  else f"{summary[column]:,}" for column in columns])
        for column, value in summary.items():
            tsv.append(("unit_domain", f"{unit} {domain}", column, tsv_value(value)))
    add(table_text(["unit", "domain", "registers", "behind gates", "enabled", "enables", "enabled mW",
                    "clock pins mW", "held mW", "no enable", "no enable mW"], rows))
    add()

    heading("Bits per enable")
    add("Enabled registers outside the existing gates, grouped by their enable, per domain: enables / registers "
        "in each width, then the held clock-pin power of those registers in mW.")
    add()
    rows = []
    held_rows = []
    for domain in domains:
        groups = defaultdict(list)
        for register in registers:
            if register["domain"] == domain and not register["gates"] and register["enable"]["kind"] == "enabled":
                groups[register["enable"]["key"]].append(register)
        enables_in = Counter()
        bits_in = Counter()
        held_in = defaultdict(float)
        for group in groups.values():
            name = width_bin(len(group))
            enables_in[name] += 1
            bits_in[name] += len(group)
            held_in[name] += summarise(group)["held_mw"]
        row = [domain]
        held_row = [domain]
        for low, high in WIDTH_BINS:
            name = bin_name(low, high)
            row.append(f"{enables_in[name]} / {bits_in[name]}")
            held_row.append(number(held_in[name]))
            tsv.append(("widths", domain, name + " enables", str(enables_in[name])))
            tsv.append(("widths", domain, name + " registers", str(bits_in[name])))
            tsv.append(("widths", domain, name + " held_mw", tsv_value(held_in[name])))
        rows.append(row + [f"{len(groups):,}", f"{sum(bits_in.values()):,}"])
        held_rows.append(held_row + [number(sum(held_in.values()))])
    add(table_text(["domain"] + [bin_name(low, high) for low, high in WIDTH_BINS] + ["enables", "registers"], rows))
    add()
    add(table_text(["domain"] + [bin_name(low, high) for low, high in WIDTH_BINS] + ["held mW"], held_rows))

    Path(options.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(options.rst).write_text("\n".join(lines).rstrip() + "\n")
    if options.tsv:
        Path(options.tsv).write_text("\n".join("\t".join(row) for row in tsv) + "\n")
    if options.registers:
        with open(options.registers, "w") as handle:
            handle.write("instance\tunit\tdomain\tgate\tenable\tform\tkey\tload_share\tclock_pin_uw\ttotal_uw\n")
            for register in sorted(registers, key=lambda register: register["name"]):
                enable = register["enable"]
                handle.write("\t".join([
                    register["name"], register["unit"], register["domain"],
                    register["gates"][-1] if register["gates"] else "-", enable["kind"], enable.get("form", "-"),
                    key_text(enable.get("key")),
                    "-" if register["load"] is None else f"{register['load']:.4f}",
                    "-" if register["clock_pin"] is None else f"{1e6 * register['clock_pin']:.3f}",
                    f"{1e6 * register['power']['total']:.3f}"]) + "\n")


def key_text(key):
    if key is None:
        return "-"
    if key[0] == "net":
        return ("" if key[2] else "!") + key[1]
    if key[0] == "expression":
        nets = " ".join(("" if polarity else "!") + net for net, polarity in key[1])
        return f"f({nets})=" + "".join(str(bit) for bit in key[2])
    return key[0]


def main():
    parser = argparse.ArgumentParser(description="Power per unit and class, and registers with an enable, "
                                                 "from a sign-off power run")
    parser.add_argument("--run", required=True, help="folder of a sign-off run with power/instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's final DEF")
    parser.add_argument("--netlist", required=True, help="the synthesized flat netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell liberty (functions and registers)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv")
    parser.add_argument("--registers", help="one line per register: domain, enable and power")
    parser.add_argument("--title")
    options = parser.parse_args()

    try:
        result = breakdown(options)
    except (BreakdownError, OSError, json.JSONDecodeError) as error:
        for line in str(error).splitlines():
            print(f"ERROR {line}")
        sys.exit(1)

    for group, ours, theirs in result["compare"]:
        print(f"{group:<12} {ours:9.3f} mW   sign-off {theirs:9.3f} mW   {percent(ours, theirs)}")
    ours, theirs = result["compare"][-1][1:]
    if abs(ours - theirs) > TOTAL_TOLERANCE * theirs:
        print(f"ERROR the instances add up to {ours:.3f} mW, {percent(ours, theirs)} from the sign-off's "
              f"power_mw {theirs:.3f} mW (at most {100 * TOTAL_TOLERANCE:.1f}%)")
        sys.exit(1)
    write_outputs(result, options)
    print(f"wrote {options.rst}" + (f" and {options.tsv}" if options.tsv else ""))


if __name__ == "__main__":
    main()
