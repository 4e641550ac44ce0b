# Flash status poll limit

Until commit bd8077a the flash controller polled the part's status after a program or erase
for as long as the part showed busy, so a part that never cleared its busy bit kept the
controller busy until a host reset. Commit bd8077a limits every poll. A poll after a page
program gives up after 2^19 host cycles (4.19 ms) and a poll after a sector erase after 2^26
(536.9 ms), above the assumed worst times of 3 ms and 400 ms (*PRACH receiver specification*,
section Status poll). A program or erase now first polls the part with the erase limit, so an
operation that follows a time-out sends nothing to a part that is still busy. A time-out sets
`FLASH_STATUS[2]` and abandons the operation, and while that bit is set a program of the
record sector is refused, until the record sector has been erased again.

## Bench

`make -C tb/flash` runs the controllers with limits of 2^12 and 2^13 cycles, against the
model's shortened operation times of 20 and 40 µs. The new group holds the model's busy bit past
the limit. The erase is abandoned after 8,568 cycles against the limit of 8,192 (the bound is
the limit plus 1,024), the record program is refused, an erase behind the busy part is
abandoned after 8,296 cycles without a command to the part, and a record erase clears the bit.

```
PASS erase abandoned after 8568 cycles, limit 8192
PASS time-out flagged while the part is busy, status 0x000b0004
PASS record program refused after the time-out, status 0x000c0006
PASS an erase behind the busy part polls it, sends it no command and is abandoned after 8296 cycles
62 passed, 0 failed
```

Three copies of the tree were run against the same bench:

| Copy | Result |
|---|---|
| Poll limit removed (`poll_expired` tied low) | "erase abandoned after 32776 cycles" and "time-out flagged" fail, then the bench's 100 ms limit ends the run, 53 passed, 3 failed |
| Record page left open after a time-out (`record_closed` tied low) | "record program refused after the time-out" fails, 61 passed, 1 failed |
| Record-sector flag taken from the old address | the assertion on the registered address compares stops the run at 314.2 µs |

## Timing

The refusal decode, which already held the 24-bit compare of the fallback region, also took
the record-sector compare and the time-out bit, and `flash_ctrl` alone fell to 161.55 MHz
(`make ooc UNIT=flash_ctrl FREQ=167`, seed 1), limited by that decode into the refusal counter.
Commit 75dc092 registers both address compares when the address is written.

| Commit | Fmax (MHz) | LUT4 | Carry cells | Flip-flops |
|---|---|---|---|---|
| d4193c1, no limit | 173.40 | 467 | 38 | 309 |
| bd8077a | 161.55 | 489 | 52 | 338 |
| 75dc092 | 179.66 | 530 | 52 | 340 |

The part's operation times are assumed, so the margins of 40% and 34% are too. No part was
run, and the top-level flash case, which passes on bd8077a, never reaches a time-out.
