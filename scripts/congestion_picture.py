#!/usr/bin/env python3
# ----------------------------------------------------------------
# congestion_picture.py
# Picture of vertical global-route usage with the gap marked
# ----------------------------------------------------------------

import argparse
import struct
import sys
import zlib

import numpy


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(share):
    # Blue at 0, green at 0.5, yellow at 0.9, red at 1 and over
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.9, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="picture of the vertical route usage")
    parser.add_argument("map", help="usage map that gap_usage.tcl writes (MAP)")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    try:
        lines = open(args.map).read().splitlines()
    except OSError as error:
        sys.exit(f"congestion_picture: FAIL, {error}")
    if not lines or not lines[0].startswith("# gap "):
        sys.exit("congestion_picture: FAIL, the map has no head line")
    head = lines[0].split()
    gap_x0, gap_x1, stack_y0, stack_y1, dbu = (int(head[i]) for i in (2, 3, 5, 6, 8))
    gcells, macros = [], []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields[0] == "gcell" and len(fields) == 7:
            gcells.append([int(value) for value in fields[1:]])
        elif fields[0] == "macro" and len(fields) == 5:
            macros.append([int(value) for value in fields[1:]])
        else:
            sys.exit(f"congestion_picture: FAIL, line {number} not understood")
    if not gcells:
        sys.exit("congestion_picture: FAIL, the map has no gcells")

    pixel = args.scale * dbu
    width = int(max(cell[2] for cell in gcells) / pixel) + 1
    height = int(max(cell[3] for cell in gcells) / pixel) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    for x0, y0, x1, y1, used, capacity in gcells:
        share = used / capacity if capacity > 0 else 1.0
        image[height - int(y1 / pixel):height - int(y0 / pixel), int(x0 / pixel):int(x1 / pixel)] = colour(share)

    # Macros in grey, the gap's edges in white
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 / pixel), min(int(x1 / pixel), width - 1)
        top, bottom = height - 1 - int(y1 / pixel), height - 1 - int(y0 / pixel)
        image[top:bottom + 1, left:right + 1] = (70, 70, 70)
    top, bottom = height - 1 - int(stack_y1 / pixel), height - 1 - int(stack_y0 / pixel)
    for x in (gap_x0, gap_x1):
        image[top:bottom + 1, min(int(x / pixel), width - 1)] = (255, 255, 255)
    write_png(args.image, image)
    print(f"congestion_picture: {args.image}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
