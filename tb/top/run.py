#!/usr/bin/env python3
"""Top-level testbench runs"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "tb_top"
MISSES = ROOT / "tb" / "top" / "known_misses.txt"
BENCH = ROOT / "tb" / "top" / "top_bench.cpp"
MODELS = ROOT / "tb" / "top" / "models.cpp"
GENERATOR = ROOT / "tools" / "gen_top_stimulus.py"
SPECIFICATION = ROOT / "doc" / "specification.rst"

# Case slots in a short run, more where a case needs them for both ends of its rejoin bound or
# its three commits
SHORT_SLOTS = 2
LEAD_SLOTS = 2
SHORT_SLOTS_BY_CASE = {"clockstop": 6, "commits": 4}

VERILATOR = ["verilator", "--cc", "--exe", "--build", "--timing", "-O3", "--x-assign", "fast",
             "--x-initial", "fast", "--timescale", "1ps/1fs", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTITOP", "--top-module", "prach_top", "--pins-inout-enables", "-CFLAGS", "-O2",
             "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2", "-o", "top_bench"]


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def digest(paths, extra=""):
    sha = hashlib.sha256(extra.encode())
    for path in paths:
        sha.update(str(path).encode())
        sha.update(Path(path).read_bytes())
    return sha.hexdigest()[:16]


def yosys_datdir():
    return Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip())


def netlist_sources(netlist):
    """A synthesized netlist with the installed cell models, read where they lie, and the project's
    models of the cells that those leave out."""
    datdir = yosys_datdir()
    cells = [datdir / "ecp5" / "common_sim.vh", datdir / "ecp5" / "ccu2c_sim.vh", datdir / "simcells.v"]
    models = sorted(ROOT.glob("sim/ecp5/*.v")) + sorted(ROOT.glob("sim/netlist/*.v"))
    return [Path(netlist).resolve()] + cells + models


def sources(extra, netlist=None):
    """RTL with the generated package first, then the other packages, the modules and the models."""
    if netlist:
        return netlist_sources(netlist) + [Path(p).resolve() for p in extra]
    generated = sorted((ROOT / "rtl" / "generated").glob("*_pkg.sv"))
    packages = [p for p in sorted(ROOT.glob("rtl/*/*_pkg.sv")) if p not in generated]
    modules = [p for p in sorted(ROOT.glob("rtl/*/*.sv")) if not p.name.endswith("_pkg.sv")]
    models = sorted(ROOT.glob("sim/ecp5/*.v")) + sorted(ROOT.glob("sim/ecp5/*.sv"))
    checks = sorted(ROOT.glob("tb/top/*_checks.sv"))
    return generated + packages + modules + models + checks + [Path(p).resolve() for p in extra]


def build(extra, threads, trace, coverage, parameters=None, netlist=None):
    files = sources(extra, netlist)
    flags = list(VERILATOR)
    if netlist:
        # The flash model reads internal nets that a flat netlist does not keep
        flags += ["-CFLAGS", "-DNETLIST_MODEL", "+define+NETLIST_CELLS", f"-I{yosys_datdir() / 'ecp5'}"]

        # Compile the netlist model without optimization, which still takes about 100 minutes of
        # CPU for its 240 MB of C++
        flags[flags.index("-MAKEFLAGS") + 1] = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
    for name, value in sorted((parameters or {}).items()):
        flags += [f"-G{name}={int(value)}"]
    if threads > 1:
        flags += ["--threads", str(threads)]
    if trace:
        flags += ["--trace-fst"]
    if coverage:
        flags += ["--coverage-line"]
    bench = [BENCH, MODELS] + sorted((ROOT / "tb" / "top").glob("*.h"))
    folder = OUT / f"model-{digest(files + bench, ' '.join(flags))}"
    binary = folder / "top_bench"
    if binary.exists():
        log(f"model is up to date in {folder.relative_to(ROOT)}")
        return binary
    variant = ", ".join(f"{name}={value}" for name, value in sorted((parameters or {}).items()))
    log(f"building the model{' with ' + variant if variant else ''} in {folder.relative_to(ROOT)} "
        f"({len(files)} source files)")
    folder.mkdir(parents=True, exist_ok=True)
    command = flags + ["--Mdir", str(folder), "-j", str(os.cpu_count() or 4)] + [str(f) for f in files] + [str(BENCH), str(MODELS)]
    started = time.time()
    with open(folder / "build.log", "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = (folder / "build.log").read_text().splitlines()[-15:]
        print("\n".join(tail))
        binary.unlink(missing_ok=True)
        return None
    log(f"model built in {time.time() - started:.0f} s")
    return binary


def short_case(case, slots):
    """The case cut to its first slots, with every event of the later slots dropped."""
    short = dict(case)
    short["slots"] = min(case["slots"], case.get("short_slots", slots))
    for key in ("users", "pulses", "steps", "squares", "tones", "faults", "commits", "expect"):
        if key in case:
            short[key] = [item for item in case[key] if item.get("slot", 0) < short["slots"]]
    if "requests" in case:
        # Requests are placed in stream time, which begins lead slots before case slot 0
        end_us = 500.0 * (case.get("lead_slots", LEAD_SLOTS) + short["slots"])
        short["requests"] = [item for item in case["requests"] if item["at_us"] < end_us]
    return short


def stimulus(case_path, set_name):
    """Stimulus folder of one case, generated again only when the case, model or generator change."""
    name = case_path.stem.removeprefix("top_")
    case = json.loads(case_path.read_text())
    if set_name == "short":
        case = short_case(case, SHORT_SLOTS_BY_CASE.get(name, SHORT_SLOTS))
    model_files = sorted((ROOT / "model" / "prach").glob("*.py"))
    text = json.dumps(case, indent=2, sort_keys=True)
    folder = OUT / "stimulus" / f"{name}-{set_name}-{digest([GENERATOR] + model_files, text)}"
    if (folder / "done").exists():
        return name, folder, None
    for stale in folder.parent.glob(f"{name}-{set_name}-*"):
        shutil.rmtree(stale, ignore_errors=True)
    folder.mkdir(parents=True)
    case_file = folder / f"top_{name}.json"
    case_file.write_text(text + "\n")
    result = subprocess.run([sys.executable, str(GENERATOR), str(case_file), str(folder)], cwd=ROOT,
                            capture_output=True, text=True)
    (folder / "generate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return name, folder, f"stimulus generation failed, see {folder / 'generate.log'}"
    (folder / "done").write_text("")
    return name, folder, None


def summary(text):
    """The bench's closing counts, or None when it never got there."""
    found = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.MULTILINE)
    return (int(found[-1][0]), int(found[-1][1])) if found else None


