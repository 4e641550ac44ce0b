# The netlist with the crossing mends on grade 8

Netlist b01f7c74f1dded32 is the RTL of commit 6afc9b3: netlist 7d6dfd048453c0bd of
`runs/pnr-24-decoder-stages` with the crossing mends. The asynchronous FIFOs take their full and
empty flags from the second synchronizer stage, the report sender's idle level and the eight
link-ready levels leave flip-flops of their own domain, the DSP PLL lock passes a two-stage
synchronizer before the `CLOCKS` read select, the link clock watch counts drops and shows the
clock running from the clock's own edges, and the RGMII transmit clock register is released by a
reset synchronizer on the shifted host clock. `flow/check_crossings.py` passes on this netlist
and on its fallback netlist (663 crossing inputs in 88 groups, no failure).

It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
grade 8, static placer, router1, no allow-fail option), beside the fallback image on seeds 4, 1,
2 and 3 and later 5, 6 and 7, the full set, coverage, the four-state run, the netlist smoke test
and a clean-clone CI run. The timing summary now also reads the routed delay of each PLL lock
output to its loads (`flow/async_delays.py`) and expects the host to shifted-host crossing.

## Result

The committed seed 4 meets every clock, hold and crossing bound, and its DSP PLL lock reaches its
synchronizer in 3.72 ns. Seed 1 misses the host clock at 120.29 MHz on the host block's flash
address through the flash controller's command decode and refusal (2.19 ns logic, 6.12 ns
routing) and meets every other clock, hold, crossing and lock bound. Seeds 2 and 3 were stopped
at 18:45 with 69,951 and 42,520 arcs open after about five hours of routing; router1 does not say
where its open arcs lie. The release 1.0 bar, the committed seed and at least one other, is
therefore not met on this netlist.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Worst crossing (ns, bound) | Router1 (s) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 101.47 | 138.93 | 129.87 | 131.80 | 144.20 | 152.98 | 7.60 (8.33), left to DSP | 12,242 | meets |
| 1 | 101.18 | 120.29 miss | 134.26 | 138.27 | 132.19 | 166.50 | 6.94 (8.33), left to DSP | 17,579 | misses host |
| 2 | stopped | | | | | | | 69,951 arcs open at 18:45 | unfinished |
| 3 | stopped | | | | | | | 42,520 arcs open at 18:45 | unfinished |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | | |

Figures in MHz, from each seed's `summary.md`; the worst crossing is the one with the least slack
to its bound. Seed 4's worst crossing is the left link side's reset state into the reset
synchronizers of its DSP-side FIFO and marker clears (`rst_left` through the OR of the two resets
into an asynchronous clear, 6.28 ns of routing across the die), a reset synchronizer's input. The
DSP PLL lock reaches its host-domain synchronizer in 3.72 ns on seed 4, against one host period.
The simulated annealing placement took 506 s on seed 4 and 569 s on seed 1. Seed 1's DSP PLL
lock reaches its synchronizer in 3.55 ns. After packing the netlist uses 70,198
logic cells (84%), 55,869 flip-flops (66%), 200 of 208 block RAMs, 134 of 156 multipliers and both
DCSCs.

Before and after on the committed seed, against `runs/pnr-24-decoder-stages`
(7d6dfd048453c0bd):

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive |
|---|---|---|---|---|---|---|
| 4 | 104.06 → 101.47 | 142.65 → 138.93 | 109.91 → 129.87 | 146.43 → 131.80 | 132.07 → 144.20 | 179.44 → 152.98 |

Placement differs between the two netlists, so these changes are not attributed to the RTL.

## Limiting paths of the committed seed

| Clock | Limiting path | Logic, routing (ns) |
|---|---|---|
| DSP | the scheduler's sampled frame sync into its next frame-cycle count | 3.56, 6.30 |
| host | the host block's flash address into the flash controller's read word | 2.19, 5.00 |
| HyperRAM | the controller's first-data count into its chip-select state | 2.52, 5.18 |
| left link | the left bridge's target reset into a marker synchronizer's reset chain | 0.86, 6.72 |
| right link | an aligner's window register into its next-pick register | 2.02, 4.92 |
| RGMII receive | the receiver's FIFO level into the frame FIFO's full flag | 2.35, 4.19 |

## Fallback image

The fallback image of the same sources (`FALLBACK=1`, synthesized by `make synth-fallback`) ran
on seed 4 (the folder of `flow/images.sh`) and on seeds 1, 2 and 3 with `flow/pnr.sh`. When
three of them had missed the host clock, seeds 5, 6 and 7 were started at 16:22. Every run still
routing was stopped at 18:45.

```
fallback seed 1, Router1 time 5833.52s: clk_host at 120.13 MHz (the host block's flash address into the flash controller's start registers, 2.38 ns logic, 5.95 ns routing); every other clock, hold, crossing and lock delay met
fallback seed 4, Router1 time 8229.75s: clk_host at 119.40 MHz (the same path, 2.38 ns logic, 6.00 ns routing); every other clock, hold, crossing and lock delay met
fallback seed 3, Router1 time 8950.70s: clk_host at 117.67 MHz (the same path, 2.19 ns logic, 6.30 ns routing) and clk_dsp at 88.68 MHz (a correlation lane's read valid into its step register, 1.65 ns logic, 9.62 ns routing); hold, every crossing and lock delay met
fallback seed 5, Router1 time 5616.99s: clk_host at 118.86 MHz (the same path, 2.38 ns logic, 6.04 ns routing); every other clock, hold, crossing and lock delay met, DSP at 92.57 MHz
fallback seed 2: stopped at 18:45 with 460 arcs open, below 1,000 since about 16:10
fallback seeds 6 and 7: stopped at 18:45 with 42,660 and 37,043 arcs open
```

The path starts at the host block's flash address register and runs through the address compare
of the command write, the refusal, the start decision and the fallback image's start-up and
recheck selection into the controller's step, header and operation registers, about 13 LUT
levels. In the working image the same address reaches the flash controller's read word in
7.19 ns on seed 4, its host limit, and on seed 1 the working image misses on it as well. On
7d6dfd048453c0bd the fallback image met every clock on seeds 1, 2 and 3 with the same flash
controller, so the path sits at the edge of the host period and placement decides it; four
finished fallback seeds of four and one working seed of two now miss it. No bitstream of this
netlist is packed. A register stage on the flash controller's host write (address, data and
strobe) would take the address compare and the refusal out of the path; it is not built.

## Picture

`placement_seed4.png` shows the committed seed 4 coloured by unit, drawn by `flow/pnr.sh`.
