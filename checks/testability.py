#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INF = math.inf


def fail(message):
    print(f"testability: FAIL, {message}")
    sys.exit(1)


# boolean functions as truth tables, row r holding input i in bit i

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'()&*|+^]))")


def variable_masks(count):
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]


def truth_table(text, names, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            fail(f"{where}: cannot read function '{text}'")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    masks = dict(zip(names, variable_masks(len(names))))
    full = (1 << (1 << len(names))) - 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # liberty precedence: not, xor, and, or
    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = disjunction()
            if take() != ")":
                fail(f"{where}: unbalanced '{text}'")
        elif token == "!":
            value = full & ~primary()
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in masks:
            value = masks[token]
        else:
            fail(f"{where}: '{token}' in '{text}' is not an input of the cell")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value |= conjunction()
        return value

    if not tokens:
        fail(f"{where}: empty function")
    value = disjunction()
    if index != len(tokens):
        fail(f"{where}: cannot read function '{text}'")
    return value


def prime_cubes(table, count):
    # Quine-McCluskey over cubes of (values, care)
    rows = 1 << count
    current = {(row, rows - 1) for row in range(rows) if table >> row & 1}
    primes = set()
    while current:
        merged = set()
        used = set()
        by_care = defaultdict(list)
        for cube in current:
            by_care[cube[1]].append(cube)
        for care, cubes in by_care.items():
            present = set(cubes)
            for values, _ in cubes:
                for bit in range(count):
                    flag = 1 << bit
                    if care & flag and not values & flag and (values | flag, care) in present:
                        merged.add((values, care & ~flag))
                        used.add((values, care))
                        used.add((values | flag, care))
        primes |= current - used
        current = merged
    return sorted(primes, key=lambda cube: bin(cube[1]).count("1"))


def cube_rows(cube, count):
    values, care = cube
    return sum(1 << row for row in range(1 << count) if row & care == values)


def literals(cube, count):
    values, care = cube
    return tuple((bit, values >> bit & 1) for bit in range(count) if care >> bit & 1)


def depends_on(table, rows, bit):
    flag = 1 << bit
    row = 0
    while rows:
        if rows & 1 and (table >> row & 1) != (table >> (row ^ flag) & 1):
            return True
        rows >>= 1
        row += 1
    return False


# cubes that set the output to 1 and to 0, and for each input the cubes of the
# other inputs that pass it to the output
class Function:
    def __init__(self, table, count):
        full = (1 << (1 << count)) - 1
        self.table = table
        self.count = count
        self.one = [literals(cube, count) for cube in prime_cubes(table, count)]
        self.zero = [literals(cube, count) for cube in prime_cubes(full & ~table, count)]
        self.sensitize = []
        masks = variable_masks(count)
        for bit in range(count):
            flag = 1 << bit
            low = high = 0
            for row in range(1 << count):
                if table >> (row & ~flag) & 1:
                    low |= 1 << row
                if table >> (row | flag) & 1:
                    high |= 1 << row
            options = []
            for cube in prime_cubes(low ^ high, count):
                rows = cube_rows(cube, count)
                # a side input the cube leaves free must still be set to a known value
                extras = tuple(other for other in range(count) if other != bit and not cube[1] >> other & 1
                               and depends_on(table, rows & ~masks[bit], other))
                options.append((literals(cube, count), extras))
            self.sensitize.append(options)

    def constant(self, known):
        rows = (1 << (1 << self.count)) - 1
        masks = variable_masks(self.count)
        for bit, value in known.items():
            rows &= masks[bit] if value else ~masks[bit]
        if self.table & rows == rows:
            return 1
        if self.table & rows == 0:
            return 0
        return None


# liberty

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
GROUP_START = re.compile(r"(?<![\w])(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
TYPE_GROUP = re.compile(r"(?<![\w])type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")


def attribute(text, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*(\"[^\"]*\"|[^;\s]+)", text)
    return match.group(1).strip('"') if match else None


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.state = None


def read_liberty(paths, wanted, boundaries, scan_pattern):
    found = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        types = {}
        for name, body in TYPE_GROUP.findall(text):
            start, end = attribute(body, "bit_from"), attribute(body, "bit_to")
            if start is not None and end is not None:
                types[name] = (int(start), int(end))
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in found:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            found[name] = read_cell(name, text[start:end], types, f"{path}: {name}",
                                    name in boundaries, scan_pattern)
    return found


def read_cell(name, block, types, where, boundary, scan_pattern):
    cell = Cell(name)
    groups = list(GROUP_START.finditer(block))
    pins = {}
    sequential = []
    for number, match in enumerate(groups):
        end = groups[number + 1].start() if number + 1 < len(groups) else len(block)
        body = block[match.end():end]
        kind, label = match.group(1), match.group(2).strip().strip('"')
        if kind in ("pin", "bus"):
            width = None
            if kind == "bus":
                bus_type = attribute(body, "bus_type")
                if bus_type not in types:
                    fail(f"{where}: bus {label} has no known type")
                width = types[bus_type]
            pins[label] = (attribute(body, "direction"), attribute(body, "function"),
                           attribute(body, "state_function"), width, body)
        else:
            sequential.append((kind, label, match.group(0) + body))
    for label, (direction, _, _, width, _) in pins.items():
        if direction == "input":
            cell.inputs.append(label)
        elif direction == "output":
            cell.outputs.append(label)
        elif direction != "internal":
            fail(f"{where}: pin {label} has direction {direction}")
        if width:
            cell.widths[label] = width
    if boundary:
        cell.kind = "macro"
        return cell

    gating = attribute(block, "clock_gating_integrated_cell")
    if gating:
        read_clock_gate(cell, block, pins, sequential, gating, where)
        return cell
    if len(sequential) > 1:
        fail(f"{where}: more than one state group")
    if sequential:
        kind, label, body = sequential[0]
        variables = [part.strip() for part in label.split(",")]
        if attribute(body, "clear") or attribute(body, "preset"):
            fail(f"{where}: asynchronous clear or preset is not modelled")
        if kind == "ff":
            clock = attribute(body, "clocked_on")
            if clock not in cell.inputs:
                fail(f"{where}: clocked_on '{clock}' is not a single input")
            data = [pin for pin in cell.inputs if pin != clock]
            next_state = attribute(body, "next_state")
            if next_state is None:
                fail(f"{where}: ff without next_state")
            cell.kind = "scan" if fnmatch.fnmatchcase(name, scan_pattern) else "flop"
            cell.state = {"clock": clock, "inverted": False, "data": data,
                          "next": Function(truth_table(next_state, data, where), len(data))}
        elif kind == "latch":
            enable = attribute(body, "enable") or ""
            inverted = enable.startswith("!")
            clock = enable.lstrip("!").strip()
            if clock not in cell.inputs:
                fail(f"{where}: latch enable '{enable}' is not a single input")
            data = [pin for pin in cell.inputs if pin != clock]
            data_in = attribute(body, "data_in")
            if data_in is None:
                fail(f"{where}: latch without data_in")
            cell.kind = "latch"
            cell.state = {"clock": clock, "inverted": inverted, "data": data,
                          "next": Function(truth_table(data_in, data, where), len(data))}
        else:
            fail(f"{where}: statetable outside a clock gate is not modelled")
        # an output is the state (0) or its complement (1)
        same = {variables[0]} | {"!" + name for name in variables[1:]}
        inverse = {"!" + variables[0]} | set(variables[1:])
        for output in cell.outputs:
            function = (pins[output][1] or "").replace(" ", "")
            if function in same:
                cell.functions[output] = 0
            elif function in inverse:
                cell.functions[output] = 1
            else:
                fail(f"{where}: output {output} function '{function}' is not the state")
        return cell

    for output in cell.outputs:
        function = pins[output][1]
        if function is None:
            fail(f"{where}: output {output} has no function")
        cell.functions[output] = Function(truth_table(function, cell.inputs, where), len(cell.inputs))
    cell.kind = "tie" if not cell.inputs else "logic"
    return cell


def read_clock_gate(cell, block, pins, sequential, gating, where):
    # the enable latch is open in the low phase before the edge it gates, so
    # within one cycle the cell is the gated clock function of its inputs
    if not gating.startswith("latch_posedge"):
        fail(f"{where}: clock gate style {gating} is not modelled")
    roles = {}
    for label, (_, _, _, _, body) in pins.items():
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
            if attribute(body, role) == "true":
                roles[role] = label
    clock = roles.get("clock_gate_clock_pin")
    tables = [body for kind, _, body in sequential if kind == "statetable"]
    if clock is None or len(tables) != 1 or len(cell.outputs) != 1:
        fail(f"{where}: clock gate without one clock pin, statetable and output")
    header = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"", tables[0])
    table = re.search(r"table\s*:\s*\"([^\"]*)\"", tables[0].replace("\\\n", " "))
    if not header or not table:
        fail(f"{where}: cannot read statetable")
    inputs = header.group(1).split()
    state = header.group(2).strip()
    others = [pin for pin in inputs if pin != clock]
    open_rows = 0
    for row in table.group(1).split(","):
        fields = [part.split() for part in row.replace("\\", " ").split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            fail(f"{where}: cannot read statetable row '{row.strip()}'")
        levels = dict(zip(inputs, fields[0]))
        result = fields[2][0]
        if levels[clock] == "H":
            if result != "N":
                fail(f"{where}: clock gate latch is not closed while {clock} is high")
            continue
        if result not in ("H", "L"):
            fail(f"{where}: statetable row '{row.strip()}' is not modelled")
        if result == "H":
            for index in range(1 << len(others)):
                if all(levels[pin] == "-" or (levels[pin] == "H") == bool(index >> bit & 1)
                       for bit, pin in enumerate(others)):
                    open_rows |= 1 << index
    output = cell.outputs[0]
    function = pins[output][2] or pins[output][1]
    if function is None or state not in function:
        fail(f"{where}: output {output} is not a function of {state}")
    enable = "(" + " + ".join("(" + " * ".join((pin if index >> bit & 1 else "!" + pin)
                                               for bit, pin in enumerate(others)) + ")"
                              for index in range(1 << len(others)) if open_rows >> index & 1) + ")"
    if open_rows == 0:
        enable = "0"
    expression = re.sub(r"(?<![\w])" + re.escape(state) + r"(?![\w])", enable, function)
    cell.kind = "gate"
    cell.functions[output] = Function(truth_table(expression, cell.inputs, where), len(cell.inputs))


# structural verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|(\S)")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1):
            fail(f"{path}: cannot read '{text[match.start():match.start() + 40].strip()}'")
        tokens.append(match.group(0))
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' near '{' '.join(tokens[position - 5:position + 5])}'")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            parts = []
            while True:
                parts.append(expression())
                token = take()
                if token == "}":
                    return ("concat", parts)
                if token != ",":
                    fail(f"{path}: cannot read a concatenation near {token}")
        if "'" in token:
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0] or 32)
            if base != "b" or any(digit not in "01" for digit in digits):
                fail(f"{path}: constant {token} is not modelled")
            return ("constant", digits.zfill(width)[-width:])
        if token[0].isdigit():
            fail(f"{path}: bare number {token} in a connection")
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                return ("range", name(token), high, low)
            take("]")
            return ("bit", name(token), high)
        return ("name", name(token))

    while position < len(tokens):
        token = take()
        if token == "module":
            if netlist.module is not None:
                fail(f"{path}: more than one module")
            netlist.module = name(take())
            take("(")
            while take() != ")":
                pass
            take(";")
        elif token == "endmodule":
            break
        elif token in ("input", "output", "inout", "wire"):
            bounds = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bounds = (high, low)
            while True:
                signal = name(take())
                if bounds:
                    netlist.ranges[signal] = bounds
                if token != "wire":
                    netlist.ports[signal] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            netlist.aliases.append((left, right))
        else:
            cell, instance = token, name(take())
            take("(")
            pins = {}
            if tokens[position] != ")":
                while True:
                    if take() != ".":
                        fail(f"{path}: {instance} uses positional connections")
                    pin = name(take())
                    take("(")
                    pins[pin] = None if tokens[position] == ")" else expression()
                    take(")")
                    if take() == ")":
                        break
            else:
                take(")")
            take(";")
            netlist.instances.append((cell, instance, pins))
    if netlist.module is None:
        fail(f"{path}: no module")
    return netlist


def bits(netlist, expression):
    # most significant bit first, as written
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(netlist, part)]
    if kind == "constant":
        return ["1'b" + digit for digit in expression[1]]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "range":
        step = -1 if expression[2] >= expression[3] else 1
        return [f"{expression[1]}[{index}]" for index in range(expression[2], expression[3] + step, step)]
    if expression[1] in netlist.ranges:
        high, low = netlist.ranges[expression[1]]
        return bits(netlist, ("range", expression[1], high, low))
    return [expression[1]]


