# The netlist with the registered DSP reset start on grade 8

Netlist 2fa509c49ef8271f is the RTL of commit a0358a5: netlist aa416aeb4a20ea63 of
`runs/pnr-15-host-clock` with the two changes that its limits asked for.

- `lost_reports` registers the DSP reset and the start of a reset, so the slot-start take and the
  cursor logic begin at flip-flops inside the unit (seed 4 of aa416aeb4a20ea63 missed the host
  clock at 118.29 MHz from the report units' reset copy through 8 LUT levels into the cursor).
- `dsp_regs` copies its status inputs beside its local-word select (seed 1's DSP limit was the
  address copy into the registered local word, 8.87 ns of routing).

It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
grade 8, static placer, router1, no allow-fail option), beside the fallback image's route on seed
4, the grade-7 seeds 1 and 2 (`make pnr-grade7`), the full set, coverage and the netlist smoke
test.

## Result

Seed 3 finished after 17,389 s of routing and meets every clock, hold and every crossing bound,
and its configuration packs with `ecppack --compress` (1,931,583 bytes). The committed seed 4
and seeds 1 and 2 did not finish in the session, so the release bar (the committed seed and one
other) is not met on this netlist: it is open, with seed 3 as the other seed. Every seed placed
in 450 to 566 s of simulated annealing. Router1 then took every seed into a long tail of
congestion; at 03:25 the arcs still open were

```
seed 3, Router1 time 17388.93s: every clock, crossing and hold check meets its target
seed 1, 3,712 arcs open after 17,943 s
seed 2,   186 arcs open after 17,613 s (about 130 to 600 since 9,700 s)
seed 4,   636 arcs open after 18,013 s (between 630 and 1,250 since 14,300 s)
```

and seeds 1, 2 and 4 were stopped with the session.

| Clock | Target (MHz) | Seed 3 | aa416 seed 1 | aa416 seed 4 |
|---|---|---|---|---|
| DSP | 92.17 | 103.49 | 95.02 | 98.49 |
| host | 125 | 128.63 | 125.83 | 118.29 miss |
| left link | 120 | 127.18 | 140.73 | 144.55 |
| right link | 120 | 141.52 | 143.70 | 131.86 |
| RGMII receive | 125 | 163.48 | 168.29 | 203.87 |
| HyperRAM | 100 | 152.77 | 148.41 | 118.29 |
| Worst crossing (ns, bound) | | 5.90 (8.00) | 5.75 (8.33) | 6.55 (8.00) |

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 3 | host | the lost-report unit's registered slot start into its cursor occasion | 1.65, 6.12 |
| 3 | DSP | the scheduler's sampling strobe into the right link side's sample strobe register | 1.65, 8.01 |
| 3 | left link | a deskew front register into the clock enable behind the antenna's FIFO pop | 1.84, 6.03 |

The host limit of seed 3 still lies in the lost-report unit's cursor logic, now from the
registered slot start with 2.8% to spare, no longer from the DSP reset copy. Router1 prints only the count of open arcs, not
where they are, so the congested region was not found. The placement estimates before routing
(nextpnr's own, not timing) put the host clock at 79.88, 102.73, 94.38 and 92.70 MHz and the
DSP clock at 72.32, 76.38, 69.80 and 66.93 MHz on seeds 1 to 4; these are placement estimates,
not routed timing, and were not compared with the estimates of earlier netlists.

Netlist aa416aeb4a20ea63 took 4,998 and 6,531 s to route on seeds 1 and 4 while eight to ten
runs shared the machine; this time seven placement runs and up to three simulations shared it.
The status copies add 370 flip-flops; after packing the netlist uses 70,130 logic cells (83%)
and 54,931 flip-flops (65%), against 70,106 and 54,560 on aa416aeb4a20ea63.

## Fallback image, seed 4

The fallback image of the same sources (`FALLBACK=1`) finished on seed 4 after 10,302 s of
routing. It meets hold and every crossing bound (worst 6.21 ns from the host clock into the left
link clock, bound 8.00) and misses the host clock:

```
| `clk_dsp` | 92.17 | 99.32 | PASS |
| `clk_host` | 125.00 | 120.37 | FAIL |
| `clk_hram` | 100.00 | 146.50 | PASS |
| `clk_left` | 120.00 | 136.04 | PASS |
| `clk_right` | 120.00 | 142.33 | PASS |
| `rgmii_rxc` | 125.00 | 130.58 | PASS |
```

The host path runs from the read-side clear of the register bus's frame FIFO (RGMII receive into
host, `bus.frame_fifo.rd_clear`, at tile 91,30) through the FIFO's `fetch` term (34,4) into the
clock enable of its read pointer (83,47): one LUT, 0.57 ns of logic and 7.73 ns of routing. The
clear only blocks `fetch` in cycles in which the pointer flip-flops are held by the same clear
as an asynchronous reset, so the term looks removable; that is reasoning, not built or run. The
route of the fallback image on seed 2, started at 01:36, finished after 5,569 s and meets every
clock, hold and crossing bound (DSP 108.64, host 134.86, HyperRAM 112.46, left 130.14, right
142.27, RGMII receive 133.46 MHz); seed 1 was stopped with the session. The images were built
from seed 3's working image and seed 2's fallback image (`runs/images-03-reset-start`).

## Grade 7

Seed 2 of `make pnr-grade7` on this netlist was stopped with 405 arcs open after 14,397 s of
routing, and seed 1 was stopped at 01:09 with 49,717 arcs open after 7,759 s to free a core. The
grade-7 starting point stays that of `runs/pnr-16-grade7-register-bus`.

## Picture

`placement_seed3.png` shows seed 3's placement coloured by unit, drawn by `flow/pnr.sh`.
