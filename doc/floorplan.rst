==========================
PRACH receiver floorplan
==========================

The receiver fills 84% of the logic cells, 96% of the block RAMs and 86% of the multipliers of
the LFE5U-85F after packing (netlist a2078783bc23ecd1, ``runs/pnr-27-flash-write-stage``), so
where each unit lands decides most of its routed paths. nextpnr places the whole image without a
floorplan of its own. The placement described below is that of seed 2 of netlist
d5376e7e455579f7 (commit fc5ccd4) in the routed record ``runs/pnr-08-fifth-image``, and its
figures come from that record and from the placement-only runs of ``runs/pnr-09-floorplan``.

Netlist a2078783bc23ecd1 (commit dc41db0) meets every clock without regions on the committed
seed 4 and on seed 2 (``runs/pnr-27-flash-write-stage``). That record's ``placement_seed4.png``
colours the committed seed's placement by unit: the two link sides lie along their pins, the left
one on the left edge and the right one in the lower right, the combining engines in the upper
right, the accumulators along the bottom left and middle and the extractors spread across the
upper and middle left, close to the placement described below.

Coordinates are those of nextpnr, which also names them in its timing paths (for example
``(108,59) -> (27,58)``): ``x`` runs from 0 at the left edge to 126 at the right edge and ``y``
from 0 at the top to 95 at the bottom.

Die
===

Logic tiles fill the die inside the I/O ring, apart from seven rows of hard blocks that run
across its whole width. Each block RAM row holds 52 DP16KD and each multiplier row 52
MULT18X18D with 26 ALU54B. The four PLLs sit in the corners.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Sites
     - Rows (``y``)
     - Count
   * - Multipliers
     - 10, 34, 58
     - 156 MULT18X18D, 78 ALU54B
   * - Block RAMs
     - 22, 46, 70, 82
     - 208 DP16KD
   * - PLLs
     - 4 and 94, at ``x`` 1 and 125
     - 4 EHXPLLL
   * - Logic
     - all other rows, ``x`` 2 to 124
     - 83,640 LUT4 and 83,640 flip-flops

Block RAM rows 70 and 82 are the only pair of hard-block rows with no multiplier row between
them, so a unit that needs many block RAMs close together is best placed across them.

Pins
====

Each interface has its own bank (*PRACH receiver specification*, section Pins and banks). The
pins of one bank sit on one edge, so the table gives the stretch of that edge that they use.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 54

   * - Bank
     - Edge
     - Tiles used
     - Interface
   * - 6
     - left
     - ``y`` 47 to 56, 83 to 92
     - Left link: clock and antennas 0 and 1 at the top of the stretch, antennas 2 and 3 at
       the bottom
   * - 3
     - right
     - ``y`` 47 to 56, 83 to 92
     - Right link, the mirror image of the left
   * - 7
     - left
     - ``y`` 11
     - Reference clock into the DSP PLL at (1,4), frame sync
   * - 0
     - top
     - ``x`` 6 to 20
     - HyperRAM
   * - 1
     - top
     - ``x`` 69 to 121
     - RGMII (``x`` 69 to 103), PHY management and ``prog_n`` (``x`` 105 and 107), crystal
       into the host PLL at (125,4)
   * - 8
     - bottom
     - ``x`` 9 to 15
     - Configuration flash

Placement by unit
=================

The table counts each unit's LUT and flip-flop cells, gives the middle 80% of them on both axes
and counts the hard blocks that it uses in each row, for the placement of seed 2. The picture ``placement_seed2.png`` of the
record shows every tile coloured by the unit that holds most of its cells.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 12 20 20

   * - Unit
     - Cells
     - ``x``
     - ``y``
     - Block RAMs in rows 22, 46, 70, 82
     - Multipliers in rows 10, 34, 58
   * - Link, left side
     - 8,213
     - 4 to 28
     - 53 to 88
     - 0, 3, 3, 0
     - none
   * - Link, right side
     - 8,361
     - 92 to 122
     - 68 to 91
     - 0, 0, 1, 5
     - none
   * - Occasion scheduler
     - 990
     - 39 to 90
     - 11 to 28
     - none
     - none
   * - Extractors
     - 31,847
     - 7 to 100
     - 13 to 74
     - 27, 19, 5, 5
     - 21, 25, 18
   * - FFT lanes
     - 13,479
     - 27 to 77
     - 27 to 76
     - 11, 8, 3, 3
     - 0, 10, 14
   * - Window selection
     - 6,782
     - 50 to 85
     - 31 to 71
     - 1, 2, 1, 0
     - 0, 1, 2
   * - Accumulators
     - 12,092
     - 18 to 77
     - 69 to 92
     - 1, 4, 29, 30
     - none
   * - Correlation
     - 16,091
     - 45 to 121
     - 35 to 85
     - 0, 5, 5, 5
     - 8, 16, 18
   * - Combining
     - 13,096
     - 85 to 121
     - 5 to 31
     - 4, 11, 1, 0
     - 1, 0, 0
   * - Host port, RGMII transmit
     - 4,033
     - 72 to 93
     - 4 to 60
     - 2, 0, 0, 0
     - none
   * - Register bus, RGMII receive
     - 6,029
     - 37 to 82
     - 3 to 39
     - 3, 0, 0, 0
     - none
   * - Flash
     - 852
     - 27 to 74
     - 3 to 18
     - 1, 0, 0, 0
     - none
   * - HyperRAM capture
     - 2,210
     - 6 to 68
     - 6 to 33
     - 2, 0, 0, 0
     - none
   * - HyperRAM controller
     - 979
     - 3 to 17
     - 2 to 14
     - none
     - none