def pin_bits(cell, pin, count, where):
    if pin in cell.widths:
        high, low = cell.widths[pin]
        step = -1 if high >= low else 1
        names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
    else:
        names = [pin]
    if len(names) != count:
        fail(f"{where}: pin {pin} has {len(names)} bits, {count} connected")
    return names


# design graph

class Instance:
    __slots__ = ("name", "cell", "inputs", "outputs", "unit")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.inputs = {}
        self.outputs = {}
        self.unit = None


class Design:
    def __init__(self, netlist, cells, path):
        self.names = []
        self.index = {}
        self.driver = []
        self.loads = []
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.physical = Counter()
        self.top = netlist.module
        parent = {}

        def root(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for left, right in netlist.aliases:
            left_bits, right_bits = bits(netlist, left), bits(netlist, right)
            if len(left_bits) != len(right_bits):
                fail(f"{path}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                parent[root(target)] = root(source)

        def net(name):
            name = root(name)
            if name not in self.index:
                self.index[name] = len(self.names)
                self.names.append(name)
                self.driver.append(("constant", name[-1]) if name.startswith("1'b") else None)
                self.loads.append([])
            return self.index[name]

        for port, direction in netlist.ports.items():
            if direction == "inout":
                fail(f"{path}: inout port {port} is not modelled")
            for bit in bits(netlist, ("name", port)):
                number = net(bit)
                if direction == "input":
                    self.inputs.append(number)
                    self.driver[number] = ("port", bit)
                else:
                    self.outputs.append(number)
                    self.loads[number].append(("port", bit))

        for type_name, name, pins in netlist.instances:
            cell = cells.get(type_name)
            if cell is None:
                if any(expression is not None for expression in pins.values()):
                    fail(f"{path}: cell {type_name} of {name} is in no Liberty file")
                self.physical[type_name] += 1
                continue
            instance = Instance(name, cell)
            number = len(self.instances)
            for pin, expression in pins.items():
                if expression is None:
                    continue
                connected = bits(netlist, expression)
                if pin not in cell.inputs and pin not in cell.outputs:
                    fail(f"{path}: {name} connects {pin}, which {type_name} does not have")
                for pin_bit, net_name in zip(pin_bits(cell, pin, len(connected), f"{path}: {name}"), connected):
                    target = net(net_name)
                    if pin in cell.inputs:
                        instance.inputs[pin_bit] = target
                        self.loads[target].append((number, pin_bit))
                    else:
                        if self.driver[target] is not None:
                            fail(f"{path}: net {self.names[target]} has more than one driver")
                        instance.outputs[pin_bit] = target
                        self.driver[target] = (number, pin_bit)
            self.instances.append(instance)
        self.order, self.looped = self.sort()

    def sort(self):
        # combinational cells, latches and flops without scan, from their sources
        nodes = [number for number, instance in enumerate(self.instances)
                 if instance.cell.kind in ("logic", "gate", "latch", "flop")]
        waiting = {}
        for number in nodes:
            count = 0
            for net in self.instances[number].inputs.values():
                driver = self.driver[net]
                if driver and driver[0] not in ("port", "constant") and \
                        self.instances[driver[0]].cell.kind in ("logic", "gate", "latch", "flop"):
                    count += 1
            waiting[number] = count
        ready = [number for number in nodes if waiting[number] == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for net in self.instances[number].outputs.values():
                for load, _ in self.loads[net]:
                    if load != "port" and load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        done = set(order)
        return order, [number for number in nodes if number not in done]


# measures, after Controllability and Observability (Gate-level Testability Measures: SCOAP)

class Measures:
    def __init__(self, design, held):
        size = len(design.names)
        self.constant = [None] * size
        self.cc = [[INF] * size, [INF] * size]
        self.sc = [[INF] * size, [INF] * size]
        self.co = [INF] * size
        self.so = [INF] * size
        self.held = held


def cube_cost(measure, cube, nets, extras=()):
    total = 0
    for bit, value in cube:
        net = nets[bit]
        total += INF if net is None else measure[value][net]
    for bit in extras:
        net = nets[bit]
        total += INF if net is None else min(measure[0][net], measure[1][net])
    return total


def set_value(measures, net, zero, one, sequential_zero, sequential_one):
    changed = False
    if measures.constant[net] is not None:
        value = measures.constant[net]
        zero, one = (0, INF) if value == 0 else (INF, 0)
        sequential_zero, sequential_one = zero, one
    for table, new in ((measures.cc[0], zero), (measures.cc[1], one),
                       (measures.sc[0], sequential_zero), (measures.sc[1], sequential_one)):
        if new < table[net]:
            table[net] = new
            changed = True
    return changed


def evaluate_forward(measures, instance):
    cell = instance.cell
    kind = cell.kind
    cc, sc = measures.cc, measures.sc
    changed = False
    if kind in ("logic", "gate"):
        nets = [instance.inputs.get(pin) for pin in cell.inputs]
        known = {bit: measures.constant[net] for bit, net in enumerate(nets)
                 if net is not None and measures.constant[net] is not None}
        for pin, net in instance.outputs.items():
            function = cell.functions[pin]
            if measures.constant[net] is None:
                measures.constant[net] = function.constant(known)
            one = min((cube_cost(cc, cube, nets) for cube in function.one), default=INF) + 1
            zero = min((cube_cost(cc, cube, nets) for cube in function.zero), default=INF) + 1
            sequential_one = min((cube_cost(sc, cube, nets) for cube in function.one), default=INF)
            sequential_zero = min((cube_cost(sc, cube, nets) for cube in function.zero), default=INF)
            changed |= set_value(measures, net, zero, one, sequential_zero, sequential_one)
        return changed
    state = cell.state
    nets = [instance.inputs.get(pin) for pin in state["data"]]
    clock = instance.inputs.get(state["clock"])
    function = state["next"]
    values = []
    for measure in (cc, sc):
        one = min((cube_cost(measure, cube, nets) for cube in function.one), default=INF)
        zero = min((cube_cost(measure, cube, nets) for cube in function.zero), default=INF)
        if clock is None:
            edge = INF
        elif kind == "latch":
            edge = measure[0 if state["inverted"] else 1][clock]
        else:
            edge = measure[0][clock] + measure[1][clock]
        values.append((zero + edge, one + edge))
    # a latch adds a gate level and a time frame, a flop a time frame
    step = 1 if kind == "latch" else 0
    for pin, net in instance.outputs.items():
        (zero, one), (sequential_zero, sequential_one) = values
        if cell.functions[pin]:
            zero, one, sequential_zero, sequential_one = one, zero, sequential_one, sequential_zero
        changed |= set_value(measures, net, zero + step, one + step, sequential_zero + 1, sequential_one + 1)
    return changed


def controllability(design, held):
    measures = Measures(design, held)
    for net, value in held.items():
        measures.constant[net] = value
    for net, driver in enumerate(design.driver):
        if driver and driver[0] == "constant":
            measures.constant[net] = int(driver[1])
    for net in design.inputs:
        set_value(measures, net, 1, 1, 0, 0)
    for number, instance in enumerate(design.instances):
        kind = instance.cell.kind
        for pin, net in instance.outputs.items():
            if kind == "tie":
                measures.constant[net] = instance.cell.functions[pin].constant({})
                set_value(measures, net, INF, INF, INF, INF)
            elif kind == "scan":
                set_value(measures, net, 1, 1, 0, 0)
    # cells on a loop are evaluated again until nothing improves
    cells = design.order + design.looped
    for _ in range(len(design.looped) + 2 if design.looped else 1):
        if not any([evaluate_forward(measures, design.instances[number]) for number in cells]):
            break
    return measures


def pin_observability(measures, instance, pin, output_co, output_so):
    cell = instance.cell
    cc, sc = measures.cc, measures.sc
    kind = cell.kind
    if kind in ("logic", "gate"):
        nets = [instance.inputs.get(name) for name in cell.inputs]
        bit = cell.inputs.index(pin)
        best_co = best_so = INF
        for output, net in instance.outputs.items():
            options = cell.functions[output].sensitize[bit]
            co = min((cube_cost(cc, cube, nets, extras) for cube, extras in options), default=INF)
            so = min((cube_cost(sc, cube, nets, extras) for cube, extras in options), default=INF)
            best_co = min(best_co, output_co[net] + co + 1)
            best_so = min(best_so, output_so[net] + so)
        return best_co, best_so
    if kind == "macro":
        return INF, INF
    state = cell.state
    nets = [instance.inputs.get(name) for name in state["data"]]
    clock = instance.inputs.get(state["clock"])
    if kind == "scan":
        if pin == state["clock"]:
            return 0, 0
        options = state["next"].sensitize[state["data"].index(pin)]
        co = min((cube_cost(cc, cube, nets, extras) for cube, extras in options), default=INF)
        so = min((cube_cost(sc, cube, nets, extras) for cube, extras in options), default=INF)
        return co, so
    state_co = min((output_co[net] for net in instance.outputs.values()), default=INF)
    state_so = min((output_so[net] for net in instance.outputs.values()), default=INF)
    function = state["next"]
    if kind == "latch":
        open_level = 0 if state["inverted"] else 1
        edge_co, edge_so = (INF, INF) if clock is None else (cc[open_level][clock], sc[open_level][clock])
        step = 1
    else:
        edge_co, edge_so = (INF, INF) if clock is None else (cc[0][clock] + cc[1][clock], sc[0][clock] + sc[1][clock])
        step = 0
    if pin == state["clock"]:
        # the enable or clock shows only when the data differs from the state
        results = []
        for measure in (cc, sc):
            data = [min((cube_cost(measure, cube, nets) for cube in cubes), default=INF)
                    for cubes in (function.zero, function.one)]
            stored = [INF, INF]
            for output, net in instance.outputs.items():
                inverted = cell.functions[output]
                stored[0] = min(stored[0], measure[1 if inverted else 0][net])
                stored[1] = min(stored[1], measure[0 if inverted else 1][net])
            results.append(min(data[0] + stored[1], data[1] + stored[0]))
        return state_co + results[0] + 1, state_so + results[1] + 1
    options = function.sensitize[state["data"].index(pin)]
    co = min((cube_cost(cc, cube, nets, extras) for cube, extras in options), default=INF)
    so = min((cube_cost(sc, cube, nets, extras) for cube, extras in options), default=INF)
    return state_co + co + edge_co + step, state_so + so + edge_so + 1


def observability(design, measures):
    co, so = measures.co, measures.so
    for net in design.outputs:
        co[net] = so[net] = 0

    def settle(net):
        changed = False
        for load, pin in design.loads[net]:
            if load == "port":
                continue
            instance = design.instances[load]
            if instance.cell.kind in ("logic", "gate", "latch", "flop"):
                continue
            value_co, value_so = pin_observability(measures, instance, pin, co, so)
            if value_co < co[net] or value_so < so[net]:
                co[net], so[net] = min(co[net], value_co), min(so[net], value_so)
                changed = True
        return changed

    for net in range(len(design.names)):
        settle(net)

    def backward(number):
        instance = design.instances[number]
        changed = False
        for pin, net in instance.inputs.items():
            value_co, value_so = pin_observability(measures, instance, pin, co, so)
            if value_co < co[net] or value_so < so[net]:
                co[net], so[net] = min(co[net], value_co), min(so[net], value_so)
                changed = True
        return changed

    cells = list(reversed(design.order)) + design.looped
    for _ in range(len(design.looped) + 2 if design.looped else 1):
        if not any([backward(number) for number in cells]):
            break
    return measures


# why a net or an input pin is out of reach, in the first mode

def constant_origins(design, measures):
    origin = [None] * len(design.names)
    for net in measures.held:
        origin[net] = {"held " + design.names[net]}
    for net, driver in enumerate(design.driver):
        if driver and driver[0] == "constant":
            origin[net] = {"tied in the netlist"}
    for instance in design.instances:
        if instance.cell.kind == "tie":
            for net in instance.outputs.values():
                origin[net] = {"tie cell"}
    for number in design.order:
        instance = design.instances[number]
        for net in instance.outputs.values():
            if measures.constant[net] is not None and origin[net] is None:
                found = set()
                for source in instance.inputs.values():
                    found |= origin[source] or set()
                origin[net] = found or {"constant function"}
    return origin


def control_origins(design, measures, constants):
    def stuck(net):
        return measures.cc[0][net] == INF and measures.cc[1][net] == INF

    origin = [None] * len(design.names)
    for net, driver in enumerate(design.driver):
        if not stuck(net):
            continue
        if driver is None:
            origin[net] = {"undriven"}
        elif driver[0] not in ("port", "constant") and design.instances[driver[0]].cell.kind == "macro":
            origin[net] = {"macro output"}
    for _ in range(2 if design.looped else 1):
        for number in design.order + design.looped:
            instance = design.instances[number]
            for net in instance.outputs.values():
                if not stuck(net) or origin[net]:
                    continue
                found = set()
                for source in instance.inputs.values():
                    if stuck(source):
                        found |= origin[source] or set()
                    elif constants[source]:
                        found |= constants[source]
                origin[net] = found or {"loop"}
    for net in range(len(design.names)):
        if origin[net] is None and measures.constant[net] is not None:
            origin[net] = constants[net]
    return origin


class Reasons:
    def __init__(self, design, measures):
        self.design = design
        self.measures = measures
        self.constants = constant_origins(design, measures)
        self.control = control_origins(design, measures, self.constants)
        self.observe = [None] * len(design.names)
        for number in reversed(design.order + design.looped):
            for net in design.instances[number].outputs.values():
                self.observe[net] = self.net_reason(net)
        for net in range(len(design.names)):
            if self.observe[net] is None:
                self.observe[net] = self.net_reason(net)

    def side_labels(self, functions, nets, bit):
        cc = self.measures.cc
        labels = set()
        for function in functions:
            for cube, extras in function.sensitize[bit]:
                sides = [(nets[side], value) for side, value in cube] + [(nets[side], None) for side in extras]
                for net, value in sides:
                    if net is None:
                        labels.add("blocked by an open input")
                    elif (min(cc[0][net], cc[1][net]) if value is None else cc[value][net]) == INF:
                        labels |= {"blocked by " + label for label in self.control[net] or {"loop"}}
        return labels or {"blocked"}

    def pin_reason(self, instance, pin):
        cell = instance.cell
        if cell.kind == "macro":
            return {"macro input"}
        if cell.kind == "scan":
            if pin == cell.state["clock"]:
                return {"scan flop clock"}
            nets = [instance.inputs.get(name) for name in cell.state["data"]]
            return self.side_labels([cell.state["next"]], nets, cell.state["data"].index(pin))
        if cell.kind not in ("logic", "gate"):
            return {f"{pin} of a {cell.kind}"}
        outputs = list(instance.outputs.values())
        if not outputs:
            return {"no load"}
        if all(self.measures.co[net] == INF for net in outputs):
            found = set()
            for net in outputs:
                found |= self.observe[net] if self.observe[net] is not None else {"loop"}
            return found
        nets = [instance.inputs.get(name) for name in cell.inputs]
        return self.side_labels([cell.functions[output] for output in instance.outputs], nets,
                                cell.inputs.index(pin))

    def net_reason(self, net):
        if self.measures.co[net] < INF:
            return set()
        loads = [(load, pin) for load, pin in self.design.loads[net] if load != "port"]
        if not loads:
            driver = self.design.driver[net]
            return {"unused input" if driver and driver[0] == "port" else "no load"}
        found = set()
        for load, pin in loads:
            found |= self.pin_reason(self.design.instances[load], pin)
        return found

    def tokens(self, net):
        return self.observe[net] | (self.control[net] or set())


def reason_text(tokens):
    return ", ".join(sorted(tokens)) or "-"


# units from the instance names

def unit_of(name, top):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:index + 1]))
    return top