def run_bench(binary, name, folder, plusargs, log_path, timeout, frames=None):
    command = [str(binary), f"+case={folder}"] + plusargs
    if frames:
        frames.unlink(missing_ok=True)
        command.append(f"+frames_out={frames}")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {timeout} s\n"
        code = -1
    log_path.write_text(text)
    return name, code, text, time.time() - started


def bound_in_specification():
    """Total of the latency derivation, or None when the section or its total is missing."""
    if not SPECIFICATION.exists():
        return None
    text = SPECIFICATION.read_text()
    section = re.search(r"^Latency\n=+\n(.*?)(?=^\S[^\n]*\n=+\n|\Z)", text, re.MULTILINE | re.DOTALL)
    if not section:
        return None
    total = re.search(r"\*\s+-\s+Total\s*\n\s+-\s*\n\s+-\s+([\d.]+)\s+µs", section.group(1))
    return float(total.group(1)) if total else None


def bound_in_bench():
    found = re.search(r"LATENCY_BOUND_US\s*=\s*([\d.]+);", BENCH.read_text())
    return float(found.group(1)) if found else None


def line_coverage(runs):
    """Merge the runs' coverage and print the share of RTL lines hit, per folder and in all."""
    data = sorted(runs.glob("*.dat"))
    if not data:
        log("no coverage data was written")
        return
    info = runs / "coverage.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info)] + [str(d) for d in data], check=True)
    lines = {}
    current = None
    for row in info.read_text().splitlines():
        if row.startswith("SF:"):
            current = Path(row[3:]).resolve()
        elif row.startswith("DA:") and current is not None:
            number, count = row[3:].split(",")[:2]
            key = (current, int(number))
            lines[key] = lines.get(key, 0) + int(count)
    folders = {}
    for (path, _), count in lines.items():
        if not path.is_relative_to(ROOT / "rtl"):
            continue
        unit = path.relative_to(ROOT / "rtl").parts[0]
        hit, total = folders.get(unit, (0, 0))
        folders[unit] = (hit + (count > 0), total + 1)
    for unit, (hit, total) in sorted(folders.items()):
        log(f"line coverage rtl/{unit}: {hit} of {total} lines, {100.0 * hit / total:.1f}%")
    hit = sum(h for h, _ in folders.values())
    total = sum(t for _, t in folders.values())
    if total:
        log(f"line coverage rtl/: {hit} of {total} lines, {100.0 * hit / total:.1f}%")


