#!/usr/bin/env python3
import argparse
import bisect
import struct
import sys
import zlib

BLOCKED = (70, 70, 70)
RAMP = [(0, (0, 0, 90)), (40, (0, 150, 200)), (60, (0, 190, 0)), (80, (240, 220, 0)),
        (100, (230, 0, 0))]
OVERFLOW = (255, 0, 255)


def colour(percent):
    if percent < 0:
        return BLOCKED
    if percent > 100:
        return OVERFLOW
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def read_map(path):
    with open(path) as source:
        die = [int(word) for word in source.readline().split()[1:]]
        xs = [int(word) for word in source.readline().split()[1:]]
        ys = [int(word) for word in source.readline().split()[1:]]
        rows = [[int(word) for word in line.split()] for line in source]
    if len(die) != 4 or not xs or len(rows) != len(ys) or any(len(row) != len(xs) for row in rows):
        raise ValueError(f"{path}: the map does not match its grid")
    return die, xs, ys, rows


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    options = parser.parse_args()
    try:
        (x_low, y_low, x_high, y_high), xs, ys, rows = read_map(options.map)
    except (OSError, ValueError) as error:
        print(f"congestion image: {error}")
        return 2
    width = options.width
    height = max(1, round(width * (y_high - y_low) / (x_high - x_low)))
    columns = [max(0, bisect.bisect_right(xs, x_low + (i + 0.5) * (x_high - x_low) / width) - 1)
               for i in range(width)]
    pixels = []
    for j in range(height):
        y = y_high - (j + 0.5) * (y_high - y_low) / height
        row = rows[max(0, bisect.bisect_right(ys, y) - 1)]
        line = []
        for column in columns:
            line.extend(colour(row[column]))
        pixels.append(line)
    write_png(options.png, width, height, pixels)
    print(f"congestion image: {options.png}, {width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
