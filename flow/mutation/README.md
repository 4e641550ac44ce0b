# Planted bugs

The mutation stage plants known faults in copies of the design and fails unless the check named
for each fault catches it. The faults are kept in `table.csv`, one row each, and every row takes
its fault from the operators MUT-01 to MUT-11 of *PRACH receiver verification plan*, section
Fault operators. Rows are drawn by `tools/mutate.py` and committed before they are ever run.

## Table

| Column | Content |
|---|---|
| `id` | Row name, `M001` upwards, never reused |
| `operator` | Fault operator, `MUT-01` to `MUT-11` |
| `file` | File that the fault is planted in |
| `anchor` | Whole text of the line, without its indent |
| `target` | Part of the line that is replaced, unique within the line |
| `planted` | Text that replaces `target` |
| `check` | Command, run at the top of the copy, that must fail with the fault |
| `status` | `live`, or `equivalent` for a fault shown to change no behaviour |
| `note` | Reason for an `equivalent` row |

A fault is found by its anchor, so it follows its line when the line moves. If no line carries
the anchor any more, the line whose code is most like it (at least 0.75 similar, comments set
aside) is taken, and the same operator is planted at the site of that line that is closest to
the recorded one. The run prints the line it used. A row that can no longer be placed fails the
run until it is mended or leaves the table.

## Drawing rows

```
python3 tools/mutate.py draw --seed 7 --rtl 2 --constraints 1
```

A draw picks a unit with a bench in `tb/` (the `BENCHES` list of the top Makefile), then one of
the unit's RTL files that its bench reads, then a line, then an operator that applies to that
line. Lines of the constant tables in `rtl/generated/` belong to the unit that reads each table
and only take MUT-07. MUT-04 is drawn only in the scheduler and host units, whose benches hold
the reset tests. Constraint rows are drawn from `constraints/prach.lpf` with MUT-08 to MUT-11.

A draw can also be aimed at an area of the design, with one row drawn in each area named:

```
python3 tools/mutate.py draw --seed 8 --area crossing --area reset --area latency --area constraint
```

Each area has its own files, operators, line pattern and check (`AREAS` in `tools/mutate.py`):

| Area | Files | Operators | Lines | Check |
|---|---|---|---|---|
| `crossing` | `rtl/common/async_fifo.sv`, `rtl/common/bit_sync.sv` | MUT-01, MUT-02, MUT-03, MUT-05, MUT-06 | Gray pointers, synchronizer chains and stage counts | `make -C tb/host async_fifo_tb`, `make -C tb/host bit_sync_tb` |
| `reset` | `rtl/common/reset_sync.sv`, `rtl/sched/occasion_sched.sv` | MUT-01, MUT-02, MUT-04, MUT-05 | Reset terms, stage counts and ready flags | `make -C tb/host async_fifo_tb`, `make -C tb/sched` |
| `latency` | `rtl/fft/fft128_sdf.sv`, `rtl/fft/fft_delay.sv` | MUT-02, MUT-05 | Stage latencies, delay lengths and valid flags | `make -C tb/fft fft128_sdf_tb` |
| `constraint` | `constraints/prach.lpf` | MUT-08, MUT-10, MUT-11 | `IOBUF` and `FREQUENCY` statements | the constraint check |

The FFT bench checks the core's latency of 152 cycles, which *PRACH receiver specification*,
section Latency, counts twice. String literals and `ifndef SYNTHESIS` blocks offer no site in
any draw, because a fault in a message or an assertion is no fault of the design.

Every RTL candidate is linted with Verilator under the bench warning set before it is added.
One that gives an error or a new warning is skipped and the draw goes on, so a row that reaches
the table builds. The draw prints the seed, each skipped candidate and each added row.

Later draws only add rows. A row leaves the table only when its fault no longer builds or its
logic is deleted, and the commit that removes it says which. When a fault survives and is shown
to be equivalent, you set its `status` to `equivalent`, write the reason in `note` and draw
another row.

## Running

```
bash flow/mutation/run.sh
```

The stage first runs the constraint check on the real constraints and on five faults of its
own, then `tools/mutate.py run`. The runner copies the tree once into `build/mutation/tree`,
writes the model vectors of the unit cases once and links them into each copy, so the benches
do not write them again. Each distinct check runs once on an unmodified copy, and each live row
runs in its own copy `build/mutation/<id>/`, all in parallel (`--jobs`, or `MUTATION_JOBS` for
the stage). A row passes only when all of these hold:

- its fault is planted and the RTL still lints without error,
- its check fails with the fault,
- the same check passes without it,
- the check ends within the time limit (`--timeout`, 1500 s).

Logs stay in `build/mutation/<id>.log` and `build/mutation/baseline-<n>.log`. Add `--keep` to
keep the copies, or `--rows M001,M003` to run some rows only. To look at one fault in a tree of
your own, use `python3 tools/mutate.py apply M001 /tmp/m001`.

## Constraint check

`check_constraints.py` compares each statement of the constraints with two references. Pins,
I/O types and buffer settings must equal the pin plan that `tools/gen_pinplan.py` derives from
the device database. Each clock of `clocks.csv` must carry exactly one `FREQUENCY` at its rate,
and no other clock may be constrained. The clock list is typed in from *PRACH receiver
specification*, section Clocks and resets. Note that the HyperRAM clock is not in it yet because
the design has no HyperRAM controller, so it must be added when that unit lands.
