#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import itertools
import re
import sys
from pathlib import Path

sys.setrecursionlimit(20000)

SEPARATOR = "/"
COLUMNS = "bit kind clock edge in out buffers inverters inverts parity cell instance"

FORMAT = f"""\
# Names are those of the netlists without escapes, with {SEPARATOR} between levels of hierarchy.
# The chains shift with the constants given under "shift". Each chain is a block of
# "keyword value" lines, then one line per cell from scan-in to scan-out, then "end".
#   scan_in, scan_out  top-level ports of the chain
#   module, instance   level that holds every cell of the chain (instance - for the top)
#   length             flops, that is shift cycles from scan_in to scan_out
#   cells              flops and lockup latches listed below
#   clock C F L        flops F to L are clocked by port C
#   polarity           true, or inverted where scan_out gives the complement of scan_in
#   scan_out_path      cells from the last cell to scan_out that pass the bit as it is, cells
#                      that invert it, and 1 where the path inverts
#   gate B C I         a gate among the cells between flops (cell C, instance I) after flop B,
#                      or before the first flop for B -, held open by the shift constants
# Cell columns:
#   bit        shift position from scan_in (0 first), - for a lockup latch
#   kind       flop or lockup
#   clock      port that clocks the cell
#   edge       active edge at that port (rise, fall), or transparent level (high, low)
#   in, out    scan data pin and output pin on the chain
#   buffers    cells between the previous cell (or scan_in) and this one that pass the bit as it is
#   inverters  cells there that invert it
#   inverts    1 where the output is the complement of the previous cell's output
#   parity     1 where the output is the complement of the scan_in bit that the cell holds
"""


class TraceError(Exception):
    pass


def fail(message):
    print(f"chain-definition: FAIL, {message}")
    sys.exit(1)


# liberty boolean functions

class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|\S", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")
        self.names = sorted(set(self.collect(self.tree)))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise ValueError(f"cannot read function '{self.text}'")
        self.position += 1
        return token

    def either(self):
        node = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.differ()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or not (token in ("(", "!", "0", "1") or token[0].isalpha() or token[0] == "_"):
                return node
            node = ("and", node, self.differ())

    def differ(self):
        node = self.factor()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.factor())
        return node

    def factor(self):
        token = self.take()
        if token == "!":
            node = ("not", self.factor())
        elif token == "(":
            node = self.either()
            if self.take() != ")":
                raise ValueError(f"cannot read function '{self.text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token[0].isalpha() or token[0] == "_":
            node = ("name", token)
        else:
            raise ValueError(f"cannot read function '{self.text}'")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def collect(self, node):
        if node[0] == "name":
            yield node[1]
        elif node[0] != "const":
            for child in node[1:]:
                yield from self.collect(child)

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "name":
            return values[node[1]]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.table = None
        self.internal = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def sequential(self, pin):
        if pin not in self.functions:
            return False
        names = set(self.functions[pin].names)
        return bool(self.state and names & {self.state["variable"], self.state["complement"]})

    def scan_multiplexer(self):
        return bool(self.state and self.state["kind"] == "ff"
                    and len(set(self.state["next"].names) - self.clock_pins) > 1)


GROUP = re.compile(r"^\s*(pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)\s*\{", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)


def attribute(text, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*(\"((?:[^\"\\]|\\.)*)\"|[^;\s]+)", text, re.S)
    if not match:
        return None
    return match.group(2) if match.group(2) is not None else match.group(1)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start:end])
    return cells


