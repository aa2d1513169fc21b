#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

TESTBENCH = "mbist_netlist_tb"

# macro instances of a partition by MBIST index (Tarazona-MC integration notes, Test)
MACROS = [f"g_set[{index // 4}].g_bank[{index % 4}].u_bank.u_sram.u_macro" for index in range(8)]
MACROS.append("u_matte_store.u_rf.u_macro")


def fail(message):
    print(f"mbist-netlist: FAIL, {message}")
    sys.exit(1)


def fault(text):
    partition, macro = (int(field) for field in text.split(":"))
    if not 0 <= macro < len(MACROS):
        raise argparse.ArgumentTypeError(f"no macro {macro}")
    return partition, macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", type=fault, nargs="*", default=[], help="PARTITION:MACRO")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    sources = [str(Path(__file__).with_name(TESTBENCH + ".sv")), args.netlist, args.partition_netlist, *args.models]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("\n".join(sources) + "\n")

    runs = [("no_fault", [])]
    for partition, macro in args.fault:
        text = f"g_partition[{partition}].u_partition.{MACROS[macro]}"
        runs.append((f"fault_{partition}_{macro}",
                     [f"+macro_fault={text}", f"+fault_partition={partition}", f"+fault_macro={macro}"]))

    failed = []
    for name, plusargs in runs:
        print(f"== {name}")
        try:
            run = subprocess.run([args.simulator, str(files), TESTBENCH, str(args.seed), *plusargs],
                                 capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{name} timed out after {args.timeout} s")
        log = out / f"{name}.log"
        log.write_text(run.stdout + run.stderr)
        print(run.stdout, end="")
        lines = run.stdout.splitlines()
        if run.returncode != 0 or not any(line.startswith("mbist-netlist: PASS") for line in lines) \
                or any(line.startswith("ERROR") for line in lines):
            failed.append(f"{name} (exit {run.returncode}, see {log})")

    if failed:
        fail(", ".join(failed))
    print(f"mbist-netlist: PASS, {len(runs)} runs")


if __name__ == "__main__":
    main()
