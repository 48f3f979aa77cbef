#!/usr/bin/env python3
"""Picture of a placed DEF with each cell coloured by its unit.

Usage: unit_map.py DEF PNG [LEF ...]
"""
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "u_core": (230, 80, 60), "u_istore": (250, 170, 60), "u_fpu": (70, 130, 230),
    "u_sw_router": (60, 190, 90), "u_rstore": (170, 220, 80), "u_dyn_router": (170, 80, 200),
    "u_net_if": (230, 90, 200), "u_rx": (120, 120, 120), "u_tx": (200, 200, 200),
}
OTHER = (90, 70, 50)


def sizes(lefs):
    found = {}
    for lef in lefs:
        text = open(lef).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def colour(name):
    name = name.lstrip("\\")
    for prefix, rgb in COLOURS.items():
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = 10.0
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    cells = sizes(lefs)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, cell, x, y, orient = match.groups()
        if cell not in cells or cell.startswith("TAPCELL"):
            continue
        w, h = cells[cell]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(int(x) / unit * scale), int(int(y) / unit * scale)
        x1, y1 = max(x0 + 1, int((int(x) / unit + w) * scale)), max(y0 + 1, int((int(y) / unit + h) * scale))
        image[height - y1:height - y0, x0:x1] = colour(name)
    write_png(png_path, image)


if __name__ == "__main__":
    main()
