#!/usr/bin/env python3
"""Gate-level patch of a functional ECO"""

import argparse
import gzip
import random
import re
import sys
import time

from pysat.solvers import Solver

WIDTH = 512
MASK = (1 << WIDTH) - 1
START = time.time()


def say(message):
    print(f"derive_patch: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"derive_patch: ERROR: {message}", flush=True)
    sys.exit(1)


# Liberty: pin directions, functions and which cells hold state

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = pin = None
            cell_depth = pin_depth = -1
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match and depth == 1:
                    name = match.group(1)
                    cell = None
                    if name in wanted and name not in cells:
                        cell = cells[name] = {"pins": {}, "sequential": False, "clocks": set()}
                        cell_depth = depth
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                    if match:
                        pin = match.group(1)
                        cell["pins"].setdefault(pin, {"direction": None, "function": None})
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) or "clock_gating_integrated_cell" in text:
                        cell["sequential"] = True
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", text)
                        if match:
                            cell["pins"][pin]["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", text)
                        if match:
                            cell["pins"][pin]["function"] = match.group(1)
                        if re.match(r"clock\s*:\s*true\s*;", text):
                            cell["clocks"].add(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Places of the start layout's cells and ports, in database units

def read_places(path):
    cells = {}
    ports = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section and words[0] == "-":
                current = words[1].replace("\\", "")
            if section and current and ("PLACED" in words or "FIXED" in words):
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                place = (int(words[index + 2]), int(words[index + 3]))
                (cells if section == "COMPONENTS" else ports)[current] = place
    return cells, ports


# Boolean functions of Liberty, parsed to trees

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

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
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(text)
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Structural Verilog, flat

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])")


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped, True))
        elif word is not None:
            tokens.append(("id", word, False))
        elif constant is not None:
            tokens.append(("const", constant, False))
        elif number is not None:
            tokens.append(("num", number, False))
        else:
            tokens.append(("sym", symbol, False))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.parse(tokenize(open(path).read()))

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse(self, tokens):
        position = 0

        def expression():
            nonlocal position
            kind, value, escaped = tokens[position]
            if kind == "sym" and value == "{":
                position += 1
                items = []
                while not (tokens[position][0] == "sym" and tokens[position][1] == "}"):
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    items.extend(expression())
                position += 1
                return items
            if kind == "const":
                position += 1
                size, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
            position += 1
            name = value
            if not escaped and position < len(tokens) and tokens[position][1] == "[":
                high = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    low = int(tokens[position + 3][1])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                position += 3
                return [f"{name}[{high}]"]
            return self.bits(name)

        while position < len(tokens):
            kind, value, escaped = tokens[position]
            if kind == "id" and value == "module" and not escaped:
                position += 1
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif kind == "id" and value in ("input", "output", "wire", "inout") and not escaped:
                direction = value
                position += 1
                width = None
                if tokens[position][1] == "[":
                    width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while tokens[position][1] != ";":
                    if tokens[position][0] == "id":
                        name = tokens[position][1]
                        if width is not None:
                            self.widths[name] = width
                        if direction == "input":
                            self.inputs.extend(self.bits(name))
                        elif direction == "output":
                            self.outputs.extend(self.bits(name))
                    position += 1
                position += 1
            elif kind == "id" and value == "assign" and not escaped:
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                self.assigns.extend(zip(left, right))
            elif kind == "id" and value == "endmodule" and not escaped:
                position += 1
            elif kind == "id":
                master = value
                name = tokens[position + 1][1]
                position += 2
                if tokens[position][1] != "(":
                    fail(f"{self.path}: cannot read the instance {name}")
                position += 1
                pins = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    if tokens[position][1] != ".":
                        fail(f"{self.path}: {name} connects by order")
                    pin = tokens[position + 1][1]
                    position += 3
                    if tokens[position][1] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = expression()
                    position += 1
                position += 2
                self.instances[name] = (master, pins)
            else:
                fail(f"{self.path}: unexpected {value}")


# A netlist as a graph of driven nets

