#!/usr/bin/env python3
"""Unit boundary vectors"""

import argparse
import json
import os
import pathlib
import shutil
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from prach import corr, emulator, extractor, fft, receiver, report, table  # noqa: E402
from prach.fixed import to_unsigned  # noqa: E402
from prach.preamble import OCCASIONS, ROOT_SLOTS  # noqa: E402

SLOT_INPUT = extractor.SLOT_INPUT
TAIL = 128


class VectorFile:
    """Text vector file, one record a line, lowercase hex at each field's width."""

    def __init__(self, path, fields):
        self.path = path
        self.fields = fields
        self.handle = open(path, "w")
        self.handle.write("# fields: " + " ".join(f"{n}:{w}" for n, w in fields) + "\n")
        self.records = 0

    def write(self, *values):
        assert len(values) == len(self.fields)
        parts = []
        for (name, width), value in zip(self.fields, values):
            value = int(value)
            if not -(1 << width) < value < (1 << width):
                raise ValueError(f"{self.path.name}: {name} = {value} exceeds {width} bits")
            parts.append(f"{to_unsigned(value, width):0{(width + 3) // 4}x}")
        self.handle.write(" ".join(parts) + "\n")
        self.records += 1

    def write_rows(self, columns):
        """Write many records at once from equal-length integer columns."""
        columns = [np.asarray(c, dtype=np.int64).ravel() for c in columns]
        assert len(columns) == len(self.fields)
        texts = []
        for (name, width), column in zip(self.fields, columns):
            if column.size and (column.max() >= 1 << width or column.min() <= -(1 << width)):
                raise ValueError(f"{self.path.name}: {name} exceeds {width} bits")
            digits = (width + 3) // 4
            masked = column & ((1 << width) - 1)
            texts.append(np.char.zfill(np.char.mod("%x", masked), digits))
        lines = texts[0]
        for text in texts[1:]:
            lines = np.char.add(np.char.add(lines, " "), text)
        if lines.size:
            self.handle.write("\n".join(lines.tolist()) + "\n")
        self.records += lines.size

    def close(self):
        self.handle.close()
        print(f"  {self.path.name}: {self.records} records")


def load_case(path):
    case = json.loads(pathlib.Path(path).read_text())
    case.setdefault("lost", [])
    case.setdefault("fft_extra_windows", 0)
    return case


def build_stream(case):
    """Input samples of every whole slot plus the tail that the last slot's filters need."""
    slots = case["slots"]
    scene_description = dict(case["scene"])
    scene_description["slots"] = slots + 1
    scene = emulator.scene_from_dict(scene_description)
    re, im = emulator.generate(scene)
    length = slots * SLOT_INPUT + TAIL
    re = re[:, :length].copy()
    im = im[:, :length].copy()
    lost = np.zeros(re.shape, dtype=bool)

    # Zero the lost stretches, as the elastic FIFO delivers them
    for stretch in case["lost"]:
        begin = stretch["slot"] * SLOT_INPUT + stretch["start"]
        end = begin + stretch["length"]
        lost[stretch["antenna"], begin:end] = True
    re[lost] = 0
    im[lost] = 0
    return re, im, lost


def write_extractor(folder, re, im, lost, yr, yi, ylost):
    antennas, length = re.shape

    # Write inputs in time order, antennas interleaved
    vectors = VectorFile(folder / "extractor_in.hex",
                         [("n", 14), ("antenna", 3), ("re", 12), ("im", 12), ("lost", 1)])
    n = np.broadcast_to((np.arange(length) % SLOT_INPUT)[:, None], (length, antennas))
    antenna = np.broadcast_to(np.arange(antennas)[None, :], (length, antennas))
    vectors.write_rows([n, antenna, re.T, im.T, lost.T])
    vectors.close()

    # Write outputs ordered by slot, j, antenna, occasion
    vectors = VectorFile(folder / "extractor_out.hex", [("antenna", 3), ("occ", 2), ("j", 11),
                                                        ("re", 16), ("im", 16), ("lost", 1)])
    slots, occasions, _, samples = yr.shape
    order = (0, 3, 2, 1)
    shape = (slots, samples, antennas, occasions)
    antenna = np.broadcast_to(np.arange(antennas)[None, None, :, None], shape)
    occasion = np.broadcast_to(np.arange(occasions)[None, None, None, :], shape)
    j = np.broadcast_to(np.arange(samples)[None, :, None, None], shape)
    vectors.write_rows([antenna, occasion, j, yr.transpose(order), yi.transpose(order),
                        ylost.transpose(order)])
    vectors.close()


