#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_check import Unreadable, kind_of, read_def, read_lefs, read_text  # noqa: E402

KINDS = ("logic", "registers", "clock gates", "clock tree", "hold buffers", "repair buffers", "taps", "macros")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
# names that the repair steps give to the cells they insert
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "input", "output", "max_length", "max_cap", "load_slew",
                   "gate_sizer", "place", "remap", "repair", "fanout")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


def classify(name, master_name, master):
    kind = kind_of(master_name, master)
    if kind == "macro":
        return "macros"
    if kind == "tap":
        return "taps"
    if kind == "fill":
        return None
    leaf = name.lstrip("\\").split("/")[-1]
    if master_name.startswith("ICG"):
        return "clock gates"
    if master_name.startswith(SEQUENTIAL):
        return "registers"
    if leaf.startswith(("clkbuf", "clkload", "clknet", "delaybuf", "cts")):
        return "clock tree"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "logic"


def netlist_components(path, masters):
    components = []
    for master_name, name in INSTANCE.findall(read_text(path)):
        if master_name in masters:
            components.append((name, master_name))
    if not components:
        raise Unreadable(f"{path}: no cell of the LEF libraries is instantiated")
    return components


def placed_components(text):
    placed = []
    for name, master_name, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        placed.append((name, master_name, int(x), int(y)))
    return placed


def region_density(path, masters, columns, rows_across):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                      text, re.M)
    if not units or not rows:
        raise Unreadable(f"{path}: no UNITS or no rows")
    scale = float(units.group(1))
    segments = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
                for x, y, count, step in rows]
    heights = sorted({segment[1] for segment in segments})
    row_height = min(high - low for low, high in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
    left = min(segment[0] for segment in segments)
    right = max(segment[2] for segment in segments)
    bottom = min(segment[1] for segment in segments)
    top = max(segment[1] for segment in segments) + row_height
    width = (right - left) / columns
    tall = (top - bottom) / rows_across
    free = defaultdict(float)
    for x1, y, x2 in segments:
        row = min(int((y - bottom) / tall), rows_across - 1)
        for column in range(columns):
            low = left + column * width
            overlap = min(x2, low + width) - max(x1, low)
            if overlap > 0:
                free[(column, row)] += overlap * row_height
    used = defaultdict(float)
    for name, master_name, x, y in placed_components(text):
        master = masters.get(master_name)
        if master is None:
            raise Unreadable(f"{path}: no LEF for {master_name}")
        if kind_of(master_name, master) not in ("cell", "tap"):
            continue
        column = min(max(int((x / scale - left) / width), 0), columns - 1)
        row = min(max(int((y / scale - bottom) / tall), 0), rows_across - 1)
        used[(column, row)] += master["area"]
    return free, used, (left, bottom, width, tall)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "FILE"), required=True,
                        help="a stage's DEF, or its Verilog netlist for synthesis")
    parser.add_argument("--density", metavar="DEF", help="cell density by region of this DEF's rows")
    parser.add_argument("--grid", nargs=2, type=int, default=(6, 2), metavar=("COLUMNS", "ROWS"))
    options = parser.parse_args()

    try:
        masters, _, vias, layers = read_lefs(options.lef)
        table = []
        for stage, path in options.stage:
            if path.endswith(".v"):
                components = netlist_components(path, masters)
            else:
                _, components, _ = read_def(path, masters, vias, layers)
            counts = defaultdict(int)
            areas = defaultdict(float)
            missing = set()
            for name, master_name in components:
                master = masters.get(master_name)
                if master is None:
                    missing.add(master_name)
                    continue
                kind = classify(name, master_name, master)
                if kind is None:
                    continue
                counts[kind] += 1
                areas[kind] += master["area"]
            if missing:
                raise Unreadable(f"{path}: no LEF for {len(missing)} master(s), such as {sorted(missing)[0]}")
            table.append((stage, counts, areas))
    except Unreadable as error:
        print(f"area-by-kind: FAIL, {error}")
        return 1

    print(f"{'kind':<16}" + "".join(f"{stage:>20}" for stage, _, _ in table))
    for kind in KINDS:
        cells = "".join(f"{counts[kind]:>8} {areas[kind]:>9.1f}  " for _, counts, areas in table)
        print(f"{kind:<16}{cells}")
    totals = "".join(f"{sum(counts.values()):>8} {sum(areas.values()):>9.1f}  " for _, counts, areas in table)
    print(f"{'total':<16}{totals}")
    print("columns: cells, area in um2; fill cells left out")

    if options.density:
        columns, rows_across = options.grid
        try:
            free, used, (left, bottom, width, tall) = region_density(options.density, masters, columns, rows_across)
        except Unreadable as error:
            print(f"area-by-kind: FAIL, {error}")
            return 1
        whole = sum(used.values()) / max(sum(free.values()), 1e-9)
        print(f"\ncell density of the free rows by region, {options.density} (cells and taps over row area)")
        for row in reversed(range(rows_across)):
            line = []
            for column in range(columns):
                share = used[(column, row)] / free[(column, row)] if free[(column, row)] > 0 else None
                line.append(f"{100 * share:6.1f} %" if share is not None else "   none ")
            print(f"y {bottom + row * tall:6.1f} to {bottom + (row + 1) * tall:6.1f} um  " + "  ".join(line))
        print(f"x from {left:.1f} um in steps of {width:.1f} um; whole {100 * whole:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
