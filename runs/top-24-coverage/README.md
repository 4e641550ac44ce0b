# Line coverage of the RTL with the decoders in two stages

`make coverage`'s two steps ran the short set with Verilator line coverage on the RTL of commit
d7677ca (the logic decoders joined from registered sub-blocks and the RAM decoders' word
registered once more, a registered copy of the scheduler timing at each extractor, the flash
controller's refusal count a cycle after the write, both DSP register address copies kept),
three cases at a time beside ten placement runs and the full set. Every case passed (`37 passed,
0 failed`, 33 cases and the checker mutants; worst latency 125.590 µs, as on fee0745). This is
also the short-set result of the RTL of d7677ca.

| Folder | Lines hit | Lines | Share |
|---|---|---|---|
| rtl/accum | 199 | 220 | 90.5% |
| rtl/capture | 187 | 191 | 97.9% |
| rtl/combine | 627 | 694 | 90.3% |
| rtl/common | 89 | 98 | 90.8% |
| rtl/corr | 337 | 342 | 98.5% |
| rtl/extract | 289 | 289 | 100.0% |
| rtl/fft | 267 | 277 | 96.4% |
| rtl/flash | 258 | 271 | 95.2% |
| rtl/host | 325 | 338 | 96.2% |
| rtl/hostrx | 1,001 | 1,061 | 94.3% |
| rtl/hram | 297 | 325 | 91.4% |
| rtl/link | 639 | 660 | 96.8% |
| rtl/sched | 239 | 253 | 94.5% |
| rtl/top | 85 | 85 | 100.0% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 5,111 | 5,376 | 95.1% |

Every folder is at 90% or above. Against `runs/top-22-coverage` three folders changed, the ones
whose RTL changed: `rtl/link` (630 of 649 lines there, 639 of 660 here), `rtl/flash` (254 of
267, 258 of 271) and `rtl/top` (79 of 79, 85 of 85). In `rtl/link` two more lines are counted
than hit; the lines were not compared one by one. The `rtl/hostrx` change adds an attribute and
no line. The other folders' figures are equal; their lines were not compared one by one.