def fft_windows(case, first):
    """Windows of antenna 0 of every occasion in the first slot, then edge-case windows."""
    windows_re = list(first["wr"][:, 0].reshape(-1, 128))
    windows_im = list(first["wi"][:, 0].reshape(-1, 128))

    # Add extremes: full range, impulse, DC and alternating signs
    rng = np.random.default_rng(case["scene"].get("seed", 1) + 1000)
    extra = case["fft_extra_windows"]
    if extra:
        n = np.arange(128)
        fixed = [
            (np.full(128, 32767), np.full(128, -32768)),
            (np.where(n == 0, 32767, 0), np.where(n == 0, -32768, 0)),
            (np.where(n % 2 == 0, 32767, -32768), np.where(n % 4 < 2, 32767, -32768)),
            (np.full(128, -32768), np.full(128, -32768)),
        ]
        for pair in fixed[:extra]:
            windows_re.append(pair[0])
            windows_im.append(pair[1])
        for _ in range(max(0, extra - len(fixed))):
            windows_re.append(rng.integers(-32768, 32768, 128))
            windows_im.append(rng.integers(-32768, 32768, 128))
    return np.array(windows_re, dtype=np.int64), np.array(windows_im, dtype=np.int64)


def write_fft(folder, xr, xi):
    zr, zi = fft.fft128(xr, xi)
    count = xr.shape[0]
    window = np.broadcast_to(np.arange(count)[:, None], xr.shape)
    index = np.broadcast_to(np.arange(128)[None, :], xr.shape)
    vectors = VectorFile(folder / "fft_in.hex",
                         [("window", 16), ("index", 7), ("re", 16), ("im", 16)])
    vectors.write_rows([window, index, xr, xi])
    vectors.close()
    vectors = VectorFile(folder / "fft_out.hex",
                         [("window", 16), ("bin", 7), ("re", 18), ("im", 18)])
    vectors.write_rows([window, index, zr, zi])
    vectors.close()



def apply_writes(target, writes):
    """Table writes from a case: occasions, mask, bq and th."""
    for o, entry in enumerate(writes.get("occasions", [])):
        if entry is None:
            continue
        for name in ("enable", "kf"):
            if name in entry:
                target.write((name, o), entry[name])
        for r in range(ROOT_SLOTS):
            if f"root{r}" in entry:
                target.write(("root", o, r), entry[f"root{r}"])
    for name in ("mask", "bq"):
        if name in writes:
            target.write((name,), writes[name])
    for n, value in enumerate(writes.get("th", []), start=1):
        target.write(("th", n), value)


def run_chain(case, re, im, lost):
    """Push every slot through the receiver, with the case's commits and injections.

    Returns the slot results and the kf in force in every input slot, the tail slot included.
    """
    initial = case.get("table", {})
    occasion_table = table.OccasionTable(thresholds=initial.get("th"))
    apply_writes(occasion_table.shadow, initial)
    occasion_table.committed = table.TableCopy(occasion_table.shadow)
    chain = receiver.Receiver(table=occasion_table, trace=True,
                              joined=case.get("joined"))
    results = []
    steps = []
    slots = case["slots"]
    padded = (slots + 1) * SLOT_INPUT - re.shape[1]
    re = np.pad(re, ((0, 0), (0, padded)))
    im = np.pad(im, ((0, 0), (0, padded)))
    lost = np.pad(lost, ((0, 0), (0, padded)))
    for slot in range(slots + 1):
        # Commit and arm before the slot start that must see them
        for commit in case.get("commits", []):
            if commit["slot"] == slot:
                apply_writes(occasion_table, commit)
                occasion_table.commit()
        for injection in case.get("inject", []):
            if injection["slot"] == slot:
                occasion_table.arm_injection(injection["field"])

        begin, end = slot * SLOT_INPUT, (slot + 1) * SLOT_INPUT
        results += chain.push(re[:, begin:end], im[:, begin:end], lost[:, begin:end])
        steps.append(occasion_table.active_view(slot & 1).kf)
        print(f"  slot {slot} pushed, kf {' '.join(str(k) for k in steps[-1])}")
    return results, steps