def assign_units(design, top, measures):
    feeds = {}
    anchors = []
    for number, instance in enumerate(design.instances):
        if "." in instance.name or instance.cell.kind not in ("logic", "tie"):
            instance.unit = unit_of(instance.name, top)
            feeds[number] = instance.name
            anchors.append(number)

    # anonymous logic takes the unit of the nearest register or macro it
    # feeds, through the scan path only where nothing else reaches it
    def spread(queue, functional):
        position = 0
        while position < len(queue):
            number = queue[position]
            position += 1
            instance = design.instances[number]
            for pin, net in instance.inputs.items():
                if functional and instance.cell.kind == "scan" and \
                        pin_observability(measures, instance, pin, measures.co, measures.so)[0] == INF:
                    continue
                driver = design.driver[net]
                if driver and driver[0] not in ("port", "constant"):
                    source = design.instances[driver[0]]
                    if source.unit is None:
                        source.unit = instance.unit
                        feeds[driver[0]] = feeds[number]
                        queue.append(driver[0])

    spread(list(anchors), True)
    spread([number for number, instance in enumerate(design.instances) if instance.unit is not None], False)
    for instance in design.instances:
        if instance.unit is None:
            instance.unit = top
    units = []
    for net, driver in enumerate(design.driver):
        if driver and driver[0] not in ("port", "constant"):
            units.append(design.instances[driver[0]].unit)
        else:
            units.append(top)
    return units, feeds


