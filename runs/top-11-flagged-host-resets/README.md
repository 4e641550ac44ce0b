# Flagged reports formed again after a host reset

`dsplock_hostreset` was a listed miss. The DSP PLL lock fell at the commit of slot 2, occasion 1,
the host domain flagged occasions 2 and 3 of slot 2 and the four occasions of slot 3, and a host
reset at byte 40 of the committed report's frame cleared the store. The committed report is the
exception of TOP-ER-01, but the two flagged reports held behind it were lost with it, and
`lost_reports` had no record of them, because its cursor moves as a report is formed.

`lost_reports` now keeps the slot, occasion and kind (lost or outage slot) of every flagged
report that it forms in a 16-entry distributed RAM, and drops an entry when the store reports
with `flagged_left` that the last byte of that frame is on the pins. The store takes this from
a new `frame_left` pulse of `frame_tx`, passed through `tx_arbiter`, `host_bus` and `prach_top`,
so that a host reset in the gap after a flagged frame does not repeat it. When the host reset
ends, the cursor returns to the oldest entry and the reports from there are formed again. A new
run waits for its first slot start until no flagged report is held, and a slot period that ends
while reports are formed now counts as an outage slot.

The bench no longer skips flagged reports held at a host reset, it expects them again, and it
accepts no second copy of a flagged report. The new case `dsplock_flagged_resets` loses the lock
at the same commit and then resets the host at byte 40 of the flagged report of slot 2,
occasion 3, 5 byte times into the gap after the flagged report of slot 3, occasion 3, and at
byte 40 of the outage report of slot 4, occasion 1.

```
python3 tb/top/run.py short --jobs 3
```

The short set ran on the RTL of commit 8295cec with `37 passed, 0 failed` (33 cases and the
three checker mutants) in 20.7 minutes, the 124 s build of the fallback model included.

```
[1585832000000] report resets: host reset begins, the store holds 3 frames, 1 committed before a DSP reset and 2 flagged lost
frame 9 at 1545.822 us: cut by a host reset after 32 bytes
frame 10 at 1548.798 us: 1 held reports committed before a DSP reset lost in a host reset
frame 10 at 1548.798 us slot 2 occasion 2: equal
frame 11 at 1549.638 us slot 2 occasion 3: equal
```

In `dsplock_flagged_resets` the first reset cut slot 2, occasion 3 after 32 bytes and that
report and the four of slot 3 were formed again, the reset in the gap found nothing held and
repeated nothing, and the third cut slot 4, occasion 1, which arrived again with occasions 2
and 3.

| Case | Before (68fdca5) | After (8295cec) |
|---|---|---|
| `dsplock_hostreset` | 44 passed, 1 failed (listed), slot 2 occasions 2 and 3 missing | 49 passed, 0 failed, 86 s |
| `dsplock_flagged_resets` | not written | 53 passed, 0 failed, 85 s |
| `dsplock_report` | 52 passed, 0 failed | 52 passed, 0 failed, 85 s |
| Worst latency in the three cases | 98.222 µs | 98.222 µs |

## Checks seen to fail

Each mutant was a copy of the tree in the build folder with one edit.

| Mutant | Case | Failure |
|---|---|---|
| The cursor returns only to lost slots, not to outage slots | `dsplock_flagged_resets` | `slot 4 occasion 1 never arrived` (and occasions 2, 3) |
| The cursor returns only to outage slots, not to lost slots | `dsplock_hostreset`, `dsplock_flagged_resets` | `host resets before frame 10 at 1548.790 us lose 1 held reports, but 3 are missing`, `slot 2 occasion 3 is missing before frame 12` |
| The store reports a flagged frame gone at `frame_done`, after its gap, instead of at its last byte | `dsplock_flagged_resets` | `frame 17 at 1556.702 us slot 3 occasion 3 is not expected here (extra, repeated or out of order)` |

## Not run

The full set, synthesis and placement were not run, so the size and timing of the held
positions, the added compare and the `frame_left` path are not measured. A host reset while an
outage slot is formed again together with a table commit, a host reset that lasts past a slot
boundary while reports are formed, and a new run delayed by held flagged reports are not
simulated. `lost_reports_tb` lets every flagged frame leave at once and has no host reset.
