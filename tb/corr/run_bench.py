#!/usr/bin/env python3
"""Correlation engine bench runner"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from prach.corr import profile  # noqa: E402

BUILD = ROOT / "build" / "corr"
VECTORS = ROOT / "build" / "vectors"
RTL = [
    ROOT / "rtl/generated/prach_tables_pkg.sv",
    ROOT / "sim/ecp5/MULT18X18D.v",
    ROOT / "rtl/common/dsp_mult.sv",
    ROOT / "rtl/corr/corr_lane.sv",
    ROOT / "rtl/corr/corr_sched.sv",
    ROOT / "rtl/corr/corr_engine.sv",
]
FFT = [ROOT / "rtl/fft" / name for name in
       ("fft_delay.sv", "fft_butterfly.sv", "fft_twiddle.sv", "fft_w8.sv", "fft128_sdf.sv")]
BENCH = ROOT / "tb/corr/tb_corr.sv"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


class Case:
    """Accumulator contents, tables, events and expected profiles of one run."""

    def __init__(self, name):
        self.name = name
        self.acc_re = np.zeros((4, 2, 2, 8, 128), dtype=np.int64)
        self.acc_im = np.zeros((4, 2, 2, 8, 128), dtype=np.int64)
        self.ded = np.zeros((4, 2, 2, 8, 128), dtype=np.int64)
        self.enable = np.ones((2, 4), dtype=np.int64)
        self.roots = np.zeros((2, 4, 2), dtype=np.int64)
        self.events = []
        self.model_power = None

    def expected(self):
        """Expected power and flags indexed (buf, set, occ, ant, root slot, lag)."""
        if self.model_power is not None:
            present = (self.model_power >= 0).astype(np.int64)
            ded = np.zeros(present.shape, dtype=np.int64)
            return np.where(present, self.model_power, 0), present, ded
        power = np.zeros((2, 2, 4, 8, 2, 128), dtype=np.int64)
        present = np.zeros(power.shape, dtype=np.int64)
        ded = np.zeros(power.shape, dtype=np.int64)
        for buffer in range(2):
            for occ in range(4):
                if not self.enable[buffer, occ]:
                    continue
                for slot in range(2):
                    u = int(self.roots[buffer, occ, slot])
                    if u == 0:
                        continue
                    for set_ in range(2):
                        for ant in range(8):
                            power[buffer, set_, occ, ant, slot] = profile(
                                self.acc_re[occ, buffer, set_, ant],
                                self.acc_im[occ, buffer, set_, ant], u)
                            present[buffer, set_, occ, ant, slot] = 1
                            ded[buffer, set_, occ, ant, slot] = self.ded[occ, buffer, set_, ant].any()
        return power, present, ded

    def write(self, folder, corrupt=False):
        folder.mkdir(parents=True, exist_ok=True)
        mask24 = (1 << 24) - 1
        words = (self.ded << 48) | ((self.acc_re & mask24) << 24) | (self.acc_im & mask24)
        (folder / "acc.mem").write_text("\n".join(f"{w:013x}" for w in words.ravel()) + "\n")

        power, present, ded = self.expected()
        if corrupt:
            places = np.argwhere(present)
            index = tuple(int(i) for i in places[len(places) // 2])
            power[index] ^= 1
            print(f"  corrupted expected power at {index}")
        words = (present << 37) | (ded << 36) | power
        (folder / "expect.mem").write_text("\n".join(f"{w:010x}" for w in words.ravel()) + "\n")

        lines = []
        for buffer in range(2):
            word = 0
            for occ in range(4):
                word |= int(self.enable[buffer, occ]) << (56 + occ)
                for slot in range(2):
                    word |= int(self.roots[buffer, occ, slot]) << (occ * 14 + slot * 7)
            lines.append(f"{word:016x}")
        (folder / "table.mem").write_text("\n".join(lines) + "\n")

        (folder / "events.txt").write_text(
            "".join(f"{gap} {buffer} {set_} {timed}\n" for gap, buffer, set_, timed in self.events))


def random_spectra(case, rng, level):
    case.acc_re[:] = rng.integers(-level, level, size=case.acc_re.shape)
    case.acc_im[:] = rng.integers(-level, level, size=case.acc_im.shape)


def synthetic_cases():
    rng = np.random.default_rng(5)
    cases = []

    # Fill every root slot
    case = Case("full")
    random_spectra(case, rng, 1 << 15)
    case.roots[:] = rng.integers(1, 113, size=case.roots.shape)
    case.events = [(10, 0, 0, 1), (6000, 0, 1, 1), (6000, 1, 0, 1), (6000, 1, 1, 1)]
    cases.append(case)

    # Use the reset table
    case = Case("defaults")
    random_spectra(case, rng, 1 << 12)
    for occ in range(4):
        case.roots[:, occ, 0] = 1 + 29 * occ
    case.events = [(10, 1, 0, 1), (6000, 1, 1, 1)]
    cases.append(case)

    # Mix disabled occasions and roots, and queue sets back to back
    case = Case("uneven")
    random_spectra(case, rng, 1 << 16)
    case.roots[0] = [[5, 0], [0, 0], [17, 112], [0, 44]]
    case.roots[1] = [[7, 8], [9, 10], [11, 12], [13, 14]]
    case.enable[1] = [1, 0, 1, 1]
    case.ded[2, 0, 0, 3, 77] = 1
    case.ded[3, 1, 1, 7, 0] = 1
    case.events = [(10, 0, 0, 1), (3000, 0, 1, 0), (2, 1, 0, 0), (1, 1, 1, 0)]
    cases.append(case)

    # Saturate spectra, so both halves of Z clip
    case = Case("fullscale")
    random_spectra(case, rng, 1 << 23)
    case.acc_re[0, 0, 0, 0] = (1 << 23) - 1
    case.acc_im[0, 0, 0, 0] = -(1 << 23)
    case.roots[:] = rng.integers(1, 128, size=case.roots.shape)
    case.roots[0, 0] = [1, 127]
    case.events = [(10, 0, 0, 1), (6000, 0, 1, 1)]
    cases.append(case)

    # Disable everything in one buffer
    case = Case("empty")
    random_spectra(case, rng, 1 << 10)
    case.enable[0] = 0
    case.roots[0] = 3
    case.roots[1, 2, 1] = 90
    case.events = [(10, 0, 0, 1), (500, 0, 1, 1), (500, 1, 0, 1), (6000, 1, 1, 1)]
    cases.append(case)

    # Sweep a set's arrival in an empty queue over every block phase
    # Each set of buffer 1 follows two empty sets of buffer 0, so the queue entry that it
    # overwrites belongs to the other buffer and a head taken from the stale entry shows.
    case = Case("load_edge")
    random_spectra(case, rng, 1 << 12)
    case.enable[0] = 0
    case.roots[1, 1, 0] = 40
    for gap in range(128):
        case.events += [(5, 0, 0, 1), (5, 0, 1, 1), (gap + 1, 1, gap % 2, 1)]
    cases.append(case)
    return cases


def read_vectors(path):
    """Fields and integer records of one vector file, two's complement undone."""
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# fields:"):
        raise SystemExit(f"{path}: no fields line")
    fields = [(name, int(width)) for name, width in
              (item.split(":") for item in lines[0][len("# fields:"):].split())]
    rows = np.array([[int(v, 16) for v in line.split()] for line in lines[1:] if line.strip()],
                    dtype=np.int64)
    if rows.shape[1] != len(fields):
        raise SystemExit(f"{path}: records do not match the fields line")
    columns = {}
    for index, (name, width) in enumerate(fields):
        column = rows[:, index]
        if name in ("a_re", "a_im", "z_re", "z_im"):
            column = np.where(column >= 1 << (width - 1), column - (1 << width), column)
        columns[name] = column
    return columns


