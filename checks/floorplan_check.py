#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

UTILIZATION = (0.52, 0.04)
ASPECT = (2.0, 0.1)
BANK = "fakeram7_256x32"
MATTE = "fakeregfile_64x64"
BANKS = 8
CHANNEL_UM = (4.0, 8.0)
TOP_ROUTING_LAYER = 6
TAP_DISTANCE_UM = 30.0
CHAINS = 4
CHAIN_BALANCE = 0.10
UPRIGHT = {"N", "FN"}


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if kind:
                classes[name] = kind.group(1)
    return sizes, classes


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [],
              "components": {}, "pins": {}}
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                           text, re.M):
        site, x, y, count, step = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    for item in sections(text, "PINS"):
        name = item.split()[1]
        direction = re.search(r"DIRECTION\s+(\w+)", item)
        use = re.search(r"USE\s+(\w+)", item)
        layer = re.search(r"LAYER\s+(\w+)", item)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    return design


def read_setup(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_chains(path):
    chains = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise Unreadable(f"{path}:{number}: not 'chain position instance'")
        chains[int(words[0])].append((int(words[1]), words[2]))
    return chains


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def check(design, sizes, classes, settings, chains):
    faults = []
    llx, lly, urx, ury = design["die"]
    rows = design["rows"]
    if not rows:
        raise Unreadable("the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # settings
    target, _ = UTILIZATION
    if abs(float(settings.get("utilization", 0)) - target) > 1e-6:
        faults.append(f"setting utilization is {settings.get('utilization')}, the target is {target}")
    for key in ("signal_layers", "clock_layers"):
        top = layer_level(settings.get(key, "").split("-")[-1])
        if top is None or top > TOP_ROUTING_LAYER:
            faults.append(f"setting {key} '{settings.get(key)}' reaches above M{TOP_ROUTING_LAYER}")
    for layer in settings.get("pin_layers", "").split():
        if (layer_level(layer) or 99) > TOP_ROUTING_LAYER:
            faults.append(f"pin layer {layer} is above M{TOP_ROUTING_LAYER}")
    if float(settings.get("tap_distance", 99)) > TAP_DISTANCE_UM:
        faults.append(f"tap distance {settings.get('tap_distance')} um is over {TAP_DISTANCE_UM} um")
    if int(settings.get("scan_chains", 0)) != CHAINS:
        faults.append(f"setting scan_chains is {settings.get('scan_chains')}, the target is {CHAINS}")
    halo = [float(value) for value in settings.get("macro_halo", "0 0").split()]
    if min(halo) <= 0:
        faults.append("setting macro_halo leaves no halo")

    # outline and utilization
    aspect, tolerance = ASPECT
    if abs(core_width / core_height - aspect) > tolerance:
        faults.append(f"core is {core_width:.1f} x {core_height:.1f} um, not {aspect}:1")
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height
        elif not re.match(r"(FILLER|DECAP)", master):
            cell_area += width * height
    if missing:
        faults.append(f"no LEF size for {len(missing)} master(s), such as {sorted(missing)[0]}")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target, tolerance = UTILIZATION
    if abs(utilization - target) > tolerance:
        faults.append(f"utilization {100 * utilization:.1f} % is outside {100 * target:.0f} +- {100 * tolerance:.0f} %")

    # macros: one upright row on the south edge, banks in facing pairs, matte store east
    macros = [(name, c) for name, c in design["components"].items() if classes.get(c["master"]) == "BLOCK"]
    banks = sorted([m for m in macros if m[1]["master"] == BANK], key=lambda m: m[1]["x"] or 0)
    mattes = [m for m in macros if m[1]["master"] == MATTE]
    if len(banks) != BANKS or len(mattes) != 1:
        faults.append(f"{len(banks)} banks and {len(mattes)} matte stores, expected {BANKS} and 1")
    for name, macro in macros:
        if macro["status"] != "FIXED":
            faults.append(f"macro {name} is not fixed")
            continue
        if macro["orient"] not in UPRIGHT:
            faults.append(f"macro {name} is in {macro['orient']}, not upright (R0 or MY)")
        if abs(macro["y"] - core[1]) > 0.01:
            faults.append(f"macro {name} is {macro['y'] - core[1]:.2f} um above the south core edge")
        if not macro["halo"] or max(macro["halo"]) <= 0:
            faults.append(f"macro {name} has no halo")
    for west, east in zip(banks[0::2], banks[1::2]):
        if west[1]["orient"] != "FN" or east[1]["orient"] != "N":
            faults.append(f"banks {west[0]} and {east[0]} are not an MY / R0 pair facing each other")
        if west[1]["x"] is not None and east[1]["x"] is not None:
            gap = east[1]["x"] - (west[1]["x"] + sizes[BANK][0])
            if not CHANNEL_UM[0] <= gap <= CHANNEL_UM[1]:
                faults.append(f"channel between {west[0]} and {east[0]} is {gap:.2f} um")
    if banks and mattes and mattes[0][1]["x"] is not None:
        if mattes[0][1]["x"] < max(b[1]["x"] for b in banks):
            faults.append("the matte store is not at the east end of the macro row")
    tolerance_um = 0.5
    if banks and banks[0][1]["x"] is not None and banks[0][1]["x"] - core[0] > tolerance_um:
        faults.append(f"the macro row starts {banks[0][1]['x'] - core[0]:.2f} um from the west core edge")

    # pins: inputs west, outputs east, none above the routing stack
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if (layer_level(pin["layer"]) or 99) > TOP_ROUTING_LAYER:
                faults.append(f"supply pin {name} is on {pin['layer']}")
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if (layer_level(pin["layer"]) or 99) > TOP_ROUTING_LAYER:
            faults.append(f"pin {name} is on {pin['layer']}")
        if pin["direction"] == "INPUT" and abs(pin["x"] - llx) > 0.5:
            faults.append(f"input {name} is not on the west edge")
        if pin["direction"] == "OUTPUT" and abs(pin["x"] - urx) > 0.5:
            faults.append(f"output {name} is not on the east edge")

    # taps: every cell within the kit's distance of a tap in its row
    taps = defaultdict(list)
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL") and component["x"] is not None:
            taps[round(component["y"], 3)].append(component["x"])
    for row in taps.values():
        row.sort()
    far = []
    for name, component in design["components"].items():
        master = component["master"]
        if classes.get(master) != "CORE" or component["x"] is None or master.startswith("TAPCELL"):
            continue
        row = taps.get(round(component["y"], 3), [])
        centre = component["x"] + sizes.get(master, (0, 0))[0] / 2
        index = bisect.bisect_left(row, centre)
        near = [abs(row[i] - centre) for i in (index - 1, index) if 0 <= i < len(row)]
        if not near or min(near) > TAP_DISTANCE_UM:
            far.append(name)
    if far:
        faults.append(f"{len(far)} cells lie over {TAP_DISTANCE_UM} um from a tap in their row, such as {far[0]}")

    # scan chains
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} scan chains, the target is {CHAINS}")
    if chains:
        longest = max(len(flops) for flops in chains.values())
        for chain, flops in sorted(chains.items()):
            if len(flops) < (1 - CHAIN_BALANCE) * longest:
                faults.append(f"chain {chain} has {len(flops)} flops, over 10 % short of {longest}")
            if sorted(position for position, _ in flops) != list(range(len(flops))):
                faults.append(f"chain {chain} has gaps or repeats in its positions")
            for _, instance in flops:
                component = design["components"].get(instance)
                if component is None:
                    faults.append(f"chain {chain} names {instance}, which the DEF lacks")
                    break
                if not component["master"].startswith("SDF"):
                    faults.append(f"chain {chain} holds {instance}, a {component['master']}")
                    break

    return faults, {"core": (core_width, core_height), "utilization": utilization,
                    "chains": {chain: len(flops) for chain, flops in sorted(chains.items())}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--chains", required=True)
    options = parser.parse_args()
    try:
        sizes, classes = read_lef_sizes(options.lef)
        design = read_def(options.def_file)
        settings = read_setup(options.setup)
        chains = read_chains(options.chains)
        faults, figures = check(design, sizes, classes, settings, chains)
    except Unreadable as error:
        print(f"floorplan check: can't read {error}")
        return 2
    width, height = figures["core"]
    print(f"core {width:.2f} x {height:.2f} um, utilization {100 * figures['utilization']:.1f} %, "
          f"chains {figures['chains']}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{0 if faults else 1} passed, {1 if faults else 0} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
