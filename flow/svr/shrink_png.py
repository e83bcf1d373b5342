#!/usr/bin/env python3
"""Shrinks a PNG by a whole factor, averaging each block of pixels, with KLayout's pixel buffer."""

import sys

import klayout.lay as lay


def main():
    source_path, out_path, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    source = lay.PixelBuffer.read_png(source_path)
    width, height = source.width() // factor, source.height() // factor
    out = lay.PixelBuffer(width, height)
    count = factor * factor
    for y in range(height):
        for x in range(width):
            red = green = blue = 0
            for dy in range(factor):
                for dx in range(factor):
                    pixel = source.pixel(x * factor + dx, y * factor + dy)
                    red += (pixel >> 16) & 255
                    green += (pixel >> 8) & 255
                    blue += pixel & 255
            out.set_pixel(x, y, 0xFF000000 | (red // count) << 16 | (green // count) << 8 | blue // count)
    out.write_png(out_path)


if __name__ == "__main__":
    main()
