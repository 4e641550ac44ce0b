#!/usr/bin/env python3
"""Placement density map from a nextpnr placed SVG"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" stroke="(#[0-9A-Fa-f]+)"')
USED = "#FF3030"
TILE = 50.0


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg", help="file written by nextpnr --placed-svg")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=6, help="pixels per tile")
    args = parser.parse_args()

    # Count every bel and every used bel per tile
    total = {}
    used = {}
    with open(args.svg) as svg:
        for line in svg:
            match = RECT.match(line)
            if not match:
                continue
            key = (int(float(match[2]) // TILE), int(float(match[1]) // TILE))
            total[key] = total.get(key, 0) + 1
            if match[3].upper() == USED:
                used[key] = used.get(key, 0) + 1
    if not total:
        sys.exit(f"no bels found in {args.svg}")

    rows = 1 + max(key[0] for key in total)
    columns = 1 + max(key[1] for key in total)
    share = np.full((rows, columns), -1.0)
    for key, count in total.items():
        share[key] = used.get(key, 0) / count

    # Draw unused tiles white, used ones from yellow to red against the 98th percentile, and tiles
    # without bels grey
    rgb = np.empty((rows, columns, 3), dtype=np.uint8)
    fill = np.clip(share / np.percentile(share[share >= 0], 98), 0.0, 1.0)
    rgb[..., 0] = 255
    rgb[..., 1] = (255 * (1.0 - fill) ** 0.7).astype(np.uint8)
    rgb[..., 2] = (255 * (1.0 - np.minimum(1.0, 2.0 * fill))).astype(np.uint8)
    rgb[share < 0] = (200, 200, 200)
    rgb = rgb.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.png, rgb)

    cells = sum(used.values())
    print(f"{args.png}: {columns} x {rows} tiles, {cells} of {sum(total.values())} bels used")


if __name__ == "__main__":
    main()
