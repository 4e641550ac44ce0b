# Line coverage of the RTL with the FIFO fetch free of the read-side clear

`make coverage` ran the short set with Verilator line coverage on the RTL of commit f99385d (the
read-side clear taken out of the asynchronous FIFO's `fetch` term, and a bench assertion that no
word is fetched during the clear). Every case passed (`37 passed, 0 failed`, 33 cases and the
checker mutants).

| Folder | Lines hit | Lines | Share |
|---|---|---|---|
| rtl/accum | 199 | 220 | 90.5% |
| rtl/capture | 187 | 191 | 97.9% |
| rtl/combine | 627 | 694 | 90.3% |
| rtl/common | 89 | 98 | 90.8% |
| rtl/corr | 337 | 342 | 98.5% |
| rtl/extract | 289 | 289 | 100.0% |
| rtl/fft | 267 | 277 | 96.4% |
| rtl/flash | 254 | 267 | 95.1% |
| rtl/host | 325 | 338 | 96.2% |
| rtl/hostrx | 993 | 1,054 | 94.2% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 614 | 633 | 97.0% |
| rtl/sched | 205 | 226 | 90.7% |
| rtl/top | 79 | 79 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,034 | 5,305 | 94.9% |

Every folder is at 90% or above. Against `runs/top-16-coverage` only `rtl/common` changed (87 of 96
lines there, 89 of 98 here): the two lines of the new assertion in `async_fifo.sv` count as lines
and both are reached. The `lost_reports.sv` lines that the short set does not reach (367 and 368,
378, 380 and 381) are as in that run; the other folders' figures are equal, and their lines were
not compared one by one.

A line-coverage build of the `lost_reports` unit bench alone (`tb/host/lost_reports_tb.sv` with
`rtl/host/lost_reports.sv` and its packages, Verilator `--coverage-line`, 16 passed) reaches line
378 but not lines 367, 368, 380 and 381 either: neither bench moves the cursor at a slot start
when it is behind the run, nor starts a DSP reset with the cursor ahead of the run. Known issue 20
of the README lists this.
