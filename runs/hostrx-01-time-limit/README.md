# Time limit of the host request path bench

`tb/hostrx` once ran for more than 30 minutes when its receive path failed, although the bench
stops itself after 20 ms. The cause is the bench's time unit. Its Makefile passes
`--timescale 1ns/1ps`, but that only applies to files without a `` `timescale`` of their own,
and the ECP5 models `DELAYG.v`, `IDDRX1F.v` and `ODDRX1F.v` come first on the command line with
`` `timescale 1ps / 1fs``. The directive stays in force for the files after them, so the bench
ran in picoseconds. Its clocks (`#4.0`) and its waits for a response (`timeout_us * 1000.0`
against `$realtime`) shrank together and the bench still passed, while `#20ms` kept its length
and so lasted a thousand times more clock cycles than intended. The bench now sets
`` `timescale 1ns / 1ps`` itself (commit 498d9a4). A whole run then takes 0.55 ms of simulated
time, and the limit is 5 ms.

## Runs

A copy of the tree with `rx_dv` of `rgmii_rx` held low stands for a failed receive path. Every
response then times out, and the bench waits for 64 MDC edges that never come in its PHY
management group.

| Bench | Receive path | Result |
|---|---|---|
| before 498d9a4 | `rx_dv` held low | stopped by hand after 300 s, at 0.26 ms of the 20 ms limit, which it would have reached after about 6 hours |
| own time unit, limit still 20 ms | `rx_dv` held low | "FAIL time limit of 20 ms reached in PHY management", 1 passed, 27 failed, 58 s with the build |
| 498d9a4 | `rx_dv` held low | "FAIL time limit of 5 ms reached in PHY management", 1 passed, 27 failed, 38 s with the build, and `make run` fails |
| 498d9a4 | unchanged, receive pins stalled (`make -C tb/hostrx limit`) | "FAIL time limit of 5 ms reached in PHY management", 1 passed, 27 failed, and the target passes |
| 498d9a4 without its `` `timescale`` | unchanged, receive pins stalled (`make -C tb/hostrx limit`) | the run is stopped by the target's own 600 s limit without the limit's line, and the target fails |

`make -C tb/hostrx` now takes about 40 s instead of about 25 s, the difference being the stalled
run.

The same order of files gives `host_port_tb` in `tb/host` a 1 ps unit, because it follows
`ODDRX1F.v`. It has no delay with a unit, and its waits compare `$realtime` with figures in the
same unit as its clocks, so it keeps its timing and was not changed. The device build of
`tb/capture` lists `hram_model.sv`, which sets 1 ns, ahead of its bench.
