#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import special_nets


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the gcells over capacity of a global route on the die.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout, for the die and the macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to outline")
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    sizes = {}
    for path in args.lef:
        sizes.update({name: macro["size"] for name, macro in special_nets.read_macro_supply_pins(path).items()})
    markers = [(int(over), *map(float, box)) for over, *box in re.findall(
        r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.report).read())]
    if "violation type" in open(args.report).read() and not markers:
        print("FAIL: no marker of the congestion report was read")
        return 1

    zoom = args.width / (die[2] - die[0])
    width, height = args.width, max(1, round((die[3] - die[1]) * zoom))
    pixels = bytearray([16, 16, 24] * width * height)

    def fill(box, colour, outline_only=False):
        left, bottom, right, top = (round((box[0] - die[0]) * zoom), round((box[1] - die[1]) * zoom),
                                    round((box[2] - die[0]) * zoom), round((box[3] - die[1]) * zoom))
        for y in range(max(0, bottom), min(height, max(top, bottom + 1))):
            for x in range(max(0, left), min(width, max(right, left + 1))):
                if outline_only and left < x < right - 1 and bottom < y < top - 1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # MACROS
    for name, master, x, y, orientation in special_nets.read_components(text, scale):
        if master in sizes:
            w, h = sizes[master] if orientation in ("N", "S", "FN", "FS") else sizes[master][::-1]
            fill((x, y, x + w, y + h), (70, 90, 120))
            fill((x, y, x + w, y + h), (160, 180, 210), outline_only=True)

    # OVERFLOW
    worst = max([over for over, *_ in markers], default=1)
    for over, *box in sorted(markers):
        share = over / worst
        fill(box, (255, round(230 * (1 - share)), 0))
    write_png(args.png, width, height, pixels)
    print(f"{len(markers)} gcell edges over capacity drawn, worst by {worst} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
