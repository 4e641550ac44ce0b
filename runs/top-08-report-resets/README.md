# Report path resets and writes in the first cycle after a reset

The cases of TC-TOP-11 and TC-TOP-24 and the six reset sweeps of TC-TOP-15, now with a write and
its read-back, were run in the short set of the top-level bench:

```
python3 tb/top/run.py short --jobs 4
```

The set ran on commit b1ddd1d and ended with `30 passed, 0 failed` and the listed miss
`dsplock_hostreset`. It took 24.4 minutes on 4 workers, the 239 s build of the fallback model
included, while placement runs and other benches loaded the machine. `hostreset_report` with its
fourth reset, in the gap after a frame, ran alone afterwards.

| Case | Checks passed | Failed | Seconds | Worst latency (µs) |
|---|---|---|---|---|
| `hostreset_report` (four resets, run alone) | 67 | 0 | 86 | 103.102 |
| `dsplock_report` | 52 | 0 | 205 | 98.222 |
| `dsplock_hostreset` | 44 | 1 (listed) | 207 | 98.222 |
| `reset_left` | 173 | 0 | 97 | 98.222 |
| `reset_right` | 173 | 0 | 90 | 98.222 |
| `reset_dsp` | 246 | 0 | 128 | 98.222 |
| `reset_hyperram` | 358 | 0 | 94 | 98.614 |
| `reset_receive` | 251 | 0 | 93 | 98.222 |
| `reset_host` | 251 | 0 | 112 | 98.222 |

The longest case of the set is still `dspreset_slot` (716 s). On commit 9d11392, with the fourth
reset, the same command ended with `30 passed, 0 failed` and the same listed miss in 14.2
minutes, on a machine with less other work: `hostreset_report` took 106 s, `dsplock_report` 87 s,
`dsplock_hostreset` 91 s, the six reset sweeps 71 to 76 s each and `dspreset_slot` 423 s.

## Host resets during reports

`hostreset_report` places four host resets with `tb/top/report_reset_checks.sv`. The first cut
the frame of slot 2, occasion 1 after 42 bytes on the pins, the second came while the report of
slot 3, occasion 1 crossed and cut the frame of occasion 0 after 9 bytes, and the third found
three frames in the store and cut the first of them after 12 bytes. Each cut report arrived whole
after its reset. The fourth began 58 ns after the last byte of slot 4, occasion 1, inside its
gap, and that report was sent twice. No other report arrived twice.

```
[1585912000000] report resets: host reset begins, the store holds 2 frames, 0 committed before a DSP reset and 0 flagged lost
frame 9 at 1545.902 us: cut by a host reset after 42 bytes
frame 10 at 1549.142 us slot 2 occasion 1: equal
[2088184000000] report resets: store commits slot 3 occasion 3 and holds 3 frames
frame 15 at 2048.174 us: cut by a host reset after 12 bytes
frame 16 at 2051.422 us slot 3 occasion 1: equal
[2586280000000] report resets: report of slot 4 occasion 1 at byte 96 on the pins
frame 21 at 2549.510 us slot 4 occasion 1: equal, sent again because a host reset took its acknowledgement
```

The worst latency rose from 98.2 to 103.1 µs, inside the bound of 130.7 µs.

## Loss of the DSP PLL lock

In `dsplock_report` the lock fell while word 8 of slot 2, occasion 1 crossed. The report of
occasion 0, already committed, left whole, the store dropped the cut report, and the host domain
flagged occasions 1 to 3 of slot 2 and the four occasions of slot 3. `REPORT_FRAMES` read
0x07010010, one dropped report and seven flagged in its upper half, which the case checks.

In `dsplock_hostreset` the lock fell at the commit of slot 2, occasion 1, and a host reset came
at byte 40 of that report's frame. The store held the committed report and the flagged reports
of occasions 2 and 3 behind it, and the host reset lost all three:

```
[1585832000000] report resets: host reset begins, the store holds 3 frames, 1 committed before a DSP reset and 2 flagged lost
frame 9 at 1545.822 us: cut by a host reset after 32 bytes
FAIL host resets before frame 10 at 1548.790 us lose 2 flagged reports held in the store, which no report replaces
```

The committed report is the exception of TOP-ER-01. The two flagged reports are lost as
*PRACH receiver specification*, section Reports of slots lost to a DSP reset, describes, but
TOP-ER-01 names no such exception, and occasions 2 and 3 of slot 2 get no report at all. The
case is a listed miss. Every lock loss followed by a host reset before its committed frames
leave meets flagged reports in the store, because the host domain forms them within a few
hundred nanoseconds of the DSP reset. Moving the lost-slot cursor back over flagged reports that
a host reset clears from the store would remove the loss.

## Writes in the first cycle

Every pair now writes, and the writes after the first are placed from the landings of the pairs
before. All six cases passed.

| Case | Register written | Writes in cycle 1 | Read-back |
|---|---|---|---|
| `reset_left`, `reset_right` | `LANE_STATUS` (read only) | 7 each | unchanged, 0 |
| `reset_dsp` | `OCCASION3` | 5 | value after OKAY, reset value after SLVERR |
| `reset_hyperram` | `HRAM_STATUS` (read only) | 15 | unchanged, 0 |
| `reset_receive` | `FLASH_ADDRESS` | 11 | value after an answer |
| `reset_host` | `FLASH_ADDRESS` | 11 | value after an answer, 0 otherwise |

A first version aimed each pair from the pair before it only. In `reset_dsp` the release moved
by one to two cycles from pair to pair, and by 0.9 µs where a reset waited for the flagged
reports of the reset before, so no write landed in cycle 1. The median of all earlier pairs
replaced it.

With the register resets lengthened from 256 to 320 host cycles in a temporary edit of
`host_bus`, the first pair of each sweep landed 22 to 76 cycles early, and `reset_dsp`,
`reset_host`, `reset_receive` and `reset_hyperram` still passed with 6, 11, 11 and 16 writes in
cycle 1.

## Checks seen to fail

Each mutant of the RTL was a temporary edit, reverted once Verilator had read it.

| Mutant | Case | Failure |
|---|---|---|
| `report_sender` keeps its send slot in a host reset instead of going back to the oldest report not acknowledged | `hostreset_report` | `slot 2 occasion 1 is missing before frame 10`, `the frame cut by a host reset is not the start of the next expected report` |
| The DSP reset follows the PLL lock only until it first locks | `dsplock_report` | `frame 9 ... slot 2 occasion 1: word 2 (occasion, generation, flags) is 40000000, expected 40000004` |
| `lost_reports` enters its outage after the first slot that it flags | `dsplock_hostreset` | `slot 4 occasion 0 never arrived`, beside the listed miss |
| `flash_ctrl` ignores writes to `FLASH_ADDRESS` | `reset_host`, `reset_receive` | `pair 2: read back 0x00000000, expected 0x00003000` |
| `reg_bridge` never raises the target's write enable | `reset_dsp` | `pair 3: read back 0x80c00058, expected 0x80c00458` |
| The bench's allowance for a copy cut to the byte after the frame, without the gap (copy of the tree in the build folder) | `hostreset_report` | `frame 21 at 2549.510 us slot 4 occasion 1 is not expected here (extra, repeated or out of order)` |

## Not run

The full set was not run. A host reset from a loss of the host PLL lock is not simulated, because
it also resets the link sides and the lost-slot unit. The host resets of these cases are forced
on the request line, so the path from a write to `RESET` into the reset is covered only by
`reset_host`, whose resets never meet a report frame.
