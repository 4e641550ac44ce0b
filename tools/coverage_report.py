#!/usr/bin/env python3
"""Line coverage of rtl/ per folder, with the lines not reached in each folder below the target"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def read_info(paths):
    """Hit count per (file, line) of rtl/, summed over every info file and every point of a line."""
    lines = {}
    for path in paths:
        current = None
        for row in path.read_text().splitlines():
            if row.startswith("SF:"):
                current = Path(row[3:]).resolve()
            elif row.startswith("DA:") and current is not None:
                fields = row[3:].split(",")
                if len(fields) < 2:
                    sys.exit(f"FAIL unparsed line in {path}: {row}")
                key = (current, int(fields[0]))
                lines[key] = lines.get(key, 0) + int(fields[1])
            elif row == "end_of_record":
                current = None
    return {key: count for key, count in lines.items() if key[0].is_relative_to(ROOT / "rtl")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", nargs="+", type=Path, help="lcov info files written by verilator_coverage")
    parser.add_argument("--target", type=float, default=90.0, help="share of rtl/ lines that must be hit")
    parser.add_argument("--out", type=Path, required=True, help="report in Markdown")
    args = parser.parse_args()

    for path in args.info:
        if not path.exists():
            sys.exit(f"FAIL no coverage data in {path}")
    lines = read_info(args.info)
    if not lines:
        sys.exit("FAIL the coverage data holds no line of rtl/")

    # Sum per folder
    folders = {}
    for (path, number), count in sorted(lines.items()):
        unit = path.relative_to(ROOT / "rtl").parts[0]
        folders.setdefault(unit, []).append((path, number, count))
    hit = sum(1 for count in lines.values() if count > 0)
    total = len(lines)
    share = 100.0 * hit / total

    report = ["| Folder | Lines hit | Lines | Share |", "|---|---|---|---|"]
    for unit, entries in sorted(folders.items()):
        unit_hit = sum(1 for _, _, count in entries if count > 0)
        unit_share = 100.0 * unit_hit / len(entries)
        report.append(f"| rtl/{unit} | {unit_hit:,} | {len(entries):,} | {unit_share:.1f}% |")
        print(f"line coverage rtl/{unit}: {unit_hit} of {len(entries)} lines, {unit_share:.1f}%")
    report.append(f"| All of rtl/ | {hit:,} | {total:,} | {share:.1f}% |")
    print(f"line coverage rtl/: {hit} of {total} lines, {share:.1f}%")

    # List the lines not reached in each folder below the target
    for unit, entries in sorted(folders.items()):
        unit_hit = sum(1 for _, _, count in entries if count > 0)
        if 100.0 * unit_hit / len(entries) >= args.target:
            continue
        report += ["", f"Lines of rtl/{unit} not reached:", "", "```"]
        sources = {}
        for path, number, count in entries:
            if count > 0:
                continue
            text = sources.setdefault(path, path.read_text().splitlines())
            source = text[number - 1].strip() if number <= len(text) else "?"
            report.append(f"{path.relative_to(ROOT)}:{number}: {source}")
        report.append("```")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report) + "\n")
    print(f"wrote {args.out}")

    ok = share >= args.target
    print(f"{'PASS' if ok else 'FAIL'} line coverage {share:.1f}% of rtl/, target {args.target:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