def corrupt_frame(expected, corrupted, slot, occasion):
    """Flip one bit of word 7 in the expected frame of one slot and occasion, in every outcome."""
    lines = expected.read_text().splitlines()
    for index, line in enumerate(lines):
        if re.match(rf"# slot {slot} occasion {occasion}\b", line):
            data = bytearray.fromhex(lines[index + 1])
            data[14 + 4 * 7 + 3] ^= 0x01
            lines[index + 1] = data.hex()
    corrupted.write_text("\n".join(lines) + "\n")


def read_misses():
    """Cases known to fail, as set and case name with the reason"""
    misses = {}
    if not MISSES.exists():
        return misses
    for line in MISSES.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[0] not in ("short", "full"):
            sys.exit(f"unparsed line in {MISSES}: {line}")
        misses[(fields[0], fields[1])] = fields[2]
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set", choices=["short", "full"])
    parser.add_argument("--cases", nargs="*", help="case names, such as noise delays (default: every top_*.json)")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--threads", type=int, default=1, help="Verilator threads per run")
    parser.add_argument("--trace", action="store_true", help="build with FST tracing (+trace=FILE to dump)")
    parser.add_argument("--coverage", action="store_true", help="build with line coverage and report it for rtl/")
    parser.add_argument("--extra-source", action="append", default=[], help="one more source file for the model")
    parser.add_argument("--netlist", type=Path, help="synthesized Verilog netlist to run in place of the RTL")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg passed to every run")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds per run")
    args = parser.parse_args()
    OUT.mkdir(parents=True, exist_ok=True)

    paths = sorted((ROOT / "tests" / "cases").glob("top_*.json"))
    if args.set == "short":
        # A case marked full_only is too long to be cut to a few slots
        paths = [p for p in paths if not json.loads(p.read_text()).get("full_only")]
    if args.cases:
        paths = [p for p in paths if p.stem.removeprefix("top_") in args.cases]
        unknown = set(args.cases) - {p.stem.removeprefix("top_") for p in paths}
        if unknown:
            sys.exit(f"no such case: {' '.join(sorted(unknown))}")
    results = []
    misses, missed = read_misses(), []

    # Check that the bench carries the specification's bound
    spec_bound, bench_bound = bound_in_specification(), bound_in_bench()
    ok = spec_bound is not None and bench_bound is not None and spec_bound == bench_bound
    log(f"{'PASS' if ok else 'FAIL'} latency bound: specification {spec_bound} us, bench {bench_bound} us")
    results.append(ok)

    # Build one model per parameter set that a case names, beside the stimulus
    # A case JSON may hold "parameters", such as {"FALLBACK": 1}, for the top-level module.
    variant_of = {p.stem.removeprefix("top_"): json.dumps(json.loads(p.read_text()).get("parameters", {}),
                                                          sort_keys=True) for p in paths}
    variants = sorted(set(variant_of.values()) | {"{}"})
    log(f"{args.set} set, {len(paths)} cases, {len(variants)} model variants, generating stimulus")
    with ThreadPoolExecutor(max_workers=len(paths) + len(variants)) as pool:
        model_jobs = {key: pool.submit(build, args.extra_source, args.threads, args.trace, args.coverage,
                                       json.loads(key), args.netlist) for key in variants}
        stimulus_jobs = [pool.submit(stimulus, path, args.set) for path in paths]
        binaries = {key: job.result() for key, job in model_jobs.items()}
        binary = None if None in binaries.values() else binaries["{}"]
        folders = {}
        for job in stimulus_jobs:
            name, folder, error = job.result()
            if error:
                log(f"FAIL case {name}: {error}")
                results.append(False)
            else:
                folders[name] = folder
    if binary is None:
        log("FAIL model build")
        results.append(False)
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    log(f"stimulus ready for {len(folders)} cases")

    # Run the cases side by side
    runs = OUT / "runs" / args.set
    runs.mkdir(parents=True, exist_ok=True)
    log(f"running {len(folders)} cases on {args.jobs} workers")
    extra = list(args.plusarg)
    if args.coverage:
        for old in runs.glob("*.dat"):
            old.unlink()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_bench, binaries[variant_of[name]], name, folder,
                            extra + ([f"+coverage={runs / (name + '.dat')}"] if args.coverage else []),
                            runs / f"{name}.log", args.timeout, runs / f"{name}.frames")
                for name, folder in folders.items()]
        for job in jobs:
            name, code, text, seconds = job.result()
            counts = summary(text)
            speed = re.findall(r"^simulated .*, ([\d.]+) us/s", text, re.MULTILINE)
            worst = re.findall(r"^worst latency ([\d.]+) us", text, re.MULTILINE)
            outcome = re.findall(r"^outcome (.+) matched$", text, re.MULTILINE)
            ok = code == 0 and counts is not None and counts[1] == 0 and counts[0] > 0
            detail = f"{counts[0]} passed, {counts[1]} failed" if counts else "no summary line"
            detail += f", {seconds:.0f} s"
            detail += f", {speed[-1]} us/s" if speed else ""
            detail += f", worst latency {worst[-1]} us" if worst else ""
            detail += f", {outcome[-1]}" if outcome else ""
            listed = misses.get((args.set, name))
            if listed and not ok:
                log(f"MISS case {name}: {detail}, listed: {listed}")
                missed.append(name)
            elif listed:
                log(f"FAIL case {name}: passes but is listed as a miss, take it off {MISSES.name}")
                results.append(False)
            else:
                log(f"{'PASS' if ok else 'FAIL'} case {name}: {detail}, log {runs / (name + '.log')}")
                results.append(ok)
            if not ok:
                for line in [row for row in text.splitlines() if row.startswith("FAIL")][:4]:
                    print(f"    {line}")
    if args.coverage:
        line_coverage(runs)

    # Show the checker failing on a corrupted frame and on a wrong bound
    donor, equal = None, None
    for name in [n for n in folders if variant_of[n] == "{}"]:
        log_text = (runs / f"{name}.log").read_text() if (runs / f"{name}.log").exists() else ""
        equal = re.search(r"^frame \d+ at [-\d.]+ us slot (\d+) occasion (\d): equal$", log_text, re.MULTILINE)
        if equal and (runs / f"{name}.frames").exists():
            donor = name
            break
    mutants = []
    if donor:
        corrupted = runs / f"{donor}.corrupted.hex"
        corrupt_frame(folders[donor] / "expected_frames.hex", corrupted, equal.group(1), equal.group(2))
        replay = f"+replay={runs / (donor + '.frames')}"
        mutants = [("corrupted expected frame", folders[donor], [replay, f"+expected={corrupted}"],
                    r"^FAIL .* word 7 \(root 0 power high\)"),
                   ("wrong latency bound", folders[donor], [replay, "+latency_bound_us=50"],
                    r"^FAIL .* latency [\d.]+ us, bound 50\.000 us")]
    else:
        log("FAIL checker mutants: no case recorded a frame equal to the model's to replay")
        results.append(False)

    # Show the checker failing on a rejoin one slot outside the bound
    for name, folder in folders.items():
        outside = folder / "expected_outside.hex"
        if outside.exists() and (runs / f"{name}.frames").exists():
            mutants.append((f"{name} rejoining outside the bound", folder,
                            [f"+replay={runs / (name + '.frames')}", f"+expected={outside}"],
                            r"^FAIL the reports match no listed outcome"))
    for index, (what, folder, plusargs, pattern) in enumerate(mutants):
        _, code, text, _ = run_bench(binary, what, folder, plusargs, runs / f"mutant_{index}.log", 600)
        counts = summary(text)
        ok = code != 0 and counts is not None and counts[1] > 0 and re.search(pattern, text, re.MULTILINE) is not None
        log(f"{'PASS' if ok else 'FAIL'} checker mutant, {what}: "
            f"{'failed as it must' if ok else 'did not fail with ' + pattern}")
        results.append(ok)

    if missed:
        log(f"{len(missed)} listed misses: {' '.join(missed)}")
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
