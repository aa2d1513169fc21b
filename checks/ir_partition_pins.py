#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np

TOP_LIMIT_PCT = 1.6
TOTAL_LIMIT_PCT = 2.4
NETS = ("VDD", "VSS")
BUCKET = 20000
TERMINAL_OHMS = 0.001
WORST_CELLS = 10


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def level(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None


# sign-off analysis settings

def read_analysis_script(path):
    text = read_text(path)
    ohms = re.search(r'^set ::so::ohms \[list ((?:"[^"]*" ?)+)\]', text, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    if not ohms or not volts:
        raise Unreadable(f"{path}: no layer resistances or supply voltage")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}, float(volts.group(1))


# cut classes, which count a bar cut as several cuts

def read_cut_classes(path):
    classes = defaultdict(list)
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None if words[1:2] == [layer] else layer
        elif words[:1] == ["CUTCLASS"] and layer and "WIDTH" in words:
            try:
                width = float(words[words.index("WIDTH") + 1])
                length = float(words[words.index("LENGTH") + 1]) if "LENGTH" in words else None
                cuts = int(words[words.index("CUTS") + 1]) if "CUTS" in words else 1
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: unreadable cut class: {line.strip()}")
            classes[layer].append((width, length, cuts))
    if not classes:
        raise Unreadable(f"{path}: no cut class")
    return classes


def cuts_of(classes, layer, width, length):
    for class_width, class_length, cuts in classes.get(layer, []):
        for side, other in ((width, length), (length, width)):
            if abs(side - class_width) < 1e-6 and (class_length is None or abs(other - class_length) < 1e-6):
                return cuts
    return 1


# the technology's own vias, which a DEF names without defining them

def read_tech_vias(path):
    vias = {}
    name = layer = None
    layers = defaultdict(int)
    for line in read_text(path).splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if words[:1] == ["VIA"] and len(words) > 1:
            name, layers = words[1], defaultdict(int)
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            metals = sorted((key for key in layers if key.startswith("M")), key=level)
            cuts = [key for key in layers if key.startswith("V")]
            if len(metals) == 2 and len(cuts) == 1:
                vias[name] = (metals[0], cuts[0], metals[1], layers[cuts[0]], None)
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            layers[layer] += 1
    if not vias:
        raise Unreadable(f"{path}: no via")
    return vias


# block pin straps

def read_block_pins(path, master):
    pins = {net: [] for net in NETS}
    size = None
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1:2] == [master]
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in NETS else None
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable pin shape: {line.strip()}")
            pins[pin].append((layer, *box))
        elif pin and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            raise Unreadable(f"{path}:{number}: unexpected line in pin {pin}: {line.strip()}")
    if size is None:
        raise Unreadable(f"{path}: no macro {master}")
    for net in NETS:
        if not pins[net]:
            raise Unreadable(f"{path}: {master} has no {net} pin shape")
    return size, pins


def placed(box, origin, orientation, size, units):
    x0, y0, x1, y1 = box
    width, height = size
    if orientation == "N":
        corners = (x0, y0, x1, y1)
    elif orientation == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        raise Unreadable(f"orientation {orientation} of a block is not handled")
    return (origin[0] + round(corners[0] * units), origin[1] + round(corners[1] * units),
            origin[0] + round(corners[2] * units), origin[1] + round(corners[3] * units))


# supply wiring and block placements

VIA_RULE = re.compile(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) (\S+) (\S+) "
                      r"\+ CUTSPACING (\d+) (\d+) \+ ENCLOSURE \d+ \d+ \d+ \d+(?: \+ ROWCOL (\d+) (\d+))? ;")
