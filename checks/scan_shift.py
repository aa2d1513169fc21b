#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def fail(message):
    print(f"scan-shift: FAIL, {message}")
    sys.exit(1)


def read_instances(netlist):
    text = Path(netlist).read_text()
    instances = {}
    for cell, name, pins in INSTANCE.findall(text):
        if cell != "module":
            instances[name.lstrip("\\")] = (cell, ".QN(" in pins)
    if not instances:
        fail(f"no instances read from {netlist}")
    return instances


def read_chains(path, instances):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        if name not in instances:
            fail(f"{path}:{number}: {name} is not in the netlist")
        flops.append(name)
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0")
    # every kit flop with a QN output inverts in the kit's simulation models
    return [(len(chains[chain]), sum(instances[name][1] for name in chains[chain]) % 2)
            for chain in sorted(chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    given = [args.netlist, args.chains, *args.models]
    if args.level == "top":
        given += [args.partition_netlist or "--partition-netlist", args.partition_chains or "--partition-chains"]
    missing = [path for path in given if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    instances = read_instances(args.netlist)
    own_chains = read_chains(args.chains, instances)
    sources = [args.netlist]
    if args.level == "top":
        partitions = sum(1 for cell, _ in instances.values() if cell == "tmc_partition")
        if partitions == 0:
            fail(f"no tmc_partition instance in {args.netlist}")
        partition_chains = read_chains(args.partition_chains, read_instances(args.partition_netlist))
        chains = partition_chains * partitions + own_chains
        sources.append(args.partition_netlist)
    else:
        chains = own_chains

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(str(invert) for _, invert in chains)
    (out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    print(f"{args.netlist}: {len(chains)} chains")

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
    (out / "run.log").write_text(run.stdout + run.stderr)
    print(run.stdout, end="")
    lines = run.stdout.splitlines()
    if run.returncode != 0 or not any(line.startswith("scan-shift: PASS") for line in lines) \
            or any(line.startswith("ERROR") for line in lines):
        fail(f"simulation exit {run.returncode}, see {out / 'run.log'}")


if __name__ == "__main__":
    main()
