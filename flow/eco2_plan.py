#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

POWER = "VDD"
GROUND = "VSS"
STACK_LAYERS = ("M2", "M3", "M4", "M5")
PAD_LAYERS = ("M3", "M4")


class PlanError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise PlanError(f"{path}: {error.strerror}")


# layer widths, spacings and the signal vias of the technology LEF

def read_tech(path, units):
    layers = {}
    vias = {}
    layer = via = via_layer = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) > 1:
            layer = words[1]
            layers.setdefault(layer, {})
        elif words[0] == "VIA" and len(words) > 1:
            via = words[1]
            vias[via] = []
        elif words[0] == "END" and via is not None and words[1:2] == [via]:
            via = via_layer = None
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            try:
                box = [round(float(value) * units) for value in words[1:5]]
            except ValueError:
                raise PlanError(f"{path}:{number}: unreadable via shape: {line.strip()}")
            vias[via].append((via_layer, box))
        elif layer and via is None and words[0] in ("WIDTH", "SPACING") and len(words) == 3 and words[2] == ";":
            layers[layer].setdefault(words[0].lower(), round(float(words[1]) * units))
        elif words[0] == "END" and words[1:2] == [layer]:
            layer = None
    for name in STACK_LAYERS + ("M6",):
        if "width" not in layers.get(name, {}) or "spacing" not in layers[name]:
            raise PlanError(f"{path}: no width or spacing of {name}")
    return layers, vias


# design: units, block halos, supply vias and shapes, and signal shapes near a column

VIA_RULE = re.compile(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) (\S+) (\S+) "
                      r"\+ CUTSPACING (\d+) (\d+) \+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: \+ ROWCOL (\d+) (\d+))? ;")
VIA_RECTS = re.compile(r"- (\S+)((?: \+ RECT \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) ;")
RECT = re.compile(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
BLOCK = re.compile(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ FIXED \( (-?\d+) (-?\d+) \) \S+ \+ HALO (\d+) (\d+) (\d+) (\d+) ;")
SUPPLY = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) "
                    r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))( ;)?")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def block_via_shapes(match):
    name, width, length, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = \
        match.groups()
    width, length, space_x, space_y = int(width), int(length), int(space_x), int(space_y)
    rows, columns = int(rows or 1), int(columns or 1)
    span_x = columns * width + (columns - 1) * space_x
    span_y = rows * length + (rows - 1) * space_y
    shapes = []
    for layer, enclosure_x, enclosure_y in ((bottom, int(bottom_x), int(bottom_y)), (top, int(top_x), int(top_y))):
        half_x = span_x // 2 + enclosure_x
        half_y = span_y // 2 + enclosure_y
        shapes.append((layer, [-half_x, -half_y, half_x, half_y]))
    return name, shapes


def wire_box(x0, y0, x1, y1, width, extension):
    half = width // 2
    if y0 == y1:
        return [min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half]
    return [x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension]


