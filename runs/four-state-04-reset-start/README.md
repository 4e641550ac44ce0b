# Four-state run of the netlist with the registered DSP reset start

`make four-state` ran on netlist 2fa509c49ef8271f, the RTL of commit a0358a5: the netlist of
`runs/four-state-03-register-bus` (aa416aeb4a20ea63) with the DSP reset and its start registered
inside the lost-report unit and the DSP register block's status inputs copied beside its local
select. Icarus still refuses the RTL (the constructs of known issue 11 in
`rtl/top/dsp_core.sv`), so the run uses the synthesized netlist with every flip-flop, written
block RAM and I/O register starting unknown.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 44,797 of 54,931, 10,134 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,527 of 54,931 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 us, as it must |

The netlist has 371 flip-flops more than aa416aeb4a20ea63: the 370 status copies of the DSP
register block and one in the lost-report unit, whose reset copy and registered start replace its
former delayed copy. The flip-flops still unknown at the end are
data registers that no reset clears and that no input has written by 50 µs, as before.