class Design:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.alias = {}
        self.leaf = {}
        self.sinks = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for port in netlist.inputs:
            self.leaf[port] = ("port", port) if port not in constants else ("const", constants[port])
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    net = self.resolve(net)
                    bit = len(nets) - 1 - index
                    key = (name, pin, bit) if len(nets) > 1 or cell is None else (name, pin)
                    direction = self.direction(master, pin, net)
                    if direction == "output":
                        if net.startswith("1'b"):
                            continue
                        if net in self.driver or net in self.leaf:
                            fail(f"{netlist.path}: net {net} has several drivers")
                        if cell is None or cell["sequential"]:
                            self.leaf[net] = ("pin",) + key
                        else:
                            self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(key)
                        if cell is None or cell["sequential"]:
                            if cell is None or pin not in cell["clocks"]:
                                self.sinks[key] = net
        for port in netlist.outputs:
            self.sinks[("port", port)] = self.resolve(port)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def direction(self, master, pin, net):
        cell = self.cells.get(master)
        if cell is not None:
            if pin not in cell["pins"]:
                fail(f"{self.netlist.path}: {master} has no pin {pin}")
            return cell["pins"][pin]["direction"]
        return "box"

    def settle_boxes(self):
        # A macro pin is an output where nothing else drives its net
        for name, (master, pins) in self.netlist.instances.items():
            if master in self.cells:
                continue
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    net = self.resolve(net)
                    key = (name, pin, len(nets) - 1 - index)
                    if net.startswith("1'b"):
                        self.sinks[key] = net
                    elif net in self.driver or net in self.leaf:
                        self.sinks[key] = net
                        self.loads.setdefault(net, []).append(key)
                    else:
                        self.leaf[net] = ("pin",) + key

    def inputs_of(self, name):
        master, pins = self.netlist.instances[name]
        function = self.cells[master]["trees"]
        return master, {pin: self.resolve(nets[0]) for pin, nets in pins.items() if nets and self.cells[master]["pins"][pin]["direction"] == "input"}


def compile_cells(cells):
    for name, cell in cells.items():
        cell["trees"] = {}
        for pin, data in cell["pins"].items():
            if data["direction"] == "output" and data["function"] and not cell["sequential"]:
                cell["trees"][pin] = parse_function(data["function"])


# Random simulation from shared leaf values

