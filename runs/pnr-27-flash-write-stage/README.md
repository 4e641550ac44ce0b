# The netlist with the flash write stage on grade 8

Netlist a2078783bc23ecd1 is the RTL of commit dc41db0: netlist b01f7c74f1dded32 of
`runs/pnr-26-crossing-mends` with a register stage on the flash controller's host write. The
stage decodes the port's word address into three write strobes and holds the word and the data,
so the refusal decode and the start registers begin at flip-flops by the controller instead of
at the host block's flash port registers. `flow/check_crossings.py` passes on this netlist and on
its fallback netlist (663 crossing inputs in 88 groups, no failure).

It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
grade 8, static placer, router1, no allow-fail option), beside the fallback image on seeds 4
(the folder of `flow/images.sh`), 1, 2, 3 and 5, all started at 19:18, and beside the full set,
coverage, the four-state run, the netlist smoke test and a clean-clone CI run.

## Result

The committed seed 4 meets every clock, hold, crossing and lock bound after 18,689 s of router1
(finished at 00:47), and so does seed 2, so the release 1.0 bar, the committed seed and at least
one other, is met on this netlist. Seed 3 misses the host clock at 121.83 MHz and meets
everything else. Seed 1 had 29,414 arcs open after 18,568 s at 00:48 and is reported
unfinished; it was stopped with the session's other runs.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Worst crossing (ns, bound) | Router1 (s) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 98.78 | 128.52 | 132.45 | 141.54 | 147.67 | 146.07 | 6.83 (8.00), host to left | 18,689 | meets |
| 1 | stopped | | | | | | | 29,414 arcs open at 00:48 | unfinished |
| 2 | 97.39 | 140.81 | 132.03 | 151.08 | 143.80 | 159.46 | 6.92 (8.33), right to DSP | 5,332 | meets |
| 3 | 95.05 | 121.83 miss | 145.52 | 135.04 | 137.32 | 157.48 | 6.30 (8.00), host to left | 9,993 | misses host |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | | |

Figures in MHz, from each seed's `summary.md`; the worst crossing is the one with the least slack
to its bound. Every finished seed routes with no hold violation and meets every PLL lock bound.
After packing the netlist uses 70,317 logic cells (84%), 55,910 flip-flops (66%), 200 of 208
block RAMs, 134 of 156 multipliers and both DCSCs.

No finished seed, working or fallback, has its limiting host path in the flash controller's
write decode, the path on which every host miss of b01f7c74f1dded32 lay. Seed 3 misses the host
clock on another path: the lost-report unit's slot-start flag into its cursor slot register
(1.84 ns logic, 6.37 ns routing), a path whose logic is unchanged from b01f7c74f1dded32. On every
seed that meets the host clock it is not the limiting path, so it meets there.

Limiting paths of the committed seed 4:

| Clock | Limiting path | Logic, routing (ns) |
|---|---|---|
| DSP | the DSP register block's local address into its held read word | 1.65, 8.47 |
| host | the transmitter's frame word count into itself | 2.31, 5.47 |
| HyperRAM | the bridge's target reset into an RWDS sample register's reset (to the falling edge) | 0.68, 3.09 |
| left link | an aligner's window register into its next-pick register | 1.84, 5.23 |
| right link | the training position into a lane's delay step (`MOVE`) | 1.39, 5.38 |
| RGMII receive | the receiver's FIFO level into the frame FIFO's full flag | 2.35, 4.50 |

Limiting paths of seed 2:

| Clock | Limiting path | Logic, routing (ns) |
|---|---|---|
| DSP | a half-band filter's even-sample flag into the register behind its back store's block RAM | 2.48, 7.79 |
| host | the host block's late word address into its read data register | 1.65, 5.45 |
| HyperRAM | the bridge's target reset into the clock enable register (to the falling edge) | 0.68, 3.11 |
| left link | an elastic FIFO's reset state into an antenna's pop enable | 1.48, 5.14 |
| right link | an elastic FIFO's write level into the side's level register | 2.51, 4.45 |
| RGMII receive | the receiver's FIFO level into the frame FIFO's full flag | 2.35, 3.92 |

The DSP PLL lock reaches its host-domain synchronizer in 3.36 ns on seed 4, 2.62 ns on seed 2 and 3.43 ns on seed 3,
against one host period. The simulated annealing placement took 500 to 718 s per seed.

## Fallback image

The fallback image of the same sources (`FALLBACK=1`, synthesized by `make synth-fallback`) ran
on seed 4 (the folder of `flow/images.sh`) and on seeds 1, 2, 3 and 5 with `flow/pnr.sh`.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Worst crossing (ns, bound) | Router1 (s) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 4 | 99.59 | 129.74 | 135.21 | 148.92 | 137.80 | 163.45 | 6.83 (8.00), host to HyperRAM | 15,009 | meets |
| 2 | 102.65 | 132.89 | 102.40 | 134.64 | 139.12 | 163.67 | 6.60 (8.00), host to HyperRAM | 4,321 | meets |
| 3 | 100.61 | 118.48 miss | 123.92 | 123.78 | 141.92 | 163.85 | 9.98 (8.00) miss, host to HyperRAM | 7,561 | misses host and a crossing |
| 1 | stopped | | | | | | | 1,298 arcs open at 00:48 | unfinished |
| 5 | stopped | | | | | | | 51,877 arcs open at 00:48 | unfinished |

Fallback seed 3 misses the host clock on the right bridge's last-taken flag into the reset of
its read data register (0.86 ns logic, 7.58 ns routing) and the host to HyperRAM crossing on the
host reset into the HyperRAM bridge's target reset and on into the reset synchronizer of the
read-out FIFO (9.98 ns against 8.00, 9.12 ns of it routing across the die). Neither logic changed
from b01f7c74f1dded32, and both meet on every finished seed that meets the host clock and that
crossing, since nextpnr reports the slowest path of each.

Fallback seed 4, the seed of `make images`, limits the host clock at the frame FIFO's empty flag
into the transmitter's frame word count (1.91 ns logic, 5.80 ns routing) and the DSP clock at
the scheduler's frame cycle into its relock decision (3.23, 6.81). Fallback seed 2 limits the
host clock inside the flash controller, from the fallback check's record register into its read
word (2.02, 5.51). Its HyperRAM clock meets at 102.40 MHz on the bridge's target reset into a
data register's reset, a path to the falling edge (0.68, 4.20).

## Picture

`placement_seed4.png` shows the committed seed 4 coloured by unit, drawn by `flow/pnr.sh`.
