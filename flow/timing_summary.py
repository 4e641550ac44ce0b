#!/usr/bin/env python3
"""Clock and crossing summary of nextpnr runs"""

import argparse
import csv
import re
import sys
from pathlib import Path

FMAX = re.compile(r"^(?:Info|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)': (?P<fmax>[0-9.]+) MHz "
                  r"\((?P<result>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)")
CROSSING = re.compile(r"^Info: Critical path report for cross-domain path '(?:posedge|negedge) (?P<source>[^']+)' "
                      r"-> '(?:posedge|negedge) (?P<dest>[^']+)':")
HOLD_COUNT = re.compile(r"^Info: (?P<count>[0-9]+) Hold/min time violations")
HOLD_PATH = re.compile(r"^ERROR: Hold/min time violation for (?:clock|path) (?P<name>.+?):?$")
ROUTED = re.compile(r"^Info: (?:Routing complete|Router2 time)")
PATH_END = re.compile(r"^Info: (?P<logic>-?[0-9.]+) ns logic, (?P<routing>-?[0-9.]+) ns routing")

# Clock pairs that the crossing table of the specification names. nextpnr reports the slowest
# path of each pair, and a pair that the report lacks fails the summary, since its crossings
# would go unchecked.
EXPECTED_CROSSINGS = {
    ("clk_dsp", "clk_host"), ("clk_dsp", "clk_left"), ("clk_dsp", "clk_right"),
    ("clk_host", "clk_dsp"), ("clk_host", "clk_hram"), ("clk_host", "clk_left"),
    ("clk_host", "clk_right"), ("clk_host", "rgmii_rxc"), ("clk_hram", "clk_host"),
    ("clk_left", "clk_dsp"), ("clk_left", "clk_host"), ("clk_right", "clk_dsp"),
    ("clk_right", "clk_host"), ("rgmii_rxc", "clk_host"),
    # Capture FIFO, burst marks and open level into the HyperRAM domain, busy level and reset
    # state back into the DSP domain
    ("clk_dsp", "clk_hram"), ("clk_hram", "clk_dsp"),
    # HyperRAM I/O registers on the clocks of the two DCSCs
    ("clk_hram", "hram.data_clock"), ("hram.data_clock", "clk_hram"), ("clk_hram", "hram.ck_clock"),
    # Host reset into the synchronizer of the transmit clock register
    ("clk_host", "clk_host_shifted"),
}

# Bound of a PLL lock output to each of its loads, one period of the host clock, the fastest
# clock that takes a lock
LOCK_BOUND_NS = 8.0


def clock_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def parse(log_path):
    """Return the clocks and crossings of the last timing report in the log"""
    lines = Path(log_path).read_text(errors="replace").splitlines()
    clocks = {}
    crossings = {}
    errors = [line for line in lines if line.startswith("ERROR") and "Max frequency" not in line]
    current = None
    hold = {"routed": False, "count": 0, "paths": []}
    after_fmax = False
    for line in lines:
        if ROUTED.match(line):
            hold["routed"] = True
        match = HOLD_COUNT.match(line)
        if match:
            hold["count"] = max(hold["count"], int(match["count"]))
        match = HOLD_PATH.match(line)
        if match:
            hold["paths"].append(match["name"])
        match = FMAX.match(line)
        if match:
            after_fmax = True
            clocks[clock_name(match["clock"])] = (float(match["fmax"]), float(match["target"]), match["result"])
            continue
        match = CROSSING.match(line)
        if match:
            current = (clock_name(match["source"]), clock_name(match["dest"]))
            continue
        if "Critical path report for" in line or "Hold/min time violation for" in line:
            # A clock's path report after the Fmax lines begins the next timing report
            if "for clock" in line and after_fmax:
                crossings = {}
                after_fmax = False
            current = None
            continue
        match = PATH_END.match(line)
        if match and current is not None:
            delay = float(match["logic"]) + float(match["routing"])
            crossings[current] = max(delay, crossings.get(current, delay))
            current = None
    return clocks, crossings, errors, hold


# Pairs whose bound in the specification's crossing table is not a whole clock period. The
# HyperRAM clock's falling edge reaches the edge of the CK clock 7.5 ns later, and the DQ and
# RWDS I/O registers get half a period each way, which leaves room for the DCSC delay.
SPECIFIED_BOUNDS = {
    ("clk_hram", "hram.ck_clock"): 7.5,
    ("clk_hram", "hram.data_clock"): 5.0,
    ("hram.data_clock", "clk_hram"): 5.0,
}


def bound_ns(clocks, source, dest):
    if (source, dest) in SPECIFIED_BOUNDS:
        return SPECIFIED_BOUNDS[(source, dest)]
    periods = [1000.0 / clocks[name][1] for name in (source, dest) if name in clocks]
    return min(periods) if periods else None


def lock_rows(lock_path):
    """Return the routed delays of the lock outputs written by flow/async_delays.py"""
    with open(lock_path, newline="") as handle:
        return [(row["net"], row["sink"], row["port"], float(row["delay_ns"]))
                for row in csv.DictReader(handle)]


