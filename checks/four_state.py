#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

TESTBENCHES = {"partition": "four_state_partition_tb", "top": "four_state_top_tb"}


def fail(message):
    print(f"four-state: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TESTBENCHES), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    testbench = TESTBENCHES[args.level]
    sources = [str(Path(__file__).with_name(testbench + ".sv")), args.netlist]
    if args.level == "top":
        if not args.partition_netlist:
            fail("the top needs --partition-netlist")
        sources.append(args.partition_netlist)
    sources += args.models
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("\n".join(sources) + "\n")
    try:
        run = subprocess.run([args.simulator, str(files), testbench, str(args.seed)],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    (out / "run.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    print(run.stdout, end="")
    if run.returncode != 0 or not any(line.startswith("four-state: PASS") for line in lines) \
            or any(line.startswith("ERROR") for line in lines):
        fail(f"simulation exit {run.returncode}, see {out / 'run.log'}")


if __name__ == "__main__":
    main()
