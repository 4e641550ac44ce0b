#!/usr/bin/env python3
"""Check both bitstreams and the flash image against the flash layout"""

import argparse
import json
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

BLOCK = 65536


def boot_address(bitstream, work):
    """Next boot address that ecpunpack finds in a bitstream, or None."""
    config = work / (bitstream.stem + ".unpacked.config")
    result = subprocess.run(["ecpunpack", str(bitstream), str(config)], capture_output=True, text=True)
    if result.returncode != 0 or not config.exists():
        sys.exit(f"FAIL ecpunpack could not read {bitstream}: {result.stderr.strip()}")
    found = re.findall(r"^word: BOOTADDR ([01]+)$", config.read_text(), re.MULTILINE)
    if len(found) > 1:
        sys.exit(f"FAIL {bitstream} holds {len(found)} boot addresses")
    return int(found[0], 2) * BLOCK if found else None


def check(layout, working, fallback, image, fallback_boot, working_boot):
    """Every failed rule of the layout, as text."""
    faults = []
    region = layout["region_bytes"]
    for name, bits, start in (("fallback", fallback, layout["fallback"]), ("working", working, layout["working"])):
        if len(bits) > region:
            faults.append(f"the {name} bitstream ({len(bits):,} bytes) does not fit its region ({region:,} bytes)")
        if image[start:start + len(bits)] != bits:
            faults.append(f"the flash image does not hold the {name} bitstream at 0x{start:06x}")
    if fallback_boot != layout["working"]:
        shown = "none" if fallback_boot is None else f"0x{fallback_boot:06x}"
        faults.append(f"the fallback image boots {shown}, the layout's working image is at 0x{layout['working']:06x}")
    if working_boot is not None:
        faults.append(f"the working image carries a boot address (0x{working_boot:06x})")
    if len(image) != layout["end"]:
        faults.append(f"the flash image has {len(image):,} bytes, the layout ends at {layout['end']:,}")

    # The validity record: magic, length, CRC-32 and its complement
    record = image[layout["record"]:layout["record"] + 16]
    if len(record) < 16:
        faults.append("the flash image ends before the validity record")
    else:
        magic, length, crc, inverse = struct.unpack(">4I", record)
        expected = zlib.crc32(working) & 0xffffffff
        if magic != layout["record_magic"]:
            faults.append(f"record magic 0x{magic:08x}, expected 0x{layout['record_magic']:08x}")
        if length != len(working):
            faults.append(f"record length {length:,}, the working bitstream has {len(working):,} bytes")
        if crc != expected or inverse != crc ^ 0xffffffff:
            faults.append(f"record CRC-32 0x{crc:08x} / 0x{inverse:08x}, the working bitstream gives 0x{expected:08x}")

    # Every other byte stays erased
    used = [(layout["fallback"], len(fallback)), (layout["working"], len(working)), (layout["record"], 16)]
    erased = bytearray(image)
    for start, size in used:
        erased[start:start + size] = b"\xff" * size
    if erased.count(0xff) != len(erased):
        faults.append("bytes outside the two images and the record are not erased")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--working-bit", type=Path, required=True)
    parser.add_argument("--fallback-bit", type=Path, required=True)
    parser.add_argument("--image", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="summary in Markdown")
    args = parser.parse_args()

    layout = json.loads(args.layout.read_text())
    working = args.working_bit.read_bytes()
    fallback = args.fallback_bit.read_bytes()
    image = args.image.read_bytes()
    work = args.out.parent

    # Read the boot addresses back from the bitstreams
    print("reading the boot addresses with ecpunpack")
    fallback_boot = boot_address(args.fallback_bit, work)
    working_boot = boot_address(args.working_bit, work)
    print(f"fallback boot address {'none' if fallback_boot is None else hex(fallback_boot)}, "
          f"working boot address {'none' if working_boot is None else hex(working_boot)}")

    faults = check(layout, working, fallback, image, fallback_boot, working_boot)
    for fault in faults:
        print(f"FAIL {fault}")

    # Show that the checks fail on a wrong boot address, a changed byte and a bad record
    mutants = []
    moved = dict(layout, working=layout["working"] + BLOCK)
    mutants.append(("working image one block later", check(moved, working, fallback, image, fallback_boot, working_boot)))
    changed = bytearray(image)
    changed[layout["working"] + len(working) // 2] ^= 0x01
    mutants.append(("one bit of the working image flipped",
                     check(layout, working, fallback, bytes(changed), fallback_boot, working_boot)))
    record = bytearray(image)
    record[layout["record"] + 8] ^= 0x80
    mutants.append(("record CRC changed", check(layout, working, fallback, bytes(record), fallback_boot, working_boot)))
    mutants.append(("fallback without boot address", check(layout, working, fallback, image, None, working_boot)))
    mutant_faults = 0
    for what, found in mutants:
        if found:
            print(f"PASS mutant, {what}: {found[0]}")
        else:
            print(f"FAIL mutant, {what}: no check failed")
            mutant_faults += 1

    crc = zlib.crc32(working) & 0xffffffff
    rows = [
        ("Working bitstream", f"{len(working):,} bytes at 0x{layout['working']:06x}, region {layout['region_bytes']:,}"),
        ("Fallback bitstream", f"{len(fallback):,} bytes at 0x{layout['fallback']:06x}, region {layout['region_bytes']:,}"),
        ("Layout estimate of one uncompressed bitstream", f"{layout['bitstream_bytes']:,} bytes"),
        ("Fallback next boot address (ecpunpack)", "none" if fallback_boot is None else f"0x{fallback_boot:06x}"),
        ("Working image boot address (ecpunpack)", "none" if working_boot is None else f"0x{working_boot:06x}"),
        ("Validity record", f"0x{layout['record']:06x}, length {len(working):,}, CRC-32 0x{crc:08x}"),
        ("Flash image", f"{len(image):,} bytes, end 0x{layout['end']:06x}"),
    ]
    lines = ["| Item | Value |", "|---|---|"] + [f"| {item} | {value} |" for item, value in rows]
    lines += ["", f"Layout checks: {'all met' if not faults else str(len(faults)) + ' failed'}. "
              f"Mutants caught: {len(mutants) - mutant_faults} of {len(mutants)}."]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    passed = (0 if faults else 1) + len(mutants) - mutant_faults
    failed = (1 if faults else 0) + mutant_faults
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
