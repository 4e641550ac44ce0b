# Host port report path

Reports travel from the DSP domain to the RGMII pins in four steps. The report sender in the DSP
domain stores each complete report. It hands the words, marked first and last, to an asynchronous
FIFO into the host domain. A two-entry register slice passes them on to the report store, which
commits a frame only after the last word of a whole report. The slice and the store's own ready
are registers, so the FIFO's read logic never waits on the store's accept in the same cycle. The
store's `frame_ready` is a register too, set by a commit and cleared by the `frame_done` of the
last frame held. The host bus's transmitter (`tx_arbiter` and `frame_tx`) starts a frame one host
cycle after it sees `frame_ready`. It sends each committed frame, reports before register
responses, and gives `frame_done` after the inter-frame gap. Only then does the store tell the
sender, which frees the report. A report can therefore be lost only by a reset of the DSP domain
before it has crossed, and a frame on the pins is cut only by a reset of the host domain, which
contains the MAC itself.

## Normal operation

The combining engine delivers 16-word reports on the `rep_*` bus. The sender keeps up to eight,
and `rep_ready` falls when all eight slots are taken. The store holds eight frames and presents
the oldest committed one on `frame_ready`, `read_word` and `read_data`, with the data two cycles
after the address (the second register is the block RAM's output register). Each report goes
out as one Ethernet II frame of 82 bytes from the destination address to the FCS, after a
preamble of seven 0x55 bytes and the SFD.

| Bytes | Content |
|---|---|
| 0 to 5 | Destination MAC address, default 02:00:00:00:00:01 |
| 6 to 11 | Source MAC address, default 02:00:00:00:00:02 |
| 12 to 13 | EtherType 0x88B5 |
| 14 to 77 | The 16 report words, each with its most significant byte first |
| 78 to 81 | CRC-32 FCS, least significant byte first |

Frames are separated by at least 12 idle byte times. A frame takes 90 byte times on the wire, so
four reports of a slot leave within 3.3 µs once they are committed.

## RGMII transmit

`rgmii_tx` runs on the 125 MHz host clock. Four ODDRX1F registers send the low nibble of
each byte on the rising edge and the high nibble on the falling edge, and a fifth sends TX_EN on
both edges (TX_ER is never set). TXC comes from a sixth ODDRX1F with the pattern 1, 0, clocked by
the 90 degree copy of the host clock from the same PLL. The PHY therefore sees TXC 2 ns after
each data edge and needs no transmit delay of its own. Because TXC and the data leave through
the same register type, the PLL phase sets their skew rather than the routing. If the PHY is
strapped to add its own delay, the 90 degree copy must be set to 0 degrees.

## Resets

| Event | Effect |
|---|---|
| DSP reset during a report on the `rep_*` bus | The partial report is dropped. `rep_ready` is low during the reset. |
| DSP reset while a report crosses | The FIFO clears on both sides. The store drops its partial frame when the next first word arrives, and counts it. |
| DSP reset while the store holds committed frames | The frames are still sent, but their acknowledges are suppressed, because the sender that stored them has been cleared. |
| Host reset while frames wait | The store, the register slice and the FIFO clear. The sender rewinds to the oldest report that was not acknowledged and sends every report again from its first word. |
| Host reset during a frame on the wire | The frame is cut on the wire. Its report is sent again complete. |

The sender drops a report that does not start with a first word or whose length is not 16 words,
and counts it. Every counter saturates.

| Counter | Domain | Counts |
|---|---|---|
| `malformed_count` | DSP | reports of the wrong form on the `rep_*` bus |
| `refused_count` | DSP | words on offer to the FIFO when a host reset began (sent again later) |
| `discarded_count` | host | partial frames dropped by the store |

`report_idle` (host domain) is high when the sender holds no report, no word is on the `rep_*`
bus, the FIFO output and the register slice hold no word and the store is not in the middle of a
report. The level is registered, so it follows these conditions one host cycle late. A DSP
reset requested by register waits for it.

A report whose acknowledge is lost in the reset of the host domain is sent twice. You can
recognize the copy by its slot count and occasion.

## Reports of slots lost to a DSP reset

Every enabled occasion of every slot must be reported, so the host domain stands in for the
slots that a DSP reset destroys. `lost_reports` runs on the power-on reset of the host domain.
It keeps a copy of the table, reduced to the enables, both roots and the generation, from the
table accesses that `host_bus` passes on, one copy per buffer loaded at each slot start, a
cursor at the first occasion not yet reported and a slot timer of 62,500 host cycles. The slot
starts come from the DSP domain through a pulse synchronizer.

| Event | Action |
|---|---|
| Report committed by the store | The cursor moves past its slot and occasion, and the slot counts of the run become those of the reports. |
| Slot start | The buffer's copy is loaded from the committed copy. A cursor two slots behind moves to the slot before. |
| DSP domain enters reset | A flagged report for every enabled occasion from the cursor to the slot in progress, each with its slot's copy, then the outage begins. The copies of the shadow and committed table return to their reset values. |
| Half-way through a slot period of the outage | A flagged report for every enabled occasion of that slot, from the committed copy. |
| First slot start after the reset | The outage ends, and the slot counts of the new run follow those of the flagged reports until its first report commits. It waits while a flagged report is held. |
| Host reset ends | The cursor returns to the oldest flagged report whose last byte had not left the pins, and every flagged report from there to the cursor at the reset is formed again. |

`lost_reports` keeps the slot, occasion and kind of each flagged report it has formed in a
16-entry distributed RAM, until the store reports with `flagged_left` that the frame's last byte
is on the pins. The store takes that from `frame_left` of the transmitter, which comes about ten
byte times ahead of `frame_done`, so a host reset in the gap does not repeat the report.

While it forms a report, `lost_reports` drives the store's input in place of the crossing, which
carries nothing then because the reset has cleared it. A flagged report has the DSP reset flag,
antenna mask 0, lost mask 0xFF and, in each index entry, its index and root only. The store
commits it like any other, and `flagged_count` counts the commits for `REPORT_FRAMES[31:24]`. The
32-bit compares and the sum that forms the slot count are registered a cycle ahead. So are the
slot count and occasion that a real report moves the cursor to, because the store takes them from
the second and third words and commits at the sixteenth. In simulation, a change of either in the
cycle before a commit stops with an error. The slot start is registered once more after its
synchronizer, which only adds a cycle to the synchronizer's latency. So is the DSP reset, and the
start of a reset is a register of its own, so the slot-start take and the cursor logic that the
start blocks begin at flip-flops inside the unit. An occasion table write answered OKAY needs the
DSP bridge out of its clear and a request and answer across both clocks after the DSP reset
ends, which takes longer than the five host cycles by which the unit's copy trails the release. The table entry at the
cursor (its enable, generation and roots) is registered a cycle ahead as well, and the unit waits
one cycle after every move of the cursor, entry to a sending state, table commit and start of a
DSP reset before it uses the entry again. A flagged report therefore takes one cycle more per
occasion, and its words come only from registers. In simulation, every cycle in which a report
uses the entry compares it with the table at the cursor and stops with an error if they differ.

The table gives the 167 MHz out-of-context results on grade 8 (`make ooc UNIT=lost_reports
FREQ=167` and `make ooc UNIT=host_port FREQ=167`, with seeds 2 and 3 by `nextpnr-ecp5` on the
same netlist). The first column is the design at commit 26356f0, the second the design with
the registered entry at commit f2d7af8.

| Unit and seed | Cursor select in the same cycle | Registered entry |
|---|---|---|
| `lost_reports`, seed 1 | 192.2 MHz | 206.6 MHz |
| `host_port` `clk_host`, seed 1 | 148.1 MHz | 150.9 MHz |
| `host_port` `clk_host`, seed 2 | 139.2 MHz | 163.0 MHz |
| `host_port` `clk_host`, seed 3 | 134.9 MHz | 170.6 MHz |

`lost_reports` alone takes 695 LUT4, 96 carry cells and 483 flip-flops after the change (701
LUT4 and 451 flip-flops before). Before it, the worst host path of every seed started or ended in
the state machine of `lost_reports`. After it, the worst paths of seeds 1 and 3 run from the
store's commit and from the host reset into that state machine, and that of seed 2 from the store's block RAM output,
so `host_port` still misses 167 MHz on two of the three seeds.

Commits 240c0d5 to fdacff2 register the store's `frame_ready`, the last word mark behind the
commit, the cursor's next slot and occasion and the slot start, and they read the block RAM
without a write bypass. Timed alone with `make ooc UNIT=host_port FREQ=125` (seed 1) and
`nextpnr-ecp5 --seed 2` on the same netlist, the host clock reaches 165.1 and 172.2 MHz, against
147.7 and 153.8 MHz at commit e1783bd (`runs/ooc-06-host-clock-paths`). Seed 1 still misses 167
MHz, in the sending branch of `lost_reports`.
