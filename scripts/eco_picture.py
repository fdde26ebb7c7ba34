#!/usr/bin/env python3
"""Placement picture of an ECO layout, new cells marked.

Draws every placed cell of the DEF from its LEF size: standard cells grey,
macros blue, pads dark grey, fill left out. The cells that the ECO stage
reports as placed are drawn red with a ring, and the places of the cells it
removed yellow. Writes a PNG without an imaging library.
"""

import argparse
import re
import struct
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def def_cells(path):
    cells = []
    die = None
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--start-def", help="the layout before the ECO, for the removed cells' places")
    parser.add_argument("--size", type=int, default=1400)
    parser.add_argument("--area", help="x0,y0,x1,y1 in microns; the whole die if not given")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    die, cells = def_cells(arguments.def_file)
    report = open(arguments.report).read()
    marked = set(re.findall(r"^  placed (\S+) ", report, re.M))
    removed = set(re.findall(r"^  removed \{?(\S+?)\}? sg13g2_", report, re.M))
    if not marked:
        raise SystemExit("picture: no placed cells in %s" % arguments.report)

    x0, y0, x1, y1 = [float(v) for v in arguments.area.split(",")] if arguments.area else die
    scale = arguments.size / max(x1 - x0, y1 - y0)
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(width * height * 3)

    def box(x, y, w, h, colour, ring=0):
        left = int((x - x0) * scale) - ring
        right = max(int((x + w - x0) * scale), left + 1) + ring
        top = int((y1 - y - h) * scale) - ring
        bottom = max(int((y1 - y) * scale), top + 1) + ring
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    found = set()
    removed_places = []
    if arguments.start_def:
        _, start_cells = def_cells(arguments.start_def)
        removed_places = [cell for cell in start_cells if cell[0] in removed]
    for name, master, x, y, orient in cells:
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("RM_"):
            colour = (40, 70, 160)
        elif master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            colour = (70, 70, 70)
        else:
            colour = (120, 120, 120)
        if name not in marked:
            box(x, y, w, h, colour)
    for name, master, x, y, orient in removed_places:
        w, h = sizes.get(master, (1.0, 1.0))
        box(x, y, w, h, (230, 200, 0), ring=2)
    for name, master, x, y, orient in cells:
        if name in marked:
            w, h = sizes.get(master, (1.0, 1.0))
            box(x, y, w, h, (255, 255, 255), ring=4)
            box(x, y, w, h, (230, 20, 20), ring=2)
            found.add(name)
    if found != marked:
        raise SystemExit("picture: %d marked cells not in the layout" % len(marked - found))
    write_png(arguments.out, width, height, pixels)
    print("picture: %d new cells marked, %d removed places, %dx%d pixels, %s" % (len(found), len(removed_places), width, height, arguments.out))


if __name__ == "__main__":
    main()