def summarize(log_path, seed, lock_path=None):
    clocks, crossings, errors, hold = parse(log_path)
    failures = list(errors)
    if not clocks:
        failures.append("no clock report in the log")
    lines = [f"# Timing, seed {seed}", "", f"From `{log_path}`.", "", "## Clocks", "",
             "| Clock | Target (MHz) | Fmax (MHz) | Result |", "|---|---|---|---|"]
    for name, (fmax, target, result) in sorted(clocks.items()):
        lines.append(f"| `{name}` | {target:.2f} | {fmax:.2f} | {result} |")
        if result != "PASS":
            failures.append(f"clock {name} at {fmax:.2f} MHz, target {target:.2f} MHz")
    lines += ["", "## Clock crossings", "",
              "Each row is the slowest routed path from one clock to another. The bound is the shorter "
              "of the two clock periods, so every bit of a Gray-coded pointer arrives within one "
              "period of the capturing clock.", "",
              "| From | To | Routed delay (ns) | Bound (ns) | Result |", "|---|---|---|---|---|"]
    for (source, dest), delay in sorted(crossings.items()):
        bound = bound_ns(clocks, source, dest)
        if bound is None:
            result = "no bound"
            failures.append(f"crossing {source} to {dest} has no clock target")
        else:
            result = "PASS" if delay <= bound else "FAIL"
            if delay > bound:
                failures.append(f"crossing {source} to {dest} takes {delay:.2f} ns, bound {bound:.2f} ns")
        lines.append(f"| `{source}` | `{dest}` | {delay:.2f} | {bound if bound is None else f'{bound:.2f}'} | {result} |")
    for source, dest in sorted(EXPECTED_CROSSINGS - set(crossings)):
        failures.append(f"crossing {source} to {dest} is missing from the timing report")
    # The lock outputs belong to no clock, so their loads come from the routed netlist
    if lock_path is not None:
        lines += ["", "## PLL lock outputs", "",
                  f"Routed delay from each lock output to each of its loads, against one host clock period.", "",
                  "| Net | Load | Routed delay (ns) | Bound (ns) | Result |", "|---|---|---|---|---|"]
        rows = lock_rows(lock_path) if Path(lock_path).exists() else []
        if not rows:
            failures.append(f"no lock output delays in {lock_path}")
        for net, sink, port, delay in rows:
            result = "PASS" if delay <= LOCK_BOUND_NS else "FAIL"
            if delay > LOCK_BOUND_NS:
                failures.append(f"lock net {net} reaches {sink}.{port} in {delay:.2f} ns, bound {LOCK_BOUND_NS:.2f} ns")
            lines.append(f"| `{net}` | `{sink}.{port}` | {delay:.2f} | {LOCK_BOUND_NS:.2f} | {result} |")
    # nextpnr prints the hold line only when it finds a violation, so a clean result also needs
    # the routing to have completed before the final timing analysis
    lines += ["", "## Hold", ""]
    if not hold["routed"]:
        lines.append("Routing did not complete, so the hold analysis of the routed design did not run.")
        failures.append("hold not analysed, routing did not complete")
    elif hold["count"] or hold["paths"]:
        lines.append(f"{hold['count']} hold violations, " + ", ".join(hold["paths"][:10]))
        failures.append(f"{hold['count']} hold violations")
    else:
        lines.append("Routing completed and the final timing analysis reports no hold violation.")
    lines += ["", "## Result", ""]
    lines += [f"- {failure}" for failure in failures] if failures else ["Every clock, crossing and hold check meets its target."]
    return lines, not failures, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="nextpnr log of one run")
    parser.add_argument("--seed", default="?")
    parser.add_argument("--compare", nargs="+", help="logs of several seeds, the committed seed first")
    parser.add_argument("--lock-delays", help="routed delays of the PLL lock outputs (flow/async_delays.py)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.compare:
        rows, passes, names = [], [], set()
        results = []
        for log in args.compare:
            seed = re.search(r"seed(\d+)", log)
            seed = seed.group(1) if seed else log
            if not Path(log).exists():
                results.append((seed, {}, False))
                continue
            _, passed, clocks = summarize(log, seed, Path(log).with_name("async.csv"))
            results.append((seed, clocks, passed))
            names |= set(clocks)
        names = sorted(names)
        lines = ["# Timing over seeds", "", "Fmax in MHz after routing. The first seed is the committed one.", "",
                 "| Seed | " + " | ".join(f"`{name}`" for name in names) + " | Result |",
                 "|---|" + "---|" * (len(names) + 1)]
        for seed, clocks, passed in results:
            cells = [f"{clocks[name][0]:.2f}" if name in clocks else "-" for name in names]
            lines.append(f"| {seed} | " + " | ".join(cells) + f" | {'PASS' if passed else 'FAIL'} |")
            passes.append(passed)
        ok = bool(passes) and passes[0] and any(passes[1:])
        lines += ["", "The committed seed and at least one other must pass: "
                  + ("met." if ok else "not met.")]
        Path(args.out).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if ok else 1

    if not args.log:
        parser.error("give --log or --compare")
    if not Path(args.log).exists():
        print(f"missing log {args.log}", file=sys.stderr)
        return 1
    lines, passed, _ = summarize(args.log, args.seed, args.lock_delays)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
