# HyperRAM read capture on two phases

The read capture of `runs/hram-01-controller` sampled with the HyperRAM clock alone behind a
delay line of 3.2 ns, so an RWDS edge found at taps 28 to 99 left the sampling instant 1.5 ns
from the edge and 0.25 ns of margin, none with the taps 20% off. The controller now samples on
the HyperRAM clock or its 90 degree copy, chosen by a `DCSC`, and the calibration picks the
phase and tap at which the instant lies half a beat after the RWDS edge. The capture FIFO's
output also passes a register in the sequencer before it reaches the controller's DQ
multiplexer. The figures below are from the commits of this record up to the one that adds it.

## Before and after

| Item | Before | After |
|---|---|---|
| Sampling instant from the RWDS edge, worst edge position, 25 ps taps | 1.50 ns | 2.50 ns less 2 taps |
| Read margin, worst edge position, 25 ps taps | 0.25 ns | 0.88 ns |
| Read margin with the taps 20% short or long | negative | 0.89 ns and 0.87 ns |
| Reads of one calibration | up to 32 | up to 64, and the read-back of CR0 |
| Calibration time measured in `tb/hram` | 5.2 to 10.2 µs | 0.8 to 18.1 µs |
| Read burst of 256 words, worst case | 278 clocks | 279 clocks |
| Write burst period, eight bursts in `tb/hram` | 2,157 clocks | 2,153 to 2,157 clocks |

## Runs

`make -C tb/hram` runs the three tCKD corners, the C++ device model at the same corners and the
calibration cases of `tests/cases/hram_calibration.json` (35 of 35, 6 of 6 and 17 of 17). The
cases end as follows:

| Case | Taps (ps) | Phase | Tap | Sampling after the RWDS edge (ps) |
|---|---|---|---|---|
| `low_shifted_short`, `_nominal`, `_long` | 20, 25, 30 | 90° | 2 | 2,480, 2,470, 2,460 |
| `low_clock_short`, `_nominal`, `_long` | 20, 25, 30 | 0° | 2 | 2,480, 2,470, 2,460 |
| `high_clock_short`, `_nominal`, `_long` | 20, 25, 30 | 0° | 122, 98, 82 | 2,500, 2,490, 2,480 |
| `high_shifted_short`, `_nominal`, `_long` | 20, 25, 30 | 90° | 122, 98, 82 | 2,500, 2,490, 2,480 |
| `middle_nominal` | 25 | 0° | 54 | 2,450 |
| `no_change_short` | 20 | 90° | 0 | 2,490 |
| `short_strobe_start` | 25 | 90° | 0 | 2,460 |
| `short_strobe_middle` | 25 | 0° | 58 | 2,540 |
| `dq_late` | 25 | calibration fails, `HRAM_STATUS` 0x00003604 | | |

`make -C tb/hram calibration-mutants` plants six faults in the calibration, and every one fails
cases (6 passed, 0 failed):

```
mutant: phase of the crossing kept
  caught: 3 passed, 14 failed
mutant: second phase never used
  caught: 9 passed, 8 failed
mutant: tap left at the change
  caught: 4 passed, 13 failed
mutant: sweep end on the wrong phase
  caught: 16 passed, 1 failed
mutant: lost word blamed on the wrong phase
  caught: 15 passed, 2 failed
mutant: CR0 read-back ignored
  caught: 16 passed, 1 failed
```

`make -C tb/hram mutants` plants the nine faults of TC-HRM-02, and both device models report
each of them (18 passed, 0 failed). The row for a long CS# had stopped matching the source after
an earlier realignment, and with the calibration failing cleanly the C++ harness waited for
initialization forever, so the row now lengthens the burst itself and the harness ends on a
failed calibration or after 20 ms.

`tb/capture` passes in all three builds (59 of 59 each, and the build with a wrong expected byte
fails 6 checks as it must). A copy of the sequencer whose register is not refilled when the
controller takes a word fails the stand-in build (`FAIL time-out`, 14 passed, 1 failed).

`python3 tb/top/run.py short --jobs 3 --cases capture capture_stall capture_reset
reset_hyperram` passes every case (7 passed, 0 failed):

```
PASS case capture: 250 passed, 0 failed, 248 s, 18.7 us/s, worst latency 109.726 us
PASS case capture_reset: 70 passed, 0 failed, 138 s, 19.2 us/s, worst latency 98.222 us
PASS case capture_stall: 68 passed, 0 failed, 147 s, 18.1 us/s, worst latency 98.222 us
PASS case reset_hyperram: 349 passed, 0 failed, 85 s, 25.3 us/s, worst latency 98.614 us
```

