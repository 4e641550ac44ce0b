# Window selection squares in DSP blocks, grade 8

In the routed runs of the whole image (`runs/pnr-08-fifth-image`), the met DSP paths of commit
fc5ccd4 that do not end in the extractors end in the window selection's guard squares. Each
lane formed `operand * operand` in a MULT18X18D without registers, between a fabric operand
register and a fabric product register, and with 85% of the multiplier sites taken the block is
often placed far from both. The unit alone shows the same path at its shortest:

```
Info:   clk-to-q  0.40  0.40 Source g_lane[1].select.operand_TRELLIS_FF_Q_14.Q
Info:    routing  1.30  1.69 Net g_lane[1].select.operand[14] (23,5) -> (23,10)
Info:      logic  3.07  4.76 Source g_lane[1].select.operand_MULT18X18D_B9.P29
Info:    routing  1.07  5.83 Net g_lane[1].select.operand_MULT18X18D_B9_P9[29] (23,10) -> (23,2)
Info:                          Sink g_lane[1].select.square_TRELLIS_FF_Q_29.M
```

Commit 017baf8 forms each square in `dsp_mult`, with the operand and product registers inside
the block, and keeps the fabric operand register (it follows the guard queue's distributed RAM
and the real and imaginary select) and a fabric register after the product, in front of the
40-bit guard adder. The operand and the product now each have a whole cycle to cross the die.
The square arrives three cycles after the operand instead of one, and the valid and window-end
marks run through three stages beside it. `dsp_mult` is used unchanged.

## Unit alone

`make ooc UNIT=window_select_bank FREQ=123` (seed 1), on the parent d4193c1 and on 017baf8,
one after the other on a machine shared with other placement runs:

| Commit | Pre-route estimate | Routed | Limiting path after routing |
|---|---|---|---|
| d4193c1 | 161.92 | 171.56 | fabric operand register through the unregistered multiplier into the product register, 5.83 ns |
| 017baf8 | 179.69 | 182.02 | delay store block RAM output into its second register, 5.49 ns (4.26 ns of it the DP16KD clock-to-output) |

Figures in MHz against the 123 MHz target. nextpnr does not time the product inside the block,
so the multiplier leaves the report. The new limit is a block RAM output straight into a
flip-flop with no logic between.

Yosys `stat` of `window_select` alone (`synth_ecp5 -nowidelut`):

| Cell | d4193c1 | 017baf8 |
|---|---|---|
| MULT18X18D | 1 | 1 |
| DP16KD | 1 | 1 |
| LUT4 | 463 | 464 |
| CCU2C | 176 | 176 |
| TRELLIS_DPR16X4 | 14 | 14 |
| TRELLIS_FF | 1,010 | 1,014 |

The bank keeps 3 multipliers. The four extra flip-flops per lane are the longer valid and
window-end pipelines. The block's registers are set to CLK0 on both inputs and the output
(`REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` in the netlist), where the parent's
inferred block had none.

## Combining loop

`flow/ooc_loop/run.sh` now reads `dsp_mult` and the cell library. Seeds 1 and 2 of `loop_ooc`
on 017baf8 reach 138.87 and 134.86 MHz against 123, both limited in the accumulators, and
seeds 1 and 2 of `loop_full_ooc` reach 130.46 and 132.84 MHz, both limited in the combining
unit (`runs/ooc-01-combining-loop`, section Window selection squares in DSP blocks).

## Latency and the loop deadlines

The decision of a window follows its last FFT output by 11 cycles instead of 9, and the last
bin of a window leaves after 143 to 153 cycles instead of 141 to 151, measured with a probe in
a copy of the window selection bench on both commits. The specification's latency derivation
counts the two cycles (window selection 162 cycles, bound 130.8 µs from 130.708 µs). Its
figure for window selection was already 9 cycles above the 151 of the design and stays so. The
slack of the three deadlines of the decision, in cycles:

| Deadline | d4193c1 | 017baf8 |
|---|---|---|
| Held window state released before the lane's next window ends (128) | 118 | 116 |
| Channel state stored before the channel's next window reads it (1,409, or 129 in the unit bench schedule) | 1,398 (118) | 1,396 (116) |
| Last bin read from the delay store before the window three later writes its slot (257) | 108 | 106 |

## Checks

The window selection bench (`make -C tb/winsel`, cases `unit_basic` and `unit_control`) passes
bit for bit with 6,521 and 12,185 checks. With the fabric product register left out of a copy
(`make -C tb/winsel mutant`), `unit_basic` fails with 3,180 of 6,521 checks. A copy whose marks
take two stages instead of three failed with 3,167. The target itself fails when its edit
does not apply and when the bench misses the mutant (a copy of the bench that counts every check
as passed). The four-state run of the loop in Icarus (`make -C tb/accum xcheck`) shows no
unknown output.

The top-level cases `noise delays roots square` pass on 017baf8 (`python3 tb/top/run.py short
--jobs 2 --cases noise delays roots square`), with worst latencies of 98.222, 98.222, 113.502
and 98.222 µs. The whole short set (`python3 tb/top/run.py short --jobs 2`, the RTL of 017baf8
with the bound of 130.8 µs) then gave 28 passed, 0 failed: all 24 cases bit for bit, the bound
check and the three checker mutants. The worst report latency was 113.502 µs (`roots`), and
109.726 µs with capture and read-out running (`capture`).

The whole image was not synthesized, placed or routed with this change, so the effect on the
routed DSP paths is not shown here.
