#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FAILURE = re.compile(r"^FAIL partition cycle (\d+): (.*)$")
SET_UP = re.compile(r"^FAIL ")
CHECKED = re.compile(r"^macro enables checked in (\d+) cycles")
ASK = "+check_enables"


class CheckError(Exception):
    pass


def check_files(files):
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")
    return files


def sources(args, rtl_root):
    description = json.loads(Path(args.design).read_text())
    files = [*args.models, *args.rtl_cells]
    files += [str(Path(rtl_root) / name) for name in description["files"]]
    files += description["bench"]["files"]
    return description, check_files(files)


def netlist_sources(args, description, netlist):
    files = [*args.netlist_cells, *args.models, netlist, *description["bench"]["files"]]
    return check_files(files)


def simulate(args, files, plusargs, folder, name, netlist=False):
    """Runs one bench run; returns its printed lines, or raises when the result can't be read."""
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("\n".join(files) + "\n")
    # the RTL starts from random two-state values, a netlist from X
    if netlist:
        command = [args.netlist_simulator, str(listing), args.top, str(args.seed), *plusargs]
    else:
        command = [args.simulator, str(listing), args.top, args.dut, str(args.seed), *plusargs]
    log = folder / f"{name}.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError(f"no simulator {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} timed out after {args.timeout} s, see {log}")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if len(verdicts) != 1 or lines[-1] != verdicts[0]:
        raise CheckError(f"{name} ends without one BENCH PASS or BENCH FAIL (exit {result.returncode}), see {log}")
    return lines


def run_name(plusargs):
    return "_".join(word.lstrip("+").replace("=", "-").replace("[", "").replace("]", "")
                    for word in plusargs if word != ASK)


def unchanged(args, files, runs, label, folder, netlist=False):
    """Every run must pass on the design as it stands, with the enable check at work."""
    start = time.monotonic()
    for entry in runs:
        plusargs = [*entry.split(), ASK]
        name = run_name(plusargs)
        lines = simulate(args, files, plusargs, folder, name, netlist)
        checked = [int(match.group(1)) for match in map(CHECKED.match, lines) if match]
        failures = [line for line in lines if SET_UP.match(line)]
        if lines[-1] != "BENCH PASS" or failures:
            raise CheckError(f"{entry} fails on the {label}: {failures[0] if failures else lines[-1]}")
        if not checked or checked[0] == 0:
            raise CheckError(f"{entry} passes on the {label} without checking a cycle of macro enables")
        print(f"bench-enables: {label}, {entry} passes, enables checked in {checked[0]} cycles")
    print(f"bench-enables: {label}, {len(runs)} of {len(runs)} runs pass in {time.monotonic() - start:.1f} s")


def plant(case, rtl, folder):
    copy = folder / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    for edit in case["edits"]:
        path = folder / edit["file"]
        if not path.is_file():
            raise CheckError(f"{case['name']}: no file {edit['file']} in the copy")
        text = path.read_text()
        if text.count(edit["from"]) != 1:
            raise CheckError(f"{case['name']}: '{edit['from']}' is not found exactly once in {edit['file']}")
        path.write_text(text.replace(edit["from"], edit["to"]))
    return folder


def planted(args, description, cases):
    """Each planted change must fail its runs, first on the enable check's own message."""
    for case in cases:
        folder = Path(args.out) / case["name"]
        root = plant(case, "rtl", folder)
        _, files = sources(args, root)
        for entry in case["runs"]:
            plusargs = [*entry.split(), ASK]
            lines = simulate(args, files, plusargs, folder, run_name(plusargs))
            if lines[-1] != "BENCH FAIL":
                raise CheckError(f"{case['name']} passes {entry}")
            first = next((line for line in lines if SET_UP.match(line)), None)
            match = FAILURE.match(first) if first else None
            if not match or not re.fullmatch(case["message"], match.group(2)):
                raise CheckError(f"{case['name']} fails {entry} first on another message: {first}")
            print(f"bench-enables: {case['name']} refused by {entry} in cycle {match.group(1)}: {match.group(2)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--rtl-cells", nargs="+", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--dut", required=True)
    parser.add_argument("--netlists", nargs="+", default=[])
    parser.add_argument("--netlist-cells", nargs="+", default=[])
    parser.add_argument("--netlist-simulator")
    parser.add_argument("--cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    if args.netlists and not (args.netlist_cells and args.netlist_simulator):
        parser.error("--netlists needs --netlist-cells and --netlist-simulator")

    try:
        description, files = sources(args, ".")
        args.top = description["bench"]["top"]
        out = Path(args.out)
        if args.cases:
            cases = json.loads(Path(args.cases).read_text())
            if not cases:
                raise CheckError(f"no case in {args.cases}")
            runs = sorted({entry for case in cases for entry in case["runs"]})
            unchanged(args, files, runs, "unchanged RTL", out / "unchanged")
            planted(args, description, cases)
        else:
            runs = description["bench"]["plusargs"]
            unchanged(args, files, runs, "RTL", out / "rtl")
            for netlist in args.netlists:
                files = netlist_sources(args, description, netlist)
                unchanged(args, files, runs, netlist, out / Path(netlist).stem, netlist=True)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"bench-enables: FAIL, {error}")
        sys.exit(1)
    print("bench-enables: PASS")


if __name__ == "__main__":
    main()
