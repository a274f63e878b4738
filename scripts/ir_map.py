#!/usr/bin/env python3
"""Static IR drop map of a supply net from the sign-off's ir/NET.voltage.csv, as a small PNG.

    scripts/ir_map.py VOLTAGE_CSV OUT_PNG NET_V SUPPLY_V [PIXELS]

NET_V is the net's ideal voltage (the supply for VDD, 0 for VSS).

Each pixel shows the worst drop of the cell terminals inside it, from white (none) through
yellow to red (the net's worst), with the worst drop printed on stdout.
"""

import csv
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_png import write_png  # noqa: E402


def main():
    path, png_path, ideal, supply = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    pixels = int(sys.argv[5]) if len(sys.argv) > 5 else 400
    xs, ys, drops = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["Layer"] != "M1":
                continue
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(ideal - float(row["Voltage"])))
    if not drops:
        sys.exit(f"{path}: no M1 terminals")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    scale = pixels / (xs.max() - xs.min() + 1e-9)
    height = max(1, int((ys.max() - ys.min()) * scale) + 1)
    columns = numpy.minimum(((xs - xs.min()) * scale).astype(int), pixels - 1)
    rows = numpy.minimum(((ys.max() - ys) * scale).astype(int), height - 1)
    worst = numpy.zeros((height, pixels))
    numpy.maximum.at(worst, (rows, columns), drops)
    level = worst / drops.max()
    image = numpy.full((height, pixels, 3), 255, dtype=numpy.uint8)
    covered = worst > 0
    image[..., 1][covered] = (255 * (1 - numpy.clip(level[covered] - 0.5, 0, 0.5) * 2)).astype(numpy.uint8)
    image[..., 2][covered] = (255 * (1 - numpy.clip(level[covered], 0, 0.5) * 2)).astype(numpy.uint8)
    image[0, :] = image[-1, :] = 0
    image[:, 0] = image[:, -1] = 0
    write_png(png_path, image)
    print(f"worst drop {1000 * drops.max():.3f} mV ({100 * drops.max() / supply:.3f}%) over {len(drops)} terminals")


if __name__ == "__main__":
    main()
