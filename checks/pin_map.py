#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BIT = re.compile(r"^(.*)\[(\d+)\]$")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feed"}
EDGES = ("west", "east", "south", "north")
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def transform(rect, origin, orient):
    (x1, y1), (x2, y2) = rect
    x0, y0 = origin
    if orient not in ORIENTS:
        raise Unreadable(f"unknown orientation {orient}")
    points = [ORIENTS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [x0 + x for x, _ in points]
    ys = [y0 + y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def finish_port(pin, shapes, placement):
    if placement is None:
        raise Unreadable(f"pin {pin['name']} has a port that is not placed")
    origin, orient = placement
    for layer, rect in shapes:
        pin["shapes"].append((layer, transform(rect, origin, orient)))


# reading stops at the end of the PINS section, since the top's DEF runs to
# millions of lines after it
def read_def(path):
    design = None
    units = None
    die = None
    pins = []
    declared = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        in_pins = False
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: the DIEAREA is not a rectangle")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                pins.append(read_pin(path, statement))
                statement = []
    if design is None or units is None or die is None:
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA before the pins")
    if declared is None:
        raise Unreadable(f"{path}: the DEF has no PINS section")
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return design, units, die, pins


def read_pin(path, words):
    if words[0] != "-":
        raise Unreadable(f"{path}: cannot read pin statement '{' '.join(words[:6])}'")
    pin = {"name": words[1], "direction": "in", "use": "SIGNAL", "shapes": []}
    shapes = []
    placement = None
    started = False
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = DIRECTIONS.get(words[index + 1], words[index + 1].lower())
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            if started:
                finish_port(pin, shapes, placement)
            shapes, placement, started = [], None, True
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = []
            cursor = index + 2
            while len(numbers) < 4 and cursor < len(words):
                if re.fullmatch(r"-?\d+", words[cursor]):
                    numbers.append(int(words[cursor]))
                elif words[cursor] in ("+", ";"):
                    break
                cursor += 1
            if len(numbers) != 4:
                raise Unreadable(f"{path}: pin {pin['name']} has a layer shape that is not a rectangle")
            shapes.append((layer, ((numbers[0], numbers[1]), (numbers[2], numbers[3]))))
            index = cursor - 1
        elif word in ("FIXED", "PLACED", "COVER"):
            placement = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
            index += 5
        index += 1
    if shapes or placement is not None:
        finish_port(pin, shapes, placement)
    if not pin["shapes"]:
        raise Unreadable(f"{path}: pin {pin['name']} has no shape")
    return pin


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    left, bottom, right, top = die
    touches = [edge for edge, hit in zip(EDGES, (x1 <= left, x2 >= right, y1 <= bottom, y2 >= top)) if hit]
    return touches[0] if touches else "area"


def bus_of(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_label(name, bits):
    bits = sorted(bit for bit in bits if bit is not None)
    if not bits:
        return name
    return f"{name}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{name}[{bits[0]}]"


def pin_map(path):
    design, units, die, pins = read_def(path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    groups = defaultdict(lambda: {"bits": [], "along": [], "direction": set()})
    buses = defaultdict(set)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            horizontal = sum(1 for _, (x1, y1, x2, y2) in pin["shapes"] if x2 - x1 > y2 - y1)
            supplies.append((pin["name"], "/".join(layers), len(pin["shapes"]),
                             "horizontal" if 2 * horizontal > len(pin["shapes"]) else "vertical",
                             min(min(x2 - x1, y2 - y1) for _, (x1, y1, x2, y2) in pin["shapes"]) / units))
            continue
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, die)
            name, bit = bus_of(pin["name"])
            group = groups[(edge, layer, name)]
            group["bits"].append(bit)
            buses[name].add(bit)
            group["direction"].add(pin["direction"])
            centre = ((rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2) / units
            group["along"].append(centre)

    print(f"{design}  {path}")
    print(f"die {width:.3f} x {height:.3f} um, {len(pins)} pins, {len(pins) - len(supplies)} signal")
    print()
    print(f"{'edge':<6} {'layer':<5} {'bus':<22} {'dir':<5} {'pins':>5} {'from_um':>9} {'to_um':>9}")
    order = {edge: rank for rank, edge in enumerate(EDGES + ("area",))}
    totals = defaultdict(int)
    for (edge, layer, name), group in sorted(groups.items(),
                                             key=lambda item: (order[item[0][0]], item[0][2], item[0][1])):
        direction = "/".join(sorted(group["direction"]))
        print(f"{edge:<6} {layer:<5} {bus_label(name, buses[name]):<22} {direction:<5} {len(group['bits']):>5} "
              f"{min(group['along']):>9.3f} {max(group['along']):>9.3f}")
        totals[(edge, layer)] += len(group["bits"])
    print()
    print(f"{'edge':<6} {'layer':<5} {'pins':>5}")
    for (edge, layer), count in sorted(totals.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        print(f"{edge:<6} {layer:<5} {count:>5}")
    if supplies:
        print()
        print(f"{'supply':<6} {'layer':<5} {'straps':>6} {'run':<10} {'width_um':>8}")
        for name, layers, count, run, strap in supplies:
            print(f"{name:<6} {layers:<5} {count:>6} {run:<10} {strap:>8.3f}")
    inside = sum(count for (edge, _), count in totals.items() if edge == "area")
    return inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", metavar="DEF")
    args = parser.parse_args()
    inside = 0
    for number, path in enumerate(args.defs):
        if number:
            print()
        try:
            inside += pin_map(path)
        except (Unreadable, ValueError, IndexError) as error:
            print(f"pin-map: FAIL, {error}")
            sys.exit(1)
    # a signal pin off the die edge cannot be reached by the parent's router
    if inside:
        print(f"pin-map: FAIL, {inside} signal pin shapes lie off the die edge")
        sys.exit(1)


if __name__ == "__main__":
    main()
