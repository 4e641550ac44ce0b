# DSP core ports

The DSP core holds every unit of the 92.16 MHz domain between the elastic FIFOs and the report
crossing: the eight extractors, the window engine with its three FFT lanes, window selection,
the four accumulator units, the correlation engine and the two combining engines with the report
formatter. The occasion scheduler is not part of it. It sits in `prach_top`, because the link
receivers need its sample strobes too, and the core receives its timing and table copies as
inputs. Every port is in the `clk` domain.

The core is instantiated in `prach_top` as shown below, and the port list must be kept exactly,
so the top level builds as soon as the core exists.

```systemverilog
dsp_core dsp (
  .clk(clk_dsp), .rst(rst_dsp),
  .smp_stb, .smp_n, .slot_start, .smp_stb_next, .smp_n_next, .slot_count, .slot_buf,
  .active_table, .release_valid, .release_buf,
  .ant_re, .ant_im, .ant_lost, .ant_joined,
  .cap_valid, .cap_occ, .cap_j, .cap_re, .cap_im,
  .rep_valid, .rep_first, .rep_last, .rep_data, .rep_ready,
  .reg_addr(core_reg_addr), .reg_wdata(core_reg_wdata), .reg_we(core_reg_we),
  .reg_rdata(core_reg_rdata), .reg_ready(core_reg_ready)
);
```

## Clock, reset and timing

| Port | Direction | Width | Meaning |
|---|---|---|---|
| `clk` | in | 1 | DSP clock, 92.16 MHz |
| `rst` | in | 1 | DSP reset, asserted asynchronously, released on a `clk` edge |
| `smp_stb` | in | 1 | High every third cycle while the scheduler is locked |
| `smp_n` | in | 14 | Slot-relative input sample index (0 to 15359) of the sample presented with `smp_stb` |
| `slot_start` | in | 1 | With `smp_stb` when `smp_n` is 0 |
| `smp_stb_next` | in | 1 | `smp_stb` one cycle ahead, from the scheduler's flip-flops |
| `smp_n_next` | in | 14 | `smp_n` one cycle ahead, from the scheduler's flip-flops; each extractor takes its own registered copy of the two |
| `slot_count` | in | 32 | Count of the current slot, 0 in the slot started by the first frame sync |
| `slot_buf` | in | 1 | Accumulator buffer of the current slot (`slot_count[0]`) |
| `active_table` | in | `active_table_t [1:0]` | Active table copy of each buffer (`occasion_table_pkg`) |
| `release_valid` | out | 1 | One-cycle strobe when the last report word of a buffer has been accepted |
| `release_buf` | out | 1 | Buffer released with `release_valid` |

The active copy of buffer b is loaded at the start of every slot that uses b and holds until the
next such slot, two slots later. `release_valid` must be given once per slot and buffer, also
when no occasion of the slot was enabled, because the scheduler counts a reload of a buffer that
was never released as an overrun.

The copy contains the slot count and table generation of its slot, the four occasion entries
(enable, `kf`, `root0`, `root1`), the configured antenna mask, the blanking factor `Bq`, the
thresholds (`threshold[n-1]` holds Th[n]) and one parity error flag per entry
(`occasion_parity_error[o]` for enable and `kf`, `root_parity_error[o][r]`,
`global_parity_error`, `threshold_parity_error[n-1]`). The core
forms the slot's antenna mask as `antenna_mask & ant_joined` sampled at `slot_start`.

## Antenna samples

| Port | Direction | Width | Meaning |
|---|---|---|---|
| `ant_re`, `ant_im` | in | `[7:0][11:0]` | Sample of each antenna, valid with `smp_stb` |
| `ant_lost` | in | 8 | Sample of the antenna is lost (then zero) |
| `ant_joined` | in | 8 | Antenna is joined (level, changes only at slot starts) |

Antennas 0 to 3 come from the left link receiver and 4 to 7 from the right one.

## Reports

| Port | Direction | Width | Meaning |
|---|---|---|---|
| `rep_valid` | out | 1 | Report word valid |
| `rep_first` | out | 1 | First word of a report |
| `rep_last` | out | 1 | Last word of a report |
| `rep_data` | out | 32 | Report word |
| `rep_ready` | in | 1 | Word accepted when both `rep_valid` and `rep_ready` are high |

A report has exactly 16 words. The host port drops a report of any other length and counts it.
`rep_ready` is low while the host port holds eight reports and while the DSP domain is in reset.

## Registers

| Port | Direction | Width | Meaning |
|---|---|---|---|
| `reg_addr` | in | 8 | Word address of the core's register block |
| `reg_wdata` | in | 32 | Write data |
| `reg_we` | in | 1 | Write strobe |
| `reg_rdata` | out | 32 | Read data of the address of the cycle before |
| `reg_ready` | out | 1 | Low while the core is in reset, when the port accepts nothing |

The block holds the ECC counters, the error injection controls and the link status that the
core collects. Until the register bus exists, the top level ties `reg_we` low and `reg_addr` to
zero.
