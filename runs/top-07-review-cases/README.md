# Top-level cases for the latency, floor, blanking and threshold findings

Five top-level cases and one extractor case were added for DR-03, DR-06, DR-10, REV-14 and
REV-16 of *Design review of the receiver architecture*. Each was run alone while it was written,
then seen to fail on a mutated copy of the RTL, and the whole short set was run at the end:

```
python3 tb/top/run.py short --jobs 4
python3 tb/top/run.py full --cases noise_step_reset noise_step_one noise_step_all --jobs 3
make -C tb/extract
```

| Case | Test | Case slots in the short set | Checks | Seconds | Worst latency (µs) |
|---|---|---|---|---|---|
| `readout_latency` | TC-TOP-07 | 3 | 74 | 119 | 125.318 |
| `noise_step_one` | TC-TOP-09 | 2 (3 in the full set) | 48 (60) | 94 (276) | 98.222 |
| `noise_step_all` | TC-TOP-09 | 2 (3 in the full set) | 48 (60) | 96 (258) | 98.222 |
| `noise_step_reset` | TC-TOP-09 | full set only, 21 | 214 | 739 | 98.222 |
| `blanked_antenna` | TC-TOP-12 | 2 | 50 | 116 | 106.134 |
| `edge_windows` | TC-TOP-13 | 3 | 60 | 137 | 98.222 |
| `unit_alias` in `tb/extract` | TC-EXT-03 | 2 | 369,152 | 12.7 for the whole bench, vectors cached | |

The seconds are wall-clock times with four cases side by side on four cores, the figures in
parentheses from the full set with three side by side while mutant builds shared the same cores.
The whole short set, 29 cases and the three checker mutants, ended with `33 passed, 0 failed` in
22.9 minutes, 5.4 of them for the model of the fallback image, and the five new short cases add
562 s of simulation, about 2.3 minutes on four workers. `noise_step_reset` runs in the full set
only, because the DSP domain waits for the next frame sync after its reset, so the case
simulates 11.5 ms.

## Report latency behind a read-out frame

`top_readout_latency` runs two roots in every occasion with eight users whose peaks lie at lag 64
or less, so each decision takes its longer time and all eight indices are detected. Case slot 0
is captured and then read back by `tb/top/readout_ahead_model.h`. A probe read-out, sent while no
report is due, showed 18.310 µs from a request to its data frame. The model then sent two
1,440-byte read-outs timed from the report starts of case slot 0, so that one data frame started
0.25 µs before the first report of case slot 1 and one just before the last report of case slot 2.

```
readout ahead: probe data frame starts 18.310 us after its request
readout ahead: the frame after the data frame (2059.534 to 2071.390 us) has type 0x0201, slot 3, occasion 0 and starts 120 ns after it and 11.728 us after the unblocked start of the report of slot 3 occasion 0, held back by the whole frame
readout ahead: the frame after the data frame (2562.622 to 2574.478 us) has type 0x0201, slot 4, occasion 3 and starts 120 ns after it and 11.816 us after the unblocked start of the report of slot 4 occasion 3, held back by the whole frame
frame 24 at 2575.318 us slot 4 occasion 3: latency 125.318 us, bound 130.700 us
```

The worst report leaves 125.318 µs after the preamble end, 5.37 µs below the 130.686 µs that
the stages of *PRACH receiver specification*, section Latency, add up to. The lines of
`tb/top/latency_checks.sv` give the stages of the same slot:

```
latency stages: DSP slot start at 2503.037 us, 53.037 us after the preamble end of the slot
latency stages: set L accumulated 76.486 us, correlated 109.483 us, released 112.369 us, reports handed to the host port at 109.352 110.351 111.349 112.347 us
```

| Point, µs after the preamble end | Derivation | Measured | Difference |
|---|---|---|---|
| DSP slot start | 53.038 | 53.037 | 0.001 |
| Set L accumulated (`acc_done`) | 77.018 | 76.486 | 0.532 |
| Set L correlated (`prof_done`) | 110.861 | 109.483 | 1.378 |
| Last report in the frame store | 115.054 | 112.758 | 2.296 |
| Last FCS byte on the pins | 130.686 | 125.318 | 5.368 |

