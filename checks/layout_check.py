#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SLVT_LIMIT_PCT = 35.0
THRESHOLDS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
LEVELS = {
    "partition": {"signal_top": 6, "supply_top": 6},
    "top": {"signal_top": 7, "supply_top": 9},
}
SUPPLY_USES = {"POWER", "GROUND"}
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def metal_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if match:
        return int(match.group(1))
    return 10 if layer == "Pad" else None


def read_lefs(paths):
    masters = {}
    site_height = None
    vias = {}
    layers = set()
    for path in paths:
        block = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = {"kind": "other", "name": words[0]}
                elif words[0] in ("MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                    block = {"kind": words[0], "name": words[1], "class": None, "size": None, "layers": set()}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block["name"]:
                name = block["name"]
                if block["kind"] == "MACRO":
                    if block["class"] is None or block["size"] is None:
                        raise Unreadable(f"{path}: macro {name} has no CLASS or SIZE")
                    masters[name] = {"class": block["class"], "area": block["size"][0] * block["size"][1]}
                elif block["kind"] == "SITE" and block["class"] == "CORE" and block["size"]:
                    site_height = block["size"][1]
                elif block["kind"] == "LAYER" and block["class"] == "ROUTING":
                    layers.add(name)
                elif block["kind"] == "VIA":
                    vias[name] = block["layers"]
                block = None
            elif block["kind"] == "other":
                continue
            elif words[0] == "CLASS" and block["class"] is None:
                block["class"] = " ".join(words[1:words.index(";")] if ";" in words else words[1:])
            elif words[0] == "TYPE" and block["kind"] == "LAYER":
                block["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and block["size"] is None:
                block["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER" and block["kind"] == "VIA":
                block["layers"].add(words[1])
    if site_height is None:
        raise Unreadable("no LEF defines a CORE site")
    return masters, site_height, vias, layers


def section(text, name, required=True):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            raise Unreadable(f"the DEF has no {name} section")
        return []
    return [item.split() for item in match.group(1).split(";") if item.strip()]


def def_vias(text):
    vias = {}
    for words in section(text, "VIAS", required=False):
        if words[0] != "-":
            raise Unreadable(f"VIAS entry '{' '.join(words[:4])}' is not read")
        layers = set()
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
            elif word == "LAYERS":
                layers.update(words[index + 1:index + 4])
        vias[words[1]] = layers
    return vias


def wiring(words, vias, layers, scale):
    lengths = defaultdict(float)
    used = set()
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in WIRE_STARTS or (word in ("RECT", "POLYGON") and words[index - 1] == "+"):
            if index + 1 >= len(words):
                raise Unreadable(f"wiring ends after {word}")
            layer = words[index + 1]
            if layer not in layers:
                raise Unreadable(f"wiring names layer {layer}, which no LEF defines")
            used.add(layer)
            last = None
            index += 2
            continue
        if word == "(" and layer is not None:
            end = words.index(")", index)
            point = words[index + 1:end]
            if len(point) >= 2 and words[index - 1] != "RECT":
                x = last[0] if point[0] == "*" and last else float(point[0])
                y = last[1] if point[1] == "*" and last else float(point[1])
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
            index = end + 1
            continue
        if word in vias:
            used.update(name for name in vias[word] if name in layers)
        index += 1
    return used, lengths


def read_def(path, masters, vias, layers):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, step in re.findall(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", text, re.M)]
    if not rows:
        raise Unreadable(f"{path}: no horizontal rows")
    components = []
    for words in section(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"component '{' '.join(words[:4])}' is not read")
        components.append((words[1], words[2]))
    if not components:
        raise Unreadable(f"{path}: no components")
    all_vias = dict(vias)
    all_vias.update(def_vias(text))
    nets = []
    for kind in ("SPECIALNETS", "NETS"):
        for words in section(text, kind):
            if words[0] != "-":
                raise Unreadable(f"{kind} entry '{' '.join(words[:4])}' is not read")
            use = re.search(r"\+ USE (\w+)", " ".join(words))
            plus = words.index("+") if "+" in words else len(words)
            used, lengths = wiring(words, all_vias, layers, scale)
            nets.append({"name": words[1], "use": use.group(1) if use else "SIGNAL", "pins": words[:plus].count("("),
                         "layers": used, "lengths": lengths})
    return rows, components, nets


def kind_of(name, master):
    kind = master["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER" or name.startswith(("FILLER", "DECAP")):
        return "fill"
    if kind == "CORE WELLTAP" or kind.startswith("ENDCAP") or name.startswith("TAPCELL"):
        return "tap"
    return "cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    limits = LEVELS[options.level]
    try:
        masters, site_height, vias, layers = read_lefs(options.lef)
        rows, components, nets = read_def(options.def_file, masters, vias, layers)
    except (Unreadable, ValueError) as error:
        print(f"CHECK-FAIL layout check: {error}")
        return 2

    faults = {"masters": [], "slvt share": [], "routing": [], "signal layers": [], "supply layers": []}

    # cell mix and utilization
    counts = defaultdict(int)
    areas = defaultdict(float)
    thresholds = defaultdict(int)
    unknown = set()
    for name, master_name in components:
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        kind = kind_of(master_name, master)
        counts[kind] += 1
        areas[kind] += master["area"]
        if kind == "cell":
            tag = next((label for label, suffix in THRESHOLDS if master_name.endswith(suffix)), "other")
            thresholds[tag] += 1
    if unknown:
        faults["masters"].append(f"no LEF for {len(unknown)} master(s), such as {sorted(unknown)[0]}")
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] for row in rows)
    top = max(row[1] for row in rows) + site_height
    core_area = (right - left) * (top - bottom)
    used_area = areas["cell"] + areas["tap"] + areas["macro"]
    cells = counts["cell"]
    slvt_pct = 100.0 * thresholds["SLVT"] / cells if cells else 0.0
    if cells == 0:
        faults["slvt share"].append("the layout holds no standard cell")
    elif slvt_pct > SLVT_LIMIT_PCT:
        faults["slvt share"].append(f"SLVT share {slvt_pct:.1f} % is over {SLVT_LIMIT_PCT:.0f} %")

    # layers of the wires, in a layout where every signal net of two pins or more is routed
    unrouted = [net["name"] for net in nets if net["use"] not in SUPPLY_USES and net["pins"] > 1 and not net["layers"]]
    if unrouted:
        faults["routing"].append(f"{len(unrouted)} signal nets of two pins or more have no wire, such as {unrouted[0]}")
    per_layer = defaultdict(lambda: {"signal_nets": 0, "supply_nets": 0, "signal": 0.0, "supply": 0.0})
    above = defaultdict(list)
    for net in nets:
        supply = net["use"] in SUPPLY_USES
        ceiling = limits["supply_top"] if supply else limits["signal_top"]
        for layer in net["layers"]:
            if metal_level(layer) is None:
                continue
            per_layer[layer]["supply_nets" if supply else "signal_nets"] += 1
            if metal_level(layer) > ceiling:
                above[("supply" if supply else "signal", layer)].append(net["name"])
        for layer, length in net["lengths"].items():
            per_layer[layer]["supply" if supply else "signal"] += length
    for (kind, layer), names in sorted(above.items()):
        ceiling = limits["supply_top"] if kind == "supply" else limits["signal_top"]
        faults[f"{kind} layers"].append(f"{len(names)} {kind} nets have wires on {layer}, above M{ceiling}, "
                                        f"such as {names[0]}")

    print(f"{options.level} layout {options.def_file}")
    print(f"core {right - left:.2f} x {top - bottom:.2f} um, utilization {100 * used_area / core_area:.1f} % "
          f"(cells and taps {areas['cell'] + areas['tap']:.1f} um2, macros {areas['macro']:.1f} um2)")
    print(f"cells {cells}, taps {counts['tap']}, fill {counts['fill']}, macros {counts['macro']}")
    labels = [label for label, _ in THRESHOLDS] + (["other"] if thresholds["other"] else [])
    print(" ".join(f"{label} {thresholds[label]} ({100.0 * thresholds[label] / max(1, cells):.1f} %)"
                   for label in labels))
    for kind in ("signal", "supply"):
        used = sorted((layer for layer, figures in per_layer.items() if figures[f"{kind}_nets"]), key=metal_level)
        print(f"{kind} wires and vias on {' '.join(used) if used else 'no layer'}")
    print()
    print(f"{'layer':6} {'signal_nets':>11} {'signal_um':>11} {'supply_um':>11}")
    for layer in sorted(per_layer, key=metal_level):
        figures = per_layer[layer]
        print(f"{layer:6} {figures['signal_nets']:11d} {figures['signal']:11.1f} {figures['supply']:11.1f}")
    print()
    failed = [name for name, found in faults.items() if found]
    for name in failed:
        for fault in faults[name]:
            print(f"CHECK-FAIL {fault}")
    print(f"{len(faults) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
