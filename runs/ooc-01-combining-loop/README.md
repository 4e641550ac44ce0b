# Combining loop timing

The combining loop is placed and routed out of context on the LFE5U-85F (CABGA381, speed grade 8) at 123 MHz, a third above the 92.16 MHz DSP clock. `loop_ooc` connects the three window-selection lanes (`window_select_bank`) to the four accumulator units (`accum_bank`) as in the receiver. `loop_full_ooc` adds the two combining engines and the report formatter (`combine`), fed from the window-selection results of one buffer. Every port stays unplaced, so only register-to-register paths are timed.

## Running

```
flow/ooc_loop/run.sh [loop_ooc | loop_full_ooc | accum_unit | window_select_bank]
```

The script synthesizes with `read_slang` and `synth_ecp5`, then runs `nextpnr-ecp5 --out-of-context` once per seed, side by side. You can set `FREQUENCY` (MHz, default 123) and `SEEDS` (default `1 2 3 4`). Results go to `build/ooc_loop/<top>/`: the Yosys log and cell counts (`utilization.txt`), and per seed the nextpnr log and JSON report. The last line counts the seeds that reach the frequency. The script fails if any seed misses it or leaves no report.

## Run record

The first version reached 82 MHz. Its critical path ran from the read-port buffer select through the block RAM multiplexer, a SECDED decoder and the error counter adder in one cycle (12.2 ns). The decoder now classifies the syndrome with one table lookup, the error counters add registered flags, and a plain register follows every block RAM output, because the DP16KD clock-to-output delay is 4.26 ns without its output register:

```
Info:   clk-to-q  4.26  4.26 Source g_set[1].g_buffer[0].store.0.2.DOB15
```

The second run (99 to 118 MHz) was limited by the per-buffer result registers. One multiplexer chose the owning lane's write and decoded it to the enables of 2,240 flip-flops in the same cycle. The enables are now decoded into registers first, and the lane requests are registered before the state store. The datapath registers of each lane were also separated from the reset, since Yosys had folded the reset into their enables.

The third and fourth runs (114 to 134 MHz) were limited by the read port, where the lookup of the per-sum written flag followed the decoder. An unwritten sum is now replaced by the all-zero codeword before the decoder, with the flag looked up a cycle earlier. The fourth run also showed logic between each block RAM and its output register. Yosys had built collision bypass logic for every store, because it cannot know that no address is read and written in the same cycle. The `no_rw_check` attribute on the stores removed it. Run 5 needs 1,267 fewer LUT4 cells and 1,185 fewer flip-flops than run 4, mostly for this reason, and every seed passes.

Run 6 followed a rewrite of the array indexing that Icarus cannot elaborate, with no change of function. Seed 1 then missed at 116 MHz on the set-complete strobes, where the all-ones test of 32 marks, the choice among four sets and the clear of the chosen marks shared one cycle. Each now has its own register stage (run 7).

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 1 | first version | 82.25 | 80.97 | 78.15 | not run |
| 2 | decoder lookup, RAM output registers, registered counters | 98.76 | 118.25 | 103.01 | 106.75 |
| 3 | result enables registered, reset kept off the datapath | 121.76 | 113.78 | 134.30 | 120.21 |
| 4 | zero codeword for unwritten sums | 121.42 | 126.18 | 117.37 | 117.15 |
| 5 | `no_rw_check`, flag lookup and lane writes registered | 134.90 | 134.90 | 129.05 | 133.65 |
| 6 | indexing rewritten for Icarus | 116.33 | 132.68 | 135.72 | 135.78 |
| 7 | set-complete strobe pipelined | 132.94 | 130.36 | 132.86 | 128.42 |

The figures are the maximum frequencies in MHz that nextpnr reports for `loop_ooc` against a 123 MHz constraint. In run 7 the critical path on every seed is the saturating add of an accumulator unit (7.5 to 7.8 ns, from the add flag to the sum register). The loop then needs the following cells:

| Cell | Count |
|---|---|
| TRELLIS_COMB (LUT4, carry and RAM slices) | 11,625 |
| TRELLIS_FF | 10,722 |
| DP16KD | 67 |
| MULT18X18D | 3 |

With the combining engines added to the run 5 loop (`loop_full_ooc`), the four seeds reach 100.5, 100.6, 107.0 and 109.0 MHz, and every critical path lies inside the combining engines.

Out-of-context runs leave the paths from and to the ports untimed, and they place the loop alone on an empty device. The full design places the extractors and FFT lanes around the same columns, so the figures must be confirmed by the full placement and routing. Grade 7 was not run.

## Whole loop with the shared decision unit

After the combining unit was reduced to one shared decision unit (commit 338e208), the whole
loop (`loop_full_ooc`, window selection, accumulators and combining) was run again at 123 MHz on
four seeds with the RTL of commit 338e208:

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Fmax (MHz) | 103.92 | 117.36 | 110.31 | 121.61 |

