#!/usr/bin/env python3
# copy of the top's sign-off power file with every cell's power scaled, one
# cell set to a given power, or one cell renamed so that the DEF lacks it
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--instance")
    parser.add_argument("--milliwatts", type=float, help="power of --instance")
    parser.add_argument("--rename", help="new name of --instance")
    options = parser.parse_args()

    found = False
    with open(options.power) as source, open(options.out, "w") as target:
        header = source.readline()
        target.write(header)
        columns = header.rstrip("\n").split("\t")
        name_at, power_at = columns.index("instance"), columns.index("total_w")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            fields[power_at] = repr(float(fields[power_at]) * options.scale)
            if fields[name_at] == options.instance:
                found = True
                if options.milliwatts is not None:
                    fields[power_at] = repr(options.milliwatts / 1000)
                if options.rename:
                    fields[name_at] = options.rename
            target.write("\t".join(fields) + "\n")
    if options.instance and not found:
        sys.exit(f"top_cells: no instance {options.instance} in {options.power}")


if __name__ == "__main__":
    main()
