# Line coverage of the RTL with the flash write stage

`make coverage`'s two steps ran the short set with Verilator line coverage on the RTL of commit
dc41db0 (the flash controller takes host writes through a register stage), three cases at a time
beside nine placement runs, the full set and the four-state run. Every case passed (38 passed, 0
failed, 34 cases and the checker mutants), among them `flash` (36 passed), which updates the flash
through host frames in the fallback image. No case tripped the controller's new assertion that no
read of the port follows a write within two cycles. This is also the short-set result of the RTL of
dc41db0.

The worst latency is 125.598 µs, as on 6afc9b3 (`runs/top-26-coverage`); the flash controller is
not on the report path.

| Folder | Lines hit | Lines | Share |
|---|---|---|---|
| rtl/accum | 199 | 220 | 90.5% |
| rtl/capture | 187 | 191 | 97.9% |
| rtl/combine | 627 | 694 | 90.3% |
| rtl/common | 95 | 104 | 91.3% |
| rtl/corr | 337 | 342 | 98.5% |
| rtl/extract | 289 | 289 | 100.0% |
| rtl/fft | 267 | 277 | 96.4% |
| rtl/flash | 273 | 286 | 95.5% |
| rtl/host | 328 | 341 | 96.2% |
| rtl/hostrx | 1,001 | 1,061 | 94.3% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 648 | 669 | 96.9% |
| rtl/sched | 239 | 253 | 94.5% |
| rtl/top | 85 | 85 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,144 | 5,409 | 95.1% |

Every folder is at 90% or above, 95.1% in all. Only `rtl/flash` changed against
`runs/top-26-coverage` (258 of 271 lines there, 273 of 286 here): the 15 lines of the write
stage are all hit. The other folders' figures are equal; their lines were not compared one by
one.

Lines 367, 368, 380 and 381 of `rtl/host/lost_reports.sv` have no hit in this run's
`coverage.info`: the cursor's move at a slot start when it lies behind the run, and the start of
a DSP reset with the cursor ahead of the run (README known issue 20).
