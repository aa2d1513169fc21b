#!/usr/bin/env python3
# copy of the top's final DEF with the M6-to-M7 landings over one block's
# supply pins cut down to the M7 columns nearest its centre (none with --keep 0)
import argparse
import re
import sys

LANDING = re.compile(r"(\s*)(NEW|\+ ROUTED) M6 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) (\S+)( ;)?$")


def pin_boxes(lef, master):
    boxes = []
    inside = pin = False
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            inside = words[1:2] == [master]
        elif inside and words[:1] == ["PIN"]:
            pin = words[1] in ("VDD", "VSS")
        elif inside and words[:1] == ["END"] and len(words) > 1 and words[1] in ("VDD", "VSS"):
            pin = False
        elif inside and pin and words[:1] == ["RECT"]:
            boxes.append([float(value) for value in words[1:5]])
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="tmc_partition")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--keep", type=int, default=1, help="M7 columns kept on each net")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    boxes = pin_boxes(options.lef, options.master)
    text = open(options.def_file).read()
    placement = re.search(r"- " + re.escape(options.instance.replace("[", "\\[").replace("]", "\\]")) +
                          r" " + options.master + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ", text)
    if not boxes or not placement:
        sys.exit(f"thin_landings: no pins of {options.master} or no placement of {options.instance} in N")
    x0, y0 = int(placement.group(1)), int(placement.group(2))
    boxes = [(x0 + round(1000 * a), y0 + round(1000 * b), x0 + round(1000 * c), y0 + round(1000 * d))
             for a, b, c, d in boxes]
    centre = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2

    lines = text.split("\n")
    start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS")))
    landings = {}
    net = None
    for number in range(start, len(lines)):
        words = lines[number].split()
        if words[:1] == ["-"]:
            net = words[1]
        match = LANDING.match(lines[number])
        if match and match.group(6).startswith("via6_7"):
            x, y = int(match.group(4)), int(match.group(5))
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                landings[number] = (net, x)
        if lines[number].startswith("END SPECIALNETS"):
            break

    # the M7 bands lay several columns of one net side by side, so each net
    # keeps its own nearest columns
    kept = set()
    for net in {net for net, _ in landings.values()}:
        columns = sorted({x for owner, x in landings.values() if owner == net}, key=lambda x: abs(x - centre))
        kept |= {(net, x) for x in columns[:options.keep]}
    dropped = 0
    promote = []
    for number, landing in landings.items():
        if landing in kept:
            continue
        match = LANDING.match(lines[number])
        if match.group(7):
            lines[number] = match.group(1) + ";"
        else:
            lines[number] = None
        if match.group(2) == "+ ROUTED":
            promote.append(number)
        dropped += 1
    for first in promote:
        following = next(number for number in range(first + 1, len(lines)) if lines[number] is not None)
        lines[following] = lines[following].replace("NEW ", "+ ROUTED ", 1)
    output = [line for line in lines if line is not None]
    open(options.out, "w").write("\n".join(output))
    print(f"thin_landings: {options.instance}: {dropped} of {len(landings)} landings dropped, "
          f"{len(landings) - dropped} kept in {len(kept)} M7 columns")


if __name__ == "__main__":
    main()
