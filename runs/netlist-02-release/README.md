# Smoke test of the release netlist

`make netlist-smoke` ran on the flat netlist of the release RTL (netlist b23737dd735c8f24, the
RTL of commit 2695d7b), with the PLL model of commit 7133bfe, whose lock rises after its
outputs start. The build is that of `runs/netlist-01-smoke`: Verilator on the netlist that Yosys
writes, the installed cell models read where they lie, the project's models in `sim/ecp5` and
`sim/netlist`, and `-O0` for the compiler. `tb/netlist/shortest_case.py` now picks
`top_blanked_antenna` (four slots, an antenna kept in the mask with its windows blanked for a
slot), which is as long as `top_delays` and comes first.

```
[11:24:52] model built in 2149 s
frame 16 at 2055.774 us slot 3 occasion 3: equal
worst latency 106.406 us, bound 130.800 us
simulated 2140.8 us in 228.7 s, 9.4 us/s, 21303960 time steps
[11:28:41] PASS case blanked_antenna: 50 passed, 0 failed, 229 s, 9.4 us/s, worst latency 106.406 us
[11:28:41] PASS checker mutant, corrupted expected frame: failed as it must
[11:28:41] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

| Item | RTL (short set at the same RTL) | Netlist |
|---|---|---|
| Case `blanked_antenna` | 50 passed, 0 failed | 50 passed, 0 failed |
| Worst latency | 106.406 µs | 106.406 µs |
| Model build | about 2 minutes | 36 minutes on a loaded machine |
| Run | 66 s | 229 s, 9.4 µs/s |

Every report frame of the four slots was equal to the model's byte for byte, and the netlist
gives the RTL's worst latency. The bound checks of `tb/top/*_checks.sv`, the power-up reset
check and the flash model reach into the RTL hierarchy and are left out of netlist builds, as
before. The netlist has no timing, so this run shows function only.