The last report's arrival in the frame store is taken as its unblocked start at the pins, 112.782
µs in case slot 0, less the three host cycles of the frame boundary. The wait stage makes the
largest difference, 3.07 µs. The derivation puts all four reports behind the frame (1,538 byte
times, then 3 x 102 and 90), but the formatter passes the reports about 1 µs apart, because each
decision takes its 90 cycles, so when the last one arrives the first three have left and only
the last waits. The read-out frame also takes 1,494 byte times, not 1,538. The combining stage
gives 0.92 µs, the set L correlations 0.85 µs and the window and accumulation stage 0.53 µs.
With the data frame ahead of the first report of a slot, the last report of that slot left at
124.750 µs.

## Mutations

Each case was run on a copy of the repository under `build/mutants/` with one fault planted, and
the fault was then discarded.

| Case | Fault | Result |
|---|---|---|
| `readout_latency` | Report words held 1,000 DSP cycles (10.85 µs) between the DSP core and the host port (`rtl/top/prach_top.sv`) | Fails at 136.166 µs against 130.7 µs, while `roots` passes at 124.350 µs |
| `readout_latency` | `lead_us` of -2.0, so each data frame becomes ready 2 µs after its report | Fails: the first data frame is followed by the last report of its slot instead of the first, and no frame follows the second |
| `blanked_antenna` | `n_used` counts every antenna of the mask (`tally_any` dropped in `rtl/combine/combine_decision.sv`) | Fails: occasion 0 of case slot 1 reports `n_used` 7 and detects root 15 |
| `edge_windows` | Coverage taken from all windows instead of the accepted ones (`rtl/combine/combine_decision.sv`) | Fails: users at 0 and 64 are reported at 128 and 192, those at 128 and 192 at 0 and 64 |
| `noise_step_one`, `noise_step_all` | Floor updated only after accepted windows (`rtl/winsel/window_select.sv`) | Both fail: up to 15 blanked windows per stepped channel instead of 3 at most |
| `noise_step_reset`, `dspreset_slot` | The record of written channels in the floor store kept through a DSP reset (`rtl/winsel/window_select_bank.sv`) | `noise_step_reset` fails with 1 to 4 blanked windows per channel in slot 1 of the new run, and `dspreset_slot` passes |
| `unit_alias` | Outermost tap pair of the half-band set to zero (`rtl/extract/extract_halfband.sv`) | Fails with 122,879 of 369,152 outputs different, as every other extractor case does |
| Statements of `blanked_antenna` | `n_used` stated as 7 for occasion 0 of case slot 1 | Generation stops with `expect: FAIL case slot 1 occasion 0: n_used 6, the case states 7` |

The first version of `readout_latency` sent its read-outs at fixed times. With the slower report
path it passed at 127.430 µs, because its data frames then started 10 µs ahead of the reports and
held them back for less than a microsecond. The read-outs are therefore timed in the run from a
reference slot and a probe, and the model fails the run when a report does not wait behind the
whole frame.

## Not run and not checked

* `noise_step_reset` runs in the full set only. It passed once in 739 s, and the full set of the
  other cases was not run.
* `readout_latency` covers one traffic pattern, eight slow decisions. A slot with fast decisions,
  whose reports leave back to back, is not combined with a read-out, and a register response
  ahead of the reports is not tried. The request engine serves one request at a time, so a second
  read-out frame cannot be ready behind the first.
* The stage lines give the measured points only. Setting them beside the derivation, as in the
  table above, is done by hand.
* The statements of a case are checked on the model's reports, and the bench then compares the
  RTL with those reports. A statement about a fields-only slot would therefore not reach the RTL,
  but none of these cases has one.
* The tone of the emulator has no model test of its own. `blanked_antenna` states the 29 blanked
  windows that it must cause.
* A fault that only the alias case catches was not found. Any change of the filters shows in the
  noise of every extractor case.
* The cases were not run on the branches that add DSP-block registers to the extractors and the
  window selection. They take their latency bound from the specification and time their read-outs
  in the run, so added cycles move no expectation.
