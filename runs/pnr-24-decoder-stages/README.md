# The netlist with the decoders in two stages on grade 8

Netlist 7d6dfd048453c0bd is the RTL of commit d7677ca: netlist 487db08e280152e7 of
`runs/pnr-22-link-pipeline` with changes at that run's limiting paths. The logic decoders
register the 6b sub-block's entry beside the 4b code and join the two behind that register, and
the RAM decoders register their word once more (the right-link miss of seeds 3 and 4); each
extractor takes the scheduler's timing from a registered copy of its own (the committed seed's
DSP miss); the flash controller counts a refusal a cycle after the write (the host limit of
seeds 1, 3 and 4); and both DSP register address copies carry `keep`, since the second copy of
fee0745 had been merged into the first (found by `flow/check_copies.py`).

It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
grade 8, static placer, router1, no allow-fail option), beside the fallback image on seeds 4, 1,
2 and 3, the grade-7 seeds 1 and 2 (`runs/pnr-25-grade7-decoder-stages`), the full set, coverage,
the unit benches, the four-state run and the netlist smoke test.

## Result

The committed seed 4 meets every clock, hold and crossing bound, and so do seeds 1 and 2. Seed 3
was stopped unfinished with 57 arcs open after about 14,200 s of routing (the process time less
placement); it had fallen below 500 arcs about two hours before, and router1 does not say where
its open arcs lie.
The bar of release 1.0, every clock and hold met on the committed seed and on at least one other,
with every crossing inside its bound, is met.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Worst crossing (ns, bound) | Router1 (s) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 104.06 | 142.65 | 109.91 | 146.43 | 132.07 | 179.44 | 5.42 (8.00), host to left | 6,184 | meets |
| 1 | 94.06 | 132.87 | 133.32 | 142.82 | 128.40 | 169.35 | 5.99 (8.00), host to left | 6,198 | meets |
| 2 | 103.30 | 138.75 | 133.60 | 132.43 | 134.86 | 145.67 | 6.48 (8.33), right to DSP | 10,796 | meets |
| 3 | stopped | | | | | | | about 14,200 with 57 arcs open | unfinished |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | | |

Figures in MHz, from each seed's `summary.md`; the worst crossing is the one with the least
slack to its bound. `make pnr-seeds` was stopped at 01:43 with seed 3 still routing, so its
comparison table (`seeds.md`) was not written. Hold is met on the three routed seeds and every crossing is inside its bound.
The simulated annealing placement took 415 to 549 s per seed. After packing the netlist uses
70,220 logic cells (84%), 55,715 flip-flops (67%), 200 of 208 block RAMs, 134 of 156 multipliers
and both DCSCs. Seed 4's configuration is packed by `ecppack` as the working image of
`runs/images-06-decoder-stages`.

Before and after, against `runs/pnr-22-link-pipeline` (487db08e280152e7):

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive |
|---|---|---|---|---|---|---|
| 4 | 87.38 miss → 104.06 | 133.05 → 142.65 | 117.52 → 109.91 | 136.30 → 146.43 | 116.58 miss → 132.07 | 148.06 → 179.44 |
| 1 | 98.24 → 94.06 | 125.93 → 132.87 | 115.96 → 133.32 | 138.24 → 142.82 | 133.24 → 128.40 | 169.06 → 169.35 |
| 2 | unfinished → 103.30 | unfinished → 138.75 | unfinished → 133.60 | unfinished → 132.43 | unfinished → 134.86 | unfinished → 145.67 |
| 3 | 102.86 → unfinished | 127.29 → unfinished | 140.10 → unfinished | 131.67 → unfinished | 116.73 miss → unfinished | 186.53 → unfinished |

Placement differs between the two netlists, so a change of a few percent on one seed is not
attributed to the RTL; the right link's decode no longer limits any routed seed, and the DSP
clock's limit is no longer the scheduler's strobe on any.

## Limiting paths

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 4 | DSP | a combining profile store's registered code through its SECDED check into its double-error count | 2.02, 7.59 |
| 4 | right link | an aligner's window register into its next-pick register | 1.84, 5.74 |
| 4 | host | the host block's flash address into the flash controller's read word | 2.02, 4.99 |
| 1 | DSP (2.0% above target) | the scheduler's sampled frame sync through the relock decision into its next-value register | 3.39, 7.24 |
| 1 | host | the register decoder's HyperRAM match into the reset block's PHY reset enable | 1.48, 6.05 |
| 1 | right link | an elastic FIFO's reset synchronizer into another antenna's FIFO write data | 1.65, 6.13 |
| 2 | DSP | a register whose name comes from the DSP register block's field-error logic into a combining profile store's queue (LUT RAM write data); its RTL origin was not traced | 1.84, 7.85 |
| 2 | host | the lost-report unit's next occasion into its cursor occasion | 2.02, 5.19 |

The thinnest margin is seed 1's DSP clock (94.06 MHz against 92.17), on the scheduler's relock
path; routing makes three quarters or more of every limiting path.

## Fallback image

The fallback image of the same sources (`FALLBACK=1`, synthesized by `make synth-fallback`) ran
on seed 4 (the folder of `flow/images.sh`) and on seeds 1, 2 and 3 with `flow/pnr.sh`:

```
fallback seed 2, Router1 time 3256.58s: every clock, hold and crossing met (DSP 105.69, host 132.93, left 141.74, right 134.64, RGMII receive 160.03, HyperRAM 126.63 MHz)
fallback seed 3, Router1 time 3454.82s: every clock, hold and crossing met (DSP 99.44, host 132.07, left 134.46, right 134.57, RGMII receive 168.27, HyperRAM 129.58 MHz)
fallback seed 1, Router1 time 6896.86s: every clock, hold and crossing met (DSP 99.32, host 135.41, left 124.02, right 141.52, RGMII receive 156.10, HyperRAM 138.52 MHz)
fallback seed 4, Router1 time 11057.00s: clk_host at 121.64 MHz (the transmit arbiter's reset register into the left bridge's read data reset, 0.86 ns logic, 7.36 ns routing); every other clock, hold and every crossing met
```

`runs/images-06-decoder-stages` builds the working image from seed 4 and the fallback image from
fallback seed 2.

## Picture

`placement_seed4.png` shows the committed seed 4 coloured by unit, drawn by `flow/pnr.sh`.
