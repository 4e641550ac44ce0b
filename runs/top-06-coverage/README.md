# Line coverage of the top-level bench with every unit

The short set of the top-level bench was run with Verilator line coverage on the RTL of commit
3f0b4cf, which holds every unit, the HyperRAM capture, the flash controller, the PHY management
and the lost-slot reports included:

```
python3 tb/top/run.py short --jobs 4 --coverage
```

All 23 cases passed bit for bit, and the three checker mutants failed as they must. The worst
report latency was 113.478 µs (case `roots`) against the derived bound of 130.6 µs.

| Folder | Lines hit | Lines | Share |
|---|---|---|---|
| rtl/accum | 191 | 216 | 88.4% |
| rtl/capture | 179 | 183 | 97.8% |
| rtl/combine | 624 | 694 | 89.9% |
| rtl/common | 59 | 68 | 86.8% |
| rtl/corr | 350 | 355 | 98.6% |
| rtl/extract | 283 | 283 | 100.0% |
| rtl/fft | 272 | 282 | 96.5% |
| rtl/flash | 233 | 242 | 96.3% |
| rtl/host | 225 | 267 | 84.3% |
| rtl/hostrx | 921 | 994 | 92.7% |
| rtl/hram | 241 | 259 | 93.1% |
| rtl/link | 587 | 622 | 94.4% |
| rtl/sched | 195 | 214 | 91.1% |
| rtl/top | 68 | 75 | 90.7% |
| rtl/winsel | 272 | 272 | 100.0% |
| All of rtl/ | 4,700 | 5,026 | 93.5% |

The lines are Verilator's line coverage points, merged over the 23 cases and both model
variants (working and fallback image). The short set cuts every case to its first slots. The
whole RTL is above the 90% of the requirements, while four folders (accum, combine, common,
host) stay below it on their own. The missed lines were not listed one by one, and the unit
benches were not run with coverage.