def channel_grid(shape_lead, *trailing):
    """Index columns for arrays laid out as (occasion, antenna, *trailing)."""
    shape = tuple(shape_lead) + tuple(trailing)
    grids = np.meshgrid(*[np.arange(n) for n in shape], indexing="ij")
    occasion, antenna = grids[0], grids[1]
    return [8 * occasion + antenna] + list(grids[2:])


def write_chain_extractor(folder, re, im, lost, results, steps):
    yr = np.stack([r.trace["chain"]["yr"] for r in results])
    yi = np.stack([r.trace["chain"]["yi"] for r in results])
    ylost = np.stack([r.trace["chain"]["ylost"] for r in results])
    write_extractor(folder, re, im, lost, yr, yi, ylost)

    # Write the kf of every input slot, which the mixers take with each sample
    vectors = VectorFile(folder / "extractor_kf.hex", [("slot", 8), ("occ", 2), ("kf", 10)])
    for slot, kf in enumerate(steps):
        for o, step in enumerate(kf):
            vectors.write(slot, o, step)
    vectors.close()


def write_winsel(folder, results):
    into = VectorFile(folder / "winsel_in.hex", [("buf", 1), ("chan", 5), ("win", 5), ("bin", 7),
                                                  ("re", 18), ("im", 18), ("lost", 1)])
    control = VectorFile(folder / "winsel_ctl.hex", [("buf", 1), ("chan", 5), ("restart", 1),
                                                      ("floor_in", 44), ("bq", 8)])
    out = VectorFile(folder / "winsel_out.hex", [("buf", 1), ("chan", 5), ("win", 5), ("g", 40),
                                                  ("floor", 44), ("blank", 1), ("acc_e", 1),
                                                  ("acc_l", 1), ("lost", 1)])
    for result in results:
        chain = result.trace["chain"]
        selection = chain["selection"]
        buffer = np.full(chain["xr"].shape, result.buffer)
        chan, win, index = channel_grid(chain["xr"].shape[:2], 29, 128)
        lost = np.broadcast_to(chain["wlost"][..., None], chain["xr"].shape)
        into.write_rows([buffer, chan, win, index, chain["xr"], chain["xi"], lost])

        chan, = channel_grid(selection["floor_out"].shape)
        control.write_rows([np.full(chan.shape, result.buffer), chan,
                            result.trace["restart"], result.trace["floor_in"],
                            np.full(chan.shape, result.table.bq)])

        chan, win = channel_grid(selection["power"].shape[:2], 29)
        out.write_rows([np.full(chan.shape, result.buffer), chan, win, selection["power"],
                        selection["floor"], selection["blank"], selection["early"],
                        selection["late"], chain["wlost"]])
    for vectors in (into, control, out):
        vectors.close()


def write_accum(folder, results):
    vectors = VectorFile(folder / "accum_out.hex", [("buf", 1), ("set", 1), ("chan", 5),
                                                     ("bin", 7), ("re", 24), ("im", 24)])
    for result in results:
        chain = result.trace["chain"]
        ar = chain["ar"].transpose(2, 0, 1, 3)
        ai = chain["ai"].transpose(2, 0, 1, 3)
        sets = np.broadcast_to(np.arange(2)[:, None, None, None], ar.shape)
        channels = 8 * np.arange(ar.shape[1])[:, None] + np.arange(ar.shape[2])
        chan = np.broadcast_to(channels[None, :, :, None], ar.shape)
        index = np.broadcast_to(np.arange(128), ar.shape)
        vectors.write_rows([np.full(ar.shape, result.buffer), sets, chan, index, ar, ai])
    vectors.close()


