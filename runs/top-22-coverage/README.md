# Line coverage of the RTL with the link lanes pipelined

`make coverage` ran the short set with Verilator line coverage on the RTL of commit fee0745 (two
registers on each link lane ahead of its aligner, a reset on the logic decoders' code register,
the deskew writer's tag compare registered, the scheduler's frame-cycle compares formed a cycle
ahead, a second address copy in the DSP register block), two cases at a time beside ten placement
runs. Every case passed (`37 passed, 0 failed`, 33 cases and the checker mutants).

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
| rtl/hostrx | 1,001 | 1,061 | 94.3% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 630 | 649 | 97.1% |
| rtl/sched | 239 | 253 | 94.5% |
| rtl/top | 79 | 79 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,092 | 5,355 | 95.1% |

Every folder is at 90% or above. Against `runs/top-20-coverage` three folders changed, the ones
whose RTL changed: `rtl/link` (614 of 633 lines there, 630 of 649 here), `rtl/sched` (219 of 233,
239 of 253) and `rtl/hostrx` (999 of 1,059, 1,001 of 1,061); in each the lines hit grew by as many
as the lines counted, and the lines were not compared one by one.
The other folders' figures are equal; their lines were not compared one by one, and the
`lost_reports.sv` lines of README known issue 20 were not looked at again in this run.
