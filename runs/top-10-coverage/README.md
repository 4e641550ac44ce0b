# Line coverage of the short set, with the lines not reached

`make coverage` was run from the files of commit ef158b4 with the target and the report script
that commit 3c620d9 then added, on the RTL of d4193c1. It runs the short set
of the top-level bench with Verilator line coverage and then `tools/coverage_report.py`, which
fails below 90% of the lines of `rtl/` and lists the lines not reached in every folder below
90%. The run was held to one core (`taskset -c 11 make coverage`, four cases side by side on
it), so its case times are about four times those of an unloaded run.

All 24 cases passed and the three checker mutants failed as they must (`28 passed, 0 failed`).
The worst latency was 113.502 µs (case `roots`) against the derived bound of 130.7 µs.

```
PASS line coverage 93.9% of rtl/, target 90%
```

| Folder | top-06 (3f0b4cf) | This run (d4193c1) |
|---|---|---|
| rtl/accum | 88.4% | 90.5% (199 of 220) |
| rtl/capture | 97.8% | 97.8% (179 of 183) |
| rtl/combine | 89.9% | 90.3% (627 of 694) |
| rtl/common | 86.8% | 90.6% (87 of 96) |
| rtl/corr | 98.6% | 98.5% (337 of 342) |
| rtl/extract | 100.0% | 100.0% (283 of 283) |
| rtl/fft | 96.5% | 96.5% (275 of 285) |
| rtl/flash | 96.3% | 96.3% (233 of 242) |
| rtl/host | 84.3% | 85.6% (250 of 292) |
| rtl/hostrx | 92.7% | 93.1% (946 of 1,016) |
| rtl/hram | 93.1% | 93.4% (254 of 272) |
| rtl/link | 94.4% | 94.5% (598 of 633) |
| rtl/sched | 91.1% | 90.7% (205 of 226) |
| rtl/top | 90.7% | 98.7% (78 of 79) |
| rtl/winsel | 100.0% | 100.0% (272 of 272) |
| All of rtl/ | 93.5% (4,700 of 5,026) | 93.9% (4,823 of 5,135) |

The line counts differ from top-06 because the RTL has changed since, and the short set has
24 cases where it had 23.

## rtl/host, the one folder below 90%

The 42 lines not reached fall into three groups.

- **Power-on reset branches** (`lost_reports.sv` lines 62 to 64, 104 to 107, 177 to 180 and 223
  to 236, and `prach_top.sv` line 340 in `rtl/top`). These blocks are reset by `rst_power`, the
  output of `reset_sync` with `!host_lock` as its input. In Verilator the lock starts at 0 and
  the chain at 0 (`--x-initial fast`), so the reset input is high from time 0 without a rising
  edge, and the host clock starts only with the lock, when that input has already fallen. The
  power-on reset is therefore never asserted in the top-level bench, and these registers start
  at zero rather than at their reset values. The four-state run of the netlist
  (`runs/four-state-01-netlist`) does assert it, since every signal starts unknown there.
- **Flagged reports around a DSP reset** (`lost_reports.sv` lines 270, 271, 283, 284, 300, 301
  and 307): moving the cursor when it trails or leads the run slot at a reset, and a host reset
  while flagged reports leave. The two DSP reset cases place the reset where the cursor is on
  the run slot, and no case resets the host during flagged reports.
- **Malformed reports** (`report_sender.sv` lines 68 to 70, 79 and 80, `report_store.sv` lines
  107 to 109, 118 and 119): dropping and counting a report that is too short, too long or has no
  first word. The DSP side never sends one in the bench. A unit bench of the host port that
  offers such reports would reach them.

No case or unit bench was added for these lines. The unit benches were not run with coverage,
because each builds and runs in its own way and none writes a coverage file. The constant
function `single_syndromes` of `secded_dec.sv` (lines 21 to 29) counts as not reached in every
run, because it runs only at elaboration.
