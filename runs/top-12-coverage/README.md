# Line coverage of the release RTL

`make coverage` ran the short set with Verilator line coverage on commit 2695d7b's RTL with the
bench of commit 7133bfe and later (the PLL model whose lock rises after its outputs start, and
the power-up reset check). Every case passed (`37 passed, 0 failed`, 33 cases and the checker
mutants).

| Folder | Lines hit | Lines | Share |
|---|---|---|---|
| rtl/accum | 199 | 220 | 90.5% |
| rtl/capture | 187 | 191 | 97.9% |
| rtl/combine | 627 | 694 | 90.3% |
| rtl/common | 87 | 96 | 90.6% |
| rtl/corr | 337 | 342 | 98.5% |
| rtl/extract | 289 | 289 | 100.0% |
| rtl/fft | 267 | 277 | 96.4% |
| rtl/flash | 254 | 267 | 95.1% |
| rtl/host | 317 | 329 | 96.4% |
| rtl/hostrx | 971 | 1,031 | 94.2% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 614 | 633 | 97.0% |
| rtl/sched | 205 | 226 | 90.7% |
| rtl/top | 79 | 79 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,002 | 5,271 | 94.9% |

Every folder is at 90% or above. `rtl/host` rose from 85.6% (`runs/top-10-coverage`) to 96.4%
with the flagged-report cases and the asserted power-on reset in the bench. The lines that
changed state were not compared one by one. The unit benches do not write coverage.