def corr_rows(into, out, buffer, chan, root_slot, root, ar, ai):
    """Rows of one (buffer, channel, root) for both sets; ar, ai are (2, 128)."""
    zr, zi = corr.multiply(ar, ai, root)
    power = corr.profile(ar, ai, root)
    shape = ar.shape
    sets = np.broadcast_to(np.arange(2)[:, None], shape)
    index = np.broadcast_to(np.arange(128), shape)
    common = [np.full(shape, buffer), np.full(shape, chan), sets, np.full(shape, root_slot),
              np.full(shape, root), index]
    into.write_rows(common + [ar, ai, zr, zi])
    out.write_rows(common + [power])


def corr_files(folder, prefix):
    fields = [("buf", 1), ("chan", 5), ("set", 1), ("root", 1), ("u", 7)]
    into = VectorFile(folder / f"{prefix}_in.hex", fields + [("bin", 7), ("a_re", 24), ("a_im", 24),
                                                             ("z_re", 16), ("z_im", 16)])
    out = VectorFile(folder / f"{prefix}_out.hex", fields + [("lag", 7), ("pow", 36)])
    return into, out


def write_corr(folder, results, seed):
    into, out = corr_files(folder, "corr")
    for result in results:
        chain = result.trace["chain"]
        for o in range(OCCASIONS):
            if not result.table.enable[o]:
                continue
            for r in range(ROOT_SLOTS):
                root = result.table.roots[o][r]
                if not root:
                    continue
                for a in range(chain["ar"].shape[1]):
                    corr_rows(into, out, result.buffer, 8 * o + a, r, root,
                              chain["ar"][o, a], chain["ai"][o, a])
    into.close()
    out.close()

    # Add accumulator extremes that saturate A' and reach Z = -32768
    rng = np.random.default_rng(seed + 2000)
    into, out = corr_files(folder, "corr_extra")
    limit = (1 << 23) - 1
    extremes = [
        (np.full((2, 128), limit), np.full((2, 128), -limit - 1)),
        (np.full((2, 128), -limit - 1), np.full((2, 128), limit)),
        (rng.integers(-limit - 1, limit + 1, (2, 128)),
         rng.integers(-limit - 1, limit + 1, (2, 128))),
        (rng.integers(-(1 << 17), 1 << 17, (2, 128)), rng.integers(-(1 << 17), 1 << 17, (2, 128))),
    ]
    for index, (ar, ai) in enumerate(extremes):
        for root in (1, 29, 56, 112):
            corr_rows(into, out, index & 1, index, 0, root, ar, ai)
    into.close()
    out.close()


