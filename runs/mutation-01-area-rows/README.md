# Planted bugs in a crossing, a reset, a latency stage and a constraint setting

The table held three rows (M001 to M003). Rows M004 to M007 were drawn with the area draw of
`tools/mutate.py`, one in each of the areas `crossing`, `reset`, `latency` and `constraint`,
and committed before their first run:

```
python3 tools/mutate.py draw --seed 8 --area crossing --area reset --area latency --area constraint
python3 tools/mutate.py run --rows M004,M005,M006,M007 --jobs 1
```

| Row | Operator | Fault | First run |
|---|---|---|---|
| M004 | MUT-02 | `rd_to_wr_2` in `async_fifo.sv` one bit wider | survived |
| M005 | MUT-02 | `reset_sync` default of 4 stages instead of 3 | survived |
| M006 | MUT-02 | `fft_delay` default length 3 instead of 4 | survived |
| M007 | MUT-08 | `flash_miso` LVCMOS25 instead of LVCMOS33 | caught by the constraint check |

## Equivalent rows

M004 widens the second read-pointer synchronizer stage of the asynchronous FIFO by one bit. The
added bit takes the zero-extended top of `rd_gray_early` and is cut off at `q`, so every other
bit is unchanged. Yosys proves the FIFO equal to the original (`read_slang` of both versions
renamed `gold` and `gate`, `proc`, `async2sync`, `memory_map`, `equiv_make`, `equiv_simple -seq
4`, `equiv_induct -seq 4`, `equiv_status -assert`: 702 of 702 cells proven). The same flow finds
11 unproven cells when the stage is given two flip-flops instead, so it does tell the versions
apart.

M006 changes the default length of `fft_delay`, which every instance overrides
(`fft_butterfly` passes its own `LENGTH`, `fft_w8` passes `DELAY + 4`). The elaborated FFT
core (`read_slang`, `proc`, `opt_clean`, `write_rtlil` without source attributes) is identical
with and without the fault, while a changed `W8_DELAY` gives a different netlist.

Both rows stay in the table as `equivalent`, and seed 9 drew two rows in their place:

```
python3 tools/mutate.py draw --seed 9 --area crossing --area latency
```

| Row | Operator | Fault | First run |
|---|---|---|---|
| M008 | MUT-03 | `chain[i-1]` swapped to `chain[1-i]` in the stage loop of `bit_sync` | survived the FIFO bench |
| M009 | MUT-02 | `AT_T3 = AT_S6 + 2` in `fft128_sdf.sv`, the third twiddle stage a cycle early | caught, latency 151 |

## Stronger checks

M005 delays the release of every reset by one clock edge. The FIFO bench checked that nothing is
accepted in the first cycle after a write-side reset, but not when acceptance starts again. It
now releases the write-side reset between two edges and counts the edges to `wr_ready`, which
must be exactly three. The fault gives 4, and a two-stage synchronizer gives 2.

M008 only changes a chain of three or more stages. The FIFO uses one-stage chains, so its bench
cannot see the loop. A bench of its own, `tb/host/bit_sync_tb.sv`, now runs one, two and three
stages side by side, a five-bit chain, 1,000 random inputs against their delayed copies and the
clear without a clock edge. It is the check of M008 and of every later draw in `bit_sync.sv`.
With the fault, the three-stage output never rises.

## Full stage

`bash flow/mutation/run.sh` with `MUTATION_JOBS=2` on the loaded machine: 7 passed, 0 failed,
M004 and M006 listed as equivalent and not run, 213 s in all, of which the three earlier rows
took the first 132 s.

| Row | Check | Baseline (s) | Plant and lint (s) | Check with the fault (s) |
|---|---|---|---|---|
| M005 | `make -C tb/host async_fifo_tb` | 9 | 11 | 11 |
| M007 | constraint check | shared with M003 | 0 | 0 |
| M008 | `make -C tb/host bit_sync_tb` | 8 | 12 | 9 |
| M009 | `make -C tb/fft fft128_sdf_tb` | 11 | 13 | 15 |

CI runs the stage with its default of half the cores as jobs, where these checks run beside the
benches of M001 and M002, which take longer. That run was not timed.
