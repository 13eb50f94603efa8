#!/usr/bin/env python3
import re
import struct
import sys
import zlib

SCALE = 4.0  # um a pixel


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def layout(def_file, sizes):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = []
    pattern = r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        blocks.append((master, x0, y0, x0 + width, y0 + height))
    return die, blocks


def overflow(report):
    text = open(report).read()
    pattern = r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)"
    return [(int(c), float(a), float(b), float(d), float(e)) for c, a, b, d, e in re.findall(pattern, text)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: congestion_map.py DEF CONGESTION_REPORT PNG LEF...")
    def_file, report, png, lef_files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    die, blocks = layout(def_file, macro_sizes(lef_files))
    width = int((die[2] - die[0]) / SCALE) + 1
    height = int((die[3] - die[1]) / SCALE) + 1
    pixels = bytearray([255, 255, 255] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 / SCALE)), min(height, int(y1 / SCALE) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 / SCALE)), min(width, int(x1 / SCALE) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = colour

    # Partitions grey, SRAMs yellow
    for master, x0, y0, x1, y1 in blocks:
        fill(x0, y0, x1, y1, [200, 200, 200] if master.startswith("remote_pair") else [240, 220, 120])

    # Overflow from orange to red with the tracks over
    for tracks, x0, y0, x1, y1 in overflow(report):
        level = min(tracks, 10) / 10.0
        fill(x0, y0, x1, y1, [255, int(160 * (1 - level)), 0])

    write_png(png, width, height, pixels)


if __name__ == "__main__":
    main()