def write_combine(folder, results):
    profile_file = VectorFile(folder / "combine_prof.hex", [
        ("buf", 1), ("occ", 2), ("ant", 3), ("set", 1), ("root", 1), ("lag", 7), ("pow", 36)])
    window_file = VectorFile(folder / "combine_win.hex", [
        ("buf", 1), ("chan", 5), ("accept", 29), ("lost_any", 1), ("blank", 5)])
    table_fields = [("buf", 1), ("slot", 32), ("gen", 16), ("enable", 4)]
    table_fields += [(f"root{o}_{r}", 7) for o in range(OCCASIONS) for r in range(ROOT_SLOTS)]
    table_fields += [("mask", 8), ("lost", 8)] + [(f"th{n}", 16) for n in range(1, 9)]
    table_fields += [("root_perr", 8), ("th_perr", 1), ("occ_perr", 4), ("glob_perr", 1)]
    table_file = VectorFile(folder / "combine_tab.hex", table_fields)
    out_file = VectorFile(folder / "combine_out.hex", [
        ("buf", 1), ("occ", 2), ("root", 1), ("tp", 7), ("de", 40), ("dl", 40), ("nsum", 48),
        ("n_used", 4), ("detected", 1), ("uncertain", 1), ("delay", 8), ("power", 64),
        ("floor", 64)])
    words_file = VectorFile(folder / "report_words.hex", [
        ("slot", 32), ("occ", 2), ("word", 4), ("data", 32)])

    for result in results:
        chain = result.trace["chain"]
        selection = chain["selection"]
        active = result.table

        # Write the profiles the lanes deliver
        for (o, r), power in sorted(result.trace["correlation"].items()):
            shape = power.shape
            grids = np.meshgrid(np.arange(shape[0]), np.arange(2), np.arange(128), indexing="ij")
            profile_file.write_rows([np.full(shape, result.buffer), np.full(shape, o), grids[0],
                                     grids[1], np.full(shape, r), grids[2], power])

        # Write window results per channel
        weights = 1 << np.arange(29)
        accept = (selection["accepted"] * weights).sum(axis=-1)
        chan, = channel_grid(accept.shape)
        window_file.write_rows([np.full(chan.shape, result.buffer), chan, accept,
                                selection["lost_any"], selection["blank_count"]])

        # Write the slot's active table
        enable = sum(int(active.enable[o]) << o for o in range(OCCASIONS))
        roots = [active.roots[o][r] for o in range(OCCASIONS) for r in range(ROOT_SLOTS)]
        root_errors = sum(int(active.root_parity[o][r]) << (ROOT_SLOTS * o + r)
                          for o in range(OCCASIONS) for r in range(ROOT_SLOTS))
        occasion_errors = sum(int(active.occasion_parity[o]) << o for o in range(OCCASIONS))
        table_file.write(result.buffer, result.slot_count, active.generation, enable, *roots,
                         result.mask, result.lost_mask, *active.thresholds, root_errors,
                         int(active.threshold_parity), occasion_errors,
                         int(active.global_parity))

        # Write the engine's results and the report words
        for (o, r), index in sorted(result.indices.items()):
            out_file.write(result.buffer, o, r, index.tp, index.de, index.dl, index.nsum,
                           index.n_used, index.detected, index.uncertain, index.delay,
                           index.power, index.floor)
        for entry in result.reports:
            for number, word in enumerate(report.report_words(entry)):
                words_file.write(result.slot_count, entry.occasion, number, word)
    for vectors in (profile_file, window_file, table_file, out_file, words_file):
        vectors.close()


def generate(case_path, target):
    case = load_case(case_path)
    print(f"case {case_path} -> {target}")

    # Write into a folder of this process and rename it at the end, because the benches run in
    # parallel and several of them may ask for the same case at once
    folder = target.with_name(f".{target.name}.{os.getpid()}")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # Build the input stream
    print(f"  building {case['slots']} slots of input")
    re, im, lost = build_stream(case)

    # Run the chain
    results, steps = run_chain(case, re, im, lost)

    # Write every unit boundary
    print("  writing extractor vectors")
    write_chain_extractor(folder, re, im, lost, results, steps)
    print("  writing FFT vectors")
    xr, xi = fft_windows(case, results[0].trace["chain"])
    write_fft(folder, xr, xi)
    print("  writing window selection vectors")
    write_winsel(folder, results)
    print("  writing accumulator vectors")
    write_accum(folder, results)
    print("  writing correlation vectors")
    write_corr(folder, results, case["scene"].get("seed", 1))
    print("  writing combining and report vectors")
    write_combine(folder, results)
    for result in results:
        for entry in result.reports:
            found = [f"{e.index}:{e.delay}" for e in entry.entries if e.detected]
            print(f"  slot {result.slot_count} occasion {entry.occasion} gen {entry.generation} "
                  f"flags {entry.flags:#x} detected {' '.join(found) or '-'}")

    # Keep the vectors of another run that finished first, since a case always gives the same
    try:
        os.rename(folder, target)
    except OSError:
        if not target.is_dir():
            raise
        print(f"  {target} was written by another run, keeping it")
        shutil.rmtree(folder)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=pathlib.Path, help="tests/cases/unit_<name>.json")
    parser.add_argument("output", type=pathlib.Path, nargs="?",
                        help="output folder (default build/vectors/<case>)")
    args = parser.parse_args()
    name = args.case.stem
    folder = args.output or ROOT / "build" / "vectors" / name
    return generate(args.case, folder)


if __name__ == "__main__":
    sys.exit(main())
