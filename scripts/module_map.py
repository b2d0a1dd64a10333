#!/usr/bin/env python3
"""Module map of a placed or routed database."""
import struct
import sys
import zlib

UNITS = [
    ("u_core/u_corr_l1/", (255, 60, 60)),
    ("u_core/u_corr_l2/", (60, 200, 60)),
    ("u_core/u_corr_l5/", (70, 90, 255)),
    ("u_core/u_est_update/", (255, 200, 0)),
    ("u_core/u_est_lane", (255, 0, 255)),
    ("u_core/u_est_seq/", (0, 230, 230)),
    ("u_core/u_cordic/", (255, 128, 0)),
]
SIZE = 900


def read_instances(path):
    instances = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"module_map: line {number} of {path} has {len(fields)} fields, 6 expected")
        instances.append((fields[0], *map(float, fields[1:5]), fields[5]))
    if not instances:
        sys.exit(f"module_map: {path} lists no instances")
    return instances


def write_png(path, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(source, target):
    instances = read_instances(source)
    extent = max(max(item[3], item[4]) for item in instances)
    scale = SIZE / extent
    pixels = [[(20, 20, 20)] * SIZE for _ in range(SIZE)]

    # Draw the SRAMs in grey, then a dot for each cell in its unit's colour
    # Cells that synthesis leaves without a unit path are drawn dark.
    macros = 0
    for name, left, bottom, right, top, kind in instances:
        if kind != "BLOCK":
            continue
        macros += 1
        for x in range(int(left * scale), min(SIZE, int(right * scale))):
            for y in range(int(bottom * scale), min(SIZE, int(top * scale))):
                pixels[SIZE - 1 - y][x] = (110, 110, 110)
    counts = dict.fromkeys([prefix for prefix, _ in UNITS], 0)
    dots = []
    for name, left, bottom, right, top, kind in instances:
        if kind != "CORE":
            continue
        x = min(SIZE - 2, int((left + right) / 2 * scale))
        y = min(SIZE - 2, int((bottom + top) / 2 * scale))
        unit = next((item for item in UNITS if name.startswith(item[0])), None)
        if unit is None:
            pixels[SIZE - 1 - y][x] = (55, 55, 55)
        else:
            counts[unit[0]] += 1
            dots.append((x, y, unit[1]))

    # Draw the units' cells last, two pixels square, so that the unnamed cells do not hide them
    for x, y, colour in dots:
        for dx in (0, 1):
            for dy in (0, 1):
                pixels[SIZE - 1 - y - dy][x + dx] = colour
    write_png(target, pixels)
    print(f"module_map: {len(instances)} instances, {macros} SRAMs, {extent:.0f} um drawn, wrote {target}")
    for prefix, count in counts.items():
        print(f"module_map: {count} cells under {prefix}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: module_map.py INSTANCES.txt MAP.png")
    main(sys.argv[1], sys.argv[2])