def read_def(path, layers, tech_vias, window):
    units = None
    blocks = []
    vias = dict(tech_vias)
    supply = {POWER: [], GROUND: []}
    signal = defaultdict(list)
    clocks = set()
    rules = {}
    section = None
    net = None
    header = ""
    for number, line in enumerate(read_lines(path), 1):
        text = " ".join(line.split())
        if not text:
            continue
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS|NETS|NONDEFAULTRULES) \d+ ;", text):
                section = text.split()[0]
            continue
        if text == f"END {section}":
            section = None
            continue
        if section == "VIAS":
            match = VIA_RULE.fullmatch(text)
            if match:
                name, shapes = block_via_shapes(match)
                vias[name] = shapes
                continue
            match = VIA_RECTS.fullmatch(text)
            if not match:
                raise PlanError(f"{path}:{number}: unparsed via: {text}")
            vias[match.group(1)] = [(layer, [int(value) for value in corners])
                                    for layer, *corners in RECT.findall(match.group(2))]
        elif section == "NONDEFAULTRULES":
            match = re.fullmatch(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)
            if match:
                rules[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif section == "COMPONENTS":
            if "+ HALO" in text:
                match = BLOCK.fullmatch(text)
                if not match:
                    raise PlanError(f"{path}:{number}: unparsed block placement: {text}")
                blocks.append((match.group(1), int(match.group(3)), int(match.group(4)),
                               [int(value) for value in match.groups()[4:8]], match.group(2)))
        elif section == "SPECIALNETS":
            if text.startswith("- "):
                net = text.split()[1]
                continue
            if text == ";" or net not in supply:
                continue
            match = SUPPLY.fullmatch(text)
            if not match:
                raise PlanError(f"{path}:{number}: unparsed supply wire: {text}")
            layer, width, shape, x, y, x2, y2, via, _ = match.groups()
            x, y = int(x), int(y)
            if via:
                supply[net].append(("via", via, x, y))
            else:
                x2 = x if x2 == "*" else int(x2)
                y2 = y if y2 == "*" else int(y2)
                supply[net].append(("wire", layer, shape, wire_box(x, y, x2, y2, int(width), 0)))
        elif section == "NETS":
            if text.startswith("- "):
                net = text.split()[1]
                header = text
                continue
            if not text.startswith(("+ ROUTED", "NEW ")):
                header += " " + text
            if "+ USE CLOCK" in header:
                clocks.add(net)
            words = text.rstrip(" ;")
            match = re.match(r"(?:\+ ROUTED|NEW) (\S+)( TAPER)? (.*)", words)
            if not match:
                continue
            layer, taper, rest = match.groups()
            ndr = "+ NONDEFAULTRULE" in header and not taper
            width = rules[layer][0] if ndr and layer in rules else layers.get(layer, {}).get("width", 0)
            points = []
            last = None
            for point in POINT.finditer(rest):
                x = last[0] if point.group(1) == "*" else int(point.group(1))
                y = last[1] if point.group(2) == "*" else int(point.group(2))
                points.append((x, y))
                last = (x, y)
            if not points:
                raise PlanError(f"{path}:{number}: unparsed wire of {net}: {text}")
            tail = POINT.sub("", rest).split()
            shapes = []
            if "RECT" in tail:
                values = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT", 1)[1])[:4]]
                x, y = points[0]
                shapes.append((layer, [x + values[0], y + values[1], x + values[2], y + values[3]]))
            else:
                for first, second in zip(points, points[1:]):
                    shapes.append((layer, wire_box(*first, *second, width, width // 2)))
                names = [word for word in tail if word not in ("RECT",)]
                if names:
                    if names[-1] not in vias:
                        raise PlanError(f"{path}:{number}: via {names[-1]} of {net} is not defined")
                    x, y = points[-1]
                    for via_layer, box in vias[names[-1]]:
                        shapes.append((via_layer, [x + box[0], y + box[1], x + box[2], y + box[3]]))
            for shape_layer, box in shapes:
                if box[2] >= window[0] and box[0] <= window[1]:
                    signal[net].append((shape_layer, box))
    if units is None:
        raise PlanError(f"{path}: no UNITS")
    if not blocks:
        raise PlanError(f"{path}: no block with a halo")
    if not supply[POWER] or not supply[GROUND]:
        raise PlanError(f"{path}: no supply wiring of {POWER} and {GROUND}")
    return units, blocks, vias, supply, signal, clocks


def overlaps(first, second, gap=0):
    return (first[0] - gap < second[2] and second[0] - gap < first[2] and
            first[1] - gap < second[3] and second[1] - gap < first[3])


def straps(supply, net, layer):
    found = defaultdict(list)
    for entry in supply[net]:
        if entry[0] == "wire" and entry[1] == layer and entry[2] == "STRIPE":
            box = entry[3]
            if box[3] - box[1] > box[2] - box[0]:
                found[((box[0] + box[2]) // 2, box[2] - box[0])].append((box[1], box[3]))
    return found


def via_names_at(supply, net, x):
    names = defaultdict(set)
    for entry in supply[net]:
        if entry[0] == "via" and entry[2] == x:
            names[entry[3]].add(entry[1])
    return names


def plan(options):
    units_guess = 1000
    layers, tech_vias = read_tech(options.tech_lef, units_guess)
    # the column of interest is found first from the supply wiring, so the
    # signal shapes are read again only near it
    units, blocks, vias, supply, _, _ = read_def(options.def_file, layers, tech_vias, (0, -1))
    if units != units_guess:
        layers, tech_vias = read_tech(options.tech_lef, units)
        units, blocks, vias, supply, _, _ = read_def(options.def_file, layers, tech_vias, (0, -1))

    # a power strap of M5 that the grid broke off beside the blocks
    power_straps = straps(supply, POWER, "M5")
    ground_straps = straps(supply, GROUND, "M5")
    span_low = min(low for pieces in power_straps.values() for low, _ in pieces)
    span_high = max(high for pieces in power_straps.values() for _, high in pieces)
    broken = []
    for (x, width), pieces in power_straps.items():
        pieces.sort()
        gaps = [(first[1], second[0]) for first, second in zip(pieces, pieces[1:]) if second[0] > first[1]]
        if gaps:
            broken.append((x, width, gaps))
    halo_west = min(x - halo[0] for _, x, _, halo, _ in blocks)
    broken = [entry for entry in broken if entry[0] < halo_west + entry[1]]
    if len(broken) != 1 or len(broken[0][2]) != 1:
        raise PlanError(f"expected one broken {POWER} M5 strap west of the blocks, found "
                        f"{[(x / units, [(a / units, b / units) for a, b in gaps]) for x, _, gaps in broken]}")
    broken_x, width, [(gap_low, gap_high)] = broken[0]

    # the new strap mirrors the broken one about the ground strap beside it,
    # at the grid's width and spacing
    ground = [(x, w) for x, w in ground_straps if w == width and 0 < broken_x - x <= 2 * width]
    if len(ground) != 1:
        raise PlanError(f"no single {GROUND} M5 strap of width {width} just west of x = {broken_x / units}")
    ground_x = ground[0][0]
    strap_x = 2 * ground_x - broken_x
    strap_box = [strap_x - width // 2, gap_low, strap_x + width // 2, gap_high]
    clearance = halo_west - strap_box[2]
    if clearance < options.halo_clearance * units:
        raise PlanError(f"the new strap is {clearance / units:.3f} um from the halo, under "
                        f"{options.halo_clearance} um")
    previous = max((x for x, w in power_straps if w == width and x < strap_x and
                    any(low <= gap_low and high >= gap_high for low, high in power_straps[(x, w)])), default=None)
    if previous is None:
        raise PlanError(f"no whole {POWER} M5 strap west of x = {strap_x / units}")

    # the grid's stacks on the previous whole strap name the vias of each layer
    stack_names = via_names_at(supply, POWER, previous)
    if not stack_names:
        raise PlanError(f"no via on the {POWER} strap at x = {previous / units}")
    followpins = sorted({entry[3][1] + (entry[3][3] - entry[3][1]) // 2 for entry in supply[POWER]
                         if entry[0] == "wire" and entry[1] == "M2" and entry[2] == "FOLLOWPIN" and
                         entry[3][0] <= strap_box[0] and entry[3][2] >= strap_box[2] and
                         gap_low <= entry[3][1] and entry[3][3] <= gap_high})
    if not followpins:
        raise PlanError("the new strap crosses no followpin")
    rail_names = None
    for y in followpins:
        if y in stack_names:
            rail_names = sorted(stack_names[y])
            break
    if rail_names is None:
        raise PlanError(f"no stack of the {POWER} strap at x = {previous / units} on a followpin")
    for name in rail_names:
        if name not in vias:
            raise PlanError(f"via {name} is not defined")

    # metal patches that the grid lays over a stack's pads, relative to the stack
    patches = sorted({(entry[1], entry[3][0] - previous, entry[3][1] - rail, entry[3][2] - previous,
                       entry[3][3] - rail)
                      for entry in supply[POWER] for rail in followpins[:200]
                      if entry[0] == "wire" and entry[2] == "DRCFILL" and entry[1] in PAD_LAYERS and
                      entry[3][0] <= previous <= entry[3][2] and entry[3][1] <= rail <= entry[3][3]})

    # straps of M6 that the new strap crosses, and those that end short of it
    crossing = []
    short = []
    for entry in supply[POWER]:
        if entry[0] != "wire" or entry[1] != "M6" or entry[2] != "STRIPE":
            continue
        box = entry[3]
        y = (box[1] + box[3]) // 2
        if not gap_low <= y <= gap_high:
            continue
        if box[0] <= strap_box[0] and box[2] >= strap_box[2]:
            crossing.append((y, box))
        elif previous <= box[2] < strap_box[2]:
            short.append((y, box))
    upper_names = sorted({entry[1] for entry in supply[POWER] if entry[0] == "via" and entry[2] == previous and
                          any(layer == "M6" for layer, _ in vias.get(entry[1], []))})
    if len(upper_names) != 1:
        raise PlanError(f"no single M5-to-M6 via on the {POWER} strap at x = {previous / units}: {upper_names}")
    upper_name = upper_names[0]
    extensions = []
    if options.extend_m6:
        for y, box in short:
            extensions.append([box[2], box[1], strap_box[2], box[3]])
        crossing += [(y, None) for y, _ in short]

    # signal shapes near the new metal
    window = (strap_box[0] - 2 * units, strap_box[2] + 2 * units)
    if extensions:
        window = (min(window[0], min(box[0] for box in extensions)), window[1])
    _, _, _, _, signal, clocks = read_def(options.def_file, layers, tech_vias, window)

    def pads_of(name, x, y):
        if name == "patches":
            return [(layer, [x + x0, y + y0, x + x1, y + y1]) for layer, x0, y0, x1, y1 in patches]
        return [(layer, [x + box[0], y + box[1], x + box[2], y + box[3]]) for layer, box in vias[name]
                if layer.startswith("M")]

    def spacing(layer, box):
        return max(layers[layer]["spacing"], options.wide_spacing * units if min(box[2] - box[0], box[3] - box[1])
                   >= options.wide_width * units else 0)

    bucket = units
    index = defaultdict(list)
    for net, net_shapes in signal.items():
        for layer, box in net_shapes:
            for row in range(box[1] // bucket, box[3] // bucket + 1):
                index[(layer, row)].append((net, box))

    def hits(shapes, layer_filter, detail=None):
        found = set()
        for new_layer, new_box in shapes:
            if new_layer not in layer_filter:
                continue
            gap = round(spacing(new_layer, new_box))
            for row in range((new_box[1] - gap) // bucket, (new_box[3] + gap) // bucket + 1):
                for net, box in index.get((new_layer, row), []):
                    if overlaps(box, new_box, gap):
                        found.add(net)
                        if detail is not None:
                            detail.append((net, new_layer, box))
        return found

    # Clock nets are never rerouted: the strap breaks where a clock wire or
    # via lies under it, and a stack or an M6 join that would touch one is
    # left out.
    def clock_hits(shapes, layer_filter):
        detail = []
        nets = hits(shapes, layer_filter, detail)
        return sorted(nets & clocks), [box for net, _, box in detail if net in clocks]

    gap = round(spacing("M5", strap_box))
    cuts = sorted((box[1] - gap, box[3] + gap) for box in clock_hits([("M5", strap_box)], ("M5",))[1])
    pieces = []
    low = gap_low
    for cut_low, cut_high in cuts:
        if cut_low > low:
            pieces.append([low, cut_low])
        low = max(low, cut_high)
    if gap_high > low:
        pieces.append([low, gap_high])
    pieces = [piece for piece in pieces if piece[1] - piece[0] >= options.shortest_piece * units]
    strap_boxes = [[strap_x - width // 2, low, strap_x + width // 2, high] for low, high in pieces]
    breaks = [[piece[1], after[0]] for piece, after in zip(pieces, pieces[1:])]

    def on_strap(name, y):
        box = next(box for layer, box in pads_of(name, strap_x, y) if layer == "M5")
        return any(low <= box[1] and box[3] <= high for _, low, _, high in strap_boxes)

    stacks = []
    skipped = []
    for y in followpins:
        pads = [pad for name in rail_names + ["patches"] for pad in pads_of(name, strap_x, y)
                if pad[0] in PAD_LAYERS]
        touched = clock_hits(pads, PAD_LAYERS)[0]
        if not all(on_strap(name, y) for name in rail_names if any(layer == "M5" for layer, _ in vias[name])):
            skipped.append((y, ["strap break"]))
        elif touched:
            skipped.append((y, touched))
        else:
            stacks.append(y)

    # A rail whose stack is left out gets a jogged one where a place is
    # free of clock wires: single-cut vias off the strap's centre, with an M3
    # jog to an M4 track above or below the rail.
    jogs = []
    still_skipped = []
    pitch_m3 = options.jog_step_x * units
    pitch_m4 = options.jog_step_y * units
    for y, nets in skipped:
        if nets == ["strap break"]:
            still_skipped.append((y, nets))
            continue
        found = None
        for rows in (0, 1, -1, 2, -2, 3, -3):
            for columns in (0, -1, 1, -2, 2):
                x = strap_x + round(columns * pitch_m3)
                landing = y + round(rows * pitch_m4)
                # the M4 landing is as large as the grid's own, for the minimum area
                grid_m4 = [box for name in rail_names for layer, box in pads_of(name, x, landing) if layer == "M4"]
                widest = max(grid_m4, key=lambda box: box[2] - box[0])
                shapes = pads_of("VIA23", x, y) + pads_of("VIA34", x, landing) + pads_of("VIA45", x, landing) + \
                    [("M4", widest)]
                if landing != y:
                    half = layers["M3"]["width"] // 2
                    shapes.append(("M3", [x - half, min(y, landing) - half, x + half, max(y, landing) + half]))
                top = [box for layer, box in shapes if layer == "M5"]
                if not all(any(low <= box[1] and box[3] <= high and strap_box[0] <= box[0] and box[2] <= strap_box[2]
                               for _, low, _, high in strap_boxes) for box in top):
                    continue
                if clock_hits([shape for shape in shapes if shape[0] in PAD_LAYERS], PAD_LAYERS)[0]:
                    continue
                found = (x, landing, shapes)
                break
            if found:
                break
        if found:
            jogs.append((y,) + found)
        else:
            still_skipped.append((y, nets))
    skipped = still_skipped

    kept_extensions = []
    for box in extensions:
        touched = clock_hits([("M6", box)], ("M6",))[0]
        if touched:
            skipped.append(((box[1] + box[3]) // 2, ["M6 extension"] + touched))
        else:
            kept_extensions.append(box)
    extensions = kept_extensions
    upper = []
    for y, box in crossing:
        if box is None and not any(extension[1] <= y <= extension[3] for extension in extensions):
            continue
        pads = [pad for pad in pads_of(upper_name, strap_x, y)]
        touched = clock_hits(pads, ("M5", "M6"))[0]
        if not on_strap(upper_name, y):
            skipped.append((y, ["strap break"]))
        elif touched:
            skipped.append((y, ["M5-to-M6 via"] + touched))
        else:
            upper.append(y)

    # nets in the way: under the strap and its pads, and under the M6 metal
    strap_shapes = [("M5", box) for box in strap_boxes] + \
        [("M5", box) for y in upper for layer, box in pads_of(upper_name, strap_x, y) if layer == "M5"]
    under_strap = hits(strap_shapes, ("M5",))
    pad_shapes = [pad for y in stacks for name in rail_names + ["patches"] for pad in pads_of(name, strap_x, y)
                  if pad[0] in PAD_LAYERS]
    pad_shapes += [shape for _, _, _, shapes in jogs for shape in shapes if shape[0] in PAD_LAYERS]
    under_pads = hits(pad_shapes, PAD_LAYERS)
    m6_shapes = [("M6", box) for box in extensions] + \
        [("M6", box) for y in upper for layer, box in pads_of(upper_name, strap_x, y) if layer == "M6"]
    under_m6 = hits(m6_shapes, ("M6",))
    touched = sorted((under_strap | under_pads | under_m6) & clocks)
    if touched:
        raise PlanError(f"clock nets lie under the new metal: {' '.join(touched)}")
    in_way = under_strap | under_pads | under_m6
    bound = math.ceil(1.5 * (len(in_way) + 1))

    with open(options.out, "w") as handle:
        handle.write(f"units {units}\n")
        for box in strap_boxes:
            handle.write(f"strap {POWER} M5 {width} {strap_x} {box[1]} {box[3]}\n")
        for box in extensions:
            handle.write(f"wire {POWER} M6 {box[3] - box[1]} {box[0]} {(box[1] + box[3]) // 2} "
                         f"{box[2]} {(box[1] + box[3]) // 2}\n")
        for y in stacks:
            for name in rail_names:
                handle.write(f"via {POWER} {name} {strap_x} {y}\n")
            for layer, box in pads_of("patches", strap_x, y):
                middle = (box[1] + box[3]) // 2
                handle.write(f"wire {POWER} {layer} {box[3] - box[1]} {box[0]} {middle} {box[2]} {middle} DRCFILL\n")
        for y, x, landing, shapes in jogs:
            handle.write(f"via {POWER} VIA23 {x} {y}\n")
            if landing != y:
                handle.write(f"wire {POWER} M3 {layers['M3']['width']} {x} {y} {x} {landing}\n")
            handle.write(f"via {POWER} VIA34 {x} {landing}\n")
            patch = max((box for layer, box in shapes if layer == "M4"), key=lambda box: box[2] - box[0])
            handle.write(f"wire {POWER} M4 {patch[3] - patch[1]} {patch[0]} {landing} {patch[2]} {landing} DRCFILL\n")
            handle.write(f"via {POWER} VIA45 {x} {landing}\n")
        for y in upper:
            handle.write(f"via {POWER} {upper_name} {strap_x} {y}\n")
        for y, nets in skipped:
            handle.write(f"skipped {POWER} {strap_x} {y} {' '.join(nets)}\n")
    microns = lambda value: value / units
    with open(options.estimate, "w") as handle:
        handle.write(f"broken {POWER} M5 strap at x = {microns(broken_x):.3f} um, missing from y = "
                     f"{microns(gap_low):.3f} to {microns(gap_high):.3f} um\n")
        handle.write(f"new {POWER} M5 strap at x = {microns(strap_x):.3f} um, {microns(width):.3f} um wide, "
                     f"{microns(ground_x - strap_x) - microns(width):.3f} um from the {GROUND} strap at "
                     f"x = {microns(ground_x):.3f} um, {microns(clearance):.3f} um from the halo at "
                     f"x = {microns(halo_west):.3f} um\n")
        for low, high in breaks:
            handle.write(f"break: the strap stops from y = {microns(low):.3f} to {microns(high):.3f} um, "
                         f"clear of a clock net\n")
        handle.write(f"stacks: {len(stacks)} of {len(followpins)} followpins ({' '.join(rail_names)}, "
                     f"{len(patches)} patch of the grid's), "
                     f"{len(jogs)} jogged beside clock nets, {len(skipped)} left out\n")
        handle.write(f"M6 {POWER} straps crossed: {len(crossing) - len(short) * options.extend_m6}, ending short "
                     f"of the strap: {len(short)}, extended: {len(extensions)}, joined by V5: {len(upper)}\n")
        handle.write(f"nets in the way: {len(under_strap)} under the strap on M5, {len(under_pads)} under the "
                     f"pads on M3 and M4, {len(under_m6)} under the M6 metal, {len(in_way)} in all\n")
        handle.write(f"bound: 1.5 x ({len(in_way)} + the supply net) = {bound} nets rerouted\n")
        for y, x, landing, _ in jogs:
            handle.write(f"jogged stack: rail at y = {microns(y):.3f} um, single-cut vias at x = {microns(x):.3f} um, "
                         f"M4 and M5 landing at y = {microns(landing):.3f} um\n")
        for y, nets in skipped:
            handle.write(f"left out: stack at y = {microns(y):.3f} um beside {' '.join(nets)}\n")
        for net in sorted(in_way):
            where = [label for label, group in (("M5", under_strap), ("pads", under_pads), ("M6", under_m6))
                     if net in group]
            handle.write(f"net {net} {','.join(where)}\n")
    print(open(options.estimate).read().split("\nnet ")[0])
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--halo-clearance", type=float, default=0.3, help="um between the strap and a halo")
    parser.add_argument("--wide-width", type=float, default=0.072, help="um from which the wide spacing holds")
    parser.add_argument("--wide-spacing", type=float, default=0.04, help="um beside a wide shape")
    parser.add_argument("--shortest-piece", type=float, default=1.0, help="um of the shortest strap piece kept")
    parser.add_argument("--jog-step-x", type=float, default=0.018, help="um between trial places of a jogged stack")
    parser.add_argument("--jog-step-y", type=float, default=0.048, help="um between trial landings, the M4 pitch")
    parser.add_argument("--extend-m6", action="store_true", help="extend the M6 straps that end short of the strap")
    parser.add_argument("--out", required=True)
    parser.add_argument("--estimate", required=True)
    options = parser.parse_args()
    try:
        return plan(options)
    except PlanError as error:
        print(f"PLAN-FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
