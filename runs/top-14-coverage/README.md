# Line coverage of the RTL with the register-bus pipeline and the host clock fixes

`make coverage` ran the short set with Verilator line coverage on the RTL of commit 6796e6a (the
link blocks' two-step selects, the DSP block's registered local words and the bridges' host-side
clear), in a clean worktree of that commit. Every case passed (`37 passed, 0 failed`, 33 cases
and the checker mutants).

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
| rtl/hostrx | 981 | 1,042 | 94.1% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 614 | 633 | 97.0% |
| rtl/sched | 205 | 226 | 90.7% |
| rtl/top | 79 | 79 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,012 | 5,282 | 94.9% |

Every folder is at 90% or above. Only `rtl/hostrx` changed against `runs/top-12-coverage`
(971 of 1,031 lines there): the folder has 11 lines more and 10 more lines hit. The lines were
not compared one by one, so which line is not reached was not traced. The unit benches do not write
coverage.

## Release RTL, commit a5c9402

The same run on the RTL of commit a5c9402 (the DSP reset's own last stage in the host port, the
transmit arbiter's registered word and the late flag of an outage slot in `lost_reports`), also
in a clean worktree, passed every case (`37 passed, 0 failed`) with 5,017 of 5,287 lines, 94.9%.
Against the table above only `rtl/host` (321 of 333 lines, 96.4%) and `rtl/hostrx` (982 of
1,043, 94.2%) changed, and every folder stays at 90% or above.
