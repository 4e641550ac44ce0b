# Both images of netlist a2078783bc23ecd1

`make images` ran on netlist a2078783bc23ecd1 (the RTL of commit dc41db0) and its fallback
netlist with both images already routed, so it only packed, assembled and checked them: the
working image is the committed seed 4 of `make pnr-seeds` (`runs/pnr-27-flash-write-stage`),
and the fallback image is seed 4 of the fallback netlist, which `flow/images.sh` routed into its
own folder. Both meet every clock, hold and crossing bound.

| Item | Value |
|---|---|
| Working bitstream | 1,942,467 bytes at 0x290000, region 2,686,976 |
| Fallback bitstream | 1,947,727 bytes at 0x000000, region 2,686,976 |
| Layout estimate of one uncompressed bitstream | 2,411,214 bytes |
| Fallback next boot address (ecpunpack) | 0x290000 |
| Working image boot address (ecpunpack) | none |
| Validity record | 0x520000, length 1,942,467, CRC-32 0xddf66d30 |
| Flash image | 5,378,048 bytes, end 0x521000 |

```
PASS rtl/generated/flash_layout_pkg.sv matches the layout
PASS mutant, working image one block later: the flash image does not hold the working bitstream at 0x2a0000
PASS mutant, one bit of the working image flipped: the flash image does not hold the working bitstream at 0x290000
PASS mutant, record CRC changed: record CRC-32 0x5df66d30 / 0x220992cf, the working bitstream gives 0xddf66d30
PASS mutant, fallback without boot address: the fallback image boots none, the layout's working image is at 0x290000
5 passed, 0 failed
```

Before the committed seed had finished, `flow/images.sh` also packed working seed 2 with the
same fallback seed 4 (`build/images/a2078783bc23ecd1-w2`): working bitstream 1,930,899 bytes,
record CRC-32 0xe66bd0ad, fallback boot address 0x290000, 5 passed, 0 failed.

| Clock | Target (MHz) | Working, seed 4 | Working, seed 2 | Fallback, seed 4 |
|---|---|---|---|---|
| DSP | 92.17 | 98.78 | 97.39 | 99.59 |
| host | 125 | 128.52 | 140.81 | 129.74 |
| left link | 120 | 141.54 | 151.08 | 148.92 |
| right link | 120 | 147.67 | 143.80 | 137.80 |
| RGMII receive | 125 | 146.07 | 159.46 | 163.45 |
| HyperRAM | 100 | 132.45 | 132.03 | 135.21 |

The fallback netlist also met every clock, hold and crossing bound on seed 2 (router1 4,321 s).
No bitstream is committed, and no device was configured with either image.
