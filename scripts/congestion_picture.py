#!/usr/bin/env python3
"""Draw a global-route congestion report as a PNG heat map of the die."""
import re
import struct
import sys
import zlib

PIXELS_PER_UM = 2.0


def read_overflow(report, width, height):
    columns = int(width * PIXELS_PER_UM) + 1
    rows = int(height * PIXELS_PER_UM) + 1
    grid = [[0.0] * columns for _ in range(rows)]
    pattern = re.compile(r"overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    found = 0
    for match in pattern.finditer(open(report).read()):
        overflow = int(match.group(1))
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        for y in range(int(y1 * PIXELS_PER_UM), int(y2 * PIXELS_PER_UM) + 1):
            for x in range(int(x1 * PIXELS_PER_UM), int(x2 * PIXELS_PER_UM) + 1):
                if 0 <= x < columns and 0 <= y < rows:
                    grid[y][x] += overflow
        found += 1
    if not found:
        sys.exit(f"no congestion entries in {report}")
    return grid


def write_png(grid, path):
    peak = max(max(row) for row in grid)
    raw = bytearray()
    for row in reversed(grid):
        raw.append(0)
        for value in row:
            level = min(1.0, value / (0.3 * peak))
            raw += bytes((255, 255, 255)) if value == 0 else bytes((255, int(255 * (1 - level)), int(80 * (1 - level))))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(grid[0]), len(grid), 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))
    return peak


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_picture.py REPORT DIE_WIDTH_UM DIE_HEIGHT_UM OUT.png")
    report, width, height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    peak = write_png(read_overflow(report, width, height), out)
    print(f"{out}: darkest red at 30% of the peak overflow of {peak:.0f} a pixel")