def read_cell(name, body):
    cell = Cell(name)
    groups = list(GROUP.finditer(body))
    for index, group in enumerate(groups):
        end = groups[index + 1].start() if index + 1 < len(groups) else len(body)
        chunk = body[group.end():end]
        kind, argument = group.group(1), group.group(2).replace('"', "").strip()
        if kind == "pin":
            direction = attribute(chunk, "direction")
            if direction is None:
                continue
            cell.directions[argument] = direction
            for key in ("function", "state_function"):
                function = attribute(chunk, key)
                if function is not None and direction == "output":
                    cell.functions[argument] = Expression(function)
            if direction == "internal":
                cell.internal = argument
            if re.search(r"(?<![\w])clock\s*:\s*true", chunk):
                cell.clock_pins.add(argument)
        elif kind in ("ff", "latch"):
            variable, complement = [part.strip() for part in argument.split(",")]
            if kind == "ff":
                trigger, data = attribute(chunk, "clocked_on"), attribute(chunk, "next_state")
            else:
                trigger, data = attribute(chunk, "enable"), attribute(chunk, "data_in")
            cell.state = {"kind": kind, "variable": variable, "complement": complement,
                          "trigger": Expression(trigger), "next": Expression(data)}
        elif kind == "statetable":
            names = [part.split() for part in argument.split(",")]
            rows = attribute(chunk, "table").replace("\\\n", " ").replace("\\", " ")
            cell.table = (names[0], names[1][0],
                          [[field.split() for field in row.split(":")] for row in rows.split(",") if row.strip()])
    return cell


# structural verilog

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
STATEMENT = re.compile(rf"^\s*(\S+)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                         re.S)
TOKENS = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*)'([bBdDhHoO])([0-9a-fA-FxXzZ_]+)|(\d+)|([.(){},\[\]:=])")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(size, base, digits):
    digits = digits.replace("_", "").lower()
    if base in "dD":
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base.lower()]
        bits = "".join("x" * width if digit in "xz" else bin(int(digit, 16))[2:].zfill(width) for digit in digits)
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [("const", None if bit == "x" else int(bit)) for bit in bits]


class Instance:
    __slots__ = ("cell", "name", "pins", "connections")

    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.pins = None


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.vectors = {}
        self.port_bits = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None

    def bits(self, name, select=None):
        if select is not None:
            return [f"{name}[{index}]" for index in bit_range(*select)]
        if name in self.vectors:
            return [f"{name}[{index}]" for index in bit_range(*self.vectors[name])]
        return [name]


def expression_bits(module, tokens):
    # tokens of one connection or assign side, as (kind, value) pairs
    bits = []
    position = 0
    while position < len(tokens):
        kind, value = tokens[position]
        position += 1
        if kind == "name":
            select = None
            if position < len(tokens) and tokens[position] == ("punct", "["):
                first = int(tokens[position + 1][1])
                if tokens[position + 2] == ("punct", ":"):
                    select = (first, int(tokens[position + 3][1]))
                    position += 5
                else:
                    select = (first, first)
                    position += 3
            bits += module.bits(value, select)
        elif kind == "const":
            bits += value
        elif value not in ("{", "}", ","):
            raise ValueError(f"cannot read connection near '{value}'")
    return bits


def tokenize(text):
    tokens = []
    for escaped, name, size, base, digits, number, punct in TOKENS.findall(text):
        if escaped or name:
            tokens.append(("name", escaped or name))
        elif digits:
            tokens.append(("const", constant_bits(size, base, digits)))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("punct", punct))
    return tokens


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    for chunk in text.split("endmodule"):
        header = re.search(rf"\bmodule\s+({IDENTIFIER})\s*(\((.*?)\))?\s*;", chunk, re.S)
        if not header:
            continue
        module = Module(plain(header.group(1)))
        for statement in chunk[header.end():].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in re.findall(IDENTIFIER, names):
                    name = plain(name)
                    if msb is not None:
                        module.vectors[name] = (int(msb), int(lsb))
                    if kind != "wire" and kind != "reg":
                        module.directions[name] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((left, right))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            cell, name, connections = instance.groups()
            if connections.strip():
                module.instances[plain(name)] = Instance(cell, plain(name), connections)
        for port, direction in module.directions.items():
            module.port_bits[port] = module.bits(port)
        modules[module.name] = module


# design and tracing

