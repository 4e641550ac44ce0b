# FFT twiddle products and NCO table registers on grade 8

Netlist 708f36270b8921c8 is the RTL of commit ea75198: the release netlist of
`runs/pnr-10-release-grade8` with the FFT twiddle products formed in DSP-block registers and the
extractor's NCO table outputs registered, which were the DSP limits of its seeds 3 and 4. It was
placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1, grade 8,
static placer, router1, no allow-fail option). A top-level short set, a full-set capture case,
the four-state run and later the seeds of the next netlist shared the machine.

## Result

Seeds 1 and 4 meet every clock, hold and every crossing bound, and seed 2 misses the DSP clock
by 3%:

```
seed 4, Router1 time 1915.21s
Max frequency for clock               '$glbnet$clk_right': 124.10 MHz (PASS at 120.00 MHz)
Max frequency for clock                '$glbnet$clk_left': 140.04 MHz (PASS at 120.00 MHz)
Max frequency for clock                '$glbnet$clk_hram': 147.97 MHz (PASS at 100.00 MHz)
Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 203.62 MHz (PASS at 125.00 MHz)
Max frequency for clock                 '$glbnet$clk_dsp': 98.84 MHz (PASS at 92.17 MHz)
Max frequency for clock                '$glbnet$clk_host': 133.33 MHz (PASS at 125.00 MHz)

seed 2, Router1 time 3249.46s
ERROR: Max frequency for clock                 '$glbnet$clk_dsp': 89.24 MHz (FAIL at 92.17 MHz)
```

| Clock | Target (MHz) | c88b6b2 seed 3 | c88b6b2 seed 4 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|---|
| DSP | 92.17 | 90.17 miss | 98.61 | 97.51 | 89.24 miss | 98.84 |
| host | 125 | 127.03 | 133.60 | 141.16 | 136.84 | 133.33 |
| left link | 120 | 132.15 | 124.39 | 122.41 | 141.56 | 140.04 |
| right link | 120 | 145.16 | 138.01 | 144.28 | 148.30 | 124.10 |
| RGMII receive | 125 | 132.26 | 174.79 | 158.08 | 192.34 | 203.62 |
| HyperRAM | 100 | 121.39 | 106.32 | 137.01 | 140.23 | 147.97 |
| Worst crossing (ns, bound) | | | 6.81 (8.33) | 7.48 (8.33), left to DSP | 6.01 (8.00), host to left | 5.22 (8.00), host to left |
| Router1 (s) | | 11,125 | 8,979 | 3,508 | 3,249 | 1,915 |

Seed 3 was stopped with 37,561 arcs open after 4,087 s of routing, to free its core for the
seeds of the next netlist, so it has no result. Hold is met on seeds 1, 2 and 4.

The twiddle products and the NCO registers left every path of the earlier limits with slack.
The DSP limit of all three routed seeds is now the DSP register block of the register bus:

| Seed | DSP limiting path | Logic, routing (ns) |
|---|---|---|
| 1 | `bus.dsp_block.address` into `reg_rdata` bit 30 | 1.84, 8.42 |
| 2 | `bus.dsp_block.address` into `reg_rdata` bit 0 | 1.65, 9.55 |
| 4 | `bus.dsp_block.address` into `reg_rdata` bit 17 | 1.65, 8.46 |

The address copy selects the link counters (`link_underflow`, `link_marker`) and the status words
that arrive from both link sides and the DSP core, so the select fans out to LUTs placed near
those sources and the chosen word travels back to `reg_rdata` in the same cycle. Local copies
of those status inputs, or one more read cycle for the DSP bridge (its `READ_CYCLES` allows
up to 5), would cut the path in two. Neither is in this netlist.

After packing seed 4 uses 69,725 of 83,640 logic cells (83%), 53,907 flip-flops (64%, 1,343
fewer than c88b6b2), 200 of 208 block RAMs and 134 of 156 multipliers, the same multipliers as
before because the twiddle products already used MULT18X18D blocks without their registers.
The picture (`placement_seed4.png`) shows seed 4 coloured by unit.

## Not run

The fallback image of this netlist was started and stopped unfinished, and the netlist's RTL is
not the release RTL, which adds the flagged-report fix (`runs/top-11-flagged-host-resets`).
