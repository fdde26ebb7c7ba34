#!/usr/bin/env python3
"""Read a global route's congestion map by region and draw it.

The map is the router's gcell usage in percent of the adjusted capacity
(flow/congestion_map.tcl). Gcells over a macro are left out; the others
are grouped by their distance to the nearest macro and by core tile.
"""

import argparse
import csv
import math
import struct
import sys
import zlib

BANDS = [(0.0, 50.0, "beside a macro (under 50 um)"),
         (50.0, 300.0, "50 to 300 um from a macro"),
         (300.0, math.inf, "300 um or more from a macro")]


def read_regions(path):
    core, macros = None, []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "core":
                core = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "macro":
                macros.append((tuple(float(value) for value in fields[1:5]), fields[5]))
    if core is None or not macros:
        raise SystemExit(f"congestion_map: {path} gives no core or no macro")
    return core, macros


def distance(x, y, box):
    llx, lly, urx, ury = box
    dx = max(llx - x, 0.0, x - urx)
    dy = max(lly - y, 0.0, y - ury)
    return math.hypot(dx, dy)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def summary(values):
    if not values:
        return "no gcells"
    return (f"{len(values):6d} gcells, mean {sum(values) / len(values):5.1f}%, "
            f"99th percentile {percentile(values, 0.99):5.1f}%, max {max(values):5.1f}%, "
            f"{sum(value >= 90.0 for value in values)} at 90% or more, "
            f"{sum(value > 100.0 for value in values)} over 100%")


def colour(value):
    stops = [(0.0, (20, 30, 90)), (50.0, (30, 150, 90)), (80.0, (230, 210, 40)),
             (100.0, (220, 40, 30)), (120.0, (250, 60, 250))]
    value = max(0.0, min(value, stops[-1][0]))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--map", required=True, help="gcell map, x0,y0,x1,y1,value")
    parser.add_argument("--regions", required=True, help="core and macro boxes")
    parser.add_argument("--title", default="")
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--image", help="PNG of the map")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    core, macros = read_regions(args.regions)
    gcells = []
    with open(args.map) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 5:
            raise SystemExit(f"congestion_map: {args.map}: unexpected header {header}")
        for row in reader:
            x0, y0, x1, y1, value = (float(field) for field in row)
            gcells.append((x0, y0, x1, y1, value))
    if not gcells:
        raise SystemExit(f"congestion_map: {args.map} holds no gcell")

    llx, lly, urx, ury = core
    by_band = {name: [] for _, _, name in BANDS}
    over_macros = []
    tiles = {}
    core_values = []
    ranked = []
    for x0, y0, x1, y1, value in gcells:
        x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        if not (llx <= x <= urx and lly <= y <= ury):
            continue
        nearest = min(distance(x, y, box) for box, _ in macros)
        if nearest == 0.0:
            over_macros.append(value)
            continue
        core_values.append(value)
        for low, high, name in BANDS:
            if low <= nearest < high:
                by_band[name].append(value)
        column = min(args.tiles - 1, int((x - llx) / (urx - llx) * args.tiles))
        row = min(args.tiles - 1, int((y - lly) / (ury - lly) * args.tiles))
        tiles.setdefault((column, row), []).append(value)
        ranked.append((value, x, y, nearest))

    print(f"congestion map {args.title}: core {urx - llx:.2f} x {ury - lly:.2f} um, "
          f"gcell {gcells[0][2] - gcells[0][0]:.1f} um, usage in % of adjusted capacity")
    print(f"  whole core outside macros: {summary(core_values)}")
    for _, _, name in BANDS:
        print(f"  {name:30s} {summary(by_band[name])}")
    print(f"  {'over a macro':30s} {summary(over_macros)}")
    print(f"  tiles of the core, {args.tiles} x {args.tiles}, west to east, rows north to south "
          "(99th percentile / max)")
    for row in reversed(range(args.tiles)):
        cells = []
        for column in range(args.tiles):
            values = tiles.get((column, row), [])
            cells.append(f"{percentile(values, 0.99):5.1f}/{max(values):5.1f}" if values else "     -     ")
        print("    " + "  ".join(cells))
    print("  fullest gcells (usage, centre x y um, distance to the nearest macro):")
    for value, x, y, nearest in sorted(ranked, reverse=True)[:8]:
        print(f"    {value:5.1f}%  {x:7.1f} {y:7.1f}  {nearest:6.1f} um")

    if args.image:
        size = gcells[0][2] - gcells[0][0]
        columns = int(round(max(cell[2] for cell in gcells) / size))
        rows = int(round(max(cell[3] for cell in gcells) / size))
        width, height = columns * args.scale, rows * args.scale
        pixels = bytearray(width * height * 3)
        for x0, y0, x1, y1, value in gcells:
            red, green, blue = colour(value)
            column, row = int(round(x0 / size)), rows - 1 - int(round(y0 / size))
            for dy in range(args.scale):
                for dx in range(args.scale):
                    at = ((row * args.scale + dy) * width + column * args.scale + dx) * 3
                    if 0 <= at < len(pixels) - 2:
                        pixels[at:at + 3] = bytes((red, green, blue))

        def outline(box, rgb):
            x0, y0, x1, y1 = (round(value / size * args.scale) for value in box)
            for x in range(max(0, x0), min(width, x1 + 1)):
                for y in (y0, y1):
                    at = ((height - 1 - min(max(y, 0), height - 1)) * width + x) * 3
                    pixels[at:at + 3] = bytes(rgb)
            for y in range(max(0, y0), min(height, y1 + 1)):
                for x in (x0, x1):
                    at = ((height - 1 - y) * width + min(max(x, 0), width - 1)) * 3
                    pixels[at:at + 3] = bytes(rgb)

        outline(core, (200, 200, 200))
        for box, _ in macros:
            outline(box, (255, 255, 255))
        write_png(args.image, width, height, pixels)
        print(f"  picture {args.image}: {width} x {height} pixels; blue 0%, green 50%, yellow 80%, "
              "red 100%, magenta 120% or more; macros outlined in white")
    return 0


if __name__ == "__main__":
    sys.exit(main())
