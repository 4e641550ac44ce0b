# Smoke test of the netlist with the flash write stage

`make netlist-smoke` ran on the flat netlist a2078783bc23ecd1, the RTL of commit dc41db0 (the
netlist of `runs/netlist-09-crossing-mends` with a register stage on the flash controller's host
write). `tb/netlist/shortest_case.py` picks `top_blanked_antenna`.

```
[20:19:22] model built in 2218 s
[20:24:14] PASS case blanked_antenna: 50 passed, 0 failed, 291 s, 7.4 us/s, worst latency 106.414 us
[20:24:14] PASS checker mutant, corrupted expected frame: failed as it must
[20:24:14] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

All 16 report frames of the four slots were equal to the model's byte for byte, and the worst
latency equals that of b01f7c74f1dded32 and of the RTL on the same case; the flash controller is
not on the report path, and the case makes no flash access. The model build took 2,218 s while
nine placement runs and the full set shared the machine. The bound checks of
`tb/top/*_checks.sv`, the power-up reset check and the flash model reach into the RTL hierarchy
and are left out of netlist builds. The netlist has no timing, so this run shows function only,
and it cannot show a synchronizer's behaviour.
