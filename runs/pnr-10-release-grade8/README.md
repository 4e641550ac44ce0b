# Release 1.0 netlist on grade 8

The release 1.0 netlist (c88b6b2da8c12b85, the RTL of commit 3294208 and of the head) was placed
and routed on seeds 1 to 4 side by side with nextpnr-ecp5 0.11.1 for the LFE5U-85F in CABGA381,
speed grade 8, static placer and router1, no allow-fail option (`make pnr-seeds`). The two
grade-7 seeds of `runs/pnr-11-grade7-baseline`, a top-level short set and two clean-clone CI
runs shared the machine, so the router times are those of a loaded machine.

Against fc5ccd4 (`runs/pnr-08-fifth-image`) the netlist carries these changes, each with its
own record: the extractor's half-band stores registered and its mixer and half-band products in
DSP-block registers (`runs/ooc-08-extractor-dsp-blocks`), the window selection's squares in DSP
blocks (`runs/ooc-08-window-select-squares`), the read-out FIFO output, frame word count, DSP
bridge address and flash address compares in registers (`runs/ooc-08-host-bus-third`,
`runs/flash-02-poll-limit`), and the two-phase HyperRAM read capture through the two DCSCs with
the capture FIFO output registered (`runs/hram-02-read-capture`).

## Result

Seed 4 routed in 8,979 s and meets every clock, hold and every crossing bound, and
`ecppack` packed its bitstream (1,937,108 bytes, compressed):

```
Info: Max frequency for clock               '$glbnet$clk_right': 138.01 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_left': 124.39 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_hram': 106.32 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 174.79 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_dsp': 98.61 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                '$glbnet$clk_host': 133.60 MHz (PASS at 125.00 MHz)
Routing completed and the final timing analysis reports no hold violation.
```

Seed 3 routed in 11,125 s with no hold violation and every crossing inside its bound, and
misses the DSP clock by 2%:

```
Info: Max frequency for clock               '$glbnet$clk_right': 145.16 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_left': 132.15 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_hram': 121.39 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 132.26 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_dsp': 90.17 MHz (FAIL at 92.17 MHz)
Info: Max frequency for clock                '$glbnet$clk_host': 127.03 MHz (PASS at 125.00 MHz)
```

Its DSP limit is the second twiddle stage of correlation lane 1's IFFT: the fabric operand
register at (112,49), the multiplier without registers at (63,10) and the product register at
(83,40), 3.46 ns of logic and 7.63 ns of routing. The FFT twiddle products are the one group of
products that this release leaves outside the DSP-block registers, and seed 3 shows that they
now limit grade 8 as well as grade 7 (*PRACH receiver specification*, section Grade-7 release).

Seeds 1 and 2 had not finished routing when the record was written and count as failed: seed 1
with 32,356 arcs still open after 10,194 s and seed 2 with 1,617 after 11,122 s, where it had
stayed between 1,400 and 4,200 open arcs for the last 3,000 s. Router1 reports counts only, not
where the overused wires lie, so the congested region is not given. The release bar asks for
every clock and hold met on the committed seed and on at least one of three others, so it is
not met. The committed seed (`SEED` in the Makefile) is now 4, the one seed of this netlist
that meets every clock.

| Clock | Target (MHz) | fc5ccd4 seed 1 | fc5ccd4 seed 2 | fc5ccd4 seed 4 | Release seed 3 | Release seed 4 |
|---|---|---|---|---|---|---|
| DSP | 92.17 | 92.64 | 94.46 | 103.30 | 90.17 miss | 98.61 |
| host | 125 | 125.19 | 146.03 | 133.48 | 127.03 | 133.60 |
| left link | 120 | 125.75 | 133.51 | 116.55 miss | 132.15 | 124.39 |
| right link | 120 | 126.97 | 131.68 | 124.60 | 145.16 | 138.01 |
| RGMII receive | 125 | 157.95 | 196.77 | 167.34 | 132.26 | 174.79 |
| HyperRAM | 100 | 137.01 | 140.79 | 120.63 | 121.39 | 106.32 |

## Limiting paths of seed 4

| Clock | Path | Logic, routing (ns) |
|---|---|---|
| DSP | extractor 1's NCO cosine table, block RAM output into the coefficient register through the `c - s` subtractor | 4.98, 5.16 |
| host | the DSP bridge's target-down flag into the report store's flagged count | 1.48, 6.01 |
| left link | antenna 1's deskew front into its elastic FIFO read enable | 1.84, 6.20 |
| right link | antenna 1's deskew front into its deskew load enable | 1.84, 5.41 |
| RGMII receive | the receive control register into the frame FIFO write enables | 1.29, 4.43 |
| HyperRAM | the HyperRAM bridge's target reset into the clear of a DQ falling-edge register | 0.68, 4.02 |

The DSP limit moved from the mixer and half-band products to the NCO table outputs, which
feed the coefficient subtractor in the same cycle, as the extractor alone showed. Registering
them costs one mixer cycle. The HyperRAM clock lost margin (106.32 against 120.63 MHz on seed 4
of fc5ccd4) because the read capture's clock selects and the DQ registers now sit behind the
DCSCs. The worst crossing is the left link into the DSP clock, 6.81 ns against 8.33 ns.

After packing the image uses 69,801 of 83,640 logic cells (83%), 55,250 flip-flops (66%), 200
of 208 block RAMs, 134 of 156 multipliers and both DCSCs. The picture (`placement_seed4.png`)
shows seed 4 coloured by unit.

## Not run

The fallback image of this netlist was not routed, so `make images` has not run on it
(`runs/images-01-both-images` ran on d4193c1). Seeds 1 and 2 did not finish.
