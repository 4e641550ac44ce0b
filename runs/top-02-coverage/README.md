# Line coverage of the top-level bench

The short set of the top-level bench was run with Verilator line coverage on the RTL of commit
468b679 (the tree of commit 580a72f, whose later commits change documents and the extractor
bench only):

```
python3 tb/top/run.py short --jobs 4 --coverage
```

Every case passed bit for bit except `clockstop`, the listed miss, which ran to its end and whose
coverage is counted. The worst report latency was 113.47 µs (case `roots`) against the derived
bound of 130.6 µs.

| Folder | Lines hit | Lines | Share |
|---|---|---|---|
| rtl/accum | 191 | 216 | 88.4% |
| rtl/combine | 618 | 692 | 89.3% |
| rtl/common | 47 | 56 | 83.9% |
| rtl/corr | 327 | 332 | 98.5% |
| rtl/extract | 270 | 270 | 100.0% |
| rtl/fft | 272 | 282 | 96.5% |
| rtl/host | 96 | 108 | 88.9% |
| rtl/hostrx | 636 | 745 | 85.4% |
| rtl/link | 564 | 610 | 92.5% |
| rtl/sched | 159 | 178 | 89.3% |
| rtl/top | 64 | 71 | 90.1% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 3,516 | 3,832 | 91.8% |

The lines are those that Verilator counts as line coverage points, merged over the seven cases
with `verilator_coverage`. The short set cuts every case to its first slots, so the full set
would hit at least as many. The missed lines were not listed one by one in this run, and the unit
benches were not run with coverage. The figure is above the 90% of the requirements for the
whole RTL, while six folders (accum, combine, common, host, hostrx, sched) stay below it on their own.
