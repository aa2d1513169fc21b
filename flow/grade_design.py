import argparse
import json
import sys


# a grade's design description: the release's, with core_clk at the grade's
# period and every bench run at that period

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    period_ns = args.period_ps / 1000.0
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade design: {args.design} has {len(clocks)} core_clk entries")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        sys.exit(f"grade design: {args.design} already sets a bench period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={period_ns:g}" for run in runs]

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"grade design: {args.out}, core_clk {period_ns:g} ns, {len(runs)} bench runs")


if __name__ == "__main__":
    main()