def simulate(design, leaf_values):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current in design.leaf:
                values[current] = leaf_values(design.leaf[current])
                stack.pop()
                continue
            if current not in design.driver:
                values[current] = 0
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, inputs = design.inputs_of(name)
            missing = [net for net in inputs.values() if net not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluate(design.cells[master]["trees"][pin], {p: values[n] for p, n in inputs.items()})
            stack.pop()
        return values[net]

    return value


# SAT encoding of both designs over shared leaves

class Encoder:
    def __init__(self, solver):
        self.solver = solver
        self.count = 0
        self.leaf_vars = {}
        self.true = self.new()
        solver.add_clause([self.true])

    def new(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key[0] == "const":
            return self.true if key[1] else -self.true
        if key not in self.leaf_vars:
            self.leaf_vars[key] = self.new()
        return self.leaf_vars[key]

    def tree(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.tree(tree[1], pins)
        a = self.tree(tree[1], pins)
        b = self.tree(tree[2], pins)
        out = self.new()
        add = self.solver.add_clause
        if kind == "and":
            add([-out, a]); add([-out, b]); add([out, -a, -b])
        elif kind == "or":
            add([out, -a]); add([out, -b]); add([-out, a, b])
        else:
            add([-out, a, b]); add([-out, -a, -b]); add([out, -a, b]); add([out, a, -b])
        return out


class Cnf:
    def __init__(self, design, encoder):
        self.design = design
        self.encoder = encoder
        self.vars = {}

    def var(self, net):
        if net in self.vars:
            return self.vars[net]
        stack = [net]
        design = self.design
        while stack:
            current = stack[-1]
            if current in self.vars:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.vars[current] = self.encoder.true if current.endswith("1") else -self.encoder.true
            elif current in design.leaf:
                self.vars[current] = self.encoder.leaf(design.leaf[current])
            elif current not in design.driver:
                self.vars[current] = -self.encoder.true
            else:
                name, pin = design.driver[current]
                master, inputs = design.inputs_of(name)
                missing = [net for net in inputs.values() if net not in self.vars]
                if missing:
                    stack.extend(missing)
                    continue
                self.vars[current] = self.encoder.tree(design.cells[master]["trees"][pin], {p: self.vars[n] for p, n in inputs.items()})
            stack.pop()
        return self.vars[net]


def main():
    parser = argparse.ArgumentParser(description="Derive the gate-level patch of a functional ECO")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database that the ECO starts from")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--prove", action="append", default=[], help="unit whose sinks are proved by SAT")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in function mode")
    parser.add_argument("--skip-port", action="append", default=[], help="output port that the layout rewires")
    parser.add_argument("--new-register", action="append", default=[], help="register that only the reference may have")
    parser.add_argument("--conflicts", type=int, default=20000, help="conflict budget of one proof")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--placement", required=True, help="DEF of the start layout")
    parser.add_argument("--out", required=True, help="patch file for the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the netlists and the cells they use
    reference = Netlist(args.reference)
    layout = Netlist(args.layout)
    masters = {master for netlist in (reference, layout) for master, _ in netlist.instances.values()}
    cells = read_liberty(args.lib, masters)
    compile_cells(cells)
    say(f"{len(reference.instances)} reference and {len(layout.instances)} layout instances, {len(cells)} cell types")
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    new = Design(reference, cells, constants)
    old = Design(layout, cells, constants)
    new.settle_boxes()
    old.settle_boxes()
    skipped = set()
    for pattern in args.skip_port:
        skipped |= {key for key in list(new.sinks) + list(old.sinks) if key[0] == "port" and re.fullmatch(pattern.replace("*", ".*"), key[1])}

    # Pair the leaves by name
    new_leaves = {key for key in new.leaf.values()}
    old_leaves = {key for key in old.leaf.values()}
    added_leaves = sorted(new_leaves - old_leaves, key=str)
    say(f"{len(new_leaves & old_leaves)} leaves paired, {len(added_leaves)} only in the reference")

    # A register that synthesis renamed would look new, so only the ones
    # that the patch adds may lack a partner
    for key in added_leaves:
        if key[0] != "pin" or not any(re.fullmatch(pattern.replace("*", ".*"), key[1]) for pattern in args.new_register):
            fail(f"{key} has no partner in the layout, and the patch adds no such register")

    # Simulate both from the same random leaf values
    generator = random.Random(args.seed)
    leaf_words = {}

    def leaf_value(key):
        if key[0] == "const":
            return MASK if key[1] else 0
        if key not in leaf_words:
            leaf_words[key] = generator.getrandbits(WIDTH)
        return leaf_words[key]

    new_value = simulate(new, leaf_value)
    old_value = simulate(old, leaf_value)

    # Compare every sink, and prove those of the patched units
    solver = Solver(name="cd19")
    encoder = Encoder(solver)
    new_cnf = Cnf(new, encoder)
    old_cnf = Cnf(old, encoder)

    def differ(new_net, old_net, budget):
        a = new_cnf.var(new_net)
        b = old_cnf.var(old_net)
        if a == b:
            return False
        miter = encoder.new()
        solver.add_clause([-miter, a, b])
        solver.add_clause([-miter, -a, -b])
        solver.conf_budget(budget)
        result = solver.solve_limited(assumptions=[miter])
        solver.add_clause([-miter])
        if result is None:
            return None
        return result

    def unit_of(key):
        return key[1].split(".")[0] if key[0] == "port" else key[0].split(".")[0]

    changed = []
    proved = simulated = 0
    for key, net in sorted(new.sinks.items(), key=lambda item: str(item[0])):
        if key in skipped:
            continue
        if key not in old.sinks:
            changed.append((key, "new"))
            continue
        old_net = old.sinks[key]
        if new_value(net) != old_value(old_net):
            changed.append((key, "differs in simulation"))
            continue
        if unit_of(key) in args.prove:
            result = differ(net, old_net, args.conflicts)
            if result is None:
                fail(f"undecided proof at {key}")
            if result:
                changed.append((key, "differs by proof"))
            proved += 1
        else:
            simulated += 1
    gone = [key for key in old.sinks if key not in new.sinks and key not in skipped]
    say(f"{len(changed)} changed sinks; {proved} sinks proved equal, {simulated} equal in simulation; {len(gone)} sinks only in the layout")
    for key in gone:
        if key[0] != "port" and old.netlist.instances[key[0]][0] in cells and cells[old.netlist.instances[key[0]][0]]["sequential"]:
            if key[1] in ("SI", "SE"):
                continue
        fail(f"the layout has a sink that the reference lacks: {key}")

    # Index the layout's nets by simulated value, both polarities
    by_value = {}
    clock_nets = set()
    for net, (name, pin) in old.driver.items():
        master = old.netlist.instances[name][0]
        if re.match(r"(BUF|INV|CKINV)\w*_ASAP7_75t_L$", master) and "clknet" in net:
            clock_nets.add(net)
    for net in list(old.driver) + list(old.leaf):
        if net in clock_nets:
            continue
        by_value.setdefault(old_value(net), []).append(net)

    # Place of each layout net's driver
    cell_places, port_places = read_places(args.placement)

    def driver_place(net):
        if net in old.driver:
            return cell_places.get(old.driver[net][0])
        key = old.leaf.get(net)
        if key is None:
            return None
        if key[0] == "port":
            return port_places.get(key[1])
        if key[0] == "pin":
            return cell_places.get(key[1])
        return None

    def distance(a, b):
        if a is None or b is None:
            return float("inf")
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Walk each changed sink's cone back to nets that the layout has
    # Of the layout's nets equal to a reference net, the one driven nearest
    # the sink is taken, and a port's own net only where nothing else is
    # equal to it, so that new logic hangs on the port buffers as before.
    patch_cells = []
    patch_nets = {}
    reused = {}
    counter = [0]
    cell_counter = [0]

    def new_net_name():
        counter[0] += 1
        return f"eco_net_{counter[0]}"

    def realize(net, anchor):
        if net in patch_nets:
            return patch_nets[net]
        if net.startswith("1'b"):
            patch_nets[net] = ("const", int(net[-1]))
            return patch_nets[net]
        key = new.leaf.get(net)
        if key is not None and key[0] == "pin" and key[1] in added_registers:
            return patch_nets[net]
        candidates = sorted(by_value.get(new_value(net), []),
                            key=lambda candidate: (old.leaf.get(candidate, ("",))[0] == "port", distance(driver_place(candidate), anchor)))
        for candidate in candidates[:64]:
            if differ(net, candidate, args.conflicts) is False:
                if key is None or old.leaf.get(candidate) != key:
                    reused[net] = candidate
                patch_nets[net] = ("net", candidate)
                return patch_nets[net]
        if key is not None:
            fail(f"leaf {key} has no counterpart in the layout")
        name, pin = new.driver[net]
        master, pins = new.netlist.instances[name]
        unit = name.split(".")[0] if "." in name else "top"
        cell_counter[0] += 1
        cell_name = f"{unit}.eco_{cell_counter[0]}" if unit != "top" else f"eco_{cell_counter[0]}"
        output = new_net_name()
        patch_nets[net] = ("new", output)
        connections = {}
        for input_pin, nets in pins.items():
            if not nets:
                continue
            if new.cells[master]["pins"][input_pin]["direction"] == "input":
                connections[input_pin] = realize(new.resolve(nets[0]), anchor)
            else:
                connections[input_pin] = ("new", output) if input_pin == pin else ("open", "")
        patch_cells.append((cell_name, master, connections, anchor))
        return patch_nets[net]

    # Registers that a reference net's cone reaches
    def cone_registers(net, found, seen):
        if net in seen:
            return
        seen.add(net)
        key = new.leaf.get(net)
        if key is not None:
            if key[0] == "pin" and key[1] in added_registers:
                found.add(key[1])
            return
        if net not in new.driver:
            return
        name, pin = new.driver[net]
        master, inputs = new.inputs_of(name)
        for input_net in inputs.values():
            cone_registers(input_net, found, seen)

    old_leaf_net = {key: net for net, key in old.leaf.items()}
    added_registers = sorted({key[1] for key in added_leaves if key[0] == "pin"})

    # New registers: their pins come from the reference
    new_registers = []
    for register in added_registers:
        master, pins = reference.instances[register]
        connections = {}
        for pin, nets in pins.items():
            if not nets:
                continue
            direction = cells[master]["pins"][pin]["direction"]
            net = new.resolve(nets[0])
            if direction == "output":
                patch_nets[net] = ("new", new_net_name())
                connections[pin] = patch_nets[net]
            elif pin in cells[master]["clocks"]:
                if net not in reference.inputs:
                    fail(f"{register} is clocked by {net}, not by a clock port")
                connections[pin] = ("clock", net)
        new_registers.append([register, master, connections, None])

    # Each changed sink anchors its cone; a new register sits among the
    # sinks that read it
    def sink_place(key):
        if key[0] == "port":
            return port_places.get(key[1])
        return cell_places.get(key[0])

    register_anchors = {}
    for key, reason in changed:
        if key[0] in added_registers:
            continue
        found = set()
        cone_registers(new.sinks[key], found, set())
        for register in found:
            register_anchors.setdefault(register, []).append(sink_place(key))
    for entry in new_registers:
        places = [place for place in register_anchors.get(entry[0], []) if place is not None]
        if not places:
            fail(f"no changed sink reads the new register {entry[0]}")
        entry[3] = (sum(place[0] for place in places) // len(places), sum(place[1] for place in places) // len(places))
    register_place = {entry[0]: entry[3] for entry in new_registers}

    # Reference nets in a net's cone, nearest first
    def cone_nets(net, limit=400):
        seen = []
        queue = [net]
        while queue and len(seen) < limit:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.append(current)
            if current in new.driver:
                queue.extend(new.inputs_of(new.driver[current][0])[1].values())
        return seen

    # One input of the old gate that drives a changed sink, where rewiring
    # that input to a reference net mends the sink
    # The gate is found through buffers, and must drive the sink alone, so
    # that no other load sees the change. The old gate then stays, and only
    # the logic of its new input is added.
    def mend_one_input(key, net):
        old_net = old.sinks[key]
        while old_net in old.driver and len(old.loads.get(old_net, [])) == 1:
            name, pin = old.driver[old_net]
            master, inputs = old.inputs_of(name)
            if cells[master]["trees"][pin] != ("pin", "A") or len(inputs) != 1:
                break
            old_net = inputs["A"]
        if old_net not in old.driver or len(old.loads.get(old_net, [])) != 1:
            return None
        name, pin = old.driver[old_net]
        master, inputs = old.inputs_of(name)
        tree = cells[master]["trees"][pin]
        values = {input_pin: old_value(input_net) for input_pin, input_net in inputs.items()}
        for input_pin in sorted(inputs):
            for candidate in cone_nets(net):
                trial = dict(values)
                trial[input_pin] = new_value(candidate)
                if evaluate(tree, trial) != new_value(net):
                    continue
                pins = {other: old_cnf.var(input_net) for other, input_net in inputs.items()}
                pins[input_pin] = new_cnf.var(candidate)
                mended = encoder.tree(tree, pins)
                wanted = new_cnf.var(net)
                miter = encoder.new()
                solver.add_clause([-miter, mended, wanted])
                solver.add_clause([-miter, -mended, -wanted])
                solver.conf_budget(args.conflicts)
                result = solver.solve_limited(assumptions=[miter])
                solver.add_clause([-miter])
                if result is False:
                    return name, input_pin, candidate
        return None

    rewires = []
    mended_sinks = 0
    for key, reason in sorted(changed, key=lambda item: item[0][0] in added_registers):
        net = new.sinks[key]
        anchor = register_place[key[0]] if key[0] in added_registers else sink_place(key)
        if anchor is None:
            fail(f"no place for the sink {key}")
        if key[0] != "port" and key[0] not in added_registers:
            mend = mend_one_input(key, net)
            if mend is not None:
                gate, input_pin, candidate = mend
                rewires.append(((gate, input_pin), realize(candidate, anchor), f"{reason}, mended at {gate}/{input_pin}"))
                mended_sinks += 1
                continue
        target = realize(net, anchor)
        if key[0] == "port":
            rewires.append((("port", key[1]), target, reason))
        elif key[0] in added_registers:
            for entry in new_registers:
                if entry[0] == key[0]:
                    entry[2][key[1]] = target
        else:
            rewires.append((key, target, reason))

    # Layout cells that the rewired pins leave without loads
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for port in layout.outputs:
        net = old.resolve(port)
        load_count[net] = load_count.get(net, 0) + 1
    reused_nets = {target[1] for _, _, connections, _ in patch_cells for target in connections.values() if target[0] == "net"}
    reused_nets |= {target[1] for _, target, _ in rewires if target[0] == "net"}
    reused_nets |= {target[1] for entry in new_registers for target in entry[2].values() if target[0] == "net"}
    removed = []
    queue = []
    for key, target, reason in rewires:
        if key[0] == "port":
            continue
        net = old.sinks[key] if key in old.sinks else old.inputs_of(key[0])[1][key[1]]
        load_count[net] -= 1
        queue.append(net)
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in reused_nets or net not in old.driver:
            continue
        name, pin = old.driver[net]
        if name in removed:
            continue
        master, inputs = old.inputs_of(name)
        outputs = [n for n, (driver, _) in old.driver.items() if driver == name] if len(old.cells[master]["trees"]) > 1 else [net]
        if any(load_count.get(n, 0) > 0 or n in reused_nets for n in outputs):
            continue
        removed.append(name)
        for input_net in inputs.values():
            load_count[input_net] -= 1
            queue.append(input_net)

    # Write the patch for the ECO script
    def target_text(target):
        kind, value = target
        return f"{kind} {{{value}}}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/derive_patch.py from {args.reference} and {args.layout}\n")
        for register, master, connections, place in new_registers:
            out.write(f"eco_register {{{register}}} {master} {{\n")
            for pin, target in sorted(connections.items()):
                out.write(f"    {pin} {{{target_text(target)}}}\n")
            out.write(f"}} {{{place[0]} {place[1]}}}\n")
        for name, master, connections, place in patch_cells:
            out.write(f"eco_cell {{{name}}} {master} {{\n")
            for pin, target in sorted(connections.items()):
                out.write(f"    {pin} {{{target_text(target)}}}\n")
            out.write(f"}} {{{place[0]} {place[1]}}}\n")
        for key, target, reason in rewires:
            if key[0] == "port":
                out.write(f"eco_port {{{key[1]}}} {{{target_text(target)}}}\n")
            else:
                out.write(f"eco_rewire {{{key[0]}}} {key[1]} {{{target_text(target)}}}\n")
        for name in removed:
            out.write(f"eco_remove {{{name}}}\n")

    with open(args.report, "w") as report:
        report.write(f"reference {args.reference}\nlayout {args.layout}\n")
        report.write(f"sinks proved equal {proved}, equal in simulation ({WIDTH} patterns) {simulated}\n")
        report.write(f"changed sinks {len(changed)}, of which {mended_sinks} mended at one input of their gate\n")
        for key, reason in changed:
            report.write(f"  {' '.join(map(str, key))}: {reason}\n")
        report.write(f"rewired pins {len(rewires)}\n")
        for key, target, reason in rewires:
            report.write(f"  {' '.join(map(str, key))} to {target[0]} {target[1]}: {reason}\n")
        report.write(f"new registers {len(new_registers)}\n")
        for entry in new_registers:
            report.write(f"  {entry[0]} {entry[1]}\n")
        report.write(f"new cells {len(patch_cells)}\n")
        for name, master, _, _ in patch_cells:
            report.write(f"  {name} {master}\n")
        report.write(f"reference nets taken from the layout {len(reused)}\n")
        for net, candidate in sorted(reused.items()):
            report.write(f"  {net} = {candidate}\n")
        report.write(f"layout cells removed {len(removed)}\n")
        for name in removed:
            report.write(f"  {name} {layout.instances[name][0]}\n")
    say(f"{mended_sinks} changed sinks mended at one input of the gate that drives them")
    say(f"{len(new_registers)} new registers, {len(patch_cells)} new cells, {len(rewires)} rewired pins, "
        f"{len(reused)} nets reused, {len(removed)} cells removed; patch in {args.out}")


if __name__ == "__main__":
    main()