The top-level device model of `tb/top/hyperram_device.h` is unchanged. It runs at tCKD 1.0 ns
and tCKDI 0.5 ns with the nominal tap.

`make synth` and `make pack` build the whole image with both `DCSC` (2 of 2 used, 69,540 logic
cells against 69,501 of commit fc5ccd4), and the pack stage's constraint check finds the two new
clock nets.

`bash tb/hram/ooc.sh 133` places the controller with its pins on their sites:

```
seed 1: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 147.84 MHz (PASS at 133.01 MHz)
seed 2: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 158.88 MHz (PASS at 133.01 MHz)
Max delay negedge $glbnet$clk$TRELLIS_IO_IN -> posedge ck_clock   : 1.29 ns, 1.69 ns
Max delay negedge $glbnet$clk$TRELLIS_IO_IN -> posedge data_clock : 1.92 ns, 1.51 ns
Max delay posedge data_clock -> posedge $glbnet$clk$TRELLIS_IO_IN : 1.86 ns, 1.58 ns
```

The slowest path from the HyperRAM clock into the data clock is the delay line's LOADN, which
nextpnr times against the clock of the I/O logic that holds the delay (1.57 ns on seed 2). Seed
1 was placed again with `--textcfg`, and `ecppack` packed it with both `DCSC` in DCSMODE POS.

The capture FIFO, the sequencer and the controller were also placed together with their pins, in
a wrapper that is not part of the repository, with the sources of d4193c1 and of this tree (seed
1, 133 MHz on the HyperRAM clock):

| Sources | HyperRAM clock (MHz) | Limiting path |
|---|---|---|
| d4193c1 | 131.13 (FAIL at 133) | read capture word logic of the old controller |
| this tree | 161.66 | the sequencer's burst count into the FIFO fetch and the block RAM clock enable |

Neither limit is the FIFO's block RAM output into the DQ registers, and the wrapper's ports sit
on pins, so these figures do not stand for the routed image.

## Failures and fixes

The first version clocked only the input registers from the `DCSC`. nextpnr refused to pack it,
because a pin's input and output registers share the clock of one I/O logic block:

```
ERROR: IOLOGIC 'hram_rwds$tr_io$IOL' has conflicting clocks 'clk$TRELLIS_IO_IN' and 'capture_clock'
ERROR: Packing design failed.
```

The `DCSC` now drives both registers of every DQ and RWDS pin. It selects the HyperRAM clock for
the command-address and for writes, and switches in the calibrated phase only for the data of a
read. The output bits reach the output registers from falling-edge registers, half a period
ahead of the data clock whatever the insertion delay of the `DCSC`, and CK passes the second
`DCSC` so that CK and DQ keep equal insertion delays. The small probe design that had shown the
`DCSC` to route and pack used input pins only, which is why it did not show the conflict.

The first sweep counted a read that returned no word as a failure. At tCKD 7.0 ns the bench then
never initialized: at tap 56 the single RWDS pulse of the register read, 4.95 ns long in the
device model of that time, fell between two samples of the HyperRAM clock. A lost word now marks
the crossing, and the other phase is taken. The device model now times every beat from the CK
edge itself, so its pulse lasts 5.0 ns, and `+rwds_late_ps` shortens it for the two
`short_strobe` cases.

With the register in the sequencer, the device build of `tb/capture` failed its overflow case
(`FAIL an overflow ends the capture (status 0x00000204)`). The bench stalls the sequencer by
hiding `cmd_ready` from it, while the controller still takes the command and its words, and the
register refilled on every take. It now refills only while the sequencer waits for its own
write burst, as the FIFO read did before, and all 59 checks pass in each of the three builds of
`tb/capture`.

## Not checked

No whole image with the two `DCSC` was placed and routed here, so the routed capture FIFO path of
the full image (120.6 MHz on one seed before) and the new crossings are not measured in it. The
`DCSC` simulation model is the project's own and models DCSMODE POS with MODESEL low only, its
switching behaviour and insertion delay are assumed, and the simulation samples with no set-up
or hold window, so the calibration's handling of a sample taken right on an RWDS edge is shown by
argument and by the lost-word cases only. Every device figure of the read budget is assumed.
