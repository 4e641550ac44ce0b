# Line coverage of the RTL with the crossing mends

`make coverage`'s two steps ran the short set with Verilator line coverage on the RTL of commit
6afc9b3 (asynchronous FIFO flags from the second synchronizer stage, the report sender's idle
level and the link-ready levels from flip-flops, the DSP PLL lock synchronized, the link clock
watch following the clock, a reset synchronizer for the RGMII transmit clock register), three
cases at a time beside eight placement runs, the full set and the four-state run. Every case
passed (`38 passed, 0 failed`, 34 cases and the checker mutants), among them the new
`reset_clock_running` (61 passed). This is also the short-set result of the RTL of 6afc9b3.

The worst latency is 125.598 µs, 8 ns above the 125.590 µs of d7677ca, which is the one host
cycle that the report FIFO's registered empty flag adds to the combining stage of the latency
derivation.

| Folder | Lines hit | Lines | Share |
|---|---|---|---|
| rtl/accum | 199 | 220 | 90.5% |
| rtl/capture | 187 | 191 | 97.9% |
| rtl/combine | 627 | 694 | 90.3% |
| rtl/common | 95 | 104 | 91.3% |
| rtl/corr | 337 | 342 | 98.5% |
| rtl/extract | 289 | 289 | 100.0% |
| rtl/fft | 267 | 277 | 96.4% |
| rtl/flash | 258 | 271 | 95.2% |
| rtl/host | 328 | 341 | 96.2% |
| rtl/hostrx | 1,001 | 1,061 | 94.3% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 648 | 669 | 96.9% |
| rtl/sched | 239 | 253 | 94.5% |
| rtl/top | 85 | 85 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,129 | 5,394 | 95.1% |

Every folder is at 90% or above. Against `runs/top-24-coverage` three folders changed, the ones
whose RTL changed: `rtl/common` (89 of 98 lines there, 95 of 104 here), `rtl/host` (325 of 338,
328 of 341) and `rtl/link` (639 of 660, 648 of 669). `rtl/hostrx` gains the lock synchronizer's
instance, which adds no counted line. The other folders' figures are equal; their lines were not
compared one by one.
