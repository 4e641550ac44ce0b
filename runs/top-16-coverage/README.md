# Line coverage of the RTL with the registered DSP reset start

`make coverage` ran the short set with Verilator line coverage on the RTL of commit 3036287
(the RTL of a0358a5: the DSP reset and its start registered inside `lost_reports`, the status
inputs of `dsp_regs` copied beside its local select), in a clean worktree of that commit. Every
case passed (`37 passed, 0 failed`, 33 cases and the checker mutants).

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
| rtl/host | 325 | 338 | 96.2% |
| rtl/hostrx | 993 | 1,054 | 94.2% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 614 | 633 | 97.0% |
| rtl/sched | 205 | 226 | 90.7% |
| rtl/top | 79 | 79 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,032 | 5,303 | 94.9% |

Every folder is at 90% or above. Against the run of a5c9402 in `runs/top-14-coverage`, only
`rtl/host` (321 of 333 lines there) and `rtl/hostrx` (982 of 1,043) changed: `rtl/hostrx` gains
the 11 lines of the status copies, all hit, and `rtl/host` has 5 lines more and 4 more hit. In
`lost_reports.sv` the short set does not reach the cursor's move at a slot start when it is two
slots behind (lines 367 and 368) nor the start of a DSP reset with the cursor ahead of the run
(lines 378, 380 and 381). Whether the `lost_reports` unit bench reaches them was not measured,
since the unit benches do not write coverage. The lines of the other files were not compared one by one with the earlier run.
