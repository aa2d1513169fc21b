#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
CHAIN_KEYS = ("scan_in", "scan_out", "module", "instance", "length", "cells", "polarity", "scan_out_path")
CELL_FIELDS = ("bit", "kind", "clock", "edge", "in", "out", "buffers", "inverters", "inverts", "parity", "cell",
               "instance")
SEPARATOR = "/"
LEVELS = {"partition": ("tmc_partition", {"core_clk"}), "top": ("tarazona_mc", {"core_clk", "hclk"})}


def fail(message):
    print(f"scan-shift: FAIL, {message}")
    sys.exit(1)


def read_netlist(netlist):
    text = Path(netlist).read_text()
    instances = {}
    for cell, name, _ in INSTANCE.findall(text):
        if cell != "module":
            instances[name.lstrip("\\")] = cell
    if not instances:
        fail(f"no instances read from {netlist}")
    ports = {name: int(msb) + 1 if msb else 1 for _, msb, _, name in PORT.findall(text[:200000])}
    return instances, ports


def read_definition(path):
    chains = []
    design = {}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path}:{number}"
        if not fields or fields[0].startswith("#"):
            continue
        if chain is None:
            if fields[0] == "chain":
                if len(fields) != 2 or fields[1] != str(len(chains)):
                    fail(f"{where}: expected 'chain {len(chains)}'")
                chain = {"number": len(chains), "header": {}, "cells": []}
            else:
                design[fields[0]] = fields[1:]
        elif fields[0] == "end":
            check_chain(chain, where)
            chains.append(chain)
            chain = None
        elif fields[0] in CHAIN_KEYS and len(fields) >= 2:
            chain["header"][fields[0]] = " ".join(fields[1:])
        elif fields[0] in ("clock", "gate") and len(fields) == 4:
            continue
        elif len(fields) == len(CELL_FIELDS):
            chain["cells"].append(dict(zip(CELL_FIELDS, fields)))
        else:
            fail(f"{where}: cannot read '{line.strip()}'")
    if chain is not None:
        fail(f"{path}: chain {chain['number']} has no end")
    if not chains or design.get("chains") != [str(len(chains))]:
        fail(f"{path}: header gives {' '.join(design.get('chains', ['no']))} chains, {len(chains)} found")
    return design, chains


def check_chain(chain, where):
    header = chain["header"]
    missing = [key for key in CHAIN_KEYS if key not in header]
    if missing:
        fail(f"{where}: chain {chain['number']} lacks {', '.join(missing)}")
    flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
    if [cell["bit"] for cell in flops] != [str(bit) for bit in range(len(flops))]:
        fail(f"{where}: chain {chain['number']} flops are not numbered 0 to {len(flops) - 1}")
    if header["length"] != str(len(flops)) or header["cells"] != str(len(chain["cells"])):
        fail(f"{where}: chain {chain['number']} gives length {header['length']} and {header['cells']} cells, "
             f"{len(flops)} flops and {len(chain['cells'])} cells listed")
    if header["polarity"] not in ("true", "inverted"):
        fail(f"{where}: chain {chain['number']} polarity '{header['polarity']}'")
    for cell in chain["cells"]:
        if cell["kind"] not in ("flop", "lockup") or cell["parity"] not in ("0", "1"):
            fail(f"{where}: chain {chain['number']} cell {cell['instance']} is not a flop or lockup "
                 f"with parity 0 or 1")


def escaped(name):
    return "dut." + ".".join(f"\\{part} " for part in name.split(SEPARATOR))


def match_netlist(chains, level, instances, ports, partition_instances):
    # every chain on its own scan port, and every cell where the netlist has it
    clocks = LEVELS[level][1]
    for side in ("scan_in", "scan_out"):
        used = []
        for chain in chains:
            match = re.fullmatch(rf"{side}\[(\d+)\]", chain["header"][side])
            used.append(int(match.group(1)) if match else -1)
        if sorted(used) != list(range(ports.get(side, 0))):
            fail(f"the definition's chains use {side} bits {sorted(used)}, the netlist has {ports.get(side, 0)}")
    errors = []
    for chain in chains:
        for cell in chain["cells"]:
            parts = cell["instance"].split(SEPARATOR)
            if len(parts) == 1:
                found = instances.get(parts[0])
            elif len(parts) == 2 and instances.get(parts[0]) == "tmc_partition":
                found = partition_instances.get(parts[1])
            else:
                found = None
            if found != cell["cell"]:
                seen = "not in the netlist" if found is None else f"a {found}, not a {cell['cell']}"
                errors.append(f"chain {chain['number']}: {cell['instance']} is {seen}")
            if cell["clock"] not in clocks or cell["edge"] not in ("rise", "high", "low"):
                errors.append(f"chain {chain['number']}: {cell['instance']} on {cell['clock']} {cell['edge']}, "
                              f"the testbench drives {' and '.join(sorted(clocks))} rising")
    for error in errors[:10]:
        print(f"ERROR {error}")
    if errors:
        fail(f"{len(errors)} cells of the definition do not match the netlist")


