# Four-state run of the release netlist

`make four-state` ran on netlist b23737dd735c8f24 (the RTL of commit 2695d7b) as in
`runs/four-state-01-netlist`. Icarus still refuses the RTL (4 error lines, the constructs of
known issue 11), so the run uses the synthesized netlist with every flip-flop, written block
RAM and I/O register starting unknown.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 43,872 of 53,997, 10,125 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,426 of 53,997 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 us, as it must |

The flip-flops still unknown at the end are data registers that no reset clears and that no
input has written by 50 µs. The same run on netlist 708f36270b8921c8 (commit ea75198) gave 24
passed with 12,394 of 53,907 flip-flops still unknown.
