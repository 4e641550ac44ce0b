#!/usr/bin/env python3
"""Placement picture coloured by unit"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Units by instance path in prach_top, first match wins, and top-level ports by name
UNITS = [
    ("link, left side", ("left.", "left_")),
    ("link, right side", ("right.", "right_")),
    ("occasion scheduler", ("scheduler.",)),
    ("extractors", ("dsp.g_extract",)),
    ("FFT lanes", ("dsp.windows.",)),
    ("window selection", ("dsp.select.",)),
    ("accumulators", ("dsp.accumulators.",)),
    ("correlation", ("dsp.correlation.",)),
    ("combining", ("dsp.combining.",)),
    ("DSP core registers", ("dsp.",)),
    ("host port, RGMII transmit", ("reports.", "transmit.", "rgmii_tx")),
    ("register bus, RGMII receive", ("bus.", "receive.", "rgmii_rx", "mdc", "mdio", "phy_r")),
    ("flash", ("flash.", "flash_", "prog_n")),
    ("HyperRAM capture", ("capture.",)),
    ("HyperRAM controller", ("hram.", "hram_block.", "hram_ck", "hram_cs", "hram_rst", "hram_rwds", "hram_dq")),
    ("clocks and resets", ("dsp_pll", "host_pll", "dsp_reset.", "power_reset.", "host_reset.",
                           "hram_reset.", "$glbnet$", "ref_clk", "clk25", "frame_sync")),
]

PALETTE = [
    (31, 119, 180), (214, 39, 40), (44, 160, 44), (255, 127, 14), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (57, 59, 121),
    (99, 121, 57), (173, 73, 74), (123, 65, 115), (0, 128, 128), (200, 0, 200),
    (140, 109, 49), (90, 90, 220), (0, 200, 120), (120, 0, 0), (100, 100, 100),
]
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
OTHER = (60, 60, 60)
NO_SITE = (110, 110, 110)

# Free sites by kind, in order of precedence within a tile
SITES = [
    ("free block RAM", ("DP16KD",), (150, 190, 230)),
    ("free multiplier", ("MULT18X18D", "ALU54B"), (240, 200, 150)),
    ("free I/O", ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"), (200, 200, 200)),
    ("free logic", ("TRELLIS_COMB",), (238, 238, 238)),
]
CLOCK_SITE = (215, 215, 215)

# 5 x 7 glyphs from space to z, five columns each, top row in bit 0
GLYPHS = bytes.fromhex("""
0000000000 00005F0000 0007000700 147F147F14 242A7F2A12 2313086462 3649552250 0005030000
001C224100 0041221C00 082A1C2A08 08083E0808 0050300000 0808080808 0060600000 2010080402
3E5149453E 00427F4000 4261514946 2141454B31 1814127F10 2745454539 3C4A494930 0171090503
3649494936 064949291E 0036360000 0056360000 0008142241 1414141414 4122140800 0201510906
324979413E 7E1111117E 7F49494936 3E41414122 7F4141221C 7F49494941 7F09090101 3E41415132
7F0808087F 00417F4100 2040413F01 7F08142241 7F40404040 7F0204027F 7F0408107F 3E4141413E
7F09090906 3E4151215E 7F09192946 4649494931 01017F0101 3F4040403F 1F2040201F 7F2018207F
6314081463 0304780403 6151494543 00007F4141 0204081020 41417F0000 0402010204 4040404040
0001020400 2054545478 7F48444438 3844444420 384444487F 3854545418 087E090102 081454543C
7F08040478 00447D4000 2040443D00 007F102844 00417F4000 7C04180478 7C08040478 3844444438
7C14141408 081414187C 7C08040408 4854545420 043F444020 3C4040207C 1C2040201C 3C4030403C
4428102844 0C5050503C 4464544C44
""".replace(" ", "").replace("\n", ""))


def unit_of(name, path=""):
    for label, prefixes in UNITS:
        if name.startswith(prefixes):
            return label

    # Take the unit of the net or neighbour named for a cell without a path
    if path and "." not in name:
        return unit_of(path)

    # Group a cell outside the table by its first instance, which names the units of a
    # module placed out of context
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    return "top level"


def draw_text(image, row, column, text, colour):
    for index, character in enumerate(text):
        code = ord(character) - 0x20
        if not 0 <= code < len(GLYPHS) // 5:
            code = ord("?") - 0x20
        for offset in range(5):
            bits = GLYPHS[5 * code + offset]
            for bit in range(7):
                if bits >> bit & 1:
                    image[row + bit, column + 6 * index + offset] = colour


def write_png(path, image, colours):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    palette = b"".join(bytes(colour) for colour in colours)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="CSV written by flow/placement_cells.py")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5, help="pixels per tile")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Read the sites and the placed cells
    print(f"placement map: reading {args.cells}")
    site_types = {}
    tile_units = {}
    with open(args.cells, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (int(row["y"]), int(row["x"]))
            if row["kind"] == "site":
                site_types.setdefault(key, set()).add(row["type"])
            elif row["kind"] == "cell":
                counts = tile_units.setdefault(key, {})
                unit = unit_of(row["name"], row["path"])
                counts[unit] = counts.get(unit, 0) + 1
            else:
                sys.exit(f"unknown row kind {row['kind']!r} in {args.cells}")
    if not site_types or not tile_units:
        sys.exit(f"no sites or no placed cells in {args.cells}")

    # Give the units of the table their colours first, then any other group by size
    totals = {}
    for counts in tile_units.values():
        for unit, count in counts.items():
            totals[unit] = totals.get(unit, 0) + count
    order = [label for label, _ in UNITS if label in totals]
    order += sorted((unit for unit in totals if unit not in order), key=lambda unit: -totals[unit])
    shown = order[:len(PALETTE)]
    colours = [NO_SITE, BLACK, OTHER, CLOCK_SITE, WHITE] + [colour for _, _, colour in SITES] + PALETTE[:len(shown)]
    site_index = {label: 5 + number for number, (label, _, _) in enumerate(SITES)}
    unit_index = {unit: 5 + len(SITES) + number for number, unit in enumerate(shown)}

    # Colour each tile by its largest unit, and a free tile by its kind of site
    rows = 1 + max(key[0] for key in site_types)
    columns = 1 + max(key[1] for key in site_types)
    die = np.zeros((rows, columns), dtype=np.uint8)
    for key, types in site_types.items():
        die[key] = 3
        for label, kinds, _ in SITES:
            if types.intersection(kinds):
                die[key] = site_index[label]
                break
    for key, counts in tile_units.items():
        unit = max(counts, key=counts.get)
        die[key] = unit_index.get(unit, 2)

    # Place the die and the legend beside it
    scale = args.scale
    entries = [(unit_index[unit], f"{unit} ({totals[unit]})") for unit in shown]
    if len(order) > len(shown):
        entries.append((2, f"other ({sum(totals[unit] for unit in order[len(shown):])})"))
    entries += [(site_index[label], label) for label, _, _ in SITES]
    legend_width = 24 + 6 * max(len(text) for _, text in entries)
    height = max(rows * scale, 12 * len(entries) + 20) + 24
    image = np.full((height, columns * scale + legend_width + 20), 4, dtype=np.uint8)
    image[20:20 + rows * scale, 4:4 + columns * scale] = die.repeat(scale, axis=0).repeat(scale, axis=1)
    draw_text(image, 6, 4, args.title or Path(args.cells).stem, 1)
    left = columns * scale + 16
    for number, (index, text) in enumerate(entries):
        top = 20 + 12 * number
        image[top:top + 8, left:left + 8] = index
        draw_text(image, top, left + 14, text, 1)
    write_png(args.png, image, colours)

    placed = sum(totals.values())
    print(f"placement map: {args.png}, {columns} x {rows} tiles, {placed} cells, {len(order)} groups")
    for unit in order:
        print(f"  {unit:32} {totals[unit]:7}")


if __name__ == "__main__":
    main()