def write_includes(chains, out):
    def listing(values):
        return ", ".join(str(value) for value in values)

    def port(name):
        return int(re.search(r"\[(\d+)\]", name).group(1))

    (out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_IN [CHAINS] = '{{{listing(port(chain['header']['scan_in']) for chain in chains)}}};\n"
        f"localparam int CHAIN_OUT [CHAINS] = '{{{listing(port(chain['header']['scan_out']) for chain in chains)}}};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{listing(chain['header']['length'] for chain in chains)}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = "
        f"'{{{listing(int(chain['header']['polarity'] == 'inverted') for chain in chains)}}};\n"
        f"localparam int CHAIN_CELLS [CHAINS] = '{{{listing(len(chain['cells']) for chain in chains)}}};\n")

    # cell outputs through continuous assigns, since a task call per cell would inline into
    # hundreds of megabytes of C++ at the top
    cells = [cell for chain in chains for cell in chain["cells"]]
    lines = [f"localparam int CELLS = {len(cells)};",
             f"localparam bit [CELLS-1:0] CELL_FLOP = {packed(cell['kind'] == 'flop' for cell in cells)};",
             f"localparam bit [CELLS-1:0] CELL_PARITY = {packed(cell['parity'] == '1' for cell in cells)};",
             "wire cell_value [CELLS];"]
    lines += [f"assign cell_value[{index}] = {escaped(cell['instance'])}.{cell['out']};"
              for index, cell in enumerate(cells)]
    (out / "scan_cells.svh").write_text("\n".join(lines) + "\n")


def packed(bits):
    bits = list(bits)
    value = sum(1 << index for index, bit in enumerate(bits) if bit)
    return f"{len(bits)}'h{value:x}"


def name_cells(text, chains):
    def named(match):
        cell = chains[int(match.group(1))]["cells"][int(match.group(2))]
        return f"{match.group(0)} {cell['instance']}"
    return re.sub(r"ERROR chain (\d+) cell (\d+)", named, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--definition", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    given = [args.netlist, args.definition, *args.models]
    if args.level == "top":
        given.append(args.partition_netlist or "--partition-netlist")
    missing = [path for path in given if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    design, chains = read_definition(args.definition)
    if design.get("design") != [LEVELS[args.level][0]]:
        fail(f"{args.definition} defines {' '.join(design.get('design', ['nothing']))}, not {LEVELS[args.level][0]}")
    instances, ports = read_netlist(args.netlist)
    sources = [args.netlist]
    partition_instances = {}
    if args.level == "top":
        partition_instances, _ = read_netlist(args.partition_netlist)
        sources.append(args.partition_netlist)
    match_netlist(chains, args.level, instances, ports, partition_instances)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_includes(chains, out)
    cells = sum(len(chain["cells"]) for chain in chains)
    print(f"{args.netlist}: {len(chains)} chains, {cells} cells, from {args.definition}")

    testbench = Path(__file__).with_name("scan_shift_tb.sv")
    defines = ["-DSCAN_TOP"] if args.level == "top" else []
    # the C++ is built at -O0, which cuts the build to a quarter for a run of seconds
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--x-assign", "unique", "--x-initial", "unique", "-j", str(args.jobs), "-CFLAGS", "-O0",
                       "--top-module", "scan_shift_tb", "-I" + str(out), "--Mdir", str(out / "obj"),
                       "-o", "scan_shift_tb", *defines, str(testbench), *sources, *args.models]
    try:
        with open(out / "compile.log", "w") as log:
            subprocess.run(compile_command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        fail(f"compile failed ({error}), see {out / 'compile.log'}")

    run_command = [str(out / "obj" / "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    try:
        run = subprocess.run(run_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    output = name_cells(run.stdout, chains)
    (out / "run.log").write_text(output + run.stderr)
    print(output, end="")
    lines = output.splitlines()
    if run.returncode != 0 or not any(line.startswith("scan-shift: PASS") for line in lines) \
            or any(line.startswith("ERROR") for line in lines):
        fail(f"simulation exit {run.returncode}, see {out / 'run.log'}")


if __name__ == "__main__":
    main()
