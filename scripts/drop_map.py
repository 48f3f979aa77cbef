#!/usr/bin/env python3
"""Static drop map of one level from the sign-off command's NET.voltage.csv
files: a panel for each net, each bin coloured by its worst pin, with the
drop scaled to full load."""

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy

VERDICT = "drop-map:"
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Blue through green and yellow to red, from no drop to the scale's top
RAMP = numpy.array([(40, 40, 150), (40, 140, 210), (80, 190, 110), (240, 220, 60), (230, 60, 40)], dtype=float)
EMPTY = (235, 235, 235)
GAP = 8
BAR = 16


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def read_drop(path, net, supply):
    """Pin places (um) and each pin's drop in percent of the supply. VSS
    counts its rise above ground."""
    if not os.path.isfile(path):
        fail(f"missing voltages {path}")
    xs, ys, drops = [], [], []
    with open(path) as text:
        rows = csv.reader(text)
        if next(rows, None) != HEADER:
            fail(f"{path}: header not understood")
        for row in rows:
            if len(row) != 6:
                fail(f"{path}: line not understood: {','.join(row)[:80]}")
            volts = float(row[5])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(100.0 * ((supply - volts) if net == "VDD" else volts) / supply)
    if not drops:
        fail(f"no pins in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def colour(values, top):
    share = numpy.clip(values / top, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.minimum(share.astype(int), len(RAMP) - 2)
    part = (share - low)[..., None]
    return ((1.0 - part) * RAMP[low] + part * RAMP[low + 1]).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", action="append", required=True, help="NET=FILE, VDD and VSS")
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--scale", type=float, default=1.0, help="ratio of full-load power to the run's")
    parser.add_argument("--top", type=float, required=True, help="drop in percent at the red end of the scale")
    parser.add_argument("--bin-um", type=float, default=4.0)
    parser.add_argument("--pixels", type=int, default=3, help="pixels for each bin")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    panels = []
    for entry in options.voltages:
        net, _, path = entry.partition("=")
        if net not in ("VDD", "VSS") or not path:
            fail(f"--voltages {entry} needs VDD=FILE or VSS=FILE")
        panels.append((net, *read_drop(path, net, options.supply)))
    width_um = max(xs.max() for _, xs, _, _ in panels)
    height_um = max(ys.max() for _, _, ys, _ in panels)
    columns = int(width_um / options.bin_um) + 1
    rows = int(height_um / options.bin_um) + 1

    # Each panel, then a colour bar, side by side with north up
    images = []
    for net, xs, ys, drops in panels:
        worst = numpy.full((rows, columns), -1.0)
        numpy.maximum.at(worst, ((ys / options.bin_um).astype(int), (xs / options.bin_um).astype(int)),
                         drops * options.scale)
        image = colour(worst, options.top)
        image[worst < 0] = EMPTY
        images.append(numpy.repeat(numpy.repeat(image[::-1], options.pixels, 0), options.pixels, 1))
        print(f"{VERDICT} {net}: worst {options.scale * drops.max():.3f}% of {options.supply:g} V "
              f"over {len(drops)} pins, scaled by {options.scale:g}")
    height = rows * options.pixels
    bar = colour(numpy.linspace(options.top, 0.0, height)[:, None].repeat(BAR, 1), options.top)
    gap = numpy.full((height, GAP, 3), 255, dtype=numpy.uint8)
    parts = []
    for image in images:
        parts += [image, gap]
    write_png(options.out, numpy.ascontiguousarray(numpy.concatenate(parts + [bar], axis=1)))
    print(f"{VERDICT} PASS {options.out}, red at {options.top:g}%")


if __name__ == "__main__":
    main()
