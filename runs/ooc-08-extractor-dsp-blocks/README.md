# Extractor products in DSP-block registers, grade 8

In the routed images of `runs/pnr-08-fifth-image` the DSP clock ended in the occasion
extractors' mixer and half-band products. Yosys had mapped each product to a MULT18X18D with no
register of its own, so the fabric operand registers, the multiplier and the fabric product
register were placed apart on a die whose multipliers fill 85% of the sites. A trial that moved
the half-band pair-sum register into the block moved the limit to the half-band stores' block
RAM outputs through the pair-sum adder into the block.

Two commits change the extractor:

| Commit | Change | Added cycles |
|---|---|---|
| c63f799 | `extract_halfband` registers the 15 used bits of each store read in fabric, and the pair-sum adder follows that register | 1 |
| d608e55 | The four mixer and four half-band products are formed in `dsp_mult` with the block's input and output registers, fed from the existing fabric operand registers (coefficient and data queues, pair sum and tap); the comb takes its decimation phase from a strobe register one cycle late to meet the later sums | 2 |

Yosys maps the half-band stores to DP16KD with REGMODE NOREG, and the synchronous read with
its clear remains the block's own read register. The new register is not absorbed and stays in
fabric, which `yosys stat` of `extract_halfband` alone at c63f799 shows as 128 more flip-flops (120 store
bits, the tap address and the pipeline flags). The mapped netlist of d608e55 has
`REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` at CLK0 and no pipeline register on all
eight MULT18X18D, against no register at all before.

The extractor alone was timed with `make ooc UNIT=extractor FREQ=123` (seed 1), on d4193c1 and
on d608e55, one after the other, while the machine also ran other engineers' jobs:

| Commit | Pre-route estimate | Routed | MULT18X18D | DP16KD | LUT4 | CCU2C | Flip-flops | Limiting path after routing |
|---|---|---|---|---|---|---|---|---|
| d4193c1 | 123.56 | 127.28 | 8 | 7 | 677 | 403 | 2,264 | NCO sine table output into the mixer's `c - s` coefficient and its queue register, 7.86 ns |
| d608e55 | 131.63 | 135.37 | 8 | 7 | 677 | 403 | 2,163 | NCO cosine table output into the same coefficient register, 7.39 ns |

Figures in MHz. The cell counts come from `stat.txt` of each run, the extractor alone. The 236
product bits that left the fabric account for the smaller flip-flop count.

```
d4193c1:  clk-to-q 4.26  4.26 Source mixer.sin_rom.0.0.DOB1
          setup    0.00  7.86 Source mixer.coef[1]_TRELLIS_FF_Q_28.DI
          5.43 ns logic, 2.43 ns routing
d608e55:  clk-to-q 4.26  4.26 Source mixer.cos_rom.0.0.DOB2
          setup    0.00  7.39 Source mixer.coef[1]_TRELLIS_FF_Q_24.DI
          5.26 ns logic, 2.13 ns routing
```

The unit alone does not show the crowding of the whole image, so these runs only show that the
change costs no margin. The limit of both runs is an NCO table's block RAM output into the
coefficient subtractor in the same cycle, the pattern that the half-band stores had. It is not
changed here. A register on the table outputs would add one more mixer cycle and a second cycle
of hold on the comb's decimation phase.

The extractor bench (`make -C tb/extract`) passes bit-exact on d608e55, with its output check at
64 + o cycles. It fails on three mutants, each built and run and then discarded: the store
register of c63f799 made combinational (246,553 passed, 122,599 failed), the decimation phase
taken from the strobe as before (0 passed, 122,880 failed), and a copy of `dsp_mult` with its
input registers set to NONE (246,553 passed, 122,599 failed). A fourth mutant adds one more
register after the half-band product and moves the bench's latency check with it. It fails on
values (338,518 passed, 30,634 failed), because the first accumulation step of each part reads
its centre at the edge that loads the other part's centre, so the centre fetch has no cycle of
slack left.

The top-level short set passes on e3efaeb, whose RTL is that of d608e55, with the bound of
130.8 µs that e3efaeb derives:

```
python3 tb/top/run.py short --jobs 2 --cases noise delays roots     6 passed, 0 failed
python3 tb/top/run.py short --jobs 2                                28 passed, 0 failed
PASS case roots: 50 passed, 0 failed, 148 s, 14.5 us/s, worst latency 113.502 us
PASS case capture: 250 passed, 0 failed, 437 s, 10.6 us/s, worst latency 109.726 us
PASS case dspreset_slot: 206 passed, 0 failed, 1079 s, 10.8 us/s, worst latency 105.294 us
```

The worst report latency is 113.502 µs (`roots`), and 98.222 µs in the one-root cases. The
internal product path of the block is not timed by nextpnr, as in
`runs/ooc-07-routed-path-fixes`. `make synth` and `make pack` pass on e3efaeb: the flat netlist
takes 65,142 LUTs, 200 DP16KD and 134 MULT18X18D, the eight extractors 64 multipliers, and
packing gives 69,433 logic cells and 55,111 flip-flops. The whole image was not placed or routed
with this change, and `make test` was not run as one command.
