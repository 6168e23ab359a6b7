#!/usr/bin/env python3
# usage: heatmap.py MAP.csv OUTLINES.txt OUT.png
import struct
import sys
import zlib


def read_map(path):
    cells = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            x0, y0, x1, y1, value = (float(field) for field in line.split(","))
            cells.append((x0, y0, x1, y1, value))
    return cells


def read_outlines(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                boxes.append((fields[0], *(float(field) for field in fields[1:])))
    return boxes


# blue through green and yellow to red at 100% of the tracks, white above
def colour(value):
    if value > 100.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 96)), (40.0, (0, 160, 255)), (70.0, (0, 200, 0)),
             (85.0, (255, 230, 0)), (100.0, (230, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    cells = read_map(sys.argv[1])
    boxes = read_outlines(sys.argv[2])
    die_width = max(cell[2] for cell in cells)
    die_height = max(cell[3] for cell in cells)
    scale = 1200.0 / die_width
    width = 1200
    height = int(die_height * scale)
    pixels = bytearray(width * height * 3)

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    # Blocks have no tracks on their blocked layers, so they are drawn grey
    # except where a route overflows across them.
    blocks = [box[1:] for box in boxes if box[0] != "spine"]
    for x0, y0, x1, y1, value in cells:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        inside = any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in blocks)
        if inside:
            rgb = (255, 255, 255) if value > 100.0 else (70, 70, 70)
        else:
            rgb = colour(value)
        for y in range(int(y0 * scale), int(y1 * scale) + 1):
            for x in range(int(x0 * scale), int(x1 * scale) + 1):
                paint(x, y, rgb)

    # macro, partition and spine outlines
    for name, x0, y0, x1, y1 in boxes:
        rgb = (255, 0, 255) if name == "spine" else (160, 160, 160)
        left, right = int(x0 * scale), int(x1 * scale)
        bottom, top = int(y0 * scale), int(y1 * scale)
        for x in range(left, right + 1):
            paint(x, bottom, rgb)
            paint(x, top, rgb)
        for y in range(bottom, top + 1):
            paint(left, y, rgb)
            paint(right, y, rgb)

    write_png(sys.argv[3], width, height, pixels)


if __name__ == "__main__":
    main()
