# Register-bus pipeline on grade 8

Netlist f5ba5c79b045fa9f is the RTL of commit 6796e6a: the release RTL of
`runs/pnr-13-release-grade8` with three register-bus changes. Each link block picks one lane
and one antenna of each pair in one cycle and the pair in the next, so the link bridges read in
four cycles. The DSP register block registers its own status word beside the blocks' read data.
A bridge's host side is cleared by the host reset itself and by the target side's clear through
a synchronizer on the host clock, so the host reset no longer reaches a synchronizer beside the
target side. It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`,
nextpnr-ecp5 0.11.1, grade 8, static placer, router1, no allow-fail option), next to the
grade-7 runs, the fallback image and the netlist runs of the same commit.

## Result

None of the register-bus paths that limited `runs/pnr-13-release-grade8` limits a clock on any
seed. Seed 1 meets every clock, hold and every crossing bound. Seeds 2 and 4 miss the host
clock on two other paths, and seed 3 did not finish:

```
seed 1, Router1 time 8759.52s: every clock, crossing and hold check meets its target
seed 2, Router1 time 3053.11s
    ERROR: Max frequency for clock                '$glbnet$clk_host': 124.07 MHz (FAIL at 125.00 MHz)
seed 4, Router1 time 5480.67s
    ERROR: Max frequency for clock                '$glbnet$clk_host': 116.48 MHz (FAIL at 125.00 MHz)
seed 3, stopped with 1,605 arcs open after 9,097 s of routing
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 | b237 seed 1 | b237 seed 2 | b237 seed 4 |
|---|---|---|---|---|---|---|---|
| DSP | 92.17 | 102.42 | 102.52 | 105.79 | 100.15 | 102.67 | 101.53 |
| host | 125 | 139.06 | 124.07 miss | 116.48 miss | 135.81 | 117.74 miss | 129.57 |
| left link | 120 | 129.63 | 124.29 | 140.53 | 117.66 miss | 127.00 | 140.85 |
| right link | 120 | 127.32 | 142.33 | 137.80 | 123.69 | 117.44 miss | 140.49 |
| RGMII receive | 125 | 180.51 | 182.28 | 185.80 | 173.43 | 157.78 | 166.11 |
| HyperRAM | 100 | 132.71 | 140.55 | 111.66 | 123.92 | 128.63 | 112.23 |
| Worst crossing (ns, bound) | | 6.23 (8.33) | 6.23 (8.00) | 6.00 (8.33) | 6.38 (8.33) | 6.73 (8.33) | 5.74 (8.00) |

Hold is met on seeds 1, 2 and 4. After packing the image uses 70,047 logic cells (83%) and
54,526 flip-flops (65%), 529 flip-flops more than b23737dd735c8f24.

| Seed | Missed clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 2 | host | the DSP bridge's copy of the DSP reset (`target_down`) into the lost-report unit's cursor, 7 LUT levels | 1.66, 6.40 |
| 4 | host | the transmit arbiter's source flag (`sending_response`) through the select of the three sources' words into the transmitter's byte register | 1.48, 7.11 |

Synthesis merged the host port's synchronizer of the DSP reset with the DSP bridge's identical
one, so the lost-report unit and the frame store took the copy placed beside the bridge, 1.87 ns
of routing away. The transmitter's byte select takes the word of the source being sent from the
report store, the response buffer or the read-out buffer in the same cycle, and those lie apart
on the die. The RTL of the next record (`runs/pnr-15-host-clock`) registers the arbiter's word
and gives the report units their own copy of the DSP reset. There the source select limits no
seed, but the cursor path still limits the host clock on seed 4, from the new copy. On seed 1
the limits are a half-band store of an extractor (DSP), the left side's clock-watch reset into
the host block's read data (host) and the deskew front of an antenna (left link).

The picture (`placement_seed1.png`) shows seed 1 coloured by unit. Only seed 1 of this netlist
meets the release bar, so no image was packed from it, and its fallback route was stopped when
the next netlist was built.
