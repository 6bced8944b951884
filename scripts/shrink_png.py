#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# shrink_png.py   Picture reduced by averaging square blocks
# ---------------------------------------------------------------------------
"""Usage: shrink_png.py INPUT OUTPUT FACTOR"""

import argparse
import sys

import numpy
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("factor", type=int)
    options = parser.parse_args()

    # Standard cells vanish when the layout viewer draws the die at a few um a
    # pixel, so the picture is drawn larger and each block is averaged here.
    picture = lay.PixelBuffer.read_png(options.input)
    width, height = picture.width(), picture.height()
    # The raw buffer starts with its width and height as two words.
    pixels = numpy.frombuffer(picture.to_bytes(), dtype=numpy.uint32)[2:].reshape(height, width)
    factor = options.factor
    rows, columns = height // factor, width // factor
    pixels = pixels[:rows * factor, :columns * factor]

    shrunk = numpy.full((rows, columns), 0xFF000000, dtype=numpy.uint32)
    for shift in (16, 8, 0):
        channel = ((pixels >> shift) & 0xFF).astype(numpy.float64)
        channel = channel.reshape(rows, factor, columns, factor).mean(axis=(1, 3))
        shrunk |= numpy.round(channel).astype(numpy.uint32) << shift

    header = numpy.array([columns, rows], dtype=numpy.uint32)
    result = lay.PixelBuffer.from_bytes(header.tobytes() + shrunk.tobytes())
    result.transparent = False
    result.write_png(options.output)
    print(f"{options.output}: {columns} x {rows} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