class Design:
    def __init__(self, modules, cells, top, constants):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.constants = constants
        self.paths = {(): self.top}
        self.values = {}
        self.clocks = {}

    def prepare(self, module):
        if module.drivers is not None:
            return
        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.port_bits[port]:
                    drivers[bit] = ("input", bit)
        for instance in module.instances.values():
            instance.pins = {}
            tokens = tokenize(instance.connections)
            position = 0
            while position < len(tokens):
                if tokens[position] != ("punct", "."):
                    position += 1
                    continue
                pin = tokens[position + 1][1]
                depth, end = 0, position + 2
                while True:
                    if tokens[end] == ("punct", "("):
                        depth += 1
                    elif tokens[end] == ("punct", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = expression_bits(module, tokens[position + 3:end])
                position = end + 1
                self.connect(module, instance, pin, bits, drivers)
        for left, right in module.assigns:
            targets = expression_bits(module, tokenize(left))
            sources = expression_bits(module, tokenize(right))
            for target, source in zip(reversed(targets), reversed(sources)):
                self.drive(drivers, module, target, ("assign", source))
        module.drivers = drivers

    def connect(self, module, instance, pin, bits, drivers):
        child = self.modules.get(instance.cell)
        if child is not None:
            ports = child.port_bits.get(pin)
            if ports is None:
                raise TraceError(f"{instance.cell} has no port {pin}")
            for port_bit, net in zip(reversed(ports), reversed(bits)):
                instance.pins[port_bit] = net
                if child.directions[pin] == "output" and isinstance(net, str):
                    self.drive(drivers, module, net, ("sub", instance, port_bit))
            return
        if not bits:
            return
        net = bits[-1]
        instance.pins[pin] = net
        cell = self.cells.get(instance.cell)
        if cell is not None and cell.directions.get(pin) == "output" and isinstance(net, str):
            self.drive(drivers, module, net, ("cell", instance, pin))

    def drive(self, drivers, module, net, source):
        if net in drivers:
            raise TraceError(f"net {net} of {module.name} has two drivers")
        drivers[net] = source

    def module_at(self, path):
        if path not in self.paths:
            parent = self.module_at(path[:-1])
            self.prepare(parent)
            self.paths[path] = self.modules[parent.instances[path[-1]].cell]
        module = self.paths[path]
        self.prepare(module)
        return module

    def source(self, path, net):
        # follows nets across ports and assigns to the cell or top port that drives them
        for _ in range(1000):
            if isinstance(net, tuple):
                return net
            module = self.module_at(path)
            driver = module.drivers.get(net)
            if driver is None:
                return ("open", path, net)
            if driver[0] == "input":
                if not path:
                    return ("port", net)
                parent = self.module_at(path[:-1])
                net = parent.instances[path[-1]].pins.get(net)
                path = path[:-1]
                if net is None:
                    return ("open", path, driver[1])
            elif driver[0] == "sub":
                path, net = path + (driver[1].name,), driver[2]
            elif driver[0] == "assign":
                net = driver[1]
            else:
                return ("cell", path, driver[1], driver[2])
        raise TraceError(f"net {net} loops through assigns")

    def value(self, path, net):
        key = (path, net)
        if key in self.values:
            return self.values[key]
        self.values[key] = None
        found = self.source(path, net)
        result = None
        if found[0] == "port":
            result = self.constants.get(found[1])
        elif found[0] == "const":
            result = found[1]
        elif found[0] == "cell":
            _, cell_path, instance, pin = found
            cell = self.cells.get(instance.cell)
            if cell is not None and pin in cell.functions and not cell.sequential(pin) and cell.table is None:
                expression = cell.functions[pin]
                known = {name: self.pin_value(cell_path, instance, name) for name in expression.names}
                unknown = [name for name, value in known.items() if value is None]
                outcomes = set()
                for choice in itertools.product((0, 1), repeat=len(unknown)):
                    known.update(zip(unknown, choice))
                    outcomes.add(expression.evaluate(known))
                result = outcomes.pop() if len(outcomes) == 1 else None
        self.values[key] = result
        return result

    def pin_value(self, path, instance, pin):
        net = instance.pins.get(pin)
        return None if net is None else self.value(path, net)

    def sensitize(self, path, instance, function, inputs, what):
        # the one input that the function follows once the shift constants are applied
        known = {pin: self.pin_value(path, instance, pin) for pin in inputs}
        free = [pin for pin, value in known.items() if value is None]
        if len(free) > 8:
            raise TraceError(f"{what}: too many free inputs")
        table = {}
        for choice in itertools.product((0, 1), repeat=len(free)):
            known.update(zip(free, choice))
            table[choice] = function(known)
        followed = [pin for index, pin in enumerate(free)
                    if any(table[choice] != table[choice[:index] + (1 - choice[index],) + choice[index + 1:]]
                           for choice in table)]
        if len(followed) != 1:
            raise TraceError(f"{what}: follows {', '.join(followed) or 'no input'} in shift")
        pin = followed[0]
        index = free.index(pin)
        inverts = {table[choice] ^ choice[index] for choice in table}
        if len(inverts) != 1:
            raise TraceError(f"{what}: does not follow {pin} alone in shift")
        return pin, inverts.pop()

    def name(self, path, instance):
        return SEPARATOR.join(path + (instance.name,))

    def clock(self, path, net):
        key = (path, net)
        if key in self.clocks:
            return self.clocks[key]
        found = self.source(path, net)
        if found[0] == "port":
            result = (found[1], 0)
        elif found[0] == "cell":
            _, cell_path, instance, pin = found
            cell = self.cells.get(instance.cell)
            what = f"clock through {self.name(cell_path, instance)} ({instance.cell})"
            if cell is None or pin not in cell.functions or cell.state is not None:
                raise TraceError(f"{what}: not a buffer, inverter or clock gate")
            expression = cell.functions[pin]
            extra = {}
            if cell.table is not None:
                extra[cell.internal] = self.gate_state(cell_path, instance, cell, what)
            inputs = [name for name in expression.names if name not in extra]
            through, inverts = self.sensitize(cell_path, instance,
                                              lambda values: expression.evaluate({**values, **extra}), inputs, what)
            root, inverted = self.clock(cell_path, instance.pins[through])
            result = (root, inverted ^ inverts)
        else:
            raise TraceError(f"clock net {net} in {SEPARATOR.join(path) or self.top.name} has no driver")
        self.clocks[key] = result
        return result

    def gate_state(self, path, instance, cell, what):
        # a clock gate passes the clock in shift when its latch loads 1 while the clock is low
        names, variable, rows = cell.table
        known = {name: 0 if name in cell.clock_pins else self.pin_value(path, instance, name) for name in names}
        free = [name for name in names if known[name] is None]
        loads = set()
        for choice in itertools.product((0, 1), repeat=len(free)):
            known.update(zip(free, choice))
            for inputs, _, outputs in rows:
                if all(field == "-" or known[name] == (field == "H") for name, field in zip(names, inputs)):
                    loads.add(outputs[0])
                    break
        if loads != {"H"}:
            raise TraceError(f"{what}: clock gate not held open in shift")
        return 1

    def stage(self, path, instance, cell, pin):
        what = f"{self.name(path, instance)} ({instance.cell})"
        state = cell.state
        output = cell.functions[pin]
        inputs = [name for name in cell.inputs() if name not in cell.clock_pins]

        def shifted(values):
            loaded = state["next"].evaluate(values)
            return output.evaluate({state["variable"]: loaded, state["complement"]: 1 - loaded})

        data, inverts = self.sensitize(path, instance, shifted, inputs, what)
        clock_pins = state["trigger"].names
        if len(clock_pins) != 1:
            raise TraceError(f"{what}: clocked by {' '.join(clock_pins)}")
        clock_pin = clock_pins[0]
        root, inverted = self.clock(path, instance.pins[clock_pin])
        active_high = state["trigger"].evaluate({clock_pin: 1}) ^ inverted
        if state["kind"] == "ff":
            kind, edge = "flop", "rise" if active_high else "fall"
        else:
            kind, edge = "lockup", "high" if active_high else "low"
        return {"kind": kind, "path": path, "instance": instance, "in": data, "out": pin,
                "inverts": inverts, "clock": root, "edge": edge}

    def trace(self, scan_out):
        items = []
        seen = set()
        path, net = (), scan_out
        while True:
            found = self.source(path, net)
            if found[0] == "port":
                scan_in = found[1]
                break
            if found[0] != "cell":
                raise TraceError(f"{scan_out}: reaches {found[0]} net {found[-1]}")
            _, path, instance, pin = found
            key = (path, instance.name)
            if key in seen:
                raise TraceError(f"{scan_out}: loops at {self.name(path, instance)}")
            seen.add(key)
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise TraceError(f"{scan_out}: reaches {self.name(path, instance)}, "
                                 f"a {instance.cell} without a Liberty view")
            if cell.sequential(pin):
                item = self.stage(path, instance, cell, pin)
            elif pin in cell.functions and cell.state is None and cell.table is None:
                what = f"{self.name(path, instance)} ({instance.cell})"
                expression = cell.functions[pin]
                data, inverts = self.sensitize(path, instance, expression.evaluate, expression.names, what)
                item = {"kind": "path", "path": path, "instance": instance, "in": data, "inverts": inverts,
                        "gate": len(cell.inputs()) > 1}
            else:
                raise TraceError(f"{scan_out}: reaches {self.name(path, instance)} ({instance.cell}), "
                                 f"which does not pass data in shift")
            items.append(item)
            net = instance.pins[item["in"]]
        items.reverse()
        return scan_in, items

    def walk(self, path=()):
        module = self.module_at(path)
        for instance in module.instances.values():
            if instance.cell in self.modules:
                yield from self.walk(path + (instance.name,))
            else:
                yield path, instance


# definition

def chain_record(number, scan_in, scan_out, items, design):
    cells, gates = [], []
    buffers = inverters = parity = bit = 0
    for item in items:
        name = design.name(item["path"], item["instance"])
        if item["kind"] == "path":
            if item["gate"]:
                gates.append((bit - 1 if bit else "-", item["instance"].cell, name))
            inverters += item["inverts"]
            buffers += 1 - item["inverts"]
            parity ^= item["inverts"]
            continue
        stage_inverts = (inverters + item["inverts"]) % 2
        parity ^= item["inverts"]
        cells.append({"bit": bit if item["kind"] == "flop" else "-", "kind": item["kind"], "clock": item["clock"],
                      "edge": item["edge"], "in": item["in"], "out": item["out"], "buffers": buffers,
                      "inverters": inverters, "inverts": stage_inverts, "parity": parity,
                      "cell": item["instance"].cell, "instance": name, "path": item["path"],
                      "name": item["instance"].name})
        bit += item["kind"] == "flop"
        buffers = inverters = 0
    if bit == 0:
        raise TraceError(f"{scan_out}: no flop between {scan_in} and {scan_out}")
    paths = [cell["path"] for cell in cells]
    common = paths[0]
    for path in paths[1:]:
        while path[:len(common)] != common:
            common = common[:-1]
    module = design.module_at(common).name
    return {"number": number, "scan_in": scan_in, "scan_out": scan_out, "cells": cells, "length": bit,
            "gates": gates, "tail": (buffers, inverters, inverters % 2), "polarity": parity,
            "module": module, "instance": SEPARATOR.join(common) or "-"}


def clock_stretches(cells):
    stretches = []
    for cell in cells:
        if cell["kind"] != "flop":
            continue
        if stretches and stretches[-1][0] == cell["clock"]:
            stretches[-1][2] = cell["bit"]
        else:
            stretches.append([cell["clock"], cell["bit"], cell["bit"]])
    return stretches


def write_definition(path, chains, design, netlists, constants, summary):
    lines = [f"# scan chain definition of {design.top.name}",
             "# generated by checks/chain_definition.py from the netlists below; do not edit"]
    for netlist in netlists:
        digest = hashlib.sha256(Path(netlist).read_bytes()).hexdigest()[:16]
        lines.append(f"# netlist {netlist} sha256 {digest}")
    lines.append("#")
    lines += FORMAT.splitlines()
    lines += ["", f"design {design.top.name}", f"chains {len(chains)}",
              "shift " + " ".join(f"{port}={value}" for port, value in constants.items()),
              f"scan_flops {summary['flops']}", f"lockup_latches {summary['lockups']}"]
    for chain in chains:
        cells = chain["cells"]
        lines += ["", f"chain {chain['number']}", f"scan_in {chain['scan_in']}", f"scan_out {chain['scan_out']}",
                  f"module {chain['module']}", f"instance {chain['instance']}", f"length {chain['length']}",
                  f"cells {len(cells)}"]
        lines += [f"clock {clock} {first} {last}" for clock, first, last in clock_stretches(cells)]
        lines.append(f"polarity {'inverted' if chain['polarity'] else 'true'}")
        lines.append("scan_out_path {} {} {}".format(*chain["tail"]))
        lines += [f"gate {bit} {cell} {name}" for bit, cell, name in chain["gates"]]
        keys = COLUMNS.split()
        widths = [max(len(key), *(len(str(cell[key])) for cell in cells)) for key in keys[:-1]]
        lines.append("# " + " ".join([key.ljust(width) for key, width in zip(keys, widths)] + keys[-1:]))
        for cell in cells:
            lines.append("  " + " ".join([str(cell[key]).ljust(width) for key, width in zip(keys, widths)]
                                         + [cell["instance"]]))
        lines.append("end")
    temporary = Path(str(path) + ".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--shift", nargs="+", default=["test_mode=1", "scan_en=1"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in args.netlist + args.liberty if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    constants = {}
    for setting in args.shift:
        port, _, value = setting.partition("=")
        if value not in ("0", "1"):
            fail(f"shift constant '{setting}' is not PORT=0 or PORT=1")
        constants[port] = int(value)

    modules = {}
    for netlist in args.netlist:
        try:
            read_netlist(netlist, modules)
        except ValueError as error:
            fail(str(error))
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    wanted = {instance.cell for module in modules.values() for instance in module.instances.values()}
    cells = read_liberty(args.liberty, wanted - set(modules))
    design = Design(modules, cells, args.top, constants)
    try:
        for module in modules.values():
            design.prepare(module)
    except (TraceError, ValueError) as error:
        fail(str(error))

    top = design.top
    for port in (args.scan_in, args.scan_out, *constants):
        if port not in top.directions:
            fail(f"{args.top} has no port {port}")
    errors = []
    chains = []
    for number, scan_out in enumerate(reversed(top.port_bits[args.scan_out])):
        try:
            scan_in, items = design.trace(scan_out)
            chains.append(chain_record(number, scan_in, scan_out, items, design))
        except TraceError as error:
            errors.append(str(error))

    used = [chain["scan_in"] for chain in chains]
    for port in top.port_bits[args.scan_in]:
        if used.count(port) > 1:
            errors.append(f"{port} feeds {used.count(port)} chains")
    for port in used:
        if port not in top.port_bits[args.scan_in]:
            errors.append(f"a chain starts at {port}, not at a scan input")

    # every flop with a scan multiplexer must sit on a chain
    chained = {(cell["path"], cell["name"]) for chain in chains for cell in chain["cells"]}
    flops = off_chain = 0
    for path, instance in design.walk():
        cell = cells.get(instance.cell)
        if cell is not None and cell.scan_multiplexer():
            flops += 1
            if (path, instance.name) not in chained:
                off_chain += 1
                if off_chain <= 10:
                    errors.append(f"scan flop {design.name(path, instance)} is on no chain")
    if off_chain > 10:
        errors.append(f"{off_chain} scan flops are on no chain")

    if errors:
        for error in errors:
            print(f"ERROR {error}")
        fail(f"no definition written, {len(errors)} {'error' if len(errors) == 1 else 'errors'}")

    summary = {"flops": flops, "lockups": sum(cell["kind"] == "lockup" for chain in chains for cell in chain["cells"])}
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_definition(args.out, chains, design, args.netlist, constants, summary)
    for chain in chains:
        clocks = ", ".join(f"{clock} {first}-{last}" for clock, first, last in clock_stretches(chain["cells"]))
        lockups = sum(cell["kind"] == "lockup" for cell in chain["cells"])
        print(f"chain {chain['number']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops, "
              f"{lockups} lockup, {'inverted' if chain['polarity'] else 'true'}, {clocks}")
    print(f"chain-definition: {len(chains)} chains, {flops} scan flops, {summary['lockups']} lockup latches, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
