#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path

TOLERANCE_PCT = 0.5
COLUMNS = ("instance", "cell", "total_w")


class Unreadable(Exception):
    pass


def read_count(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    count = config.get("power", {}).get("macro_mw")
    if not count:
        raise Unreadable(f"{path}: no power.macro_mw")
    try:
        return {master: float(milliwatts) for master, milliwatts in count.items()}
    except (TypeError, ValueError):
        raise Unreadable(f"{path}: unreadable power.macro_mw")


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        return float(report["figures"]["power_mw"])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: no power_mw figure ({error})")


# one level's cells, split by kind

def read_instances(path, count, block):
    level = {"logic": 0.0, "liberty": 0.0, "count": 0.0, "macros": 0, "blocks": 0, "masters": set()}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)}")
        name_at, cell_at, power_at = (header.index(column) for column in COLUMNS)
        rows = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                watts = float(fields[power_at])
                if not watts >= 0:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed row: {line.strip()}")
            rows += 1
            master = fields[cell_at]
            if master == block:
                level["blocks"] += 1
            elif master in count:
                level["liberty"] += 1000 * watts
                level["count"] += count[master]
                level["macros"] += 1
                level["masters"].add(master)
            else:
                level["logic"] += 1000 * watts
    if rows == 0:
        raise Unreadable(f"{path}: no instance")
    return level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--count", required=True, help="sign-off configuration with power.macro_mw")
    parser.add_argument("--block", default="tmc_partition")
    parser.add_argument("--top", default="tarazona_mc")
    parser.add_argument("--count-scale", type=float, default=1.0,
                        help="the specification's count at a faster clock, over the count of --count")
    parser.add_argument("--out", help="written only when every figure is read and agrees")
    options = parser.parse_args()

    try:
        count = read_count(options.count)
        block = read_instances(Path(options.block_signoff) / "power" / "instances.tsv", count, options.block)
        top = read_instances(Path(options.top_signoff) / "power" / "instances.tsv", count, options.block)
        block_report = read_report(Path(options.block_signoff) / "report.json")
        top_report = read_report(Path(options.top_signoff) / "report.json")
        absent = sorted(set(count) - block["masters"])
        if absent:
            raise Unreadable(f"the partition holds no {', '.join(absent)}")
        if top["blocks"] == 0:
            raise Unreadable(f"the top holds no {options.block}")
    except Unreadable as error:
        print(f"CHECK-FAIL power counts: {error}")
        return 2

    # the sign-off adds the count to Liberty, and the top takes each block's own run
    for level in (block, top):
        level["signoff"] = level["logic"] + level["liberty"] + level["count"]
        level["workload"] = level["logic"] + options.count_scale * level["count"]
    blocks = {key: top["blocks"] * block[key] for key in ("logic", "liberty", "count", "signoff", "workload")}
    blocks["macros"] = top["blocks"] * block["macros"]
    whole = {key: top[key] + blocks[key] for key in blocks}

    faults = []
    for name, level, report in ((options.block, block, block_report), (options.top, whole, top_report)):
        error_pct = 100 * abs(level["signoff"] - report) / report
        if error_pct > TOLERANCE_PCT:
            faults.append(f"{name} sums to {level['signoff']:.3f} mW against the report's {report:.3f} mW, "
                          f"{error_pct:.2f} % apart (at most {TOLERANCE_PCT} %)")

    counted = ", ".join(f"{master} {milliwatts} mW" for master, milliwatts in sorted(count.items()))
    lines = [
        "# generated by make power-counts (checks/power_counts.py); do not edit",
        f"# from {options.block_signoff} and {options.top_signoff}, mW on the sign-off's workload",
        f"# count a macro: {counted} ({options.count})",
        "# signoff_mw = logic + Liberty + count, workload_mw = logic + count"
        + (f" x {options.count_scale:g}" if options.count_scale != 1.0 else ""),
        "",
        f"{'level':34} {'macros':>6} {'logic_mw':>9} {'liberty_mw':>10} {'count_mw':>9} "
        f"{'signoff_mw':>10} {'workload_mw':>11} {'report_mw':>9}",
    ]
    rows = ((options.block, block, f"{block_report:9.3f}"),
            (f"{options.top}, own cells", top, ""),
            (f"{options.top}, {top['blocks']} x {options.block}", blocks, ""),
            (options.top, whole, f"{top_report:9.3f}"))
    for name, level, report in rows:
        lines.append(f"{name:34} {level['macros']:6d} {level['logic']:9.3f} {level['liberty']:10.3f} "
                     f"{level['count']:9.3f} {level['signoff']:10.3f} {level['workload']:11.3f} {report}".rstrip())
    print("\n".join(lines))
    for fault in faults:
        print(f"CHECK-FAIL power counts: {fault}")
    if faults:
        return 1
    if options.out:
        Path(options.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
