import argparse
import os
import re
import struct
import sys
import tempfile

import klayout.db as db


def load_options(tech_file, lef_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


# a block's own GDS comes in with its via cells renamed and its library cells
# emptied, so that it neither clashes with the parent's vias nor adds the
# library's shapes a second time. Empty cells (memories) keep their names.

def block_copy(path, library_cells, folder):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in library_cells:
            cell.clear()
        elif not cell.is_empty():
            cell.name = f"{top.name}_{cell.name}"
    copy = os.path.join(folder, os.path.basename(path))
    layout.write(copy)
    return copy


# The library and cell headers carry the time that they were written, which
# would make every GDS of the same layout differ. They are written at
# 1970-01-01 00:00:00 instead, so a rebuild gives the same bytes.

FIXED_DATE = struct.pack(">6h", 1970, 1, 1, 0, 0, 0) * 2
BGNLIB = 0x0102
BGNSTR = 0x0502


def fix_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        while offset + 4 <= len(data):
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4:
                sys.exit(f"gds: {path}: a record of {length} bytes at {offset}")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    sys.exit(f"gds: {path}: a header of {length} bytes at {offset}")
                data[offset + 4:offset + 28] = FIXED_DATE
            offset += length
        if offset != len(data):
            sys.exit(f"gds: {path}: the last record is cut short")
        stream.seek(0)
        stream.write(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, load_options(args.tech, args.lef))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # the DEF reader draws each cell from its LEF, which the real layouts replace
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    library_cells = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
        layout.read(path)

    with tempfile.TemporaryDirectory() as folder:
        for path in args.blocks:
            layout.read(block_copy(path, library_cells, folder))

    # only what the top cell uses is written
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    final.write(args.out, options)
    fix_dates(args.out)
    print(f"gds: {args.out}, {final.cells()} cells, top {args.top}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