def model_cases(folder, stem):
    """One case per slot of the model's correlation vectors."""
    inputs = read_vectors(folder / f"{stem}_in.hex")
    outputs = read_vectors(folder / f"{stem}_out.hex")
    count = len(inputs["bin"]) // 128
    if len(inputs["bin"]) != count * 128 or len(outputs["lag"]) != count * 128:
        raise SystemExit(f"{folder.name}/{stem}: not whole profiles")

    cases = []
    case = None
    keys = set()
    for index in range(count):
        rows = slice(index * 128, (index + 1) * 128)
        key = tuple(int(inputs[name][rows.start]) for name in ("buf", "chan", "set", "root"))
        u = int(inputs["u"][rows.start])
        out_key = tuple(int(outputs[name][rows.start]) for name in ("buf", "chan", "set", "root"))
        if out_key != key or np.any(inputs["u"][rows] != u) or np.any(outputs["u"][rows] != u):
            raise SystemExit(f"{folder.name}/{stem}: profile {index} keys disagree")
        buffer, chan, set_, slot = key
        if case is None or key in keys or buffer != case.buffer:
            case = Case(f"{folder.name}_{stem}_{len(cases)}")
            case.buffer = buffer
            case.enable[:] = 0
            case.model_power = np.full((2, 2, 4, 8, 2, 128), -1, dtype=np.int64)
            cases.append(case)
            keys = set()
        keys.add(key)
        occ, ant = divmod(chan, 8)
        case.enable[buffer, occ] = 1
        case.roots[buffer, occ, slot] = u
        case.acc_re[occ, buffer, set_, ant, inputs["bin"][rows]] = inputs["a_re"][rows]
        case.acc_im[occ, buffer, set_, ant, inputs["bin"][rows]] = inputs["a_im"][rows]
        case.model_power[buffer, set_, occ, ant, slot, outputs["lag"][rows]] = outputs["pow"][rows]

    filled = 0
    for case in cases:
        # Complete the other antennas of an occasion, because the engine computes them all
        for occ in range(4):
            for slot in range(2):
                u = int(case.roots[case.buffer, occ, slot])
                if u == 0:
                    continue
                for set_ in range(2):
                    for ant in range(8):
                        block = case.model_power[case.buffer, set_, occ, ant, slot]
                        if np.all(block >= 0):
                            continue
                        if np.any(block >= 0):
                            raise SystemExit(f"{case.name}: partial profile")
                        block[:] = profile(case.acc_re[occ, case.buffer, set_, ant],
                                           case.acc_im[occ, case.buffer, set_, ant], u)
                        filled += 1
        case.events = [(10, case.buffer, 0, 1), (4000, case.buffer, 1, 1)]
    print(f"  {folder.name}/{stem}: {count} profiles in {len(cases)} slots, "
          f"{filled} blocks filled by prach.corr")
    return cases