The units follow their pins where they have any. Each link side sits against its bank in the
lower left or lower right corner, with its elastic FIFOs and decoder tables in the block RAM
rows beside its pins (46 and 70 on the left, 70 and 82 on the right). The HyperRAM controller
sits under bank 0, and the register bus, the RGMII receive path, the host port and the
transmitter sit under bank 1, where their I/O registers are.

The DSP units have no pins and go where their hard blocks are. The accumulators take 59 of
their 64 block RAMs from rows 70 and 82 along the bottom edge, the extractors take 46 of theirs
from rows 22 and 46 in the upper half, and the combining engines share the top right with the
host port, which takes their reports. The multipliers are the tightest resource. The extractors
hold 64 of the 134 multipliers in use and spread over all three rows, so a product register can
land far from its block, as on the met DSP path of seed 2, which runs from the mixer operand of
extractor 4 at (108,59) to its multiplier at (27,58). The 64 extractor multipliers do not fit
in one row of 52, so no rectangle keeps every extractor beside its blocks. The routed records
point instead at forming the products in the blocks' own registers, as commit 6bf6280 does for
the correlation products. No region was tried for the extractors.

The flash controller sits with the register bus at the top of the die, while its pins are on
bank 8 at the bottom. Its SPI data registers at (49,17) and (45,17) are more than 100 tiles from
the pins at (11,95), and no run times that distance. *PRACH receiver specification*, section
SPI timing, assumes 2 to 6 ns from the output register to the pin and 3 ns from the pin to the
input register. The read data keeps 10 ns of margin, so a pin path of up to 13 ns still meets
it, but the assumed figures are not shown by any run.

Left link side on seed 4
========================

Seed 4 misses the left link clock (116.55 MHz against 120) on the path from the deskew front
of antenna 2 into the write enables of its elastic FIFO, with 2.02 ns of logic and 6.57 ns of
routing. The placement of seed 4 shows why. The accumulators take the lower left corner with 55
block RAMs in rows 70 and 82, so the left link side is pushed up to ``y`` 38 to 67, away from
the pins of antennas 2 and 3 at ``y`` 83 to 92. Antenna 2's lane aligners reach from its pins
up to row 62, its deskew and framing stretch over ``y`` 41 to 69 and its elastic FIFO ends up
at (29,53).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Antenna 2 of the left side
     - Seed 2
     - Seed 4
   * - Lane alignment, lanes 4 and 5
     - ``x`` 3 to 10, ``y`` 84 to 90
     - ``x`` 2 to 6, ``y`` 62 to 85
   * - Deskew, framing and writer
     - ``x`` 7 to 19, ``y`` 65 to 81
     - ``x`` 21 to 29, ``y`` 41 to 69
   * - Elastic FIFO, median position
     - (15,75)
     - (29,53)

Region constraints
==================

nextpnr-ecp5 takes regions through a Python script run before placement
(``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``). ``constraints/regions.py``
holds the regions that the routed miss of seed 4 points at. Each keeps the link logic of one
side (``left.core`` or ``right.core`` and the four elastic FIFOs, about 7,200 cells with their
carry chains) in a rectangle that holds the side's pins and block RAM rows 46, 70 and 82:
``x`` 2 to 32 on the left and 94 to 124 on the right, ``y`` 44 to 93 on both. The readers and
synchronizers of the DSP domain stay free, so that the DSP paths out of them are not stretched.

The regions are a proposal and not part of the committed flow, because no seed has met every
clock with them. ``flow/pnr.sh`` reads them only when you pass them:

::

   PNR_OPTIONS="--pre-place constraints/regions.py" bash flow/pnr.sh <netlist> constraints/prach.lpf <folder> 4

Seed 4 was routed twice with them (``runs/pnr-09-floorplan``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Seed 4
     - Without regions
     - Left side only
     - Both sides
   * - ``clk_left`` (MHz)
     - 116.55, missed
     - not finished
     - 133.46
   * - ``clk_right`` (MHz)
     - 124.60
     - not finished
     - 130.46
   * - ``clk_dsp`` (MHz)
     - 103.30
     - not finished
     - 78.51, missed
   * - ``clk_hram`` (MHz)
     - 120.63
     - not finished
     - 92.49, missed

With the left region alone the placer moved the right side from its pins to ``x`` 56 to 87, and
router1 had not finished after more than 5,800 s. With both regions both link clocks meet, but
the rest of the placement moves. The occasion scheduler lands at the bottom edge, and the DSP
clock is then limited by a path from the scheduler at (52,90) through its slot start into the
capture writer, which crosses the die three times between rows 33 and 90 and ends at (66,11),
with 11.44 ns of routing. The register bus moves to the right end of the top edge, so the
HyperRAM reset from its bridge at (122,4) reaches the controller at (6,2) through 4.72 ns of
routing in the half cycle to the falling edge. No region is set for the
DSP units, because the paths that limit them run from fabric registers into multipliers, which
the change of section `Placement by unit`_ addresses.

A region that keeps the scheduler and the register bus where seed 2 places them would answer
both new paths, but it has not been tried, and every region moves the rest of the placement,
so it must be shown on routed seeds before it joins the flow.
