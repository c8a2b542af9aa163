#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_picture.py - picture of the static drop by location, from the voltage
# files of the sign-off command's ir check
# ------------------------------------------------------------------------------
"""Draws the worst drop of each rail per square of the die as a PNG.

Reads ir/VDD.voltage.csv and ir/VSS.voltage.csv of a sign-off run (one row
per instance pin: instance, terminal, layer, x, y, voltage). VDD's drop is
the supply less the voltage, VSS's the voltage. The picture holds the two
rails side by side, VDD left, with the die's outline; colour runs from dark
blue at no drop through green and yellow to red at the limit, and white above
it. It prints the worst drop of each rail and its place.
"""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def drops(path, net, supply):
    xs, ys, ds = [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise SystemExit(f"ir_picture: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            ds.append(supply - volts if net == "VDD" else volts)
    if not ds:
        raise SystemExit(f"ir_picture: {path} has no rows")
    return numpy.array(xs), numpy.array(ys), numpy.array(ds)


def colour(fraction):
    """Dark blue, blue, green, yellow, red from 0 to 1; white above 1."""
    stops = [(0.0, (0, 0, 80)), (0.25, (0, 80, 255)), (0.5, (0, 200, 80)),
             (0.75, (255, 220, 0)), (1.0, (230, 0, 0))]
    if fraction > 1.0:
        return (255, 255, 255)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def panel(xs, ys, ds, width, height, scale, limit):
    columns = int(numpy.ceil(width)) * scale
    rows = int(numpy.ceil(height)) * scale
    worst = numpy.full((rows, columns), -1.0)
    cx = numpy.clip((xs * scale).astype(int), 0, columns - 1)
    cy = numpy.clip(((height - ys) * scale).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (cy, cx), ds)
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[:, :] = (40, 40, 40)
    for r, c in zip(*numpy.nonzero(worst >= 0)):
        image[r, c] = colour(worst[r, c] / limit)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (200, 200, 200)
    return image


def write_png(path, image):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[r].tobytes() for r in range(rows))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    parser.add_argument("--die", nargs=2, type=float, default=(115.992, 230.580), metavar=("W", "H"))
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="drop limit, percent of the supply")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100.0
    panels = []
    for net in ("VDD", "VSS"):
        xs, ys, ds = drops(f"{args.ir_dir}/{net}.voltage.csv", net, args.supply)
        worst = int(numpy.argmax(ds))
        print(f"{net}: worst drop {ds[worst] * 1000:.1f} mV ({ds[worst] / args.supply * 100:.2f}%) "
              f"at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, {len(ds)} pins")
        panels.append(panel(xs, ys, ds, args.die[0], args.die[1], args.scale, limit))
    gap = numpy.full((panels[0].shape[0], 4 * args.scale, 3), 255, dtype=numpy.uint8)
    write_png(args.out, numpy.concatenate([panels[0], gap, panels[1]], axis=1))
    print(f"picture {args.out}: VDD left, VSS right; colour scale 0 to {limit * 1000:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
