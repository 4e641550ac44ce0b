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
