# Units alone after the fixes of the routed paths of b0c370b, grade 8

Commit 9931cc2 changes the causes of three routed paths of `runs/pnr-07-fourth-image` that
commit 8ffa909 did not reach, and of one path that met with no margin:

| Routed path | Seed | Change |
|---|---|---|
| FFT lane 2, second butterfly output into the first twiddle multiplier, 8.16 ns of routing | 1 | `fft_twiddle` of the 128-point stage takes its data through a register of its own (`IN_REG`), and reads its coefficient table one cycle less ahead; the FFT latency grows from 151 to 152 cycles |
| Request engine command address into the flash controller's command write | 1 (miss), 2 (met) | `host_regs` drives the flash controller port from registers and answers flash words one host cycle later |
| HyperRAM controller first-data count, window and chip-select logic into the capture FIFO's fetch | 4 (miss), 2 (met) | `hram_controller` sets and clears a registered write window a phase ahead, from copies of both bounds less one, so `wr_taken` leaves a flip-flop |
| A link side's copy of `smp_n` through the marker window compare into the elastic FIFO fetch, 10.82 of 10.85 ns | 2 (met) | `occasion_sched` keeps the two marker-window flags beside the sample count and sends them a cycle ahead like the rest of the timing; each link side registers them, and the readers compare nothing |

Each new register has a simulation assertion against the logic it replaces (the write window
in `hram_controller`, the marker flags in `occasion_sched` and in every `link_reader`), and each
assertion was seen to fail once on a mutant: the write window one phase late (`tb/hram`, "write
window 0 at phase 7"), the scheduler's start flag one sample late (`tb/sched`), and the start
flag that the link bench drives one sample late (`tb/link`). The unit benches, lint and the top-level short set (27
passed, 0 failed) pass on 9931cc2.

Two of the changed units were timed alone with `make ooc UNIT=name FREQ=123` (seed 1), on the
parent commit bac212b and on 9931cc2, one after the other on a machine that was also routing
eight seeds of the whole image:

| Unit | Commit | Pre-route estimate | Routed | Limiting path after routing |
|---|---|---|---|---|
| `fft128_sdf` | bac212b | 164.50 | 166.78 | |
| `fft128_sdf` | 9931cc2 | 159.52 | 169.84 | |
| `occasion_sched` | bac212b | 143.12 | 148.19 | |
| `occasion_sched` | 9931cc2 | 152.98 | 141.32 | the synchronized frame sync into the candidate compare's carry chain, not the new flags |

Figures in MHz. Both units stay above 123 MHz, a third above the DSP clock. The paths that
these changes address are long in the whole image because of distance and crowding, which a
unit alone does not show, so the figures above only show that the changes cost no margin in
the units. `host_regs` and `hram_controller` were not timed alone: the flash controller and
the capture FIFO lie outside the units that contain them, and the paths end there. The netlist
of 9931cc2 is placed and routed in `runs/pnr-08-fifth-image`.

## Commits 1d7e212, ada847b and 6bf6280

Three more commits change the causes of routed paths of the images of 8ffa909 and 9931cc2
(`runs/pnr-08-fifth-image`):

| Routed path | Commit | Change |
|---|---|---|
| The DSP register bridge's address through the local and link-counter select of `dsp_regs` into the answer data (8ffa909, seed 4) | 1d7e212 | `dsp_regs` registers its read select; the bridge samples the answer three cycles after the address, so both stages fit |
| The flash page buffer's block RAM output into the host bus's access data (8ffa909, seed 4; 9931cc2, seed 2) | 1d7e212 | `host_regs` takes the flash controller's read data through one more register |
| The DSP reset and window end through the accumulator bank's decode into the `finished` enables across the die (9931cc2, seed 3) | 1d7e212 | `accum_bank` registers the window-end marks per unit before the decode; `acc_done` comes one cycle later, which the latency derivation of the specification counts |
| The receive frame FIFO's read pointer through the empty compare and the fetch into the pointer's enable (9931cc2, seed 1), and its write pointer through the full compare (same seed, RGMII receive clock) | ada847b | `async_fifo` holds `empty` and `full` in registers whose next values compare registers only; the flags equal the compares in every cycle |
| A correlation lane's operand copy, placed beside its source, into a multiplier 70 rows away and back into the product register (1d7e212, seed 4) | 6bf6280 | each of the twelve correlation products is formed in a MULT18X18D with its input and output registers inside the block (`corr_mult`), in place of the fabric copies around the multiplier; two register stages as before, so the latency is unchanged |

The accumulator, register and FIFO changes passed their unit benches and the top-level short
set. The FIFO flags have a simulation assertion on each side, seen to fail in `tb/host` on a
mutant that takes the flag from the second synchronizer stage. `tb/corr` passes bit-exact with
the block registers (2,494 checks) and fails on a mutant with the output register left out
(905 failed checks). The block's simulation model, `sim/ecp5/MULT18X18D.v`, covers the modes
used and stops the simulation on any other setting. Commit 6bf6280 set SOURCEB_MODE to
B_INPUT, which the bitstream packer refuses; commit fc5ccd4 leaves it at its default, and the
model stops on any other value (`runs/pnr-08-fifth-image`). The internal product path of the block,
from its input to its output registers, is not a path that nextpnr times: its timing classes
for the block give a setup time at the inputs and a clock-to-output time at the product
(0.58 ns at speed 8 with all registers), while with the input registers alone the product
appears 3.05 ns after the clock at the slowest corner that the database lists, well inside the
10.85 ns period.

Timed alone (`make ooc`, seed 1), while the machine was also routing six to eleven seeds of the whole
image:

| Unit | Target | Commit | Routed | Limiting path after routing |
|---|---|---|---|---|
| `host_bus` | 167 MHz on the host and receive clocks | 1d7e212 | host 158.38, receive 188.15 | the read-out engine's frame word sum into its write data, 6.31 ns |
| `host_bus` | same | ada847b | host 152.88, receive 197.63 | the same path, 6.54 ns |
| `corr_engine` | 123 MHz | 1d7e212 | 156.96 | twiddle multiplier of the first IFFT stage, lane 2 |
| `corr_engine` | 123 MHz | 6bf6280 | 157.51 | twiddle multiplier of the second IFFT stage, lane 2 |

Figures in MHz. `host_bus` stays 22% to 27% above the host clock, short of a third; its limit is
the read-out engine's frame word count, `4 + (carried + 3) / 4`, formed from a register in the
same cycle as the header write, which can be held in a register of its own. That change is not
made. `corr_engine` uses 7,305 flip-flops before and 6,465 after, the 840 operand and product
bits that moved into the blocks, and 42 MULT18X18D in both.
