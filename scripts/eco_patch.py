#!/usr/bin/env python3
"""Functional patch of a metal-only ECO, cut from the patched netlist and laid on spare cells."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import math
import re
import sys
from collections import defaultdict, deque


def fail(message):
    sys.exit(f"eco_patch: {message}")


# liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.directions = {}
        self.flop = False
        self.black_box = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = 0
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    # the first library that has a cell gives it
                    cell = None if match.group(1) in cells else Cell(match.group(1))
                    if cell is not None:
                        cells[cell.name] = cell
                if cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                    if match and depth == 2:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped) and depth == 2:
                        cell.flop = stripped.startswith("ff")
                        cell.black_box = not cell.flop
                    elif re.match(r"(statetable|clock_gating_integrated_cell)\b", stripped) and depth == 2:
                        cell.black_box = True
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                        if match:
                            cell.directions[pin] = match.group(1)
                        match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                        if match:
                            cell.outputs[pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    for cell in cells.values():
        cell.inputs = [p for p, d in cell.directions.items() if d == "input"]
        for pin, direction in cell.directions.items():
            if direction == "output" and pin not in cell.outputs:
                cell.black_box = True
    return cells


def compile_function(text, mask_name="M"):
    """liberty function to a python expression over pin names"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"({mask_name}^{primary()})"
        elif token == "(":
            value = expr_or()
            take()
        elif token == "1":
            value = mask_name
        elif token == "0":
            value = "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"({mask_name}^{value})"
        return value

    def expr_xor():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def expr_and():
        value = expr_xor()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^", "*", "&")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{expr_xor()})"
        return value

    def expr_or():
        value = expr_and()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{expr_and()})"
        return value

    return expr_or()


# verilog netlists as written by synthesis and by the router

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement)

    @staticmethod
    def statements(body):
        start = 0
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].rstrip()
        return token

    @staticmethod
    def bus_bits(declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip())
        if not match:
            return [Netlist.name(n) for n in declaration.split(",")]
        high, low = int(match.group(1)), int(match.group(2))
        bits = []
        for name in match.group(3).split(","):
            name = Netlist.name(name)
            step = -1 if high >= low else 1
            bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
        return bits

    def parse(self, statement):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            bits = self.bus_bits(statement.split(None, 1)[1])
            (self.inputs if keyword == "input" else self.outputs).extend(bits)
            return
        if keyword in ("wire", "reg", "supply0", "supply1"):
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.assigns.append((self.name(left), self.name(right)))
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"cannot read statement: {statement[:80]}")
        instance = Instance(self.name(match.group(2)), match.group(1))
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3)):
            value = value.strip()
            if value.startswith("{"):
                nets = [self.name(n) for n in re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1])]
                width = len(nets)
                for position, net in enumerate(nets):
                    instance.pins[f"{pin}[{width - 1 - position}]"] = net
            elif value:
                instance.pins[pin] = self.name(value)
        self.instances[instance.name] = instance


def def_name(token):
    return re.sub(r"\\(.)", r"\1", token)


class Layout:
    """cells, places and connections of a DEF, read as a netlist"""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.places = {}
        self.pin_places = {}
        self.net_layers = {}
        self.units = 1000
        self.die = None
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if section is None:
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                    if match:
                        self.units = int(match.group(1))
                    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                    if match:
                        self.die = tuple(int(value) for value in match.groups())
                    match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+", stripped)
                    if match:
                        section = match.group(1)
                    continue
                if stripped.startswith("END "):
                    section = None
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    self.read(section, " ".join(statement))
                    statement = []

    def read(self, section, statement):
        words = statement.split()
        if not words or words[0] != "-":
            return
        name = def_name(words[1])
        if section == "COMPONENTS":
            instance = Instance(name, words[2])
            self.instances[name] = instance
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                self.places[name] = (int(match.group(1)), int(match.group(2)))
        elif section == "PINS":
            if "+ SPECIAL" in statement:
                return
            match = re.search(r"\+ DIRECTION (\w+)", statement)
            direction = match.group(1) if match else "INPUT"
            (self.inputs if direction == "INPUT" else self.outputs).append(name)
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                self.pin_places[name] = (int(match.group(1)), int(match.group(2)))
        elif section == "NETS":
            head = statement.split("+", 1)[0]
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))
            for low, high in re.findall(r"\bVIA(\d)(\d)\w*", statement):
                layers.update((f"M{low}", f"M{high}"))
            self.net_layers[name] = layers
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst == "PIN":
                    continue
                instance = self.instances.get(def_name(inst))
                if instance is not None:
                    instance.pins[def_name(pin)] = name
            for pin in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", head):
                if def_name(pin) != name:
                    self.assigns.append((def_name(pin), name) if def_name(pin) in self.outputs
                                        else (name, def_name(pin)))

    def place(self, point):
        if point[0] == "port":
            return self.pin_places.get(point[1], (0, 0))
        return self.places.get(point[1], (0, 0))


CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


def register_key(instance_name):
    return re.sub(r"\$_\w+_$", "", instance_name)


