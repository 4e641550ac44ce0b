# Host requests and register bus

The host reaches the receiver's registers with Ethernet request frames on the RGMII receive
pins. `rgmii_rx` turns the pins into bytes, `mac_rx` keeps the frames addressed to the
receiver, and the receive frame FIFO carries their payload into the 125 MHz host domain. There
`request_engine` checks each request, executes its accesses in order on an AXI4-Lite bus and
writes the answers over the request in its own buffer. The response then leaves through
`tx_arbiter` and `frame_tx`, which also send the report frames, reports first. The frame and
register formats are those of *PRACH receiver interface*, and this note describes how the RTL
implements them.

| Module | Clock | Function |
|---|---|---|
| `rgmii_rx` | RGMII receive | IDDRX1F on RXD0 to RXD3 and RX_CTL, byte assembly |
| `mac_rx` | RGMII receive | preamble and SFD, destination and EtherType filter, CRC-32, payload words and a status word per frame |
| `async_fifo` | receive to host | receive frame FIFO, 512 words of 34 bits in one block RAM |
| `request_engine` | host | request checks, access sequencing, request and response buffer (one block RAM) |
| `axil_master`, `axil_interconnect`, `axil_access` | host | AXI4-Lite master, address decode with DECERR, slave front end |
| `host_regs` | host | host block, flash controller port |
| `mdio_master` | host | clause 22 management frames on `mdc` and `mdio` |
| `reg_bridge` | host and target | AXI4-Lite slave into the DSP, link and HyperRAM domains |
| `dsp_regs`, `link_regs` | DSP, link | register blocks behind the bridges |
| `reset_control` | host, power-on reset | 256-cycle domain resets, deferred DSP reset, PROGRAMN |
| `clock_watch` | host | RGMII receive clock watch |
| `value_sync` | host to receive | own MAC address for the destination filter |
| `tx_arbiter`, `frame_tx` | host | report and response frames into one Ethernet transmitter |
| `host_bus` | all | the above except `rgmii_rx`, for the top level |

## Receiving a request

`mac_rx` accepts any number of 0x55 bytes before the SFD. It compares the destination address
with the receiver's source address and the EtherType with 0x88B5, and it ignores a frame that
fails either test without counting it. The last four bytes are held back until the frame ends,
so only payload bytes become words. A frame ends with one status word that carries the FCS
result, a receive error flag, a length flag and the payload byte count.

A frame enters the FIFO only if the FIFO has room for the largest request (130 words and the
status word) when the first payload byte arrives. The FIFO holds 512 words, so at least three
requests of the largest size can wait behind the one being executed. A frame refused for room
is counted in `REQUEST_ERRORS[23:16]` whatever its FCS, because it is dropped before the FCS
arrives. The level is compared two cycles late, but the FIFO's ready is taken in the cycle of
the first payload byte, so a frame is kept whenever that byte arrives after a clear of the FIFO
has ended. A payload longer than 130 words is cut and marked, so it is dropped as malformed.

The engine stores every word from a first-word mark up to the status word and then checks the
request. Only then does it execute anything, so a request is never executed in part.

| Condition | Action | Counter |
|---|---|---|
| Bad FCS, or RX_ER during the frame | dropped | `REQUEST_ERRORS[7:0]` |
| Type other than 0x01 and 0x04, or version other than 0x01 | dropped | `REQUEST_ERRORS[15:8]` |
| Word count odd, below 2 or above 130 | dropped | `REQUEST_ERRORS[15:8]` |
| Payload bytes neither 4 times the word count nor 46 for a count below 12 | dropped | `REQUEST_ERRORS[15:8]` |
| Payload longer than 130 words | dropped | `REQUEST_ERRORS[15:8]` |
| Request of word count 2 | answered with the sequence number only | `REQUESTS` |

A read-out request (type 0x04) must have word count 4. The engine reads its sequence number,
address and byte count from the buffer and hands them to `readout_engine`, which drops a byte
count outside 1 to 1,440 as malformed and otherwise answers with one data frame (type 0x05).
The engine waits until that frame has left before it takes the next request, so answers keep
the order of the requests. The transmit arbiter sends reports first, then a response or a data
frame, and frame lengths run up to 511 words. `readout_engine` takes each word of the read-out
FIFO into a register of its own before packing it, because the FIFO's block RAM output has no
register and lies in `hram_capture`, and it holds the frame word count in a register that is
set together with the byte count carried.

