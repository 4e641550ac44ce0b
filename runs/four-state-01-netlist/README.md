# Four-state run of the synthesized netlist

The four-state run of the verification plan (TC-FLW-09) was made with `make four-state` on
netlist a42086f093efaa9e (the RTL of d4193c1), in Icarus Verilog 13.0 with the cell models of
Yosys 0.69 read from the installed data folder. The bench runs from power-up to 50 µs and checks
every control output of the plan's table from 40 µs on. The first run, from the files of commit
348acff, reported a failure although both runs behaved as they must, because the target judged
each run by its last line, which is the `$finish` message of Icarus. Commit ef158b4 judges the
count line instead and keeps the C inputs of the MULT18X18D model under a define that the
script sets. The target was then run again at commit 3a99003 and passed, with the same figures
as the first run:

```
PASS mutant with a flash_cs_n flip-flop that holds its own value: FAIL flash_cs_n is x at 40.000 us
| Run | 24 passed, 0 failed |
```

## Why the netlist

Icarus 13 still does not elaborate the RTL (`iverilog -g2012`, the same file order as the
top-level bench, generated packages first). It stops at three constructs, found one after the
other by rewriting each in a scratch copy:

| Source | Construct | Icarus 13 |
|---|---|---|
| `rtl/top/dsp_core.sv`, line 319 | `case (reg_addr) inside` with value ranges | syntax error |
| `rtl/link/link_decode.sv`, lines 171 to 183 and 193 | function returning the unpacked array type `table_t`, called to set the localparam `TABLE` | `Unable to evaluate parameter TABLE value` |
| `rtl/sched/occasion_sched.sv`, lines 309 to 330 | loop-indexed member selects of an array of packed structures (`result.occasion[o].enable`, `data.threshold[n]`) | `Array index expressions for member occasion must be constant here`, then `assert: ../elab_lval.cc:1406: failed assertion rc`, which ends elaboration |

The modules after `occasion_sched` were not reached. The same loop-indexed member selects
appear in `rtl/top/dsp_core.sv`, lines 111 to 141. The target tries the RTL first in every run
and prints the first errors, so it shows when the RTL can take over.

## Start state

The installed TRELLIS_FF model sets Q to its reset value in an `initial` statement, and its
generate blocks made the Icarus elaboration of 55,940 instances run for more than 25 minutes
before it was stopped. The target therefore rewrites every TRELLIS_FF instance of the written
netlist as `FOUR_STATE_FF` (`tb/netlist/four_state_ff.v`), the same flip-flop without a start
value or generate block, and elaboration then takes about two minutes. At 1 ps the bench sets
the 168 block RAMs and 854 distributed RAMs that the design writes and the 47 I/O registers of
the project's DDR models to unknown. The 32 block RAMs with a tied-off write port are ROMs and
keep their contents. At 2 ps it counts the flip-flops:

```
start: 45987 of 55940 flip-flops unknown, 9953 held by their asynchronous reset, 0 known otherwise
```

The 9,953 known ones are asynchronous-reset flip-flops whose reset is asserted at power-up,
which take their reset value on the edge of that reset as the device does.

## Result

All 23 control outputs were 0 or 1 at 40 µs and at every change up to 50 µs, and the run ended
with `24 passed, 0 failed`. 13,272 flip-flops were still unknown at 50 µs, all in data paths that
the idle lanes and the one frame sync had not yet filled.

| Item | Result |
|---|---|
| Control outputs known after reset | 23 of 23 |
| Unknown control outputs | 0 |
| Flip-flops unknown at 5 µs, 40 µs, 50 µs | 17,074, 17,090, 13,272 |
| Mutant (flash_cs_n flip-flop holding its own value) | `FAIL flash_cs_n is x at 40.000 us`, failed as it must |
| Time | compile 2 minutes per netlist, 9 minutes for 50 µs, 7.5 minutes for the mutant's 41 µs |

## What was not checked

The run lasts 50 µs with idle lanes and no register request, so no control output is checked
after a domain reset requested by the host, during a capture or a flash access. Data outputs
(`rgmii_txd`, `flash_mosi`, the HyperRAM data) are not checked. The clock models keep their own
start values, and the PLL model locks at a fixed time, so an unknown lock or divider phase is
not modelled.