class Model:
    """netlist with cell functions, evaluated bit-parallel on python integers"""

    def __init__(self, netlist, cells, width, seed):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.sinks = {}
        self.order = []
        self.functions = {}
        self.build()

    def random(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        state = int.from_bytes(digest, "big")
        words = []
        for _ in range(math.ceil(self.width / 256)):
            digest = hashlib.sha256(digest + b"x").digest()
            words.append(int.from_bytes(digest, "big"))
        value = 0
        for word in words:
            value = (value << 256) | word
        return (value ^ state) & self.mask

    def direction(self, instance, pin):
        cell = self.cells.get(instance.master)
        base = pin.split("[")[0]
        if cell is not None:
            if pin in cell.directions:
                return cell.directions[pin]
            if base in cell.directions:
                return cell.directions[base]
        return None

    def build(self):
        netlist = self.netlist
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        unknown = []
        for instance in netlist.instances.values():
            cell = self.cells.get(instance.master)
            for pin, net in instance.pins.items():
                direction = self.direction(instance, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = ("cell", instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
                elif cell is None:
                    unknown.append((instance, pin, net))
        for instance, pin, net in unknown:
            if net in self.driver:
                self.loads[net].append((instance.name, pin))
            else:
                self.driver[net] = ("cell", instance.name, pin)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

        # sources and sinks
        comb = []
        for instance in netlist.instances.values():
            cell = self.cells.get(instance.master)
            if cell is not None and cell.flop:
                key = register_key(instance.name)
                self.flops[instance.name] = key
                if "D" in instance.pins:
                    self.sinks[f"reg:{key}"] = instance.pins["D"]
            elif cell is None or cell.black_box:
                for pin, net in instance.pins.items():
                    driver = self.driver.get(net)
                    if not (driver and driver[0] == "cell" and driver[1] == instance.name):
                        self.sinks[f"pin:{instance.name}/{pin}"] = net
            elif cell.outputs:
                comb.append(instance)
        for port in netlist.outputs:
            self.sinks[f"out:{port}"] = port

        # combinational order
        pending = {}
        ready = deque()
        for instance in comb:
            count = 0
            for pin in self.cells[instance.master].inputs:
                net = instance.pins.get(pin)
                driver = self.driver.get(net)
                if driver and driver[0] == "cell" and self.is_comb(driver[1]):
                    count += 1
            pending[instance.name] = count
            if count == 0:
                ready.append(instance)
        while ready:
            instance = ready.popleft()
            self.order.append(instance)
            for pin in self.cells[instance.master].outputs:
                net = instance.pins.get(pin)
                for load, _ in self.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(self.netlist.instances[load])
        if len(self.order) != len(comb):
            fail("combinational loop in the netlist")
        for instance in comb:
            cell = self.cells[instance.master]
            if cell.name not in self.functions:
                self.functions[cell.name] = {
                    pin: eval(f"lambda v, M: {compile_function(text)}")
                    for pin, text in cell.outputs.items()}

    def is_comb(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells.get(instance.master)
        return cell is not None and not cell.flop and not cell.black_box and bool(cell.outputs)

    def simulate(self, register_values=None):
        mask = self.mask
        values = {}
        for net, driver in self.driver.items():
            if driver[0] == "port":
                values[net] = self.random(f"port:{driver[1]}")
            elif driver[0] == "cell":
                instance = self.netlist.instances[driver[1]]
                if instance.name in self.flops:
                    key = self.flops[instance.name]
                    value = (register_values or {}).get(key)
                    if value is None:
                        value = self.random(f"reg:{key}")
                    values[net] = value ^ mask if driver[2] == "QN" else value
                elif not self.is_comb(instance.name):
                    values[net] = self.random(f"pin:{instance.name}/{driver[2]}")
        for name, value in CONSTANTS.items():
            values[name] = mask if value else 0
        for instance in self.order:
            local = {}
            for pin in self.cells[instance.master].inputs:
                local[pin] = values.get(instance.pins.get(pin), 0)
            for pin, function in self.functions[instance.master].items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = function(local, mask)
        for left, right in self.netlist.assigns:
            values[left] = values.get(right, 0)
        return values


# cone

MAX_OPTIONS = 400


class Patch:
    """the patch as a graph of nodes, one per function, with the leaves on the layout's nets.
    Every function is carried as a pair of signatures from two independent random runs: the
    first finds a match, the second must confirm it, so that a rare condition cannot be met
    by chance."""

    def __init__(self, frozen, patched, layout, max_factors, seed, held_layers=()):
        self.frozen = frozen
        self.held_layers = set(held_layers)
        self.patched = patched
        self.layout = layout
        self.mask = patched.mask
        self.max_factors = max_factors
        self.frozen_values = frozen.simulate()
        self.patched_values = patched.simulate()
        self.layout_values = layout.simulate()
        for model in (frozen, patched, layout):
            model.seed = seed + 1000
        self.frozen_check = frozen.simulate()
        self.patched_check = patched.simulate()
        self.layout_check = layout.simulate()
        for model in (frozen, patched, layout):
            model.seed = seed
        self.nodes = []
        self.by_value = {}
        self.registers = {}
        self.available = {}
        self.options = defaultdict(list)
        self.find_available()

    def find_available(self):
        """nets of the layout by function; the layout's own nets are taken, not the frozen
        netlist's names, because repair turns some nets over through inverter pairs"""
        mask = self.mask
        layout = self.layout
        for net, driver in layout.driver.items():
            if driver[0] == "port":
                point = ["port", net]
                rank = 0
            elif driver[0] == "cell":
                point = ["pin", driver[1], driver[2]]
                rank = 0 if driver[1] in layout.flops else 1
            else:
                continue
            if net.startswith("spare_"):
                continue
            # a net with wires on a held layer would lose them when it is routed again
            if self.held_layers & getattr(layout.netlist, "net_layers", {}).get(net, set()):
                continue
            value = self.layout_values.get(net)
            if value is None or value in (0, mask):
                continue
            self.options[value].append((rank, point, net, self.layout_check.get(net, 0)))
            current = self.available.get(value)
            if current is None or rank < current[0]:
                self.available[value] = (rank, point, net, self.layout_check.get(net, 0))

    def add(self, pair, node):
        node["check"] = pair[1]
        self.nodes.append(node)
        index = len(self.nodes) - 1
        self.by_value[pair[0]] = index
        return index

    def invert(self, pair):
        return (pair[0] ^ self.mask, pair[1] ^ self.mask)

    def leaf(self, pair):
        """a node for a function that the layout or the patch has, directly or inverted"""
        value, check = pair
        index = self.by_value.get(value)
        if index is not None:
            return index if self.nodes[index]["check"] == check else None
        if value == 0 or value == self.mask:
            if check != value:
                return None
            return self.add(pair, {"kind": "constant", "value": int(value == self.mask)})
        match = self.available.get(value)
        if match is not None:
            if match[3] != check:
                return None
            # every net of the layout with this function, so that the assignment can tap
            # the one nearest to the patch
            options = [[point, net] for _, point, net, other in sorted(self.options[value], key=lambda item: item[0])
                       if other == check][:MAX_OPTIONS]
            return self.add(pair, {"kind": "leaf", "point": match[1], "net": match[2], "options": options})
        inverse = self.invert(pair)
        if inverse[0] in self.available or inverse[0] in self.by_value:
            base = self.leaf(inverse)
            if base is None:
                return None
            return self.add(pair, {"kind": "not", "inputs": [base]})
        return None

    def factors(self):
        mask = self.mask
        for value, match in self.available.items():
            yield value, match[3]
            yield value ^ mask, match[3] ^ mask
        for index, node in enumerate(self.nodes):
            if node["kind"] == "register":
                value = next(v for v, i in self.by_value.items() if i == index)
                yield value, node["check"]
                yield value ^ mask, node["check"] ^ mask

    def product(self, pair):
        """a function as an AND of few available ones, chosen greedily"""
        mask = self.mask
        target, check = pair
        candidates = [(value, other) for value, other in self.factors() if value & target == target]
        current = mask
        chosen = []
        while current != target and len(chosen) < self.max_factors:
            best = min(candidates, key=lambda item: bin(current & item[0]).count("1"), default=None)
            if best is None or current & best[0] == current:
                return None
            chosen.append(best)
            current &= best[0]
        if current != target:
            return None
        confirm = mask
        for _, other in chosen:
            confirm &= other
        return chosen if confirm == check else None

    def logic(self, pair):
        """a product or a sum of available functions"""
        chosen = self.product(pair)
        if chosen is not None:
            return self.gate("and", pair, chosen)
        chosen = self.product(self.invert(pair))
        if chosen is not None:
            return self.gate("or", pair, [self.invert(item) for item in chosen])
        return None

    def gate(self, kind, pair, terms):
        inputs = []
        for term in terms:
            node = self.leaf(term)
            if node is None:
                return None
            inputs.append(node)
        if len(inputs) == 1:
            return inputs[0]
        return self.add(pair, {"kind": kind, "inputs": inputs})

    def resolve(self, net, old=None):
        """node for the function of a patched net; old is the frozen pair at a changed sink"""
        pair = (self.patched_values.get(net, 0), self.patched_check.get(net, 0))
        found = self.leaf(pair)
        if found is not None:
            return found
        driver = self.patched.driver.get(net)
        if driver and driver[0] == "cell" and driver[1] in self.patched.flops:
            return self.register(driver[1])
        if old is not None:
            node = self.rectify(pair, old)
            if node is not None:
                return node
        node = self.logic(pair)
        if node is not None:
            return node
        if driver is None or driver[0] != "cell" or not self.patched.is_comb(driver[1]):
            fail(f"net {net} of the patch has no counterpart and no gate")
        instance = self.patched.netlist.instances[driver[1]]
        cell = self.patched.cells[instance.master]
        inputs = [self.resolve(instance.pins[pin]) for pin in cell.inputs]
        return self.add(pair, {"kind": "cell", "master": instance.master, "instance": instance.name,
                               "pin": driver[2], "function": cell.outputs[driver[2]],
                               "pins": cell.inputs, "inputs": inputs})

    def register(self, name):
        if name in self.registers:
            return self.registers[name]
        instance = self.patched.netlist.instances[name]
        key = self.patched.flops[name]
        if f"reg:{key}" in self.frozen.sinks:
            fail(f"register {key} is in both netlists but its output differs")
        pin = "QN" if "QN" in instance.pins else "Q"
        net = instance.pins[pin]
        pair = (self.patched_values[net], self.patched_check[net])
        node = self.add(pair, {"kind": "register", "instance": name, "key": key, "pin": pin,
                               "master": instance.master, "inputs": []})
        self.registers[name] = node
        return node

    def rectify(self, pair, old):
        """new = old AND NOT d, old OR d, or old XOR d, with d a product or sum"""
        mask = self.mask
        old_node = self.leaf(old)
        if old_node is None:
            return None
        value = pair[0]
        difference = (pair[0] ^ old[0], pair[1] ^ old[1])
        if value & ~old[0] & mask == 0:
            relation, term = "and", self.invert(difference)
        elif old[0] & ~value & mask == 0:
            relation, term = "or", difference
        else:
            relation, term = "xor", difference
        term_node = self.leaf(term)
        if term_node is None:
            term_node = self.logic(term)
        if term_node is None:
            return None
        return self.add(pair, {"kind": relation, "inputs": [old_node, term_node]})


def find_changes(frozen, patched, frozen_values, patched_values):
    changed = []
    for key, net in sorted(patched.sinks.items()):
        value = patched_values.get(net, 0)
        if key not in frozen.sinks:
            if key.startswith("reg:"):
                continue
            fail(f"sink {key} has no counterpart in the frozen netlist")
        elif frozen_values.get(frozen.sinks[key], 0) != value:
            changed.append((key, net))
    for key in frozen.sinks:
        if key not in patched.sinks and not key.startswith("reg:"):
            fail(f"sink {key} is missing from the patched netlist")
    return changed


def expression(node, names, nodes):
    kind = node["kind"]
    inputs = [names[i] for i in node.get("inputs", [])]
    if kind == "constant":
        return "1'b1" if node["value"] else "1'b0"
    if kind == "not":
        return f"~{inputs[0]}"
    if kind in ("and", "or", "xor"):
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(inputs) + ")"
    if kind == "cell":
        return verilog_function(node["function"], dict(zip(node["pins"], inputs)))
    fail(f"no expression for {kind}")


def write_patch_verilog(path, patch, roots):
    """the patch alone, as plain logic, for mapping onto the spare types"""
    names = {}
    ports = []
    body = []
    for index, node in enumerate(patch.nodes):
        if node["kind"] == "leaf":
            names[index] = f"cut_{index}"
            ports.append(("input", names[index]))
        elif node["kind"] == "register":
            names[index] = f"reg_{index}"
            ports.append(("input", names[index]))
            ports.append(("output", f"d_{index}"))
        else:
            names[index] = f"n_{index}"
    wires = []
    for index, node in enumerate(patch.nodes):
        if node["kind"] == "register":
            body.append(f"  assign d_{index} = {names[node['inputs'][0]]};")
        elif node["kind"] != "leaf":
            wires.append(f"  wire {names[index]};")
            body.append(f"  assign {names[index]} = {expression(node, names, patch.nodes)};")
    for key, index in roots:
        ports.append(("output", f"sink_{index}"))
        body.append(f"  assign sink_{index} = {names[index]};")
    seen = set()
    unique = []
    for direction, name in ports:
        if name not in seen:
            seen.add(name)
            unique.append((direction, name))
    lines = ["module eco_patch (" + ", ".join(name for _, name in unique) + ");"]
    lines += [f"  {direction} {name};" for direction, name in unique]
    lines += wires + body
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def verilog_function(text, names):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "1":
            out.append("1'b1")
        elif token == "0":
            out.append("1'b0")
        elif token == "'":
            fail("postfix complement in a cell function")
        else:
            out.append(names[token])
    return "".join(out)


def command_cone(args):
    cells = read_liberty(args.lib)
    frozen = Model(Netlist(args.frozen), cells, args.width, args.seed)
    patched = Model(Netlist(args.patched), cells, args.width, args.seed)
    layout = Model(read_layout(args.layout), cells, args.width, args.seed)
    patch = Patch(frozen, patched, layout, args.max_factors, args.seed, args.held_layers)
    changed = find_changes(frozen, patched, patch.frozen_values, patch.patched_values)
    if not changed:
        fail("the two netlists do not differ")

    # new registers first, so that the changed logic can take their outputs as factors
    for name, key in patched.flops.items():
        if f"reg:{key}" not in frozen.sinks:
            patch.register(name)
    roots = []
    for key, net in changed:
        if key not in layout.sinks:
            fail(f"sink {key} is not in the layout")
        layout_net = layout.sinks[key]
        old = (patch.layout_values.get(layout_net, 0), patch.layout_check.get(layout_net, 0))
        if old[0] != patch.frozen_values.get(frozen.sinks[key], 0):
            fail(f"sink {key} of the layout differs from the frozen netlist")
        roots.append((key, patch.resolve(net, old)))
    for name, index in list(patch.registers.items()):
        instance = patched.netlist.instances[name]
        patch.nodes[index]["inputs"] = [patch.resolve(instance.pins["D"])]
    write_patch_verilog(f"{args.out}/patch.v", patch, roots)
    sinks = []
    for key, index in roots:
        sinks.append({"sink": key, "node": index, "net": layout.sinks[key]})
    for name in patch.registers:
        sinks.append({"sink": f"reg:{patch.patched.flops[name]}", "node": None, "new": True})
    with open(f"{args.out}/cone.json", "w") as out:
        nodes = [{k: v for k, v in node.items() if k != "check"} for node in patch.nodes]
        json.dump({"sinks": sinks, "nodes": nodes}, out, indent=1)

    write_points(f"{args.out}/points.txt", layout.netlist, patch.nodes, sinks)

    print(f"changed sinks: {len(roots)}, new registers: {len(patch.registers)}")
    for key, index in roots:
        print(f"  {key}")
    for name in patch.registers:
        print(f"  new {patch.patched.flops[name]}")
    counts = defaultdict(int)
    for node in patch.nodes:
        counts[node["kind"] if node["kind"] != "cell" else node["master"]] += 1
    print("patch nodes:", ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


def sta_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_points(path, layout, nodes, sinks):
    """pins whose setup slack the assignment weighs: the driver of every net that a cut
    point can tap, the clock pins of the changed registers, and the output and clock
    pins of every spare flop"""
    points = []
    for node in nodes:
        if node["kind"] == "leaf":
            for point, _ in node.get("options") or [[node["point"], node["net"]]]:
                points.append(point[1] if point[0] == "port" else f"{point[1]}/{point[2]}")
    for sink in sinks:
        if sink.get("new"):
            continue
        key = sink["sink"].split(":", 1)[1]
        register = next((name for name in layout.instances if register_key(name) == key), None)
        if register is None:
            fail(f"register {key} is not in the layout")
        points.append(f"{register}/CLK")
    for name in sorted(layout.instances):
        if re.match(r"spare_\d+_flop$", name):
            points += [f"{name}/QN", f"{name}/CLK"]
    with open(path, "w") as out:
        out.write("\n".join(sta_name(point) for point in dict.fromkeys(points)) + "\n")


def read_layout(path):
    return Layout(path) if path.endswith(".def") else Netlist(path)


# spares

SPARE_KINDS = {
    "NAND2x1": ["nand2"], "NOR2x1": ["nor2"], "AOI22x1": ["aoi22"], "OAI22x1": ["oai22"],
    "XOR2x1": ["xor2"], "BUFx2": ["buf"], "INVx1": ["inv0", "inv1"], "SDFHx1": ["flop"],
}
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}


def spare_kind(master):
    return master.split("_ASAP7")[0]


def free_spares(layout, held_layers=()):
    """spare cells whose inputs still rest on their group's tie nets. A spare whose tie
    or output net is wired on a held layer is left out, since that net is routed again
    once the spare is taken."""
    held = set(held_layers)
    spares = defaultdict(list)
    ties = {}
    for name, instance in layout.instances.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if not match:
            continue
        group, kind = match.groups()
        if kind in ("tiehi", "tielo"):
            ties[(group, kind)] = instance.pins.get("H" if kind == "tiehi" else "L")
            continue
        tied = [net for pin, net in instance.pins.items()
                if pin not in OUTPUT_PINS and pin not in ("CLK", "SE", "SI")]
        touched = [net for pin, net in instance.pins.items() if pin not in ("CLK", "SE", "SI")]
        if any(held & layout.net_layers.get(net, set()) for net in touched):
            continue
        if all(re.match(r"spare_\d+_(high|low)$", net) for net in tied):
            spares[spare_kind(instance.master)].append(name)
    return spares, ties


class Grid:
    """wire distance on a coarse grid of the die. The macros block M1 to M4 and M6 is
    held, so a new wire crosses a macro only vertically on M5 and must pass around the
    ends of a macro column to cross it horizontally."""

    def __init__(self, layout, lefs, step=2.0, halo=0.5):
        sizes = {}
        for path in lefs:
            name = None
            for line in open(path):
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
        units = layout.units
        self.step = int(step * units)
        x1, y1, x2, y2 = layout.die
        self.width = (x2 - x1) // self.step + 1
        self.height = (y2 - y1) // self.step + 1
        self.inside = bytearray(self.width * self.height)
        margin = halo * units
        for name, instance in layout.instances.items():
            if instance.master not in sizes or name not in layout.places:
                continue
            x, y = layout.places[name]
            w, h = (value * units for value in sizes[instance.master])
            for i in range(max(0, int((x - margin) // self.step)), min(self.width, int((x + w + margin) // self.step) + 1)):
                for j in range(max(0, int((y - margin) // self.step)), min(self.height, int((y + h + margin) // self.step) + 1)):
                    cx, cy = (i + 0.5) * self.step, (j + 0.5) * self.step
                    if x - margin <= cx <= x + w + margin and y - margin <= cy <= y + h + margin:
                        self.inside[j * self.width + i] = 1
        self.fields = {}

    def cell(self, point):
        i = min(self.width - 1, max(0, int(point[0] // self.step)))
        j = min(self.height - 1, max(0, int(point[1] // self.step)))
        return j * self.width + i

    def field(self, point):
        start = self.cell(point)
        if start in self.fields:
            return self.fields[start]
        width, inside = self.width, self.inside
        far = len(inside) * 4
        steps = [far] * len(inside)
        steps[start] = 0
        queue = deque([start])
        while queue:
            here = queue.popleft()
            i = here % width
            nexts = []
            if here >= width:
                nexts.append(here - width)
            if here + width < len(inside):
                nexts.append(here + width)
            if not inside[here]:
                if i > 0 and not inside[here - 1]:
                    nexts.append(here - 1)
                if i + 1 < width and not inside[here + 1]:
                    nexts.append(here + 1)
            for other in nexts:
                if steps[other] == far:
                    steps[other] = steps[here] + 1
                    queue.append(other)
        self.fields[start] = steps
        return steps

    def distance(self, a, b):
        """wire length from a to b in DEF units, never under the plain distance"""
        steps = self.field(a)[self.cell(b)]
        return max(steps * self.step, abs(a[0] - b[0]) + abs(a[1] - b[1]))

    def path(self, a, b):
        """grid points from a to b along a shortest wire"""
        steps = self.field(b)
        here = self.cell(a)
        points = []
        width = self.width
        while steps[here] > 0:
            i = here % width
            options = [here - width, here + width]
            if not self.inside[here]:
                options += [here - 1 if i > 0 else here, here + 1 if i + 1 < width else here]
            options = [o for o in options if 0 <= o < len(steps) and steps[o] == steps[here] - 1
                       and (o in (here - width, here + width) or not self.inside[o])]
            if not options:
                break
            here = options[0]
            points.append(((here % width + 0.5) * self.step, (here // width + 0.5) * self.step))
        return points


# reach of one driver of the patch, as the estimated wire from the driver to a load at
# SS: an x1 gate, a spare flop and a tap on a layout net of unknown strength take 60 um,
# a BUFx2 120 um (runs/eco-01.rst derives both)
WEAK_REACH = 60.0
BUFFER_REACH = 120.0
BUFFER = "BUFx2"
MAX_REPEATERS = 8

# other spare types that can stand in for a gate of the mapped patch, with the pins that
# they take and the ties on their spare inputs; they double the gates of each type that
# a group offers, so the patch spreads over fewer groups
SUBSTITUTES = {
    "NOR2x1": [("AOI22x1", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "tiehi", "B2": "tiehi"})],
    "NAND2x1": [("OAI22x1", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "tielo", "B2": "tielo"})],
    "INVx1": [("XOR2x1", {"A": "A", "Y": "Y"}, {"B": "tiehi"})],
}
SUBSTITUTE_PENALTY = 2.0

# setup slack in ps below which a layout net is tapped only when no other net has
# its function
TAP_SLACK = 60.0

# delay of a wire from an x1 driver in ps per um at SS, near the reach, for weighing a
# later tap against a longer wire
WIRE_PS_PER_UM = 1.0

# a net whose estimated arrival at SS is later than LATE_PS weighs one more for every
# WEIGHT_PS in the choice of spares, so that late nets are kept short; a gate of the
# patch counts GATE_PS
LATE_PS = 600.0
WEIGHT_PS = 25.0
GATE_PS = 30.0


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Design:
    """the mapped patch as nets of terminals, each terminal on a spare, a register pin or
    a tap on a layout net"""

    def __init__(self, mapped, nodes, sinks):
        alias = {left: right for left, right in mapped.assigns}

        def port_net(name):
            while name in alias:
                name = alias[name]
            return name

        self.repeated_tap = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        self.pins = defaultdict(dict)
        self.constant = {}
        for cell in mapped.instances.values():
            kind = spare_kind(cell.master)
            if kind in ("TIEHIx1", "TIELOx1"):
                for net in cell.pins.values():
                    self.constant[port_net(net)] = "tiehi" if kind == "TIEHIx1" else "tielo"
                continue
            if kind not in SPARE_KINDS:
                fail(f"{cell.master} is no spare type")
            self.kind[cell.name] = kind
        for cell in mapped.instances.values():
            if cell.name not in self.kind:
                continue
            for pin, net in sorted(cell.pins.items()):
                net = port_net(net)
                self.pins[cell.name][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = ("item", cell.name, pin)
                elif net not in self.constant:
                    self.loads[net].append(("item", cell.name, pin))

        self.leaves = {}
        self.flops = {}
        for index, node in enumerate(nodes):
            if node["kind"] == "leaf":
                self.driver[f"cut_{index}"] = ("leaf", index)
                self.leaves[index] = node.get("options") or [[node["point"], node["net"]]]
            elif node["kind"] == "register":
                name = f"flop_{index}"
                self.kind[name] = "SDFHx1"
                self.flops[index] = name
                self.driver[port_net(f"reg_{index}")] = ("item", name, node["pin"])
                self.pins[name][node["pin"]] = port_net(f"reg_{index}")
                self.pins[name]["D"] = port_net(f"d_{index}")
                self.loads[port_net(f"d_{index}")].append(("item", name, "D"))
        for port, (register, pin) in sinks.items():
            self.loads[port_net(port)].append(("fixed", register, pin))
        for net in self.loads:
            if net not in self.driver and net not in self.constant:
                fail(f"net {net} of the mapped patch has no driver")

    def groups(self):
        """each item joins the group of the registers that it feeds; a new register's
        flop joins the group of its own data cone"""
        feeds = defaultdict(set)

        def walk(net, seen):
            result = set()
            for load in self.loads.get(net, []):
                if load[0] == "fixed":
                    result.add(load[1])
                elif load[2] == "D" and self.kind[load[1]] == "SDFHx1":
                    result.add(load[1])
                elif load[1] not in seen:
                    seen.add(load[1])
                    for pin, out in self.pins[load[1]].items():
                        if pin in OUTPUT_PINS:
                            result |= walk(out, seen)
            return result

        for item in self.kind:
            if self.kind[item] == "SDFHx1":
                feeds[item] = {item}
            else:
                out = next(net for pin, net in self.pins[item].items() if pin in OUTPUT_PINS)
                feeds[item] = walk(out, {item})
        return feeds


def command_assign(args):
    cone = json.load(open(f"{args.dir}/cone.json"))
    nodes = cone["nodes"]
    mapped = Netlist(f"{args.dir}/mapped.v")
    layout = read_layout(args.layout)
    spares, ties = free_spares(layout, args.held_layers)
    if not spares:
        fail(f"{args.layout} holds no free spare cell")
    units = layout.units
    grid = Grid(layout, args.lef_file)

    # the changed registers' data pins
    sinks = {}
    for sink in cone["sinks"]:
        if sink.get("new"):
            continue
        key = sink["sink"].split(":", 1)[1]
        register = next((name for name in layout.instances if register_key(name) == key), None)
        if register is None:
            fail(f"register {key} is not in the layout")
        sinks[f"sink_{sink['node']}"] = (register, "D")
    design = Design(mapped, nodes, sinks)
    feeds = design.groups()

    # groups: items joined through the registers that they feed, each anchored at
    # its fixed registers or else at the cone's own cut points
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for item, registers in feeds.items():
        for register in registers:
            parent[find(item)] = find(register)
    group = {item: find(item) for item in design.kind}

    fixed = defaultdict(list)
    for register, _ in sinks.values():
        fixed[find(register)].append(layout.places[register])
    anchors = {name: centre(points) for name, points in fixed.items()}
    # a group without a fixed register, such as a new register's data cone, is anchored
    # at the cut points that it must read from one net, since the others can move
    loose = defaultdict(lambda: ([], []))
    for index, options in design.leaves.items():
        for load in design.loads.get(f"cut_{index}", []):
            found = group[load[1]] if load[0] == "item" else find(load[1])
            if found not in fixed:
                point = layout.place(nodes[index]["point"])
                loose[found][0 if len(options) == 1 else 1].append(point)
    for name, (single, many) in loose.items():
        anchors[name] = centre(single or many)

    # pins of the layout nets that the leaves can tap, and the start layout's slack at
    # their drivers
    wanted = {net for options in design.leaves.values() for _, net in options}
    net_pins = defaultdict(list)
    for name, instance in layout.instances.items():
        place = layout.places.get(name)
        if place is None:
            continue
        for pin, net in instance.pins.items():
            if net in wanted:
                net_pins[net].append(place)
    for name, place in layout.pin_places.items():
        if name in wanted:
            net_pins[name].append(place)
    slack = {}
    arrival = {}
    if args.arrivals:
        for line in open(args.arrivals):
            name, late, value = line.rstrip("\n").split("\t")
            slack[name.replace("\\", "")] = float(value)
            arrival[name.replace("\\", "")] = float(late)

    def driver_name(point):
        return point[1] if point[0] == "port" else f"{point[1]}/{point[2]}"

    # places: fixed ones, the spares taken, and the taps chosen per leaf and group
    taken = {}

    def where(terminal):
        if terminal[0] == "fixed":
            return layout.places[terminal[1]]
        if terminal[0] == "tap":
            return taps[(terminal[1], terminal[2])][1]
        spare = taken.get(terminal[1])
        return layout.places[spare] if spare else None

    taps = {}

    def choose_tap(index, target):
        best = None
        for point, net in design.leaves[index]:
            points = net_pins.get(net)
            if not points:
                continue
            tap = min(points, key=lambda p: grid.distance(target, p))
            cost = WIRE_PS_PER_UM * grid.distance(target, tap) / units + arrival.get(driver_name(point), 0.0)
            if slack.get(driver_name(point), 1e6) < TAP_SLACK:
                cost += 1e4
            if best is None or cost < best[0]:
                best = (cost, net, tap, arrival.get(driver_name(point), 0.0))
        if best is None:
            fail(f"leaf cut_{index} has no net with pins in the layout")
        return best[1], best[2], best[3]

    def leaf_groups(index):
        return {group[load[1]] if load[0] == "item" else find(load[1])
                for load in design.loads.get(f"cut_{index}", [])}

    def late(net, found, memo):
        """estimated arrival of a net of the patch at SS, in ps"""
        if (net, found) in memo:
            return memo[(net, found)]
        memo[(net, found)] = 0.0
        driver = design.driver[net]
        if driver[0] == "leaf":
            value = taps[(driver[1], found)][2] if (driver[1], found) in taps else 0.0
        elif design.kind[driver[1]] == "SDFHx1":
            spare = taken.get(driver[1])
            value = arrival.get(f"{spare}/QN", 0.0) if spare else 0.0
        else:
            inputs = [other for pin, other in design.pins[driver[1]].items()
                      if pin not in OUTPUT_PINS and other not in design.constant]
            value = max((late(other, group[driver[1]], memo) for other in inputs), default=0.0) + GATE_PS
        memo[(net, found)] = value
        return value

    def neighbours(item, weights=None, settled=False):
        """places of the terminals that share a net with an item, within its group, and
        the weight of each net; settled leaves out taps that can still move to another
        net of the same function"""
        points = []
        memo = {}
        for pin, net in design.pins[item].items():
            if net in design.constant:
                continue
            weight = 1.0 + max(0.0, late(net, group[item], memo) - LATE_PS) / WEIGHT_PS
            terminals = list(design.loads.get(net, []))
            driver = design.driver.get(net)
            if driver and driver[0] == "item":
                terminals.append(("item", driver[1], driver[2]))
            elif driver:
                terminals.append(("tap", driver[1], group[item]))
            for terminal in terminals:
                if terminal[0] == "item" and terminal[1] == item:
                    continue
                if terminal[0] == "item" and group[terminal[1]] != group[item]:
                    continue
                if terminal[0] == "tap" and (terminal[1], terminal[2]) not in taps:
                    continue
                if terminal[0] == "tap" and settled and len(design.leaves[terminal[1]]) > 1:
                    continue
                point = where(terminal)
                if point is not None:
                    points.append(point)
                    if weights is not None:
                        weights.append(weight)
        return points

    for index in design.leaves:
        for found in leaf_groups(index):
            taps[(index, found)] = choose_tap(index, anchors[found])

    variant = {}

    def pick(item, points, weights=None):
        """the free spare that can serve as the item with the least weighted wire to the
        points, its own type first"""
        kind = design.kind[item]
        fields = [grid.field(point) for point in points]
        weights = weights or [1.0] * len(points)
        best = None
        for other, pins, tied in [(kind, None, {})] + SUBSTITUTES.get(kind, []):
            for spare in spares.get(other, []):
                cell = grid.cell(layout.places[spare])
                lengths = [field[cell] for field in fields]
                cost = (sum(w * length for w, length in zip(weights, lengths)) + max(lengths)) * grid.step / units
                cost += SUBSTITUTE_PENALTY if pins else 0
                if best is None or cost < best[0]:
                    best = (cost, other, spare, pins, tied)
        if best is None:
            fail(f"no free {kind} spare is left")
        _, other, spare, pins, tied = best
        spares[other].remove(spare)
        variant[item] = (pins, tied)
        return spare

    def release(item):
        spare = taken.pop(item)
        spares[spare_kind(layout.instances[spare].master)].append(spare)

    # cells nearest the fixed pins first, each on the spare with the least wire to what
    # is already placed
    items = sorted(design.kind)
    for _ in range(len(items)):
        waiting = [item for item in items if item not in taken]
        if not waiting:
            break
        scored = [(len(neighbours(item, settled=True)), item) for item in waiting]
        _, item = max(scored)
        weights = []
        points = neighbours(item, weights, settled=True)
        if not points:
            points, weights = [anchors[group[item]]], [1.0]
        taken[item] = pick(item, points, weights)

    # then each in turn again against all its neighbours, the taps moved to the cells
    # that read them
    for _ in range(4):
        for (index, found) in list(taps):
            readers = [where(load) for load in design.loads.get(f"cut_{index}", [])
                       if load[0] == "item" and group[load[1]] == found]
            if readers:
                middle = min(readers, key=lambda p: sum(grid.distance(p, q) for q in readers))
                taps[(index, found)] = choose_tap(index, middle)
        moved = 0
        for item in items:
            weights = []
            points = neighbours(item, weights)
            if not points:
                continue
            before = taken[item]
            release(item)
            taken[item] = pick(item, points, weights)
            moved += taken[item] != before
        if not moved:
            break

    def load_group(load):
        if load[0] == "item":
            return design.repeated_tap.get(load[1], group[load[1]])
        return find(load[1])

    # repeaters: loads beyond a driver's reach hang on a chain of BUFx2 spares toward
    # them, the first within the driver's reach
    repeaters = []
    chains = []
    new_loads = {}
    for net in sorted(design.loads):
        if net in design.constant:
            continue
        driver = design.driver[net]
        if driver[0] == "leaf":
            starts = [(("tap", driver[1], found), found) for found in leaf_groups(driver[1])]
        else:
            starts = [(("item", driver[1]), None)]
        for start, found in starts:
            loads = [load for load in design.loads[net] if found is None or load_group(load) == found]
            origin = where(start)
            far = [load for load in loads if grid.distance(origin, where(load)) / units > WEAK_REACH]
            if not far:
                continue
            ends = [where(load) for load in far]
            target = min(ends, key=lambda p: sum(grid.distance(p, q) for q in ends))
            current, reach = origin, WEAK_REACH
            chain = []
            while grid.distance(current, target) / units > reach and len(chain) < MAX_REPEATERS:
                walked = 0
                ideal = target
                previous = current
                for point in grid.path(current, target):
                    walked += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
                    if walked >= 0.8 * reach * units:
                        ideal = point
                        break
                field = grid.field(ideal)
                free = spares.get(BUFFER, [])
                if not free:
                    fail("no free BUFx2 spare is left for a repeater")
                spare = min(free, key=lambda name: field[grid.cell(layout.places[name])])
                # a repeater that lands beside the loads only adds a stage
                if grid.distance(layout.places[spare], target) < 0.15 * grid.distance(current, target):
                    break
                spares[BUFFER].remove(spare)
                name = f"repeater_{len(repeaters)}"
                chain.append(name)
                repeaters.append(name)
                taken[name] = spare
                variant[name] = (None, {})
                design.kind[name] = BUFFER
                group[name] = group[far[0][1]] if far[0][0] == "item" else find(far[0][1])
                current, reach = layout.places[spare], BUFFER_REACH
            if not chain:
                continue
            chains.append((net, origin, [taken[name] for name in chain], target))
            # the chain's nets: the first input on the original net, each output a new net
            input_net = net
            for position, name in enumerate(chain):
                output_net = f"{net}__{name}"
                design.pins[name] = {"A": input_net, "Y": output_net}
                design.driver[output_net] = ("item", name, "Y")
                new_loads.setdefault(input_net, []).append(("item", name, "A"))
                input_net = output_net
            for load in far:
                design.loads[net].remove(load)
                new_loads.setdefault(input_net, []).append(load)
                if load[0] == "item":
                    design.pins[load[1]][load[2]] = input_net
            if found is not None:
                design.repeated_tap[chain[0]] = found
    for net, loads in new_loads.items():
        design.loads[net].extend(loads)

    # nets: a leaf's loads take the net tapped for their group, a flop's output keeps
    # the spare's own net, every other net is new
    new_nets = {}
    register_spares = {index: taken[name] for index, name in design.flops.items()}

    def net_name(net, item_group):
        driver = design.driver[net]
        if driver[0] == "leaf":
            return taps[(driver[1], item_group)][0]
        if driver[1] in design.flops.values():
            return layout.instances[taken[driver[1]]].pins[driver[2]]
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}_{len(new_nets)}"
        return new_nets[net]

    edits = []

    def edit(direction, instance, pin, net):
        if layout.instances[instance].pins.get(pin) != net:
            edits.append((direction, instance, pin, net))

    for item in items + repeaters:
        spare = taken[item]
        spare_group = spare.split("_")[1]
        pins, tied = variant.get(item, (None, {}))
        for pin, net in sorted(design.pins[item].items()):
            physical = pins[pin] if pins else pin
            if net in design.constant:
                edit("input", spare, physical, ties[(spare_group, design.constant[net])])
            elif pin in OUTPUT_PINS:
                if item in design.flops.values():
                    continue
                edit("output", spare, physical, net_name(net, None))
            else:
                edit("input", spare, physical, net_name(net, load_group(("item", item, pin))))
        for pin, tie in sorted(tied.items()):
            edit("input", spare, pin, ties[(spare_group, tie)])
    for net, loads in sorted(design.loads.items()):
        for load in loads:
            if load[0] == "fixed":
                edit("input", load[1], load[2], net_name(net, load_group(load)))

    with open(f"{args.dir}/spares.tsv", "w") as out:
        for item in items + repeaters:
            x, y = layout.places[taken[item]]
            pins = variant.get(item, (None, {}))[0] or {}
            nets = " ".join(f"{pins.get(pin, pin)}={net}" for pin, net in sorted(design.pins[item].items()))
            out.write(f"{taken[item]}\t{design.kind[item]}\t{x / units:.1f}\t{y / units:.1f}\t{group[item]}\t{nets}\n")

    with open(f"{args.dir}/edits.tsv", "w") as out:
        for name in sorted(new_nets.values()):
            out.write(f"net\t{name}\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")

    # estimated wire of each driver to its farthest load, against its reach
    longest = []
    for net, loads in design.loads.items():
        if net in design.constant or not loads:
            continue
        driver = design.driver[net]
        if driver[0] == "leaf":
            origins = {found: where(("tap", driver[1], found)) for found in leaf_groups(driver[1])}
        else:
            origins = {None: where(("item", driver[1]))}
        for load in loads:
            found = load_group(load) if driver[0] == "leaf" else None
            origin = origins.get(found) or next(iter(origins.values()))
            reach = BUFFER_REACH if driver[0] == "item" and design.kind[driver[1]] == BUFFER else WEAK_REACH
            longest.append((grid.distance(origin, where(load)) / units, reach, net))

    counts = defaultdict(int)
    for item, spare in taken.items():
        counts[spare_kind(layout.instances[spare].master)] += 1
    report = [f"spares taken: {sum(counts.values())}"]
    report += [f"  {kind:8s} {count:3d}  ({len(spares.get(kind, []))} left)" for kind, count in sorted(counts.items())]
    report.append(f"repeaters: {len(repeaters)}")
    for net, origin, chain, target in chains:
        steps = [origin] + [layout.places[spare] for spare in chain] + [target]
        lengths = " ".join(f"{grid.distance(a, b) / units:.0f}" for a, b in zip(steps, steps[1:]))
        report.append(f"  {net}: {' '.join(chain)}, segments {lengths} um")
    report.append(f"new nets: {len(new_nets)}, pins moved: {len(edits)}")
    for index in sorted(design.leaves):
        for (leaf, found), (net, tap, _) in sorted(taps.items()):
            if leaf == index:
                report.append(f"  cut_{index} taps {net} at ({tap[0] / units:.1f}, {tap[1] / units:.1f}) um")
    worst = max(longest, key=lambda item: item[0] / item[1])
    report.append(f"longest wire against its driver's reach: {worst[0]:.1f} of {worst[1]:.0f} um ({worst[2]})")
    over = [item for item in longest if item[0] > item[1] + 20]
    with open(f"{args.dir}/assign.rpt", "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if over:
        fail(f"{len(over)} loads lie more than 20 um beyond their driver's reach, such as net {over[0][2]} at {over[0][0]:.0f} um")

    if args.patched:
        verify(args, layout, edits, new_nets, register_spares, nodes)


def nearest(names, layout, centre):
    best = None
    best_distance = None
    for name in names:
        x, y = layout.places[name]
        distance = abs(x - centre[0]) + abs(y - centre[1])
        if best is None or distance < best_distance:
            best, best_distance = name, distance
    return best


def verify(args, layout, edits, new_nets, register_spares, nodes):
    """the edited layout against the patched netlist, register by register"""
    for kind, instance, pin, net in edits:
        layout.instances[instance].pins[pin] = net
    for index, spare in register_spares.items():
        instance = layout.instances[spare]
        renamed = nodes[index]["instance"]
        layout.instances[renamed] = instance
        del layout.instances[spare]
        instance.name = renamed
    cells = read_liberty(args.lib)
    for seed in (args.seed + 7, args.seed + 8):
        edited = Model(layout, cells, args.width, seed)
        patched = Model(Netlist(args.patched), cells, args.width, seed)
        edited_values = edited.simulate()
        patched_values = patched.simulate()
        differ = []
        for key, net in patched.sinks.items():
            if key.startswith("out:") and any(fnmatch.fnmatchcase(key[4:], p) for p in args.inserted):
                continue
            if key not in edited.sinks:
                fail(f"sink {key} of the patched netlist is not in the edited layout")
            if edited_values.get(edited.sinks[key], 0) != patched_values.get(net, 0):
                differ.append(key)
        if differ:
            fail(f"the edited layout differs from the patched netlist at {len(differ)} sinks, such as "
                 + ", ".join(differ[:5]))
    print(f"edited layout equals the patched netlist at {len(patched.sinks)} sinks in random simulation")


# splice

def net_statements(path):
    """the raw statements of a DEF's NETS section, with its count line"""
    inside = False
    lines = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if re.match(r"NETS\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith("END NETS"):
                return
            lines.append(line)
            if stripped.endswith(";"):
                yield lines[0].split()[1], "".join(lines)
                lines = []


def wire_layers(statement):
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))
    for low, high in re.findall(r"\bVIA(\d)(\d)\w*", statement):
        layers.update((f"M{low}", f"M{high}"))
    return layers


def command_splice(args):
    changed = set(open(args.nets).read().split())
    added = [line.split("\t")[1].strip() for line in open(args.edits) if line.startswith("net\t")]
    routed = {}
    for name, statement in net_statements(args.routed):
        if name in changed:
            routed[name] = statement
    missing = changed - set(routed)
    if missing:
        fail(f"{len(missing)} changed nets are not in {args.routed}, such as {sorted(missing)[0]}")

    report = []
    held = set(args.held_layers)
    broken = []
    replaced = set()
    with open(args.start) as text, open(args.out, "w") as out:
        section = None
        lines = []
        for line in text:
            stripped = line.strip()
            if section is None:
                match = re.match(r"NETS\s+(\d+)\s*;", stripped)
                if match:
                    section = "NETS"
                    line = f"NETS {int(match.group(1)) + len(added)} ;\n"
                out.write(line)
                continue
            if section == "NETS" and stripped.startswith("END NETS"):
                for name in added:
                    out.write(routed[name])
                    report.append((name, set(), wire_layers(routed[name])))
                out.write(line)
                section = "done"
                continue
            if section == "done":
                out.write(line)
                continue
            lines.append(line)
            if not stripped.endswith(";"):
                continue
            statement = "".join(lines)
            lines = []
            name = statement.split()[1]
            if name in changed and name not in added:
                report.append((name, wire_layers(statement), wire_layers(routed[name])))
                replaced.add(name)
                statement = routed[name]
            out.write(statement)
    if replaced | set(added) != changed:
        fail("the start DEF lacks some changed nets: " + ", ".join(sorted(changed - replaced - set(added))[:5]))

    lines = [f"nets changed: {len(changed)} ({len(replaced)} rerouted, {len(added)} new)"]
    all_before = set()
    all_after = set()
    for name, before, after in sorted(report):
        all_before |= before
        all_after |= after
        if held & (before | after):
            broken.append(name)
        lines.append(f"  {name:24s} {' '.join(sorted(before)) or '-':20s} -> {' '.join(sorted(after))}")
    lines.insert(1, f"layers of the changed nets: before {' '.join(sorted(all_before))}, after {' '.join(sorted(all_after))}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))
    if broken:
        fail(f"{len(broken)} changed nets have wires on {' '.join(sorted(held))}, such as {broken[0]}")


# picture

def wire_paths(statement):
    """the wire segments of a DEF net statement, as point pairs"""
    segments = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("+")[0]):
            if last is None and "*" in (x, y):
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
            last = point
        segments += list(zip(points, points[1:]))
    return segments


def command_picture(args):
    """the taken spares and the changed nets' wiring drawn over the layout picture's SVG"""
    sys.path.insert(0, str(__import__("pathlib").Path(__file__).parent))
    import layout_picture

    svg = open(args.svg).read()
    match = re.search(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)"[^>]*stroke="#303030"', svg)
    if not match:
        fail(f"{args.svg} has no die outline")
    left, top, width, height = (float(value) for value in match.groups())
    layout_die = None
    with open(args.def_file) as text:
        for line in text:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line.strip())
            if found:
                layout_die = tuple(int(value) for value in found.groups())
                break
    x1, y1, x2, y2 = layout_die
    scale = width / (x2 - x1)

    def px(x):
        return left + (x - x1) * scale

    def py(y):
        return top + (y2 - y) * scale

    changed = set(open(args.nets).read().split())
    new = {line.split("\t")[1].strip() for line in open(args.edits) if line.startswith("net\t")}
    marks = []
    counts = {"new": 0, "rerouted": 0}
    for name, statement in net_statements(args.def_file):
        if name not in changed:
            continue
        colour = "#d0021b" if name in new else "#f5a623"
        counts["new" if name in new else "rerouted"] += 1
        for a, b in wire_paths(statement):
            marks.append(f'<line x1="{px(a[0]):.2f}" y1="{py(a[1]):.2f}" x2="{px(b[0]):.2f}" y2="{py(b[1]):.2f}" '
                         f'stroke="{colour}" stroke-width="{args.width:.2f}" stroke-opacity="1" stroke-linecap="round"/>')
    taken = 0
    for line in open(args.spares):
        fields = line.rstrip("\n").split("\t")
        x, y = float(fields[2]) * 1000, float(fields[3]) * 1000
        marks.append(f'<circle cx="{px(x):.2f}" cy="{py(y):.2f}" r="{2.5 * args.width:.2f}" fill="none" '
                     f'stroke="#0047ab" stroke-width="{args.width:.2f}" stroke-opacity="1"/>')
        taken += 1
    legend = [("#d0021b", f"new net ({counts['new']})"), ("#f5a623", f"net routed again ({counts['rerouted']})"),
              ("#0047ab", f"spare cell taken ({taken})")]
    size = 10 * args.width / 1.2
    x = left + width + 40 * args.width / 1.2
    y = top + height - 4 * size
    for colour, label in legend:
        marks.append(f'<rect x="{x:.2f}" y="{y - size * 0.8:.2f}" width="{size:.2f}" height="{size * 0.8:.2f}" fill="{colour}"/>')
        marks.append(f'<text x="{x + 1.5 * size:.2f}" y="{y:.2f}" font-family="DejaVu Sans" font-size="{size:.2f}" fill="#000000">{label}</text>')
        y += 1.4 * size
    out_svg = args.out.rsplit(".", 1)[0] + ".svg"
    with open(out_svg, "w") as out:
        out.write(svg.replace("</svg>", "\n".join(marks) + "\n</svg>"))
    layout_picture.convert(out_svg, args.out)
    print(f"wrote {args.out}: {counts['new']} new nets, {counts['rerouted']} routed again, {taken} spares")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    cone = commands.add_parser("cone")
    cone.add_argument("--frozen", required=True)
    cone.add_argument("--patched", required=True)
    cone.add_argument("--layout", required=True, help="netlist of the routed layout")
    cone.add_argument("--lib", action="append", required=True)
    cone.add_argument("--width", type=int, default=32768)
    cone.add_argument("--seed", type=int, default=1)
    cone.add_argument("--max-factors", type=int, default=10)
    cone.add_argument("--held-layers", nargs="*", default=[],
                      help="layers that the change must leave as they are, such as M6 M7")
    cone.add_argument("--out", required=True)
    cone.set_defaults(run=command_cone)

    assign = commands.add_parser("assign")
    assign.add_argument("--dir", required=True, help="folder of cone.json and mapped.v")
    assign.add_argument("--layout", required=True, help="DEF of the routed layout")
    assign.add_argument("--prefix", default="eco_net")
    assign.add_argument("--held-layers", nargs="*", default=[], help="layers that the change must leave as they are")
    assign.add_argument("--lef-file", action="append", default=[], help="LEF of the macros, for their sizes")
    assign.add_argument("--arrivals", help="latest arrival and setup slack at the pins of points.txt, in ps")
    assign.add_argument("--patched", help="patched netlist, to check the edited layout against")
    assign.add_argument("--lib", action="append", default=[])
    assign.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout added or rewired, such as scan_out*")
    assign.add_argument("--width", type=int, default=4096)
    assign.add_argument("--seed", type=int, default=1)
    assign.set_defaults(run=command_assign)

    splice = commands.add_parser("splice")
    splice.add_argument("--start", required=True, help="DEF of the routed layout before the change")
    splice.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    splice.add_argument("--nets", required=True, help="names of the changed nets")
    splice.add_argument("--edits", required=True)
    splice.add_argument("--held-layers", nargs="*", default=[])
    splice.add_argument("--report", required=True)
    splice.add_argument("--out", required=True)
    splice.set_defaults(run=command_splice)

    picture = commands.add_parser("picture")
    picture.add_argument("--svg", required=True, help="SVG of the layout picture")
    picture.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    picture.add_argument("--nets", required=True, help="names of the changed nets")
    picture.add_argument("--edits", required=True)
    picture.add_argument("--spares", required=True, help="spares.tsv of the assignment")
    picture.add_argument("--width", type=float, default=1.2, help="line width in pixels")
    picture.add_argument("--out", required=True)
    picture.set_defaults(run=command_picture)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
