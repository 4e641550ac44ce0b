# Register bus alone at a third above the host clock, grade 8

`host_bus` was timed alone with `make ooc UNIT=host_bus FREQ=clk_host=167,clk_rx=167` (seed 1)
after each change below, and the last netlist with `bash tb/hostrx/ooc.sh`, which places and
routes it again with seeds 2 to 4. The machine was also routing other engineers' images, with a
load of 23 to 46 on 15 cores.

## Causes and fixes

At d4193c1 the host clock ended in the read-out engine's frame word count,
`4 + (carried + 3) >> 2`, which was formed from `carried` in the cycle of the header write. Commit
6d01ed8 holds the count in a register that is set together with `carried`, so the header word
and the transmitter's word count start at a flip-flop. A simulation check compares the register
with its formula in every header and frame cycle.

Commits ce966d8 and a08b0c7 add the two registers that the routed image asked for. The
read-out engine takes every word of the read-out FIFO into a register of its own, so the FIFO's
block RAM output (in `hram_capture`, outside this netlist) drives one flip-flop that the placer
can put beside it. `dsp_regs` copies the DSP bridge's address before its decode, and the bridge
raises the write enable and samples the ready one cycle after it presents the address
(`ADDRESS_CYCLES` 1) and takes the read data after three cycles instead of two.

The host clock then ended in the transmitter's header byte, selected from the addresses by the
region count through a 12-way multiplexer (1.65 ns of logic, 4.36 ns of routing). Commit e070a83
shifts the addresses out of their register. The next limit was the host block's word select,
which ran from the request engine's address through the decode and the word multiplexer into
the read data (8 LUT levels, 6.10 ns). Commit e66db73 copies the word address when the access
arrives and answers every local word one cycle later from the copy.

```
Info:   clk-to-q  4.26  4.26 Source engine.buffer.0.0.DOB6
Info:      setup  0.00  5.75 Source engine.read_data_TRELLIS_FF_Q_24.M
Info: 4.26 ns logic, 1.49 ns routing
Info: Max frequency for clock  'clk_host': 173.85 MHz (PASS at 167.00 MHz)
```

## Results

| Commit | Change | Host clock | Receive clock | Host clock limit |
|---|---|---|---|---|
| d4193c1 | before | 152.88 | 197.63 | frame word count into the header write, 6.54 ns |
| a08b0c7 | frame word count, read-out input and DSP address registers | 166.31 | 201.86 | header byte select into the byte register, 6.01 ns |
| e070a83 | address shift in the transmitter | 163.99 | 203.79 | host block word select into its read data, 6.10 ns |
| e66db73 | host block answers from an address copy | 173.85 | 195.08 | request engine block RAM into its read data, 5.75 ns |

Figures are in MHz, seed 1. On the netlist of e66db73 the other seeds give:

| Seed | Host | Receive | DSP | Link left | Link right | HyperRAM |
|---|---|---|---|---|---|---|
| 1 | 173.9 | 195.1 | 194.1 | 266.4 | 273.7 | 355.9 |
| 2 | 168.0 | 193.5 | 186.3 | 278.0 | 261.9 | 491.6 |
| 3 | 168.8 | 189.4 | 178.2 | 236.9 | 266.7 | 460.0 |
| 4 | 166.3 | 209.0 | 184.1 | 283.0 | 270.6 | 423.7 |

Seed 4 misses 167 MHz by 0.4%. On seeds 2 to 4 the host clock ends at a block RAM output that
has no output register, the receive frame FIFO's (seeds 2 and 4) or the request engine's buffer
(seed 3), 4.26 ns of clock to output and 1.66 to 1.75 ns of routing into the first flip-flop
behind it. Yosys maps every inferred DP16KD with `REGMODE` NOREG, so removing that limit needs
the RAMs' own output registers, which are not used here. The netlist of e66db73 takes 3,567
LUT4, 257 carry cells and 2,829 flip-flops, against 3,522, 260 and 2,790 at d4193c1.

## Checks

`make -C tb/hostrx`, `make -C tb/host`, `make -C tb/capture`, `make lint` and the top-level cases
`reset_dsp reset_host reset_receive mdio flash capture inject commits` pass on e66db73 (with the
flash controller of bd8077a). Each new check was seen to fail once on a copy of the tree: the
frame word check in `tb/capture` with the count left unset in the collect state ("frame word
count 4 for 16 bytes"), the bridge's parameter check with `READ_CYCLES` 2 and `ADDRESS_CYCLES`
1, and `tb/hostrx` with the DSP bridge left at `ADDRESS_CYCLES` 0 behind the address copy (4
failed, among them "OCCASION1 written and read back").

The DSP bridge change moves the DSP reset's end, as the bench sees it at the bridge, 8 to 24 ns
later in `reset_dsp`, whose cause was not traced. With the host block change as well the sweep
still puts one access into cycle 1, now on pair 22 of 24 (pair 19 before), so a later shift of
a few cycles would take the sweep off cycle 1. `reset_host` ends 8 ns later, one host cycle,
because the response that precedes the host reset is answered a cycle later.

The read-out FIFO's register cannot be timed here, because the FIFO lies outside `host_bus`,
and the whole image was not placed and routed with these changes.
