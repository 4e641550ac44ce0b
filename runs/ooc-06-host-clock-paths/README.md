# Host clock paths into the transmitter and the lost-slot cursor, grade 8

In the routed image of commit 3f0b4cf (seed 2, 117.01 MHz) the host clock ended in a path from
the store's `read_frame` through its frame ready compare, the arbiter's start decision and the
`frame_start` net (placed 26 columns and 11 rows away) into the enables of the transmitter's word
address registers. `host_port` alone (`runs/ooc-05-second-path-fixes`) ended in the store's commit
into the lost-slot cursor. Both units were timed alone before and after the changes with
`make ooc UNIT=name FREQ=125`, seed 1, and with `nextpnr-ecp5 --seed 2` on the same netlist,
one run at a time.

| Unit | Commit | Seed 1 | Seed 2 | Limiting path |
|---|---|---|---|---|
| `host_port` | e1783bd | 147.67 | 153.75 | store commit into the lost-slot state machine (seed 1), DSP reset start through `take_start` (seed 2) |
| `host_port` | a32ba2d | 158.58 | 159.36 | store commit into the lost-slot cursor |
| `host_port` | fdacff2 | 165.10 | 172.15 | lost-slot sending state into the cursor occasion (seed 1) |
| `host_bus` | e1783bd | 159.11 | 168.83 | receive frame FIFO read pointer (seed 1), read-out word count into the read-out header (seed 2) |
| `host_bus` | fdacff2 | 165.56 | 161.21 | receive frame FIFO read pointer |

Figures are the host clock in MHz after routing. `host_port` takes 967 LUT4, 957 flip-flops and
2 DP16KD at fdacff2, against 1,024 LUT4 and 993 flip-flops at e1783bd. `host_bus` takes 3,497
LUT4 and 2,588 flip-flops, against 3,509 and 2,587.

```
e1783bd seed 1:  clk-to-q 0.40  0.40 Source report_idle_..._TRELLIS_FF_Q (report_store.sv, in_ready)
                 setup    0.00  6.77 Source store.flagged_..._TRELLIS_FF_DI (lost_reports.sv, state)
                 1.84 ns logic, 4.94 ns routing
fdacff2 seed 1:  setup    0.00  6.06 Source lost.next_occasion_..._TRELLIS_FF_Q (lost_reports.sv, state)
                 1.84 ns logic, 4.22 ns routing
```

## Causes and fixes

The arbiter's start was a same-cycle function of the store's pointer compare and of the
transmitter's idle state, and it fanned out to 122 enables. The store now registers
`frame_ready` (set by a commit, cleared by the frame done of the last frame held), and
`frame_tx` registers `start`, which reaches the arbiter and the enables one cycle later. In the
netlist of fdacff2 `frame_start` is driven by a flip-flop. Every source holds its ready until its
frame is done, and the arbiter still chooses at the start, so frames and their order are unchanged
and each frame starts one host cycle later. The latency derivation gains 4 host cycles.

The commit reached the cursor through the word compare in the store, the cursor's shared
adders and two later selects. The store keeps the last word mark in a register, lost_reports
forms the cursor's next slot and occasion a cycle ahead from the store's copies and makes the
move its last select. On the next run the slot start from its synchronizer, through `take_start`,
and the store's frame ready took over, so the slot start is registered once more and the frame
ready is formed from the commit and the frame done directly. The store's block RAM now reads
without a bypass of a same-address write, which cannot occur while a frame is sent and which had
put a LUT between the RAM output and `read_data`.

## Open

`host_port` misses the 167 MHz margin on seed 1 by 1.9 MHz, in the sending branch of
lost_reports. `host_bus` misses it on both seeds in the receive frame FIFO, which these changes do
not touch. Path A lies between the two units, so only a routed image shows it, and none was run.
Seed 3 was not run.
