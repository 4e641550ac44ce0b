# Both images of the release RTL

`make images` ran on netlist b23737dd735c8f24 (the RTL of commit 2695d7b) and its fallback
netlist. The fallback image was placed and routed by `flow/pnr.sh` on seed 4 into the images
folder, and the working image is seed 4 of `make pnr-seeds` (`runs/pnr-13-release-grade8`),
copied into the images folder because its netlist, constraints, flow script and seed are those
that `flow/images.sh` uses. Both meet every clock, hold and crossing bound. The script then
packed both bitstreams, built the flash image and read them back:

| Item | Value |
|---|---|
| Working bitstream | 1,923,509 bytes at 0x290000, region 2,686,976 |
| Fallback bitstream | 1,937,066 bytes at 0x000000, region 2,686,976 |
| Layout estimate of one uncompressed bitstream | 2,411,214 bytes |
| Fallback next boot address (ecpunpack) | 0x290000 |
| Working image boot address (ecpunpack) | none |
| Validity record | 0x520000, length 1,923,509, CRC-32 0xe9e39201 |
| Flash image | 5,378,048 bytes, end 0x521000 |

```
PASS rtl/generated/flash_layout_pkg.sv matches the layout
PASS mutant, working image one block later: the flash image does not hold the working bitstream at 0x2a0000
PASS mutant, one bit of the working image flipped: the flash image does not hold the working bitstream at 0x290000
PASS mutant, record CRC changed: record CRC-32 0x69e39201 / 0x161c6dfe, the working bitstream gives 0xe9e39201
PASS mutant, fallback without boot address: the fallback image boots none, the layout's working image is at 0x290000
Layout checks: all met. Mutants caught: 4 of 4.
5 passed, 0 failed
```

No image was loaded into a device. Neither bitstream is committed.