Every seed misses the 123 MHz target of a third above the clock, and every seed meets the
92.16 MHz clock itself. The critical paths start in the combining unit: the report buffer
select fanning out to the four profile stores' peak tracking, and the decision's coverage and
cross-product compare chain.

```
Info:   clk-to-q  0.40  0.40 Source engines.report_buf_TRELLIS_FF_Q.Q
Info:   clk-to-q  0.40  0.40 Source engines.u_engine.u_decision.u_coverage.running_TRELLIS_FF_Q.Q
```

The loop then needs 21,657 TRELLIS_COMB, 15,195 TRELLIS_FF, 83 DP16KD and 4 MULT18X18D.
The fix (a register stage after the buffer select and in the decision's compare chain) is open.

## Combining unit registered

Commit 36061e9 with the combining unit of the commit after it registers the profile stores' peak
select and write codewords and splits the decision's compares (the decision's cycle count and
the 301-cycle report bound are unchanged). The same four-seed run of `loop_full_ooc`:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Commit 338e208 | 103.92 | 117.36 | 110.31 | 121.61 |
| Accumulators trimmed (36061e9), combining unchanged | 117.61 | 114.30 | 113.73 | 120.48 |
| Combining unit registered | 124.95 | 131.10 | 112.27 | 120.70 |

Two seeds now reach 123 MHz. Seeds 1 and 3 are limited by the accepted-window select of the
decision (a 64:1 multiplexer from the window-selection outputs, about 7 ns of routing), and
seed 4 by the accumulator's read address into its block RAM:

```
Source u_decision.count  ->  Sink u_decision.selected          8.91 ns (seed 3)
Source accum.p0_enable   ->  Sink store read_address / ADB     8.29 ns (seed 4)
```

A narrow read port in window selection, so that the decision reads accepted windows serially,
and a registered read address per accumulator store are the next fixes.

## Accepted windows in block RAM

Window selection now writes each channel's accepted windows, lost flag and blank count into one
block RAM, and the decision reads them through a port with two cycles of latency, which removes
the 64:1 select. The harness `loop_full_ooc` now connects both buffers of the results, where it
used to pass one buffer into the two-buffer port, so the earlier runs timed a partly constant
multiplexer. The tree of commit 468b679, synthesized with `-nowidelut`, on the same four seeds:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Results in block RAM (468b679) | 125.68 | 122.46 | 117.50 | 124.46 |

Two seeds reach 123 MHz and every seed meets 92.16 MHz. Seeds 2 and 3 are limited in the
decision's load step, where the occasion select picks the peak of one of the four profile stores
and the near-peak compare follows in the same cycle, with the stores spread across the die:

```
Source u_decision.occ  ->  store peak_valid  ->  Sink u_decision.coverage_start   8.51 ns (seed 3)
Info: 1.48 ns logic, 7.04 ns routing
```

The loop needs 18,679 TRELLIS_COMB, 13,595 TRELLIS_FF, 84 DP16KD and 4 MULT18X18D, against
21,657, 15,195, 83 and 4 for commit 338e208, which was mapped with wide LUTs. A register stage for the selected peak would remove the path,
but it adds one cycle to every decision, which the derived latency bound would have to take in.

## Peak selected in the profile stores

The decision no longer picks one of the four profile stores in its load step. The decision
presents the next task's occasion while idle, as it already did for the root, and each store
holds its peak registers at zero unless it is the selected one and its peak is written. The
store also registers whether the peak lies above lag 64. The load step then takes the OR of the
four stores, and the near-peak test becomes a zero test of four flags. The antenna count of the
occasion is taken while idle, so the threshold lookup starts from a register. No cycle is added,
so a decision still takes 90 or 32 cycles and the combining stage of the latency derivation
stays at 301 cycles. The combine testbench shows the same longest latency on every run as before
(264 cycles in the order of the correlation scheduler).

With only this change (commit e807c88), seeds 1 and 3 reached 135.41 and 134.50 MHz. Both were
limited inside a profile store, where the running peak compares the new sum, breaks a tie on
the lag and selects the next lag in one cycle:

```
Source g_store[0].u_store.combined_next  ->  Sink g_store[0].u_store.peak_memory (WD)   7.39 ns (seed 1)
Info: 1.48 ns logic, 5.91 ns routing
```

