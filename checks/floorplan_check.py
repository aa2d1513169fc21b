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
TAP_DISTANCE_UM = 30.0
CHAIN_BALANCE = 0.10
UPRIGHT = {"N", "FN"}

PARTITION = "tmc_partition"
PARTITIONS = 8
PARTITION_INDEX = r"g_partition\[([0-9]+)\]"
TOP_ASPECT = (3.5, 0.35)
TOP_CHANNEL_UM = 10.0
MIDDLE_BAND = (0.25, 0.75)
SUPPLY_LAYERS = {"M8", "M9"}

LEVELS = {
    "partition": {"chains": 4, "top_layer": 6, "supply_top_layer": 6},
    "top": {"chains": 2, "top_layer": 7, "supply_top_layer": 9},
}

STREAM_PORTS = r"(fill_valid|fill_data\[\d+\]|side_valid|side_data\[\d+\]|core_clk)$"
PIXEL_PORTS = r"(pix_valid|pix_data)\[\d+\]$"
NORTH_PORTS = (r"(hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|"
               r"hrdata\[\d+\]|hreadyout|hresp|tck|trst_n|tms|tdi|tdo|tdo_en|core_rst_n|test_mode|scan_en)$")
SCAN_PORT = r"scan_(in|out)\[(\d+)\]$"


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
    design["signal_nets_on_supply_layers"] = nets_on_layers(text, SUPPLY_LAYERS)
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