def build(sources, obj):
    if obj.exists():
        shutil.rmtree(obj)
    obj.parent.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert",
               "-Wno-fatal", "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND",
               "--x-assign", "unique", "--x-initial", "unique",
               "-j", "0", "--top-module", "tb_corr", "-Mdir", str(obj), "-o", "tb_corr"]
    command += [str(s) for s in sources + FFT + [BENCH]]
    print(f"build {obj.name}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed")
    return obj / "tb_corr"


def run_case(binary, folder, quiet=False):
    command = [str(binary), f"+case={folder}", "+verilator+rand+reset+2", "+verilator+seed+7"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("    FAIL simulator time-out")
        return 0, 1
    passed = failed = None
    shown = 0
    for line in result.stdout.splitlines():
        if line.startswith(("FAIL", "%Error", "%Warning")):
            if not quiet or shown == 0:
                print("   ", line)
            shown += 1
        elif not quiet and line.startswith(("PASS", "set ")):
            print("   ", line)
        match = SUMMARY.match(line.strip())
        if match:
            passed, failed = int(match.group(1)), int(match.group(2))
    if result.returncode != 0 or passed is None:
        print("    FAIL simulator ended without a summary line")
        print(result.stderr[-2000:])
        return passed or 0, (failed or 0) + 1
    return passed, failed


# Mutated copies of the engine that the bench must reject
MUTANTS = {
    "shared_unit": ("rtl/corr/corr_sched.sv",
                    "occ_q[rank[o]]     <= 2'(o);",
                    "occ_q[rank[o]]     <= 2'(o >> 1);"),
    "root_start": ("rtl/corr/corr_lane.sv",
                   "START_PHASE = mod_table(14);",
                   "START_PHASE = mod_table(15);"),
}


def mutant_sources(name):
    path, old, new = MUTANTS[name]
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        raise SystemExit(f"mutant {name} does not apply to {path}")
    folder = BUILD / "mutants" / name
    folder.mkdir(parents=True, exist_ok=True)
    mutated = folder / pathlib.Path(path).name
    mutated.write_text(text.replace(old, new))
    return [mutated if source == ROOT / path else source for source in RTL]


def ensure_vectors(names):
    for name in names:
        if not (VECTORS / name / "corr_in.hex").exists():
            print(f"generate vectors {name}", flush=True)
            subprocess.run([sys.executable, str(ROOT / "tools/gen_vectors.py"),
                            str(ROOT / "tests/cases" / f"{name}.json"), str(VECTORS / name)],
                           check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="run one case")
    parser.add_argument("--vectors", nargs="*",
                        default=["unit_basic", "unit_fullscale", "unit_delays", "unit_control"],
                        help="model vector cases under build/vectors")
    parser.add_argument("--no-negative", action="store_true",
                        help="skip the corrupted-value and mutant runs")
    args = parser.parse_args()

    for source in RTL + FFT:
        if not source.exists():
            raise SystemExit(f"missing {source}")

    ensure_vectors(args.vectors)
    cases = synthetic_cases()
    for vector_case in args.vectors:
        for stem in ("corr", "corr_extra"):
            cases += model_cases(VECTORS / vector_case, stem)

    # Run every case on the engine
    binary = build(RTL, BUILD / "obj")
    total_passed = total_failed = 0
    for case in cases:
        if args.only and case.name != args.only:
            continue
        print(f"case {case.name}", flush=True)
        folder = BUILD / "cases" / case.name
        case.write(folder)
        passed, failed = run_case(binary, folder)
        print(f"  {case.name}: {passed} passed, {failed} failed", flush=True)
        total_passed += passed
        total_failed += failed

    # Show that a wrong expected value and broken engines are caught
    if not args.no_negative:
        full = cases[0]
        folder = BUILD / "cases" / "corrupt"
        print("negative: corrupted expected value", flush=True)
        full.write(folder, corrupt=True)
        passed, failed = run_case(binary, folder, quiet=True)
        caught = failed > 0
        print(f"  {'PASS' if caught else 'FAIL'} corrupted value {'caught' if caught else 'missed'}")
        total_passed += caught
        total_failed += not caught
        for name in MUTANTS:
            print(f"negative: mutant {name}", flush=True)
            mutant = build(mutant_sources(name), BUILD / f"obj_mutant_{name}")
            folder = BUILD / "cases" / f"mutant_{name}"
            full.write(folder)
            passed, failed = run_case(mutant, folder, quiet=True)
            caught = failed > 0
            print(f"  {'PASS' if caught else 'FAIL'} mutant {name} {'caught' if caught else 'missed'}")
            total_passed += caught
            total_failed += not caught

    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed or not total_passed else 0


if __name__ == "__main__":
    sys.exit(main())