Putting the inverted lag below the sum, so that one compare also breaks the tie (commit
dc6ecbf), did not shorten it. Synthesis still built the end of the 47-bit compare from seven
levels of LUTs, and seeds 2 and 4 reached 132.86 and 131.34 MHz on the same path. The compare is
now the borrow of one 48-bit subtraction, which stays in the carry chain (commit f2b2dd0). Placed
alone (`flow/ooc.sh profile_store 200` on its own sources, seed 1), the store rises from 148.54
MHz at commit dc6ecbf to 168.58 MHz with this form, needs 39 fewer LUT4 cells, and is then
limited by its SECDED decoder.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Results in block RAM (468b679) | 125.68 | 122.46 | 117.50 | 124.46 |
| Peak selected in the stores (e807c88) | 135.41 | not run | 134.50 | not run |
| Tie-break inside the compare (dc6ecbf) | not run | 132.86 | not run | 131.34 |
| Compare as a borrow (f2b2dd0) | 130.04 | 135.98 | 124.35 | 138.16 |

The last row was run on the four seeds side by side, and every seed reaches 123 MHz. The
lowest, seed 3, is limited by the SECDED decoder of the early sum in a profile store, which
feeds the corrected-error count in the same cycle (five LUT levels in the decoder and two in the
count). Seeds 2 and 4 end in the same decoder on the way to the sum register, and seed 1 in the
report formatter's word register:

```
Source g_store[3].u_store.early_code_q  ->  Sink g_store[3].u_store.sec_events   8.04 ns (seed 3)
Info: 1.65 ns logic, 6.39 ns routing
Source u_formatter.occ  ->  Sink u_formatter.word (LSR)                          7.69 ns (seed 1)
Info: 2.12 ns logic, 5.57 ns routing
```

Registering the decoder's error flags before the count is the next fix. It was not made, so
seed 3 keeps only 1.1% above the target. The loop needs 18,339 TRELLIS_COMB, 13,599 TRELLIS_FF,
84 DP16KD and 4 MULT18X18D, against 18,679, 13,595, 84 and 4 for commit 468b679. Grade 7 and
the whole image were not run with these changes.

## Use by block

The window-selection and combining blocks of the loop at commit f2b2dd0, synthesized with the
hierarchy kept (`synth_ecp5 -nowidelut -noflatten`), need the following. A carry cell counts as
two LUTs and a distributed RAM cell as six, as in the utilization report.

| Block | Instances | LUTs each | Flip-flops each |
|---|---|---|---|
| Window-selection lane (`window_select`) | 3 | 902 | 1,010 |
| Window-selection results (`window_select_bank`) | 1 | 798 | 345 |
| Profile store with its SECDED encoders and decoders (`profile_store`) | 4 | 871 | 793 |
| Decision with the coverage sum (`combine_decision`) | 1 | 2,792 | 1,531 |
| Lane pick and report words (`combine_engine`) | 1 | 915 | 49 |
| Report formatter (`report_formatter`) | 1 | 197 | 44 |
| Slot control and tables (`combine`) | 1 | 357 | 312 |
| Total | | 11,249 | 8,483 |

The SECDED encoders and decoders of the profile sums take 1,312 of the 3,484 store LUTs. No
block was found to hold logic that its function does not need, so the gap to the 5,200 LUTs of
the estimate stays open.

## Window selection squares in DSP blocks

Commit 017baf8 forms the window selection's guard squares in `dsp_mult`
(`runs/ooc-08-window-select-squares`), so the script now reads `rtl/common/dsp_mult.sv` and the
ECP5 cell library that declares MULT18X18D. `SEEDS="1 2" flow/ooc_loop/run.sh` (`loop_ooc`,
123 MHz) on that commit:

| Seed | 1 | 2 |
|---|---|---|
| Fmax (MHz) | 138.87 | 134.86 |

Both limits lie in the accumulators, not in window selection:

```
Source accumulate.g_unit[1].accum...store.0.0.DOB17  ->  Sink accum.store_q2   7.20 ns (seed 1)
Info: 4.26 ns logic, 2.94 ns routing
Source accumulate.g_unit[0].accum.p0_enable  ->  Sink ...store.0.1.ADB13       7.42 ns (seed 2)
Info: 1.11 ns logic, 6.31 ns routing
```

The loop needs 10,449 TRELLIS_COMB, 8,531 TRELLIS_FF, 68 DP16KD and 3 MULT18X18D. The whole
loop with the combining unit (`SEEDS="1 2" flow/ooc_loop/run.sh loop_full_ooc`) on the same
commit:

| Run | Seed 1 | Seed 2 |
|---|---|---|
| Compare as a borrow (f2b2dd0) | 130.04 | 135.98 |
| Squares in DSP blocks (017baf8) | 130.46 | 132.84 |

Both paths lie in the combining unit, from a profile store's sum into another store's read
compare (seed 1, 7.66 ns with 5.23 ns of routing) and inside the decision's compare chain
(seed 2, 7.53 ns). The whole loop needs 18,207 TRELLIS_COMB, 13,639 TRELLIS_FF, 84 DP16KD and
4 MULT18X18D. Seeds 3 and 4 and the parent commit d4193c1 were not run with this script.
