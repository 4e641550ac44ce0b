# The netlist with the link lanes pipelined on grade 8

Netlist 487db08e280152e7 is the RTL of commit fee0745: netlist 5f6faa0173a496b2 of
`runs/pnr-20-timing-ahead` with changes at that run's limiting paths. Each link lane passes two
registers between its IDDRX2F and its aligner (the aligner window placed by the pin, seeds 1
and 4 of the left link); the logic decoders' code register has a reset, which stops Yosys from
putting it behind the decode ROM (seeds 1 and 4 of the right link); the deskew writer registers
the lanes' tag compare (seeds 2 and 3 of both links); the scheduler registers its frame-cycle
compares from the next frame cycle (the DSP limit of seeds 3 and 4); the DSP register block
keeps a second address copy for its local words (the fallback DSP miss of seed 4).

It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
grade 8, static placer, router1, no allow-fail option), beside the fallback image on seeds 4, 1,
2 and 3, the grade-7 seeds 1 and 2 (`runs/pnr-23-grade7-link-pipeline`), the full set, coverage,
the unit benches, the four-state run and the netlist smoke test.

## Result

Seed 1 meets every clock, hold and crossing bound. The committed seed 4 routed but misses the
DSP clock (87.38 MHz) and the right link clock (116.58 MHz); seed 3 misses the right link clock
(116.73 MHz); seed 2 was stopped unfinished. The bar of the committed seed and one other is not
met.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Worst crossing (ns, bound) | Router1 (s) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 87.38 miss | 133.05 | 117.52 | 136.30 | 116.58 miss | 148.06 | 6.38 (8.00), host to left | 11,879 | fails |
| 1 | 98.24 | 125.93 | 115.96 | 138.24 | 133.24 | 169.06 | 6.94 (8.00), host to left | 4,602 | meets |
| 2 | stopped | | | | | | | 12,809 with 64,562 arcs open | unfinished |
| 3 | 102.86 | 127.29 | 140.10 | 131.67 | 116.73 miss | 186.53 | 6.22 (8.33), left to DSP | 10,258 | fails |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | | |

Figures in MHz, from each seed's `summary.md`. `make pnr-seeds` was stopped at 19:15 with seed 2
still routing, so its comparison table was written by `flow/timing_summary.py --compare` from
the four logs afterwards; the row that it gives seed 2 is the placer's estimate before routing
and is not a result. Hold is met on the three routed seeds and every crossing is inside its
bound on all three. The simulated annealing placement took 514 to 591 s per seed. After packing
the netlist uses 69,936 logic cells (83%) and 55,060 flip-flops (65%). Seed 1's configuration is
the working image of `runs/images-05-link-pipeline`; the failing seeds were not packed.

Against 5f6faa0173a496b2 the left link meets on every routed seed (131.67 to 138.24 MHz, from a
miss at 112.97 on seed 1) and the host clock meets on every routed seed (125.93 to 133.05, from
misses at 122.50 and 124.91). The right link misses on two seeds, now on the logic decoders'
own depth, and the DSP clock on the committed seed on a new path.

## Limiting paths

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 4 | DSP | the scheduler's sampling state through the combinational `smp_stb` to the extractors, into an extractor's slot check and on to another extractor's mixer phase reset, across the die | 1.40, 10.04 |
| 4 | right link | a logic decoder's code register through the decode into the character registers feeding a frame checker | 2.19, 6.38 |
| 3 | right link | the same decode, from lane 6's code register | 2.19, 6.37 |
| 3 | DSP (met) | a half-band step register into a store's output register, extractor 4 | 2.16, 7.56 |
| 1 | host (met, 0.7%) | the host block's flash address into the flash controller's read word, as on seed 4 of 5f6faa0173a496b2 | 2.02, 5.93 |

The decoders in logic now start from their code register, as intended, but the decode of the
10-bit code and the running disparity takes about eleven LUT levels, which fits the link clock
only when placed tightly. Splitting it into two registered stages (the 6b and 4b sub-blocks and
their disparity) is the next step for the links. The committed seed's DSP miss is the
scheduler's `smp_stb`, which the extractors take combinationally from the scheduler's state;
sending the extractors the registered copy of the timing, as the link sides already take it,
would leave only a route on that path. The flash controller's write decode behind the host
block's address register is the host clock's recurring limit (seeds 1 and 3 here, seed 4 of
5f6faa0173a496b2). All three are reasoning from these reports, not built or run.

## Fallback image

The fallback image of the same sources (`FALLBACK=1`, synthesized by `make synth-fallback`) ran
on seed 4 (the folder of `flow/images.sh`) and, by hand, on seeds 1, 2 and 3 with `flow/pnr.sh`:

```
fallback seed 2, Router1 time 7585.87s: every clock, hold and crossing met (DSP 102.51, host 132.54, left 127.58, right 137.72, RGMII receive 154.61, HyperRAM 127.03 MHz)
fallback seed 1, Router1 time 8820.31s: clk_host at 123.43 MHz (the flash controller's record into its read word, 2.02 ns logic, 6.09 ns routing); every other clock, hold and every crossing met
fallback seed 3, Router1 time 6204.24s: rgmii_rxc at 112.97 MHz (the receive side's control register into the frame FIFO's full flag, 1.12, 7.74); every other clock, hold and every crossing met
fallback seed 4, stopped at 19:15 with 222 arcs open after 12,500 s of routing; it had fallen below 500 arcs at 7,189 s and stayed between about 77 and 500 since
```

`runs/images-05-link-pipeline` builds the working image from seed 1 and the fallback image from
seed 2.

## Picture

`placement_seed4.png` shows the committed seed 4 coloured by unit, drawn by `flow/pnr.sh`.
