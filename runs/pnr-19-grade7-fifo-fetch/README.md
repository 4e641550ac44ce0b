# Grade-7 starting point on the netlist with the FIFO fetch free of the read-side clear

Netlist 0dcfa6dbb58d27e5 (the RTL of commit f99385d, `runs/pnr-18-fifo-fetch`) was placed and
routed with `--speed 7` on seeds 1 and 2 (`make pnr-grade7`, nextpnr-ecp5 0.11.1, static placer,
router1, no allow-fail option), beside the grade-8 seeds of the same netlist. Both seeds finished.
It replaces the starting point of `runs/pnr-16-grade7-register-bus` (netlist f5ba5c79b045fa9f,
commit 6796e6a); the netlists between them (aa416aeb4a20ea63, 2fa509c49ef8271f) did not finish a
grade-7 seed.

## Result

| Clock | Target (MHz) | Seed 2 | Seed 1 | f5ba5c7 seed 2 | Limiting path on seed 2 | Logic, routing (ns) |
|---|---|---|---|---|---|---|
| DSP | 92.17 | 81.87 miss | 81.43 miss | 93.55 | the scheduler's sampling state into the left link side's slot-start copy | 2.12, 10.09 |
| host | 125 | 129.82 | 112.41 miss | 101.20 miss | the host block's registered write take into the clock enable of the transmitter's frame word count | 1.71, 5.99 |
| left link | 120 | 120.88 | 115.29 miss | 116.59 miss | an antenna's deskew front into the clock enable of its elastic FIFO's full flag | 2.12, 6.15 |
| right link | 120 | 122.61 | 113.92 miss | 118.06 miss | a lane's input register into its aligner's realign flag | 1.75, 6.41 |
| RGMII receive | 125 | 156.03 | 133.28 | 128.83 | the frame receiver's state into its FIFO data enable | 1.50, 4.91 |
| HyperRAM | 100 | 124.88 | 129.77 | 135.45 | the RWDS sample into the controller's register word enable | 2.56, 5.45 |

Router1 took 5,967 s on seed 2 and 7,077 s on seed 1. Hold is met on both seeds. Every crossing
of seed 2 is inside its bound (worst 7.65 ns against 8.00, host to left link). On seed 1 the
host-to-RGMII-receive crossing is 8.21 ns against its bound of 8.00, and the flow reports it as a
miss: the host reset runs through one LUT (the frame FIFO's combined reset, `rst_in`) into the
asynchronous set of a reset synchronizer on the RGMII receive clock (`bus.full_drop_sync`),
1.02 ns of logic and 7.19 ns of routing.

On seed 1 the host limit is the host reset into the left bridge's read data (1.02, 7.87 ns), the
left link limit a deskew front into the FIFO write data (1.92, 6.76 ns), the right link limit a
deskew front into the pop enable (2.12, 6.65 ns) and the DSP limit the same scheduler path as on
seed 2 (2.12, 10.16 ns).

On seed 2 only the DSP clock misses grade 7. The path starts at the scheduler's sampling state
at tile (60,17) and passes through the next-value logic of the sample timing, whose LUTs lie at
(60,16), (61,38) and (62,45), so the signal crosses between rows 16 and 38 four times before it
reaches the left side's copy of the slot start at (61,56). The DSP clock met grade 7 on seed 2 of
f5ba5c79b045fa9f (93.55 MHz), where this path did not limit. The same path limits the grade-8
DSP clock on seed 1 of this netlist (89.91 MHz) and on the fallback image's seed 2 (90.99 MHz),
so it is the first change for both grades; *PRACH receiver specification*, section Grade-7
release, lists it.

## Picture

`placement_seed2.png` shows seed 2's placement coloured by unit, drawn by `flow/pnr.sh`.
