# Smoke test of the synthesized netlist

The shortest case of the short set that needs no RTL hierarchy, `top_delays` (two case slots
after two lead slots, no scripted request), was run on the flat netlist that Yosys writes
(`make netlist-verilog`, netlist a42086f093efaa9e, the RTL of d4193c1) with the top-level bench
and its report comparison unchanged. The model was built by Verilator 5.046 from the netlist,
the installed cell models `common_sim.vh`, `ccu2c_sim.vh` and `simcells.v` of Yosys 0.69 read
where they lie, and the project's models of the cells that those leave out: the clock, delay
and DDR primitives and MULT18X18D in `sim/ecp5`, and the block RAM model `sim/netlist/DP16KD.v`,
since the installed DP16KD is a black box. The bound checks of `tb/top/*_checks.sv` and the
flash model reach into the RTL hierarchy and are left out of netlist builds.

## Build

The first build at the runner's usual `-O2` wrote 240 MB of C++ in 221 files (30 compile units)
after about seven minutes of Verilator, and its units had not finished after ten minutes of
compiling. It was stopped, and the same folder was compiled by hand with
`OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0` on two cores, in 51 minutes (99.5 minutes of CPU).
Commit 06b5934 makes those the runner's flags for netlist builds, and the built folder was moved
to the name that the runner gives those flags, so `make netlist-smoke` at 06b5934 found the
model up to date and ran the case and the checker mutants on it.

## Result

```
frame 15 at 2047.614 us slot 3 occasion 3: equal
worst latency 98.222 us, bound 130.700 us
simulated 2140.7 us in 217.2 s, 9.9 us/s, 21378064 time steps
48 passed, 0 failed
```

All 16 report frames of slots 0 to 3 were equal to the model's byte for byte, with the same
worst latency as the RTL (98.222 µs in the short set of `runs/top-10-coverage`). The runner then
replayed the recorded frames against a corrupted expected frame and against a bound of 50 µs,
and both failed as they must:

```
[06:46:43] PASS case delays: 48 passed, 0 failed, 220 s, 9.8 us/s, worst latency 98.222 us
[06:46:43] PASS checker mutant, corrupted expected frame: failed as it must
[06:46:43] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

| Item | RTL | Netlist |
|---|---|---|
| Case `delays`, short | 48 passed, 0 failed | 48 passed, 0 failed |
| Worst latency | 98.222 µs | 98.222 µs |
| Model build | about 9 minutes | about 7 minutes of Verilator, 100 minutes of CPU at -O0 |
| Run | 384 s on a shared core with coverage | 217 s, 9.9 µs/s |

The smoke test does not fit CI, because of the build, so it stays outside CI as
`make netlist-smoke`.

## Not checked

Only one case of two slots ran on the netlist, with no register access, HyperRAM or flash
traffic, reset or link fault. The DP16KD model was written from the port use of this netlist
(1,024 x 18 true dual port and 512 x 36 written on port A and read on port B) and is checked
only by this case and the four-state run, not against a vendor model. The fallback netlist was
not run.