# reach over the modes

def reach(measures, net, observe=None):
    co = measures.co[net] if observe is None else observe
    return measures.cc[1][net] + co < INF, measures.cc[0][net] + co < INF


def classify(design, runs):
    names = [name for name, _ in runs]
    status = []
    for net in range(len(design.names)):
        if all(reach(runs[0][1], net)):
            status.append(names[0])
            continue
        stuck = [False, False]
        used = []
        for name, measures in runs:
            found = reach(measures, net)
            if any(found[value] and not stuck[value] for value in (0, 1)):
                used.append(name)
            stuck = [stuck[value] or found[value] for value in (0, 1)]
        if all(stuck):
            status.append("+".join(used))
        elif any(stuck):
            status.append("one value")
        else:
            status.append("none")
    return status


def blocked_pins(design, runs, status):
    # input pins that no mode observes, on nets that scan does reach
    found = []
    for number, instance in enumerate(design.instances):
        for pin, net in instance.inputs.items():
            if status[net] in ("one value", "none"):
                continue
            if not any(any(reach(measures, net, pin_observability(measures, instance, pin, measures.co,
                                                                  measures.so)[0]))
                       for _, measures in runs):
                found.append((number, pin, net))
    return found


# report

BINS = [(0, 0), (1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, 255), (256, 511), (512, INF)]


