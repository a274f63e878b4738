#!/usr/bin/env python3
"""Draw the routing congestion that congestion_map.tcl dumped (x0,y0,x1,y1,value in %) as a
small PNG, each pixel the mean of the tiles under it: white at 0%, yellow at 50%, red at 100%
and over. Tiles under a macro's blockage read as full.

usage: congestion_png.py MAP.csv OUT.png [PIXELS]
"""

import csv
import sys

import numpy

from layout_png import write_png


def colour(value):
    value = max(0.0, value)
    if value <= 50.0:
        t = value / 50.0
        return (255, 255, int(255 * (1 - t)))
    t = min(1.0, (value - 50.0) / 50.0)
    return (255, int(255 * (1 - t)), 0)


def main():
    map_path, png_path = sys.argv[1], sys.argv[2]
    pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    tiles = []
    with open(map_path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 5 or not header[4].startswith("value"):
            sys.exit(f"{map_path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5:
                sys.exit(f"{map_path}:{number}: cannot parse {row}")
            tiles.append([float(value) for value in row])
    if not tiles:
        sys.exit(f"{map_path}: no tiles")
    data = numpy.array(tiles)
    x0, y0 = data[:, 0].min(), data[:, 1].min()
    x1, y1 = data[:, 2].max(), data[:, 3].max()
    scale = pixels / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    total = numpy.zeros((height, pixels))
    count = numpy.zeros((height, pixels))
    for left, bottom, right, top, value in data:
        c0 = int((left - x0) * scale)
        c1 = max(c0 + 1, int((right - x0) * scale))
        r0 = height - max(int((top - y0) * scale), 1)
        r1 = max(r0 + 1, height - int((bottom - y0) * scale))
        total[r0:r1, c0:c1] += value
        count[r0:r1, c0:c1] += 1
    mean = total / numpy.maximum(count, 1)
    image = numpy.zeros((height, pixels, 3), dtype=numpy.uint8)
    for row in range(height):
        for column in range(pixels):
            image[row, column] = colour(mean[row, column])
    image[0, :] = image[-1, :] = 0
    image[:, 0] = image[:, -1] = 0
    write_png(png_path, image)
    over = (data[:, 4] > 100.0).sum()
    print(f"{len(data)} tiles, worst {data[:, 4].max():.1f}%, mean {data[:, 4].mean():.1f}%, {over} tiles over 100%")


if __name__ == "__main__":
    main()
