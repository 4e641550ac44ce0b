# Line coverage of the RTL with the scheduler timing formed a second cycle ahead

`make coverage` ran the short set with Verilator line coverage on the RTL of commit 196f12d (the
scheduler's timing to the link sides formed a second cycle ahead and sent from flip-flops, the
RGMII frame receiver's FIFO word formed in every cycle, a third host-side stage on the capture
busy and HyperRAM-ready levels). Every case passed (`37 passed, 0 failed`, 33 cases and the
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
| rtl/hostrx | 999 | 1,059 | 94.3% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 614 | 633 | 97.0% |
| rtl/sched | 219 | 233 | 94.0% |
| rtl/top | 79 | 79 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,054 | 5,317 | 95.1% |

Every folder is at 90% or above. Against `runs/top-18-coverage` two folders changed: `rtl/sched`
(205 of 226 lines there, 219 of 233 here), whose step is now a function applied twice, and
`rtl/hostrx` (993 of 1,054 there, 999 of 1,059 here), where the receiver's FIFO word has a process
of its own. The other folders' figures are equal; their lines were not compared one by one, and
the `lost_reports.sv` lines of README known issue 20 were not looked at again in this run.