def text(value):
    return "inf" if value == INF else str(value)


def median(values):
    finite = sorted(value for value in values if value < INF)
    return finite[len(finite) // 2] if finite else INF


def span(values):
    finite = [value for value in values if value < INF]
    if not values:
        return "-"
    if not finite:
        return "inf"
    low, high = min(finite), max(finite)
    shown = str(low) if low == high else f"{low}-{high}"
    return shown + (" and inf" if len(finite) < len(values) else "")


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def describe_driver(design, net):
    driver = design.driver[net]
    if driver is None:
        return "undriven"
    if driver[0] in ("port", "constant"):
        return f"{driver[0]} {driver[1]}"
    instance = design.instances[driver[0]]
    return f"{instance.name}/{driver[1]} ({instance.cell.name})"


def through_buffers(design, net):
    # back over buffers and inverters to the logic that decides the value
    for _ in range(64):
        driver = design.driver[net]
        if not driver or driver[0] in ("port", "constant"):
            return net
        instance = design.instances[driver[0]]
        if len(instance.inputs) != 1 or instance.cell.kind != "logic":
            return net
        net = next(iter(instance.inputs.values()))
    return net


def testability(measures, net):
    return max(measures.cc[0][net], measures.cc[1][net]) + measures.co[net]


def write_report(path, netlist_path, design, runs, status, units, feeds, reasons, pins, worst):
    first_name, first = runs[0]
    nets = range(len(design.names))
    lines = [f"testability of {design.top} in scan mode", "", f"netlist  {netlist_path}"]
    for name, measures in runs:
        held = " ".join(f"{design.names[net]}={value}" for net, value in measures.held.items())
        lines.append(f"mode     {name}: {held}")
    kinds = Counter(instance.cell.kind for instance in design.instances)
    labels = [("logic", "logic cells"), ("scan", "scan flops"), ("gate", "clock gates"), ("latch", "latches"),
              ("flop", "flops without scan"), ("tie", "tie cells"), ("macro", "macros")]
    lines.append("cells    " + ", ".join(f"{kinds[kind]} {label}" for kind, label in labels if kinds[kind]))
    if design.physical:
        lines.append(f"         {sum(design.physical.values())} without signal pins "
                     f"({', '.join(sorted(design.physical))})")
    lines.append(f"nets     {len(design.names)}")

    lines += ["", f"distribution of the measures over nets, {first_name} mode", ""]
    header = ["measure"] + [str(low) if low == high else (f"{low}+" if high == INF else f"{low}-{high}")
                            for low, high in BINS] + ["inf", "median", "largest"]
    rows = []
    for label, values in (("CC0", first.cc[0]), ("CC1", first.cc[1]), ("CO", first.co),
                          ("SC0", first.sc[0]), ("SC1", first.sc[1]), ("SO", first.so)):
        finite = [value for value in values if value < INF]
        rows.append([label] + [sum(1 for value in finite if low <= value <= high) for low, high in BINS]
                    + [len(values) - len(finite), text(median(values)), text(max(finite, default=INF))])
    lines += table(rows, header)

    lines += ["", "nets by the modes that reach both stuck values", ""]
    counted = Counter(status)
    rows = [[label, counted[label]] for label in
            sorted(counted, key=lambda label: (label in ("one value", "none"), label.count("+"), label))]
    lines += table(rows, ["reached in", "nets"])

    by_unit = defaultdict(list)
    for net in nets:
        by_unit[units[net]].append(net)
    blocked_by_unit = Counter(design.instances[number].unit for number, _, _ in pins)
    lines += ["", f"units, {first_name} mode (T = max(CC0, CC1) + CO over the nets reached in {first_name})", ""]
    rows = []
    for unit in sorted(by_unit):
        members = by_unit[unit]
        counted = Counter(status[net] for net in members)
        reached = [net for net in members if status[net] == first_name]
        rows.append([unit, len(members), counted[first_name],
                     sum(count for label, count in counted.items() if label not in (first_name, "one value", "none")),
                     counted["one value"], counted["none"], blocked_by_unit[unit],
                     text(median([max(first.cc[0][net], first.cc[1][net]) for net in reached])),
                     text(median([first.co[net] for net in reached])),
                     text(max((testability(first, net) for net in reached), default=INF))])
    lines += table(rows, ["unit", "nets", first_name, "with later modes", "one value", "none", "blocked pins",
                          "median CC", "median CO", "largest T"])

    lines += ["", f"worst reached nets by unit, {first_name} mode", ""]
    rows = []
    for unit in sorted(by_unit):
        reached = sorted((net for net in by_unit[unit] if status[net] == first_name),
                         key=lambda net: -testability(first, net))
        for net in reached[:worst]:
            driver = design.driver[net]
            register = "-"
            if driver and driver[0] not in ("port", "constant"):
                named = feeds.get(driver[0])
                if named == design.instances[driver[0]].name:
                    register = "from " + named
                elif named:
                    register = "to " + named
            rows.append([unit, design.names[net], text(first.cc[0][net]), text(first.cc[1][net]),
                         text(first.co[net]), text(first.sc[0][net]), text(first.sc[1][net]), text(first.so[net]),
                         text(testability(first, net)), register])
    lines += table(rows, ["unit", "net", "CC0", "CC1", "CO", "SC0", "SC1", "SO", "T", "named cell"])

    lines += ["", f"macro pins, {first_name} mode (nets at the pins, and past buffers: the logic that drives an "
                  "input, the logic that an output feeds)", ""]
    rows = []
    for instance in design.instances:
        if instance.cell.kind != "macro":
            continue
        groups = defaultdict(list)
        for pin, net in instance.inputs.items():
            groups[pin.split("[")[0]].append(("in", net))
        for pin, net in instance.outputs.items():
            groups[pin.split("[")[0]].append(("out", net))
        for group, members in sorted(groups.items()):
            direction = members[0][0]
            at_pin = [net for _, net in members]
            if direction == "out":
                past = sorted({target for net in at_pin for load, _ in design.loads[net] if load != "port"
                               for target in design.instances[load].outputs.values()})
            else:
                past = sorted({through_buffers(design, net) for net in at_pin})
            for label, chosen in (("pin", at_pin), ("past", past)):
                rows.append([instance.name if label == "pin" else "", group if label == "pin" else "",
                             direction, label, len(chosen),
                             span([first.cc[0][net] for net in chosen]), span([first.cc[1][net] for net in chosen]),
                             span([first.co[net] for net in chosen]),
                             ", ".join(f"{reached} {count}" for reached, count in
                                       sorted(Counter(status[net] for net in chosen).items()))])
    lines += table(rows, ["macro", "pins", "dir", "at", "nets", "CC0", "CC1", "CO", "reached in"])

    lines += ["", f"multiplexers selected by a held input, {first_name} mode (legs: inputs that no mode observes)",
              ""]
    groups = defaultdict(lambda: {"cells": 0, "legs": [], "outputs": []})
    blocked = {(number, pin) for number, pin, _ in pins}
    for number, instance in enumerate(design.instances):
        if instance.cell.kind not in ("logic", "gate"):
            continue
        sources = {label[5:] for net in instance.inputs.values() for label in reasons.constants[net] or ()
                   if label.startswith("held ")}
        legs = [net for pin, net in instance.inputs.items()
                if (number, pin) in blocked or (status[net] == "none" and first.constant[net] is None)]
        if not sources or not legs:
            continue
        group = groups[(instance.unit, ", ".join(sorted(sources)))]
        group["cells"] += 1
        group["legs"] += legs
        group["outputs"] += [net for net in instance.outputs.values() if first.constant[net] is None]
    rows = []
    for (unit, source), group in sorted(groups.items()):
        legs, outputs = group["legs"], group["outputs"]
        rows.append([unit, source, group["cells"], len(legs),
                     span([min(first.cc[0][net], first.cc[1][net]) for net in legs]),
                     span([first.co[net] for net in legs]),
                     span([first.co[net] for net in outputs]) if outputs else "constant"])
    lines += table(rows, ["unit", "held", "cells", "legs", "leg CC", "leg net CO", "output CO"])

    out_of_reach = [net for net in nets if status[net] in ("one value", "none")]
    lines += ["", "nets that no scan point or port reaches, by unit and reason", ""]
    counted = Counter((units[net], status[net], reason_text(reasons.tokens(net))) for net in out_of_reach)
    lines += table([list(key) + [count] for key, count in sorted(counted.items())],
                   ["unit", "reached", "reason", "nets"])

    lines += ["", "input pins that no mode observes, on nets that scan reaches, by unit and reason", ""]
    counted = Counter((design.instances[number].unit, design.instances[number].cell.kind,
                       reason_text(reasons.pin_reason(design.instances[number], pin))) for number, pin, _ in pins)
    lines += table([list(key) + [count] for key, count in sorted(counted.items())],
                   ["unit", "cell kind", "reason", "pins"])

    lines += ["", "nets that no scan point or port reaches", ""]
    rows = []
    for net in sorted(out_of_reach, key=lambda net: (units[net], status[net], design.names[net])):
        rows.append([design.names[net], units[net], status[net], text(first.cc[0][net]), text(first.cc[1][net]),
                     text(first.co[net]), describe_driver(design, net), reason_text(reasons.tokens(net))])
    lines += table(rows, ["net", "unit", "reached", "CC0", "CC1", "CO", "driver", "reason"])

    lines += ["", "input pins that no mode observes, on nets that scan reaches", ""]
    rows = []
    for number, pin, net in sorted(pins, key=lambda item: (design.instances[item[0]].unit,
                                                           design.instances[item[0]].name, item[1])):
        instance = design.instances[number]
        rows.append([f"{instance.name}/{pin}", instance.cell.name, instance.unit, design.names[net],
                     text(first.cc[0][net]), text(first.cc[1][net]), text(first.co[net]),
                     reason_text(reasons.pin_reason(instance, pin))])
    lines += table(rows, ["pin", "cell", "unit", "net", "CC0", "CC1", "net CO", "reason"])
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(path, design, runs, status, units, reasons):
    header = ["net", "unit", "reached", "reason", "driver"]
    for name, _ in runs:
        header += [f"{name}_{label}" for label in ("cc0", "cc1", "sc0", "sc1", "co", "so")]
    lines = [",".join(header)]
    for net in range(len(design.names)):
        row = [design.names[net], units[net], status[net],
               reason_text(reasons.tokens(net)) if status[net] in ("one value", "none") else "",
               describe_driver(design, net)]
        for _, measures in runs:
            row += [text(value) for value in (measures.cc[0][net], measures.cc[1][net], measures.sc[0][net],
                                              measures.sc[1][net], measures.co[net], measures.so[net])]
        lines.append(",".join('"' + field + '"' if "," in field else field for field in row))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--scan-cells", default="SDFH*")
    parser.add_argument("--mode", nargs="+", action="append", required=True,
                        help="name and held inputs, such as: capture test_mode=1 scan_en=0")
    parser.add_argument("--accept", nargs="*", default=[],
                        help="reasons for which a net or pin may stay out of reach")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.netlist] + args.liberty if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    netlist = read_netlist(args.netlist)
    wanted = {cell for cell, _, _ in netlist.instances}
    cells = read_liberty(args.liberty, wanted, set(args.macros), args.scan_cells)
    absent = [name for name in args.macros if name in wanted and name not in cells]
    if absent:
        fail(f"macro {' '.join(absent)} is in no Liberty file")
    design = Design(netlist, cells, args.netlist)

    runs = []
    for mode in args.mode:
        held = {}
        for setting in mode[1:]:
            port, _, value = setting.partition("=")
            if port not in design.index or design.driver[design.index[port]] != ("port", port) \
                    or value not in ("0", "1"):
                fail(f"mode {mode[0]}: '{setting}' is not an input port held at 0 or 1")
            held[design.index[port]] = int(value)
        measures = controllability(design, held)
        observability(design, measures)
        runs.append((mode[0], measures))

    reasons = Reasons(design, runs[0][1])
    units, feeds = assign_units(design, design.top, runs[0][1])
    status = classify(design, runs)
    pins = blocked_pins(design, runs, status)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_report(out / "report.txt", args.netlist, design, runs, status, units, feeds, reasons, pins, args.worst)
    write_table(out / "nets.csv", design, runs, status, units, reasons)

    counted = Counter(status)
    print(f"testability: {len(design.names)} nets, reached in "
          + ", ".join(f"{label} {count}" for label, count in sorted(counted.items()))
          + f"; {len(pins)} input pins unobserved on reached nets")
    accepted = set(args.accept)
    errors = []
    for net in range(len(design.names)):
        tokens = reasons.tokens(net)
        if status[net] in ("one value", "none") and not tokens <= accepted:
            errors.append(f"net {design.names[net]} ({units[net]}): reached {status[net]}, {reason_text(tokens)}")
    for number, pin, net in pins:
        instance = design.instances[number]
        tokens = reasons.pin_reason(instance, pin)
        if not tokens <= accepted:
            errors.append(f"pin {instance.name}/{pin} on {design.names[net]} ({instance.unit}): "
                          f"not observed, {reason_text(tokens)}")
    for error in errors[:50]:
        print(f"ERROR {error}")
    if errors:
        fail(f"{len(errors)} nets or pins out of reach for a reason not accepted, see {out / 'report.txt'}")
    print(f"testability: pass, report in {out / 'report.txt'}")


if __name__ == "__main__":
    main()