VIA_RECTS = re.compile(r"- (\S+)((?: \+ RECT \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) ;")
RECT = re.compile(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
NET_START = re.compile(r"- (\S+)(?: \( [^)]* \))* \+ USE (\S+)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\d+) (\d+) \) "
                     r"(?:\( (\d+|\*) (\d+|\*) \)|(\S+))( ;)?")
COMPONENT = re.compile(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path, master, classes, wanted, known):
    units = None
    vias = dict(known)
    blocks = []
    cells = {}
    components = 0
    wires = {net: [] for net in NETS}
    points = {net: [] for net in NETS}
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = " ".join(line.split())
            if not text:
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS) \d+ ;", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "VIAS":
                match = VIA_RULE.fullmatch(text)
                if match:
                    name, width, length, bottom, cut, top, space_x, space_y, rows, columns = match.groups()
                    width, length, rows, columns = int(width), int(length), int(rows or 1), int(columns or 1)
                    span = (columns * width + (columns - 1) * int(space_x), rows * length + (rows - 1) * int(space_y))
                    vias[name] = (bottom, cut, top, rows * columns * cuts_of(classes, cut, width / units,
                                                                             length / units), span)
                    continue
                match = VIA_RECTS.fullmatch(text)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed via: {text}")
                layers = defaultdict(int)
                for layer, *corners in RECT.findall(match.group(2)):
                    layers[layer] += 1
                metals = sorted((layer for layer in layers if layer.startswith("M")), key=level)
                cut_layers = [layer for layer in layers if layer.startswith("V")]
                if len(metals) != 2 or len(cut_layers) != 1:
                    raise Unreadable(f"{path}:{number}: via {match.group(1)} is not one cut between two metals")
                vias[match.group(1)] = (metals[0], cut_layers[0], metals[1], layers[cut_layers[0]], None)
            elif section == "COMPONENTS":
                words = text.split(" ", 3)
                if words[0] != "-" or len(words) < 3:
                    continue
                components += 1
                name = words[1].replace("\\", "")
                if words[2] != master and name not in wanted:
                    continue
                match = COMPONENT.match(text)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed placement: {text}")
                place = (int(match.group(3)), int(match.group(4)))
                if words[2] == master:
                    blocks.append((name, place, match.group(5)))
                else:
                    cells[name] = (words[2], place, match.group(5))
            elif section == "SPECIALNETS":
                match = NET_START.match(text)
                if match and text.startswith("- "):
                    net = match.group(1) if match.group(1) in NETS else None
                    continue
                if text == ";":
                    continue
                match = SEGMENT.fullmatch(text)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed supply wire: {text}")
                layer, width, _, x, y, x2, y2, via, _ = match.groups()
                if net is None:
                    continue
                x, y = int(x), int(y)
                if via:
                    if via not in vias:
                        raise Unreadable(f"{path}:{number}: via {via} is not defined")
                    points[net].append((via, x, y))
                else:
                    x2 = x if x2 == "*" else int(x2)
                    y2 = y if y2 == "*" else int(y2)
                    half = int(width) // 2
                    if x == x2:
                        box = (x - half, min(y, y2), x + half, max(y, y2))
                    elif y == y2:
                        box = (min(x, x2), y - half, max(x, x2), y + half)
                    else:
                        raise Unreadable(f"{path}:{number}: diagonal supply wire: {text}")
                    wires[net].append((layer, box))
                if match.group(9):
                    net = None
    if units is None:
        raise Unreadable(f"{path}: no UNITS")
    if not blocks:
        raise Unreadable(f"{path}: no placement of {master}")
    if not any(wires.values()):
        raise Unreadable(f"{path}: no supply wire")
    return units, vias, blocks, cells, components, wires, points


# planned supply metal, laid over the DEF's before the analysis

