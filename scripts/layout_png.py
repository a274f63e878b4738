#!/usr/bin/env python3
"""Draw the instance boxes that layout_png.tcl dumped as a small PNG."""

import struct
import sys
import zlib

import numpy

COLOURS = {
    "macro": (90, 90, 100),
    "flop": (40, 90, 200),
    "other": (120, 170, 230),
    "buffer": (230, 150, 40),
    "tap": (200, 200, 200),
    "blockage": (230, 80, 80),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    lines = [line.split() for line in open(boxes_path)]
    x0, y0, x1, y1 = (int(value) for value in lines[0][1:5])
    scale = pixels / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    image = numpy.full((height, pixels, 3), 255, dtype=numpy.uint8)

    # macros first, so that cells and blockages stay visible
    order = {"macro": 0, "tap": 1, "other": 2, "flop": 3, "buffer": 4, "blockage": 5}
    for kind, *box in sorted(lines[1:], key=lambda line: order[line[0]]):
        left, bottom, right, top = (int(value) for value in box)
        column0 = int((left - x0) * scale)
        column1 = max(column0 + 1, int((right - x0) * scale))
        row0 = height - max(int((top - y0) * scale), 1)
        row1 = height - int((bottom - y0) * scale)
        row1 = max(row0 + 1, row1)
        if kind == "blockage":
            image[row0:row1, column0:column1] = (image[row0:row1, column0:column1] * 0.5 + numpy.array(COLOURS[kind]) * 0.5).astype(numpy.uint8)
        else:
            image[row0:row1, column0:column1] = COLOURS[kind]

    image[0, :] = image[-1, :] = 0
    image[:, 0] = image[:, -1] = 0
    write_png(png_path, image)


if __name__ == "__main__":
    main()
