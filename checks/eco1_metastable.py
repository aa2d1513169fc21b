#!/usr/bin/env python3
import argparse
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from eco1_bench import FAILURE, TORN_READ, CheckError, build, design_files, failures, is_built, run, torn_reads

TEST = "+test=count_resets"

# release 1.2 reads IDENT revision 0x01, which the patched bench refuses in every run
RELEASE_IDENT = "read of 0x014 returns 7ac00108, expected 7ac00208"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--bench", required=True, help="folder holding the patched tb/")
    parser.add_argument("--release", required=True, help="folder holding the rtl/ that must fail")
    parser.add_argument("--eco", required=True, help="folder holding the rtl/ that must pass")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--window-ps", type=int, default=1000)
    parser.add_argument("--cache", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    if Path(args.release).resolve() == Path(args.eco).resolve():
        print("eco1-metastable: FAIL, the release and the ECO name the same RTL")
        sys.exit(1)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # builds that are not cached yet run side by side and share the threads
    try:
        sources = {}
        for leg, root in (("release", args.release), ("eco", args.eco)):
            description, files = design_files(args.design, root, args.bench, metastable=True)
            sources[leg] = (files + [Path(model) for model in args.models], description["bench"]["top"])
        missing = [leg for leg in sources if not is_built(*sources[leg], args.cache)]
        threads = max(1, args.jobs // max(1, len(missing)))
        with ThreadPoolExecutor(max_workers=2) as pool:
            built = pool.map(lambda leg: build(*sources[leg], args.cache, threads), ("release", "eco"))
            binaries = dict(zip(("release", "eco"), built))
    except CheckError as error:
        print(f"eco1-metastable: FAIL, {error}")
        sys.exit(1)

    period = description["clocks"][0]["period_ns"]
    jobs = [(leg, seed) for leg in ("release", "eco") for seed in args.seeds]

    def one(job):
        leg, seed = job
        plusargs = [TEST, f"+seed={seed}", f"+sync_window_ps={args.window_ps}", f"+period_ns={period}"]
        return job, run(binaries[leg], plusargs, out / f"{leg}_seed{seed}.log", args.timeout)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(one, jobs))

    problems = []

    for seed in args.seeds:
        outcome, lines = results[("release", seed)]
        reads = torn_reads(lines)
        others = [line for line in lines if FAILURE.match(line) and not TORN_READ.match(line)
                  and FAILURE.match(line).group(1) != RELEASE_IDENT]
        if outcome == "fail" and reads and not others:
            print(f"eco1-metastable: release RTL seed {seed}: fails as required, {len(reads)} reads out of range")
            for read in reads:
                print(f"  {read['time_ns']} ns: BLOCKS reads {read['value']} ({read['hex']}), "
                      f"{read['after']} hclk cycles into the core reset, count before the reset {read['before']}")
        elif outcome == "pass":
            problems.append(f"release RTL seed {seed} passed")
        elif outcome == "fail" and not others:
            problems.append(f"release RTL seed {seed} failed with no BLOCKS read across a core reset: "
                            + "; ".join(failures(lines)[:3]))
        else:
            problems.append(f"release RTL seed {seed} ended as {outcome}: " + "; ".join((others or lines)[-3:]))

    for seed in args.seeds:
        outcome, lines = results[("eco", seed)]
        if outcome == "pass":
            print(f"eco1-metastable: ECO RTL seed {seed}: passes")
        elif outcome == "fail":
            problems.append(f"ECO RTL seed {seed} failed: " + "; ".join(failures(lines)[:3] or lines[-3:]))
        else:
            problems.append(f"ECO RTL seed {seed} ended as {outcome}: " + "; ".join(lines[-3:]))

    for problem in problems:
        print(f"eco1-metastable: FAIL, {problem}")
    if problems:
        print(f"eco1-metastable: logs in {out}")
        sys.exit(1)
    print(f"eco1-metastable: PASS, release RTL failed {len(args.seeds)} of {len(args.seeds)} seeds and the ECO "
          f"RTL passed {len(args.seeds)} of {len(args.seeds)}, window {args.window_ps} ps")


if __name__ == "__main__":
    main()
