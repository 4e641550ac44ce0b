# Grade-7 starting point after the register-bus pipeline

Netlist f5ba5c79b045fa9f (the RTL of commit 6796e6a, `runs/pnr-14-register-bus`) was placed
and routed with `--speed 7` on seeds 1 and 2 (`make pnr-grade7`, nextpnr-ecp5 0.11.1, static
placer, router1), beside the grade-8 seeds of the same netlist. It replaces the starting point
of `runs/pnr-11-grade7-baseline` (netlist c88b6b2da8c12b85), which had neither the DSP-block
products of the FFT twiddles nor the register-bus changes.

## Result

```
seed 2, Router1 time 4254.94s
    ERROR: Max frequency for clock                '$glbnet$clk_host': 101.20 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                '$glbnet$clk_left': 116.59 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock               '$glbnet$clk_right': 118.06 MHz (FAIL at 120.00 MHz)
seed 1, stopped with 14,696 arcs open after 7,138 s of routing (266 s per batch at the end)
```

| Clock | Target (MHz) | f5ba5c7 seed 2 | c88b6b2 seed 2 | Limiting path on f5ba5c7 seed 2 | Logic, routing (ns) |
|---|---|---|---|---|---|
| DSP | 92.17 | 93.55 | 80.89 miss | the scheduler's frame cycle count into its sampling enable | 3.47, 7.22 |
| host | 125 | 101.20 miss | 113.68 miss | the DSP bridge's copy of the DSP reset into the lost-report unit's cursor | 2.12, 7.76 |
| left link | 120 | 116.59 miss | 108.17 miss | an antenna's deskew front into its elastic FIFO write data | 2.12, 6.45 |
| right link | 120 | 118.06 miss | 123.27 | an antenna's deskew front into its elastic FIFO read enable | 2.12, 6.35 |
| RGMII receive | 125 | 128.83 | 136.69 | the receive control register into the frame FIFO's write enable | 1.50, 6.26 |
| HyperRAM | 100 | 135.45 | 122.14 | | |

Hold is met and every crossing is inside its bound (worst 7.14 ns against 8.00, host to left
link). The DSP clock now meets grade 7 on this seed, from the DSP-block products and the
registered NCO outputs. The host limit is the merged synchronizer of the DSP reset that also
limited seed 2 on grade 8, and a5c9402 gives the report units their own last stage. Both link
limits are the deskew front into the elastic FIFO, the first change the plan names for the link
clocks. The host reset into the left bridge's synchronizer clear, which exceeded its crossing
bound on c88b6b2, is gone with the new clear of the bridges' host side.

The picture (`placement_f5ba_seed2.png`) shows seed 2 coloured by unit.

## Netlist aa416aeb4a20ea63

The netlist of commit a5c9402 (the host clock fixes of `runs/pnr-15-host-clock`) was routed on
grade 7 on the same two seeds. Seed 2 finished, and seed 1 was stopped with 43,009 arcs open
after 7,320 s.

```
seed 2, Router1 time 4031.61s
    ERROR: Max frequency for clock                '$glbnet$clk_host': 106.38 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                '$glbnet$clk_left': 115.30 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock               '$glbnet$clk_right': 112.89 MHz (FAIL at 120.00 MHz)
```

| Clock | Target (MHz) | aa416ae seed 2 | Limiting path | Logic, routing (ns) |
|---|---|---|---|---|
| DSP | 92.17 | 96.68 | a correlation lane's ECC flag into a combining store's write data | 1.92, 8.43 |
| host | 125 | 106.38 miss | the report units' own copy of the DSP reset into the lost-report cursor, 7 LUT levels | 2.12, 7.28 |
| left link | 120 | 115.30 miss | an antenna's deskew front into its elastic FIFO | 2.12, 6.55 |
| right link | 120 | 112.89 miss | the right link block's address copy into its read data | 1.29, 7.57 |
| RGMII receive | 125 | 144.15 | | |
| HyperRAM | 100 | 123.37 | | |

Hold is met and every crossing is inside its bound (worst 7.12 ns against 8.00). The copy of the
DSP reset now starts beside the lost-report unit, and the path is the unit's own cursor logic
spread over the host area, so the grade-7 host clock needs the cursor compare registered, as the
plan names. The right link ends in the last field select of the link block, which grade 8 meets
on every routed seed of both register-bus netlists.