## Executing accesses

Each access waits until the previous one has been answered. The interconnect decodes the
address in two register stages, so an access reaches its block three cycles after the master
offers it. The host block copies the word address when the access arrives and answers one cycle
later from the copy, so its word select does not start at the master's address. The master holds the address and data until it has taken the answer, and the slaves
use them in place. Every slave keeps its read data zero until it answers, so the interconnect
ORs the slaves together. A bridge clears its read data one cycle after the master has taken it,
which is safe because the next access reaches a block three cycles after it is offered. Every address that the register map does not name gets DECERR, the gaps inside a block
included. The answer words overwrite the access words in the buffer, and the read data is zero
for writes and for every answer other than OKAY.

A write of bit 8 of `RESET` or of 0x0000A5A5 to `RECONFIGURE` stops the request. The later
accesses are answered SLVERR without being executed, and the host reset or the PROGRAMN pull
starts once the last byte of the response has left the pins and its gap has passed.

## Register bridges

A bridge passes one access at a time with a request level and an answer level, each through two
flip-flops, while the address, data and answer are held still. A level is used instead of a
toggle so that a request dropped at a time-out cannot be executed later, when a stopped clock
returns. The target side registers the address and data, presents them to its block, and takes
the read data two cycles later, so a block can select its data in two register stages. The link
bridges wait four cycles. Their blocks first copy the address beside the side's status, then
pick one lane of each pair and one antenna of each pair, then the pair, and then the field, and
take the FIFO levels from a register in the link side. The DSP bridge waits three cycles,
because `dsp_regs` first copies the address beside the blocks that it selects from (two
copies kept apart, one for the blocks' ports and the block decode, one for its own status select); in the
second cycle the blocks register their read data while `dsp_regs` registers its own status word
(selected from copies of its status inputs, registered beside it every cycle, so a status word
is one DSP cycle older than its source) and the selected source, and in the third it registers the word that the bridge takes. That
bridge raises the write enable and samples
the block's ready one cycle after it presents the address (`ADDRESS_CYCLES` 1), when the copy
holds the address that they decode. The four bridges share
one time-out counter because only one access is on the bus at a time. A bridge keeps its write
flag low between accesses, so a target that sees a stale request after a time-out performs a
read.

| Target state | Answer |
|---|---|
| Running | OKAY with the block's data, or SLVERR when the block shows `reg_ready` low |
| In reset when the access starts, as seen through a three-stage synchronizer | SLVERR at once |
| Clock stopped without a reset | SLVERR after 1,024 host cycles |

Both sides of a bridge are cleared while either domain is in reset. The target side's clear
follows either reset through a synchronizer on the target clock. The host side is cleared by
the host reset itself, which is already released on a host clock edge, and by the target side's
clear through a synchronizer on the host clock, so the host side accepts nothing until the target
side has left its clear, and the host reset does not pass through a synchronizer placed beside
the target side. An access in the first cycle
after a target reset ends is answered OKAY with its effect or SLVERR without it, and later
accesses are answered OKAY. Note that a target clock that stops and returns within a few cycles
of the time-out can still apply the access that was answered SLVERR. The link and DSP domains
are reset whenever their clocks stop for about 1 µs, so that case needs a stop and restart inside
that window.

## Transmitting

At every frame boundary `tx_arbiter` takes a committed report before a waiting response.
`frame_tx` registers its start, so a frame begins one host cycle after a source shows ready, and
the arbiter chooses the source in that start cycle. Every source holds its ready until its frame
is done, so a source is still ready then. The arbiter registers the word of the source being
sent, because the report store, the response buffer and the read-out buffer lie apart on the
die, so the transmitter fetches each word three cycles ahead of its bytes (`READ_LATENCY` 3)
and the frame timing is that of a two-cycle source.
`frame_tx` pads a payload below 46 bytes with zero bytes, appends the FCS and keeps 12 idle
bytes after each frame. It shifts the destination and source addresses out of a register that
is loaded at the start, one byte per header cycle. It reports a frame done only after that gap, which is when the report
store advances and when a pending host reset or reconfiguration may start. The destination and
source addresses are taken at the start of each frame.

## Resets

| Reset | Source | Effect |
|---|---|---|
| host | power-on, `RESET[8]` after the response | engine, bus, host block, transmitter, FIFO read side and both sides of every bridge cleared |
| RGMII receive | power-on, `RESET[4]`, receive clock silent for 128 host cycles | `mac_rx` and both sides of the FIFO cleared, a frame in progress is lost whole |
| DSP, link, HyperRAM | their own sources, `RESET[0]` to `RESET[3]` | both sides of the bridge cleared, accesses answered SLVERR |

`reset_control` runs on the power-on reset alone, because it must outlast the host reset that it
requests. It holds a DSP reset written to `RESET` until `report_idle` is high.

## Clock crossings

| Crossing | From, to | Synchronizer |
|---|---|---|
| Receive frame FIFO | receive, host | Gray pointers, 2 stages |
| FIFO-full drop event | receive, host | `pulse_sync`, 2 stages |
| Own MAC address | host, receive | toggle and acknowledge, 2 stages each, value held still |
| Receive clock activity | receive, host | counter bit, 3 stages |
| Receive reset state | receive, host | `reset_sync`, 3 stages |
| Bridge request and answer | host and DSP, link left, link right, HyperRAM | level, 2 stages each way, address, data and answer held still |
| Target reset state | target, host | `reset_sync`, 3 stages |

## Verification

You run the bench with `make -C tb/hostrx`. It builds `hostrx_tb` with Verilator, sends request
frames on the RGMII receive pins through the IDDRX1F model, decodes every frame on the RGMII
transmit pins and checks its FCS, addresses and gap. The occasion table block is the real
`occasion_sched`, the report frames come from the real `report_store`, and the other blocks are
stand-ins. The second run of the target passes `+mutate`, which changes one expected value, and
the target fails unless that run fails. A third run passes `+stall_receive`, which keeps the
receive pins idle, and the target fails unless the bench's time limit of 5 ms ends that run
with a failure. The bench sets its own time unit of 1 ns, because the ECP5 models that are
compiled ahead of it set 1 ps.

| Group | Content |
|---|---|
| Host block | every host register at its reset value, RO writes, DECERR gaps, the flash port |
| DSP, link, HyperRAM blocks | reset values through the scheduler, writes and commit, status words, DECERR gaps, a block without a ready port |
| Malformed frames | bad FCS, RX_ER, unknown type and version, odd and wrong counts, 65 accesses, other address and EtherType |
| Header bytes | each of the 14 header bytes changed in turn, answered only for the six source address bytes |
| Back to back | two requests 12 bytes apart, the second seeing the first one's write |
| MAC addresses | source and destination changes, acting on the low word |
| Stopped clock | SLVERR after 1,024 to 1,032 host cycles, then OKAY again |
| Reports first | four reports committed while a response waits all leave ahead of it |
| FIFO full | one slow request and four of the largest size behind it, three answered and one counted |
| Target resets | each target held in reset in mid-request and released 0 to 30 host cycles after the access before the probed one, both outcomes seen |
| `RESET` | deferred DSP reset of 256 cycles, link and HyperRAM resets, read-back |
| Receive reset | a frame lost in the reset, one answered right after it, a receive clock stop in mid-frame |
| Host reset | later accesses SLVERR and without effect, requests arriving across the reset end answered whole or not at all, PROGRAMN after the response |

## Timing and size

You place and route `host_bus` alone out of context with `bash tb/hostrx/ooc.sh`. Every clock gets
a third above its rate (the host and receive clocks 167 MHz). The script fails when the host clock
misses 167 MHz on seed 1 or a report is missing.

The figures below come from the netlist of `host_bus` synthesized with `synth_ecp5 -nowidelut`
and placed alone with seeds 1 to 3, before and after the area cuts that share the bridges'
time-out counter and OR the slaves' read data. Seed 4 was not run.

| Netlist | Seed | Host clock | Receive clock | DSP | Link left | Link right | HyperRAM |
|---|---|---|---|---|---|---|---|
| before | 1 | 154.9 | 145.8 | 279.1 | 248.2 | 221.3 | 304.3 |
| before | 2 | 170.2 | 146.2 | 219.2 | 206.9 | 203.0 | 464.5 |
| after | 1 | 155.9 | 150.1 | 191.8 | 183.8 | 185.0 | 399.0 |
| after | 2 | 161.3 | 159.9 | 168.4 | 193.8 | 192.5 | 474.2 |
| after | 3 | 166.6 | 163.2 | 171.0 | 198.5 | 174.3 | 464.5 |

Figures are in MHz. Every clock meets its own rate, but the host and receive clocks miss the
167 MHz margin target on every seed. The slow paths are mostly routing (about 4.7 of 6.4 ns), in
the length arithmetic of `frame_tx` that feeds `txd` and in the bridge answer code that feeds the
transmitter's enables. `host_bus` takes 3,438 logic cells (TRELLIS_COMB), 1,707 flip-flops and
2 DP16KD after the cuts, against 3,693 cells and 2,167 flip-flops before. About 1,300 of those
cells are the read multiplexers over the status bits that the register map defines.

In the routed image the link clocks were limited by the status select of `link_regs` that fed
the bridge's `answer_data` without a register, from the bridge's address register and from the
Gray decode and subtraction of a FIFO level. Commit 37882be registers the select. Commit 5d6ed79
gives the target two cycles for its read data, splits the select into a stage by lane and by
antenna and a stage by field, and takes the FIFO levels from a register in the link side. The
receive clock watch registers its silent flag from the count's next value (a25c729), as the link
side's watch does. The table compares the netlists of three commits, each placed alone with
seeds 1 and 2 by `flow/ooc.sh` with the clock targets of `tb/hostrx/ooc.sh`.

| Netlist | Seed | Host clock | Receive clock | DSP | Link left | Link right | HyperRAM |
|---|---|---|---|---|---|---|---|
| 69e2f10 | 1 | 171.8 | 149.7 | 165.8 | 196.9 | 217.5 | 423.4 |
| 69e2f10 | 2 | 168.3 | 162.6 | 174.2 | 199.6 | 214.7 | 430.3 |
| de07698 | 1 | 166.7 | 161.3 | 175.1 | 208.2 | 216.8 | 438.0 |
| de07698 | 2 | 168.0 | 169.8 | 179.1 | 218.2 | 215.2 | 458.7 |
| 5d6ed79 | 1 | 166.8 | 174.7 | 195.7 | 253.8 | 244.3 | 440.3 |
| 5d6ed79 | 2 | 166.9 | 159.0 | 182.1 | 250.5 | 250.4 | 442.1 |

Figures are in MHz. Out of context the status words are ports, so the table shows only the
address side of the select, which the split shortens from about 5.0 ns to 4.0 ns. The host clock
is limited by block RAM outputs of the request engine and the frame FIFO (6.0 ns, 4.3 ns of it
the RAM's clock-to-output), which these changes do not touch, and misses 167 MHz by 0.1 to
0.3 MHz. After 5d6ed79 `host_bus` takes 3,517 logic cells and 1,994 flip-flops, against 3,465
and 1,711 in 69e2f10.

In the routed image of commit 26356f0 (seed 1, 124.64 MHz) the receive clock ended in the
destination and EtherType check of `mac_rx`. The expected byte was selected from the own address
by the frame's byte count and compared with the received byte in the cycle that enables `match`,
9 LUT levels in all. The expected bytes now leave a shift register that is loaded before the
SFD, and a second shift register marks the bytes that are checked, so the compare starts at
flip-flops (commit e17164c). The table shows `host_bus` synthesized with `make ooc UNIT=host_bus
FREQ=125` (seed 1) and placed again with nextpnr's `--seed 2` and `--seed 3` on the same netlist.

| Netlist | Seed | Host clock | Receive clock |
|---|---|---|---|
| e1783bd | 1 | 159.1 | 164.4 |
| e1783bd | 2 | 168.8 | 163.3 |
| e1783bd | 3 | 158.9 | 165.0 |
| e17164c | 1 | 162.6 | 176.9 |
| e17164c | 2 | 163.7 | 167.1 |
| e17164c | 3 | 158.8 | 181.7 |

Figures are in MHz, with a target of 125 MHz on every clock. After the change the receive clock
is limited by the frame FIFO's full flag, from the synchronized read pointer into the write
pointer and the block RAM's write enables. A registered write increment in `async_fifo` was
also tried and gave 172.7, 154.6 and 171.2 MHz on seeds 1 to 3, so it was not kept. The whole
image has not been placed and routed with this change.

The routed image of commit b0c370b (`runs/pnr-07-fourth-image`, seed 4) ended the host clock
in the frame FIFO's read side: the fetch decision, then the read pointer's increment and its
Gray code, 2.35 ns of logic and 6.31 ns of routing. `async_fifo` now holds each pointer plus one
and its Gray code in registers on both sides, and the write or fetch decision only selects
between the registered values. With that change `host_bus` alone (`make ooc UNIT=host_bus
FREQ=125`, seed 1, and `--seed 2` on the same netlist) reaches 170.2 and 169.3 MHz on the host
clock and 198.3 and 180.2 MHz on the receive clock. `host_port` alone reaches 187.6 MHz on the
host clock (seed 1).

The routed image of commit 9931cc2 still ended the host clock of seed 1 in the frame FIFO's
read pointer, through the empty compare and the fetch into the pointer's enable (1.29 ns of
logic, 7.57 ns of routing), and its RGMII receive clock in the write pointer through the full
compare (8.12 ns of routing). Commit ada847b holds `empty` and `full` in registers. Each flag's
two next values, for a held and for an advanced pointer, compare registers only: the pointer or
the pointer plus one against the second synchronizer stage of the far pointer. The write or
fetch decision then selects one of them. Each flag therefore follows the far pointer one cycle
after the second stage, and a simulation assertion on each side checks it against the compare
with that pointer. Timed alone with `make ooc
UNIT=host_bus FREQ=clk_host=167,clk_rx=167` (seed 1), `host_bus` reaches 158.38 MHz on the host
clock and 188.15 MHz on the receive clock at commit 1d7e212, and 152.88 and 197.63 MHz at
ada847b. In both runs the host clock is limited by the transmitter's frame word arithmetic
into the read-out engine's write data, 6.54 ns at ada847b, not by the FIFO. That path leaves
the unit 22% rather than a third above its clock.

Commit 6d01ed8 holds that word count in a register, commit e070a83 shifts the frame addresses
out of a register in `frame_tx`, and commit e66db73 answers the host block's words from a copy
of the word address (`runs/ooc-08-host-bus-third`). At e66db73 `host_bus` reaches 173.85,
168.0, 168.8 and 166.3 MHz on the host clock with seeds 1 to 4 and at least 189.4 MHz on the
receive clock. Seed 4 misses 167 MHz by 0.4%. Every seed then ends at a block RAM output
without an output register (4.26 ns from the clock) and about 1.7 ns of routing into the first
flip-flop behind it, in the request engine's buffer or the receive frame FIFO.

## PHY management

`mdio_master` sends one clause 22 frame per write to `MDIO_COMMAND`: 32 ones, ST 01, the
operation, the PHY and register addresses, the turnaround and 16 data bits. It divides the host
clock by 50, so `mdc` is high and low for 25 cycles each, and it changes `mdio` with the falling
edge. For a read it releases `mdio` after the register address and takes each data bit through
two flip-flops in the cycle before `mdc` rises. `host_regs` refuses a command while the master
is busy and counts it. `PHY_CONTROL` bit 0 holds `phy_rst_n` low through a flip-flop in
`prach_top`, beside the power-up timer of HST-FN-10. Alone at 167 MHz on grade 8 the master
reaches 263.8 MHz (`make ooc UNIT=mdio_master FREQ=167`, 100 LUT4, 99 flip-flops).

`host_bus` also passes every access to the occasion table block that the bus answers OKAY to
the host port, whose lost-slot reports keep their own copy of the table from it.