def read_what_if(path, units, vias, wires, points):
    counts = defaultdict(int)
    scale = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "units":
                scale = units / int(words[1])
            elif words[0] in ("strap", "wire") and len(words) in (7, 8, 9) and scale:
                net, layer, width = words[1], words[2], int(words[3])
                if words[0] == "strap":
                    x, low, high = (round(int(value) * scale) for value in words[4:7])
                    box = (x - width // 2, low, x + width // 2, high)
                else:
                    x0, y0, x1, y1 = (round(int(value) * scale) for value in words[4:8])
                    if words[8:] not in ([], ["DRCFILL"], ["STRIPE"]):
                        raise ValueError
                    if y0 == y1:
                        box = (min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2)
                    elif x0 == x1:
                        box = (x0 - width // 2, min(y0, y1) - width // 2, x0 + width // 2, max(y0, y1) + width // 2)
                    else:
                        raise ValueError
                wires[net].append((layer, box))
                counts[f"{net} {layer} wires"] += 1
            elif words[0] == "via" and len(words) == 5 and scale:
                net, name = words[1], words[2]
                if name not in vias:
                    raise Unreadable(f"{path}:{number}: via {name} is not defined in the DEF")
                points[net].append((name, round(int(words[3]) * scale), round(int(words[4]) * scale)))
                counts[f"{net} {name}"] += 1
            elif words[0] == "skipped":
                counts["left out"] += 1
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise Unreadable(f"{path}:{number}: unparsed planned shape: {line.strip()}")
    if not counts:
        raise Unreadable(f"{path}: no planned shape")
    return dict(counts)


# bump feed points

# The feed points may stand in a file that the configuration includes, as the
# sign-off reads it, with paths from the project's root.
def config_sources(path):
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for child in [included] if isinstance(included, str) else included:
        for net, points in config_sources(child).items():
            if net in sources:
                raise Unreadable(f"{path}: power.sources.{net} is set twice")
            sources[net] = points
    return sources


def read_sources(path, units):
    sources = config_sources(path)
    found = {}
    for net in NETS:
        if not sources.get(net):
            raise Unreadable(f"{path}: no power.sources.{net}")
        found[net] = [(layer, round(x * units), round(y * units)) for layer, x, y in sources[net]]
    return found


# the top's own cells, drawing their sign-off power at the supply

def read_cell_power(path, block):
    cells = {}
    rows = 0
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = ("instance", "cell", "total_w")
        if any(column not in header for column in columns):
            raise Unreadable(f"{path}: not a power file with the columns {', '.join(columns)}")
        name_at, master_at, power_at = (header.index(column) for column in columns)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                watts = float(fields[power_at])
                if not watts >= 0:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed row: {line.strip()}")
            rows += 1
            if watts > 0 and fields[master_at] != block:
                cells[fields[name_at]] = (fields[master_at], watts)
    if not cells:
        raise Unreadable(f"{path}: no cell draws power")
    return cells, rows


def read_cell_pins(paths):
    masters = {}
    for path in paths:
        master = pin = layer = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = [None, {net: [] for net in NETS}]
            elif master is None:
                continue
            elif words[0] == "END" and words[1:2] == [master]:
                master = None
            elif words[0] == "SIZE" and pin is None:
                masters[master][0] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in NETS else None
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer == "M1":
                try:
                    masters[master][1][pin].append(tuple(float(value) for value in words[1:5]))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unreadable pin shape: {line.strip()}")
    if not masters:
        raise Unreadable(f"{' '.join(paths)}: no cell")
    return masters


def cell_taps(cells, placements, masters, units, volts):
    taps = {net: [] for net in NETS}
    for name, (master, watts) in cells.items():
        if name not in placements:
            raise Unreadable(f"{name} draws {1e6 * watts:.3f} uW and is not placed in the DEF")
        placed_master, origin, orientation = placements[name]
        if placed_master != master:
            raise Unreadable(f"{name} is a {placed_master} in the DEF and a {master} in the power file")
        if master not in masters or masters[master][0] is None:
            raise Unreadable(f"no cell LEF gives {master}")
        size, pins = masters[master]
        for net in NETS:
            if not pins[net]:
                raise Unreadable(f"{master} has no {net} pin on M1")
            for rect in pins[net]:
                box = placed(rect, origin, orientation, size, units)
                taps[net].append((name, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2,
                                  watts / volts / len(pins[net])))
    return taps


# M1 followpins are joined to the M2 followpins over them by one cut array
# along their whole length, so each pair is laid as one M2 wire of both
# layers' conductance.

def lay_wires(wires, points, vias, ohms):
    arrays = defaultdict(list)
    rest = []
    for name, x, y in points:
        bottom, cut, top, _, span = vias[name]
        if (bottom, top) == ("M1", "M2"):
            if span is None:
                raise Unreadable(f"the M1-to-M2 via {name} at ({x}, {y}) is not a cut array")
            arrays[y].append((x, y, span))
        else:
            rest.append((name, x, y))
    upper = {box for layer, box in wires if layer == "M2"}
    paired = set()
    joined = set()
    for layer, box in wires:
        if layer != "M1":
            continue
        middle = (box[1] + box[3]) // 2
        found = None
        for x, y, span in arrays.get(middle, []) if axis(box) == 0 else []:
            if min(x + span[0] / 2, box[2]) - max(x - span[0] / 2, box[0]) >= 0.99 * (box[2] - box[0]):
                found = (x, y)
        if box not in upper or found is None:
            raise Unreadable(f"the M1 wire {box} is not joined to an M2 wire over its whole length")
        paired.add(box)
        joined.add(found)
    for row in arrays.values():
        for x, y, _ in row:
            if (x, y) not in joined:
                raise Unreadable(f"the M1-to-M2 array at ({x}, {y}) joins no M1 wire")
    shapes = []
    for layer, box in wires:
        if layer == "M1":
            continue
        width = box[3] - box[1] if axis(box) == 0 else box[2] - box[0]
        conductance = width / ohms[layer]
        if layer == "M2" and box in paired:
            conductance += width / ohms["M1"]
        shapes.append((layer, box, conductance))
    return shapes, rest


# The block's own analysis feeds it at its M6 pins, so its M5-to-M6 via currents
# say where along each pin strap the block draws.

def read_block_map(path):
    taps = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Node0 Layer":
            raise Unreadable(f"{path}: not a current file")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 7:
                raise Unreadable(f"{path}:{number}: unparsed line: {','.join(fields)}")
            layers = {fields[0], fields[3]}
            if layers != {"M5", "M6"}:
                continue
            at = 1 if fields[0] == "M6" else 4
            try:
                taps.append((float(fields[at]), float(fields[at + 1]), float(fields[6])))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {','.join(fields)}")
    if not taps:
        raise Unreadable(f"{path}: no M5-to-M6 via current")
    return taps


def read_block_report(path, nets):
    try:
        report = json.loads(read_text(path))
        power_mw = float(report["figures"]["power_mw"])
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: no power or supply drop figure ({error})")
    if not power_mw > 0:
        raise Unreadable(f"{path}: the block's power is {power_mw} mW, so its run judged no current")
    drops = {}
    for net in nets:
        match = re.match(r"([0-9.]+) %", items.get(f"drop/{net}", ""))
        if not match:
            raise Unreadable(f"{path}: no drop/{net} figure")
        drops[net] = float(match.group(1))
    return power_mw, drops


# network of one supply net

class Network:
    def __init__(self):
        self.index = {}
        self.parent = []
        self.edges = []

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.index[key]

    def root(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[second] = first

    def resistor(self, first, second, ohms):
        self.edges.append((first, second, ohms))


class Shapes:
    def __init__(self):
        self.boxes = []
        self.buckets = defaultdict(list)
        self.points = []
        self.conductance = []

    def add(self, layer, box, conductance):
        number = len(self.boxes)
        self.boxes.append((layer, box))
        self.conductance.append(conductance)
        self.points.append([])
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(layer, column, row)].append(number)
        return number

    def at(self, layer, x, y):
        found = []
        for number in self.buckets.get((layer, x // BUCKET, y // BUCKET), []):
            box = self.boxes[number][1]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append(number)
        return found


def build(net, wires, points, vias, pins, sources, taps, ohms, extra):
    network = Network()
    shapes = Shapes()
    for layer, box, conductance in wires:
        shapes.add(layer, box, conductance)
    pin_shapes = defaultdict(list)
    for block, layer, box in pins:
        pin_shapes[block].append(shapes.add(layer, box, min(box[2] - box[0], box[3] - box[1]) / ohms[layer]))

    def attach(layer, x, y, required=None):
        node = network.node((layer, x, y))
        found = shapes.at(layer, x, y)
        if required is not None and not found:
            raise Unreadable(f"{required} at ({x}, {y}) in database units lies on no {layer} wire")
        for number in found:
            shapes.points[number].append((x, y, node))
        return node, found

    # vias
    landings = defaultdict(list)
    stack_tops = []
    pin_owner = {number: block for block, numbers in pin_shapes.items() for number in numbers}
    for name, x, y in points:
        bottom, cut, top, cuts, _ = vias[name]
        lower, found = attach(bottom, x, y)
        upper, _ = attach(top, x, y)
        network.resistor(lower, upper, ohms[cut] / cuts)
        if (bottom, top) == ("M4", "M5"):
            stack_tops.append(upper)
        for number in found:
            if number in pin_owner:
                landings[pin_owner[number]].append((number, x, y, lower))

    # overlapping shapes
    for number, (layer, box) in enumerate(shapes.boxes):
        others = {other for column in range(box[0] // BUCKET, box[2] // BUCKET + 1)
                  for row in range(box[1] // BUCKET, box[3] // BUCKET + 1)
                  for other in shapes.buckets[(layer, column, row)] if other > number}
        for other in others:
            second = shapes.boxes[other][1]
            low_x, low_y = max(box[0], second[0]), max(box[1], second[1])
            high_x, high_y = min(box[2], second[2]), min(box[3], second[3])
            if low_x <= high_x and low_y <= high_y:
                attach(layer, (low_x + high_x) // 2, (low_y + high_y) // 2)

    source_nodes = [attach(layer, x, y, "feed point")[0] for layer, x, y in sources]
    cell_sinks = [(attach("M2", x, y, f"the {net} pin of {name}")[0], amps) for name, x, y, amps in taps]
    extra_nodes = [attach(layer, x, y, "pin point")[0] for layer, x, y in extra]

    # wire pieces between points
    for number, (layer, box) in enumerate(shapes.boxes):
        along = axis(box)
        ordered = sorted(shapes.points[number], key=lambda point: point[along])
        for first, second in zip(ordered, ordered[1:]):
            length = second[along] - first[along]
            if length == 0:
                network.join(first[2], second[2])
            else:
                network.resistor(first[2], second[2], length / shapes.conductance[number])
    return network, shapes, landings, pin_shapes, source_nodes, cell_sinks, stack_tops, extra_nodes


def axis(box):
    return 0 if box[2] - box[0] >= box[3] - box[1] else 1


def solve(network, sources, sinks):
    roots = np.array([network.root(node) for node in range(len(network.parent))])
    first = np.array([roots[a] for a, _, _ in network.edges])
    second = np.array([roots[b] for _, b, _ in network.edges])
    conductance = np.array([1.0 / ohms for _, _, ohms in network.edges])
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]

    # only what a feed point reaches is solved, and a sink outside it is an open
    size = len(roots)
    group = list(range(size))

    def find(node):
        while group[node] != node:
            group[node] = group[group[node]]
            node = group[node]
        return node

    for a, b in zip(first.tolist(), second.tolist()):
        a, b = find(a), find(b)
        if a != b:
            group[b] = a
    source_roots = {int(roots[node]) for node in sources}
    fed_groups = {find(node) for node in source_roots}
    fed = np.array([find(node) in fed_groups for node in range(size)])
    for node, _ in sinks:
        if not fed[roots[node]]:
            raise Unreadable("a sink is not connected to any feed point")

    fixed = np.zeros(size, dtype=bool)
    fixed[list(source_roots)] = True
    free = fed & ~fixed
    number = -np.ones(size, dtype=int)
    number[free] = np.arange(free.sum())
    load = np.zeros(free.sum())
    for node, amps in sinks:
        load[number[roots[node]]] += amps

    both = free[first] & free[second]
    row, column, value = number[first[both]], number[second[both]], conductance[both]
    diagonal = np.zeros(free.sum())
    np.add.at(diagonal, number[first[free[first]]], conductance[free[first]])
    np.add.at(diagonal, number[second[free[second]]], conductance[free[second]])

    def product(vector):
        result = diagonal * vector
        result -= np.bincount(row, value * vector[column], minlength=len(vector))
        result -= np.bincount(column, value * vector[row], minlength=len(vector))
        return result

    # preconditioned conjugate gradients
    drop = np.zeros_like(load)
    residual = load.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    rho = residual @ scaled
    target = 1e-12 * np.linalg.norm(load)
    for _ in range(200000):
        applied = product(direction)
        step = rho / (direction @ applied)
        drop += step * direction
        residual -= step * applied
        if np.linalg.norm(residual) < target:
            break
        scaled = residual / diagonal
        rho, previous = residual @ scaled, rho
        direction = scaled + (rho / previous) * direction
    else:
        raise Unreadable("the network did not converge")

    result = np.zeros(size)
    result[free] = drop
    return lambda node: result[roots[node]]


def spread(name, origin, orientation, size, units, taps, shapes, straps, landings, amps):
    # each landing takes the block's own M5 taps that lie nearer to it than to any
    # other landing on the same strap
    per_strap = defaultdict(list)
    for number, x, y, node in landings:
        per_strap[number].append(((x, y), node))
    weight = defaultdict(float)
    for x, y, tap_amps in taps:
        point = placed((x, y, x, y), origin, orientation, size, units)[:2]
        number = next((number for number in straps if inside(shapes.boxes[number][1], point)), None)
        if number is None:
            raise Unreadable(f"the tap of {name} at ({x}, {y}) lies on no pin strap")
        if not per_strap[number]:
            raise Unreadable(f"a pin strap of {name} at ({point[0] / units:.3f}, {point[1] / units:.3f}) "
                             f"has no landing")
        along = axis(shapes.boxes[number][1])
        _, node = min(per_strap[number], key=lambda landing: abs(landing[0][along] - point[along]))
        weight[node] += tap_amps
    total = sum(weight.values())
    return [(node, amps * share / total) for node, share in weight.items()]


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the top's standard cells")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--analysis", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--cell-power", required=True, help="the top's sign-off power of each instance")
    parser.add_argument("--block-signoff", required=True, help="the block's sign-off folder")
    parser.add_argument("--master", default="tmc_partition")
    parser.add_argument("--block-power-mw", type=float, help="in place of the block's sign-off power")
    parser.add_argument("--what-if", help="planned supply straps and vias, added to the DEF's")
    parser.add_argument("--lumped", action="store_true",
                        help="draw each block's current at the middle of its pin straps, joined in one node")
    options = parser.parse_args()

    try:
        classes = read_cut_classes(options.tech_lef)
        size, block_pins = read_block_pins(options.block_lef, options.master)
        cells, power_rows = read_cell_power(options.cell_power, options.master)
        units, vias, blocks, placements, components, wires, points = read_def(
            options.def_file, options.master, classes, cells, read_tech_vias(options.tech_lef))
        if options.what_if:
            planned = read_what_if(options.what_if, units, vias, wires, points)
        if components != power_rows:
            raise Unreadable(f"the DEF places {components} instances and the power file lists {power_rows}, "
                             f"so they are not of one layout")
        masters = read_cell_pins(options.cell_lef)
        sources = read_sources(options.config, units)
        power_mw, block_drops = read_block_report(Path(options.block_signoff) / "report.json", NETS)
        inputs = {}
        for net in NETS:
            ohms, volts = read_analysis_script(Path(options.analysis) / f"{net}.tcl")
            taps = read_block_map(Path(options.block_signoff) / "ir" / f"{net}.current.csv")
            inputs[net] = (ohms, volts, taps)
        supply = inputs["VDD"][1]
        cell_currents = cell_taps(cells, placements, masters, units, supply)
    except Unreadable as error:
        print(f"CHECK-FAIL supply drop check: {error}")
        return 2

    if options.block_power_mw is not None:
        if not options.block_power_mw > 0:
            raise SystemExit("CHECK-FAIL supply drop check: --block-power-mw must be above 0")
        power_mw = options.block_power_mw
    block_amps = power_mw / 1000 / supply
    cell_mw = 1000 * sum(watts for _, watts in cells.values())
    print(f"top {options.def_file}: {len(blocks)} x {options.master}, {power_mw:.2f} mW each, "
          f"{1000 * block_amps:.2f} mA at {supply} V, "
          f"{'lumped at the strap middles' if options.lumped else 'spread over the landings'}")
    if options.what_if:
        print(f"what-if {options.what_if}: " + ", ".join(f"{count} {kind}" for kind, count in planned.items()))
    print(f"top cells: {len(cells)} of {options.cell_power}, {cell_mw:.2f} mW, "
          f"{cell_mw / supply:.2f} mA at their M1 rails")
    rows = []
    cell_rows = []
    worst_lists = []
    for net in NETS:
        ohms, _, taps = inputs[net]
        pins = [(name, layer, placed(box, origin, orientation, size, units))
                for name, origin, orientation in blocks for layer, *box in block_pins[net]]
        middles = [(layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for _, layer, box in pins]
        try:
            shapes_in, via_points = lay_wires(wires[net], points[net], vias, ohms)
            network, shapes, landings, straps, source_nodes, cell_sinks, stack_tops, middle_nodes = build(
                net, shapes_in, via_points, vias, pins, sources[net], cell_currents[net], ohms,
                middles if options.lumped else [])
            if not stack_tops:
                raise Unreadable("no M4-to-M5 via")
            sinks = list(cell_sinks)
            probes = {}
            for name, origin, orientation in blocks:
                if not landings[name]:
                    raise Unreadable(f"{name} has no landing on its {net} pins")
                if options.lumped:
                    centre = network.node(("centre", name))
                    for (owner, _, _), node in zip(pins, middle_nodes):
                        if owner == name:
                            network.resistor(centre, node, TERMINAL_OHMS)
                    sinks.append((centre, block_amps))
                    probes[name] = [centre]
                else:
                    sinks += spread(name, origin, orientation, size, units, taps, shapes, straps[name],
                                    landings[name], block_amps)
                    probes[name] = [node for _, _, _, node in landings[name]]
            drop = solve(network, source_nodes, sinks)
        except Unreadable as error:
            print(f"CHECK-FAIL supply drop check: {net}: {error}")
            return 2

        stacks = max(drop(node) for node in stack_tops)
        values = [drop(node) for node, _ in cell_sinks]
        worst = max(range(len(values)), key=values.__getitem__)
        print(f"{net}: {len(source_nodes)} feed points, {len(network.edges)} resistors, "
              f"{1000 * sum(amps for _, amps in sinks):.1f} mA drawn; the top's own M4-to-M5 vias at most "
              f"{1000 * stacks:.2f} mV ({100 * stacks / supply:.3f} %), its cells at most "
              f"{1000 * values[worst]:.2f} mV ({100 * values[worst] / supply:.3f} %)")
        ranked = {}
        for number in sorted(range(len(values)), key=values.__getitem__, reverse=True):
            name, x, y, _ = cell_currents[net][number]
            if name not in ranked:
                ranked[name] = (x, y, values[number])
            if len(ranked) == WORST_CELLS:
                break
        worst_lists.append((net, ranked))
        name, x, y, _ = cell_currents[net][worst]
        over = len({cell_currents[net][number][0] for number, value in enumerate(values)
                    if 100 * value / supply > TOP_LIMIT_PCT})
        cell_rows.append((net, name, x / units, y / units, over, 1000 * sum(values) / len(values),
                          1000 * values[worst]))
        for name, _, _ in blocks:
            values = [1000 * drop(node) for node in probes[name]]
            rows.append((net, name, len(values), min(values), sum(values) / len(values), max(values)))

    print()
    print(f"{'net':4} {'block':28} {'points':>6} {'min_mV':>7} {'mean_mV':>7} {'max_mV':>7} "
          f"{'pins_%':>7} {'total_%':>7}")
    faults = []
    for net, name, count, low, mean, high in rows:
        pins_pct = 100 * high / 1000 / supply
        total_pct = pins_pct + block_drops[net]
        print(f"{net:4} {name:28} {count:6d} {low:7.2f} {mean:7.2f} {high:7.2f} {pins_pct:7.3f} {total_pct:7.3f}")
        if pins_pct > TOP_LIMIT_PCT:
            faults.append(f"{net} drop at the pins of {name} is {pins_pct:.3f} % ({high:.2f} mV), "
                          f"over {TOP_LIMIT_PCT} %")
        if total_pct > TOTAL_LIMIT_PCT:
            faults.append(f"{net} drop at the pins of {name} with the block's own {block_drops[net]} % "
                          f"is {total_pct:.3f} %, over {TOTAL_LIMIT_PCT} %")
    print()
    print(f"{'net':4} {'worst top cell':44} {'x_um':>8} {'y_um':>8} {'mean_mV':>7} {'max_mV':>7} "
          f"{'cell_%':>7} {'over':>5}")
    for net, name, x, y, over, mean, high in cell_rows:
        cell_pct = 100 * high / 1000 / supply
        print(f"{net:4} {name:44} {x:8.3f} {y:8.3f} {mean:7.2f} {high:7.2f} {cell_pct:7.3f} {over:5d}")
        if cell_pct > TOP_LIMIT_PCT:
            faults.append(f"{net} drop at the top's cell {name} at ({x:.3f}, {y:.3f}) is {cell_pct:.3f} % "
                          f"({high:.2f} mV), over {TOP_LIMIT_PCT} %")
    print()
    print(f"{'net':4} {'top cell':44} {'x_um':>8} {'y_um':>8} {'mV':>7} {'%':>7}")
    for net, ranked in worst_lists:
        for name, (x, y, value) in ranked.items():
            print(f"{net:4} {name:44} {x / units:8.3f} {y / units:8.3f} {1000 * value:7.2f} "
                  f"{100 * value / supply:7.3f}")
    print(f"limits: {TOP_LIMIT_PCT} % at the pins and at the top's cells (over: cells above it), "
          f"{TOTAL_LIMIT_PCT} % at the pins with the block's own worst drop")
    print()
    for fault in faults:
        print(f"CHECK-FAIL {fault}")
    print(f"{len(rows)} block rails, {len(cell_rows)} top cell rails, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
