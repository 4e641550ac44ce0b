# Grade-7 starting point

The release 1.0 netlist (c88b6b2da8c12b85, the RTL of commit 3294208) was placed and routed
with `--speed 7` on seeds 1 and 2 (`make pnr-grade7`, static placer, router1, no allow-fail),
side by side with the four grade-8 seeds of `runs/pnr-10-release-grade8` on a loaded machine.
The netlist of fc5ccd4 (d5376e7e455579f7), the one before the DSP-block products, was routed on
grade 7 as well on seed 1 to show what the register stages of this release changed. Nothing
was built for grade 7; the plan is in *PRACH receiver specification*, section Grade-7 release.

## Result

Seed 2 of the release netlist routed in 6,158 s with no hold violation and misses three clocks
and one crossing bound:

```
Info: Max frequency for clock               '$glbnet$clk_right': 123.27 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_left': 108.17 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_hram': 122.14 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 136.69 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_dsp': 80.89 MHz (FAIL at 92.17 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_host': 113.68 MHz (FAIL at 125.00 MHz)
```

| Clock | Target (MHz) | Release seed 2 | fc5ccd4 seed 1 | Limiting path on release seed 2 |
|---|---|---|---|---|
| DSP | 92.17 | 80.89 | 73.51 | extractor 2's half-band store, its read address register to the register behind the block RAM output (2.89 ns logic, 9.47 ns routing) |
| host | 125 | 113.68 | 128.57 | the flash address register of the host block into the flash controller's read word (1.92, 6.88) |
| left link | 120 | 108.17 | 114.22 | antenna 3's deskew front into its elastic FIFO read enable (2.12, 7.12) |
| right link | 120 | 123.27 | 112.17 | the aligner's pick register into a decoder field (1.92, 6.20) |
| RGMII receive | 125 | 136.69 | 165.81 | the receive control register into the frame FIFO write enables |
| HyperRAM | 100 | 122.14 | 106.89 | the controller's first-data flag into the register word enables |

On fc5ccd4 the DSP limit was an FFT twiddle product, its fabric operand register at (69,78),
the multiplier at (114,34) and the product register at (94,87), 9.65 ns of routing. With the
extractor and window-selection products in DSP blocks the release netlist gains 10% on the DSP
clock at grade 7 on these seeds, and the limit moves to a half-band store read.

The crossing from the host clock to the left link clock takes 10.76 ns against its bound of
8.00 ns. Its path is the host reset into the asynchronous clear of the left register bridge's
reset synchronizer (`bus.left_bridge.target_side.chain`), 9.74 ns of routing from (103,2) to
(51,42) and back to (105,4). The clear acts asynchronously and its release is synchronized, so
the path carries no data, but the crossing check bounds every path alike and the plan keeps it
inside the bound.

Seed 1 of the release netlist was stopped after 5,699 s with 62,362 arcs still open, to free a
core for the grade-8 seeds, and counts as failed. Its placement estimate before routing was DSP
48.28, host 100.25, left 74.13, right 97.00, RGMII receive 123.41 and HyperRAM 75.32 MHz.
Seed 2 of fc5ccd4 was stopped with about 22,000 arcs open after 5,991 s for the same reason.

The picture (`placement_seed2.png`) shows release seed 2 coloured by unit.

## Not run

Seeds 3 and 4 on grade 7, and any grade-7 change. The crossing and clock checks of
`flow/timing_summary.py` ran on both finished seeds.
