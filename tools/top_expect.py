"""Report expectations of top-level cases"""

from prach import report

DELAY_TOLERANCE = 1


def _occasions(item):
    listed = item.get("occasion", [0, 1, 2, 3])
    return listed if isinstance(listed, list) else [listed]


def _check_report(item, parsed, where):
    """Differences between one of the model's reports and what the case states for it."""
    problems = []
    if "mask" in item and parsed.antenna_mask != item["mask"]:
        problems.append(f"antenna mask 0x{parsed.antenna_mask:02x}, the case states 0x{item['mask']:02x}")
    if "n_used" in item and parsed.n_used != item["n_used"]:
        problems.append(f"n_used {parsed.n_used}, the case states {item['n_used']}")

    # Compare the listed blanked counts with a count or a range, and the others with a ceiling
    blanked = {int(antenna): count for antenna, count in item.get("blanked", {}).items()}
    for antenna, count in enumerate(parsed.blank_counts):
        low, high = blanked.get(antenna, [0, 29]) if isinstance(blanked.get(antenna), list) else [blanked.get(antenna)] * 2
        if antenna in blanked and not low <= count <= high:
            problems.append(f"antenna {antenna} has {count} blanked windows, the case states {blanked[antenna]}")
        elif antenna not in blanked and count > item.get("blanked_others_max", 29):
            problems.append(f"antenna {antenna} has {count} blanked windows, the case allows "
                            f"{item['blanked_others_max']}")

    for slot, entry in enumerate(parsed.entries):
        detected = item.get("detected", [None, None])[slot]
        if detected is not None and entry.detected != detected:
            problems.append(f"index {entry.index} {'is' if entry.detected else 'is not'} detected")
        delay = item.get("delay", [None, None])[slot]
        if delay is not None and abs(entry.delay - delay) > DELAY_TOLERANCE:
            problems.append(f"index {entry.index} at delay {entry.delay}, the user is at {delay}")

        # Place the peak against two thresholds, from the report's power and floor. The floor is
        # Nsum / 123 rounded down, so the ratio is exact to about one part in the floor.
        ratio = item.get("ratio", [None, None])[slot]
        if ratio is not None:
            value = 256.0 * entry.power / entry.floor if entry.floor else float("inf")
            if not ratio[0] < value < ratio[1]:
                problems.append(f"index {entry.index} peak ratio {value:.1f} outside {ratio[0]} to {ratio[1]}")
    return [f"{where}: {text}" for text in problems]


def check(case, outcomes, lead):
    """Hold the model's reports to the case's own statements, so that a case whose stimulus no
    longer does what it says fails at generation instead of passing on equal frames."""
    items = case.get("expect", [])
    if not items:
        return
    problems = []
    for name, frames in outcomes:
        reports = {}
        for _, occasion, _, data, stream_slot, flagged in frames:
            if not flagged:
                reports[(stream_slot, occasion)] = report.parse_frame(data)[2]
        for item in items:
            for occasion in _occasions(item):
                where = f"case slot {item['slot']} occasion {occasion}" + (f" ({name})" if name else "")
                parsed = reports.get((item["slot"] + lead, occasion))
                if parsed is None:
                    problems.append(f"{where}: no report")
                    continue
                problems += _check_report(item, parsed, where)
    for text in problems:
        print(f"  expect: FAIL {text}")
    if problems:
        raise SystemExit(f"{len(problems)} report expectations of the case not met")
    print(f"  expect: {len(items)} statements hold for {len(outcomes)} outcome(s)")


def write_readout_ahead(path, relative, case, lead):
    """Read-outs that the bench times ahead of chosen reports, from a reference slot and a probe."""
    ahead = case.get("readout_ahead")
    if not ahead:
        path.unlink(missing_ok=True)
        return
    size = ahead.get("bytes", 1440)
    lines = [f"# Read-outs ahead of reports of {relative}, written by tools/gen_top_stimulus.py",
             "capture capture.bin", f"reference {ahead['reference_slot'] + lead}",
             f"probe {ahead['probe']['at_us']:.3f} {ahead['probe']['address']} {size}"]
    lines += [f"ahead {read['slot'] + lead} {read['occasion']} {read['address']} {size} {ahead['lead_us']:.3f}"
              for read in ahead["reads"]]
    path.write_text("\n".join(lines) + "\n")
    print(f"  read-outs ahead of reports: {len(ahead['reads'])}, reference slot {ahead['reference_slot'] + lead}")