def core_of(design):
    rows = design["rows"]
    if not rows:
        raise Unreadable("the DEF has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def nets_on_layers(text, layers):
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    found = []
    for item in (match.group(1).split(";") if match else []):
        words = item.split()
        if len(words) > 1 and any(word in layers for word in words):
            found.append(words[1])
    return found


def check_settings(settings, level, faults):
    top_layer = LEVELS[level]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        top = layer_level(settings.get(key, "").split("-")[-1])
        if top is None or top > top_layer:
            faults.append(f"setting {key} '{settings.get(key)}' reaches above M{top_layer}")
    for key in ("pin_layers", "north_pin_layers"):
        for layer in settings.get(key, "").split():
            if (layer_level(layer) or 99) > top_layer:
                faults.append(f"{key.replace('_', ' ')[:-1]} {layer} is above M{top_layer}")
    if float(settings.get("tap_distance", 99)) > TAP_DISTANCE_UM:
        faults.append(f"tap distance {settings.get('tap_distance')} um is over {TAP_DISTANCE_UM} um")
    chains = LEVELS[level]["chains"]
    if int(settings.get("scan_chains", 0)) != chains:
        faults.append(f"setting scan_chains is {settings.get('scan_chains')}, the target is {chains}")


def check_supply_pins(design, level, faults):
    top_layer = LEVELS[level]["supply_top_layer"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and (layer_level(pin["layer"]) or 99) > top_layer:
            faults.append(f"supply pin {name} is on {pin['layer']}")


def check_signal_pins(design, level, faults):
    top_layer = LEVELS[level]["top_layer"]
    placed = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if (layer_level(pin["layer"]) or 99) > top_layer:
            faults.append(f"pin {name} is on {pin['layer']}")
        placed[name] = pin
    return placed


def check_taps(design, sizes, classes, faults):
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


def check_chains(design, chains, level, faults):
    count = LEVELS[level]["chains"]
    if len(chains) != count:
        faults.append(f"{len(chains)} scan chains, the target is {count}")
    if not chains:
        return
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


def check_partition(design, sizes, classes, settings, faults):
    llx, lly, urx, ury = design["die"]
    core = core_of(design)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    target, _ = UTILIZATION
    if abs(float(settings.get("utilization", 0)) - target) > 1e-6:
        faults.append(f"setting utilization is {settings.get('utilization')}, the target is {target}")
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

    # pins: inputs west, outputs east
    for name, pin in check_signal_pins(design, "partition", faults).items():
        if pin["direction"] == "INPUT" and abs(pin["x"] - llx) > 0.5:
            faults.append(f"input {name} is not on the west edge")
        if pin["direction"] == "OUTPUT" and abs(pin["x"] - urx) > 0.5:
            faults.append(f"output {name} is not on the east edge")

    return {"core": (core_width, core_height), "utilization": utilization}


def check_top(design, sizes, classes, settings, faults):
    llx, lly, urx, ury = design["die"]
    die_width, die_height = urx - llx, ury - lly

    # outline
    aspect, tolerance = TOP_ASPECT
    if abs(die_height / die_width - aspect) > tolerance:
        faults.append(f"die is {die_width:.1f} x {die_height:.1f} um, not 1:{aspect}")

    # partitions in one upright column
    master = settings.get("partition_master", PARTITION)
    partitions = {}
    for name, component in design["components"].items():
        if component["master"] != master:
            continue
        match = re.search(settings.get("partition_index", PARTITION_INDEX), name.replace("\\", ""))
        if not match:
            faults.append(f"partition {name} has no index")
            continue
        partitions[int(match.group(1))] = (name, component)
    if sorted(partitions) != list(range(PARTITIONS)):
        faults.append(f"partitions {sorted(partitions)}, expected 0 to {PARTITIONS - 1}")
    if master not in sizes:
        raise Unreadable(f"no LEF size for the partition {master}")
    width, height = sizes[master]
    column = sorted(partitions.values(), key=lambda item: item[1]["y"] or 0)
    for name, component in column:
        if component["status"] != "FIXED":
            faults.append(f"partition {name} is not fixed")
        if component["orient"] != "N":
            faults.append(f"partition {name} is in {component['orient']}, not R0")
    if column:
        xs = [component["x"] for _, component in column]
        if max(xs) - min(xs) > 0.01:
            faults.append(f"partitions are not in one column (x from {min(xs):.2f} to {max(xs):.2f} um)")
    for (below, lower), (above, upper) in zip(column, column[1:]):
        gap = upper["y"] - (lower["y"] + height)
        if gap <= 0 or gap > TOP_CHANNEL_UM + 0.01:
            faults.append(f"channel between {below} and {above} is {gap:.2f} um")

    # pins by interface
    placed = check_signal_pins(design, "top", faults)
    middle_low = lly + MIDDLE_BAND[0] * die_height
    middle_high = lly + MIDDLE_BAND[1] * die_height
    strip_low = max((c["y"] + height for _, c in column), default=lly)
    for name, pin in placed.items():
        scan = re.match(SCAN_PORT, name)
        if re.match(STREAM_PORTS, name):
            side, band = "west", (middle_low, middle_high)
        elif re.match(PIXEL_PORTS, name):
            side, band = "east", (middle_low, middle_high)
        elif re.match(NORTH_PORTS, name):
            side, band = "north", None
        elif scan:
            side = "west" if scan.group(1) == "in" else "east"
            index = int(scan.group(2))
            owner = partitions.get(index // 4) if index < 4 * PARTITIONS else None
            if owner:
                band = (owner[1]["y"], owner[1]["y"] + height)
            else:
                band = (strip_low, ury)
        else:
            faults.append(f"pin {name} belongs to no interface")
            continue
        edge = {"west": abs(pin["x"] - llx), "east": abs(pin["x"] - urx), "north": abs(pin["y"] - ury)}[side]
        if edge > 0.5:
            faults.append(f"pin {name} is not on the {side} edge")
        elif band and not band[0] <= pin["y"] <= band[1]:
            faults.append(f"pin {name} at {pin['y']:.2f} um lies outside {band[0]:.2f} to {band[1]:.2f} um")

    # the two top layers carry only the supply
    for name in design["signal_nets_on_supply_layers"]:
        faults.append(f"signal net {name} is routed on {'/'.join(sorted(SUPPLY_LAYERS))}")

    return {"die": (die_width, die_height), "partitions": len(partitions)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", nargs="+", required=True, help="setup files, each over the one before")
    parser.add_argument("--chains", required=True)
    options = parser.parse_args()
    faults = []
    try:
        sizes, classes = read_lef_sizes(options.lef)
        design = read_def(options.def_file)
        settings = {}
        for path in options.setup:
            settings.update(read_setup(path))
        chains = read_chains(options.chains)
        check_settings(settings, options.level, faults)
        check_supply_pins(design, options.level, faults)
        if options.level == "partition":
            figures = check_partition(design, sizes, classes, settings, faults)
        else:
            figures = check_top(design, sizes, classes, settings, faults)
        check_taps(design, sizes, classes, faults)
        check_chains(design, chains, options.level, faults)
    except Unreadable as error:
        print(f"floorplan check: can't read {error}")
        return 2
    chain_lengths = {chain: len(flops) for chain, flops in sorted(chains.items())}
    if options.level == "partition":
        width, height = figures["core"]
        print(f"core {width:.2f} x {height:.2f} um, utilization {100 * figures['utilization']:.1f} %, "
              f"chains {chain_lengths}")
    else:
        width, height = figures["die"]
        print(f"die {width:.2f} x {height:.2f} um (1:{height / width:.2f}), "
              f"{figures['partitions']} partitions, chains {chain_lengths}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{0 if faults else 1} passed, {1 if faults else 0} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
