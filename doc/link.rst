============
Antenna link
============

The radio head sends each antenna's carrier as 12-bit I and Q at 30.72 Msps over two LVDS lanes
at 480 Mb/s. The lanes are 8b/10b coded and carry 48 M characters per second each. Of the
antenna's 960 Mb/s, 921.6 Mb/s carry samples and the rest carries framing and fill. Antennas 0
to 3 sit on the left side of the card and 4 to 7 on the right, and each side forwards one
240 MHz clock pair with its eight lanes.

The radio head samples on a clock locked to the card's 30.72 MHz reference, so every antenna
delivers 30.72 Msps on average. Only the forwarded link clock may drift, and the number
of fill characters per frame absorbs that drift.

Lanes
=====

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Antenna
     - Lane 0 (even samples)
     - Lane 1 (odd samples)
   * - ``a`` = 0 to 3
     - ``left_lane[2a]``
     - ``left_lane[2a + 1]``
   * - ``a`` = 4 to 7
     - ``right_lane[2a - 8]``
     - ``right_lane[2a - 7]``

The forwarded clock (``left_clk``, ``right_clk``) carries one data bit per edge. The receiver
trains the delay of every lane itself, so the radio head promises no phase between clock and
data. Each lane may be skewed against the clock by up to 0.4 UI either way.

Characters
==========

The lanes use the 8b/10b code of Widmer and Franaszek with running disparity, starting negative,
and send bit ``a`` of each character first. Three control characters are used.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Character
     - Use
   * - K28.5
     - Comma that starts every frame except the first of a slot
   * - K28.1
     - Comma that starts frame 0 of a slot (the slot marker)
   * - K28.0
     - Fill between frames

Frames
======

Every lane carries 96 frames per slot. Frame ``f`` of a slot starts nominally
``f x 5.2083 µs`` after the slot boundary, which makes 250 characters per frame.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Characters
     - Count
     - Content
   * - 0
     - 1
     - Comma, K28.1 for frame 0 and K28.5 otherwise
   * - 1
     - 1
     - Sequence, the frame number 0 to 95 within the slot
   * - 2 to 241
     - 240
     - Data, 80 samples of 3 characters
   * - 242 and 243
     - 2
     - CRC-16, high byte first
   * - 244 onwards
     - 5 to 7
     - Fill, K28.0, nominally 6

The CRC uses the polynomial x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1 (0x1021) with the
initial value 0xFFFF, no reflection and no final XOR, and covers the sequence character and the
240 data characters, most significant bit of each byte first. The CRC of the ASCII string
"123456789" is 0x29B1.

Samples
=======

Sample ``s`` (0 to 79) of frame ``f`` on lane ``L`` is input sample ``160f + 2s + L`` of the
slot, so one frame pair covers 160 samples and a slot holds 96 frame pairs. Each sample
takes three characters.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Character
     - Bits
   * - ``c0``
     - ``I[11:4]``
   * - ``c1``
     - ``I[3:0]`` in the high nibble, ``Q[11:8]`` in the low nibble
   * - ``c2``
     - ``Q[7:0]``

Timing at the pins
==================

A radio head, or an emulator that you build to test the receiver, starts the K28.1 comma of
frame 0 on both lanes of every antenna at the slot boundary. That boundary is the rising edge of
frame sync for slot 0 of a frame and follows every 0.5 ms. The start must stay within 1 µs of the
nominal instant either way, which makes an admitted window of 2 µs. The fill count of every frame
is chosen so that each frame pair starts within one character of its nominal time.

The forwarded clock may drift by up to 100 ppm from its nominal 240 MHz. The receiver is
designed for 200 ppm. One fill character more or less per frame corrects 4,000 ppm, so the
radio head sends 5, 6 or 7 fill characters, and the receiver accepts up to 9.

Training and alignment
======================

You need not train or align anything from the radio head. The receiver watches each forwarded
clock from the host domain. Once the clock has run steadily for 2,048 host cycles (16.4 µs), it
stops the edge clock, resets the divider, restarts the edge clock and releases the side, waiting
17 host cycles after each step.

The side then trains the input delays of all its untrained lanes in one sweep of the 128 taps,
from the lowest, and judges every lane on its own. At each tap the receiver waits 16 link cycles
for the gearing to settle and up to 1,024 link cycles for every lane to lock onto a comma. It
then requires 128 consecutive characters (320 link cycles) without a code, disparity or comma
error on a lane for the tap to pass. A lane that fails is realigned before the next tap, and a
step to the next tap takes 4 link cycles. At the end of the sweep each lane settles in the
centre of its own widest run of passing taps. A lane whose widest run is shorter than 16 taps is
swept again while the trained lanes keep their delays, and the repeated sweeps are counted. A
lane is reported trained 5 link cycles after its last realignment.

A tap takes at most 1,364 link cycles, so a sweep takes at most 1.46 ms at 120 MHz with the
centring steps. A tap at which every lane keeps its lock takes 341 link cycles, and a sweep in
which no lane loses its lock takes 0.37 ms. A simulation of the whole receiver uses the same 128
characters per tap.

The character boundary follows the comma. A comma found at another bit position while the lane
is locked counts as a loss but leaves the boundary, because one bit error can fake a comma. A
second one in a row realigns the lane. The two lanes of an antenna are matched by frame number
and sample position in a deskew buffer of 8 samples per lane.

Elastic FIFO and release
========================

Each antenna writes its samples, with a marker on the first sample of a slot and a loss flag,
into an elastic FIFO of 256 entries in the link domain. The DSP domain reads one sample per
antenna with every sample strobe and presents sample ``n`` of a slot 92 input sample periods
(2.995 µs) after its nominal time at the pins. The marker is seen in the DSP domain 6 sample
periods after its nominal time at the pins, so it is expected at ``smp_n`` = 15274 of the slot
before. A marker that arrives more than 31 sample periods (1.009 µs) before or after that
instant is outside the window, and the antenna does not join at that slot.

The depth follows from the release delay. A sample waits 92 periods, less the 6 to 7 of the
link pipeline, less the marker's offset inside its window (up to 31 either way). Within a frame the
samples arrive up to 3.8 periods early or 2.6 periods late against their nominal times, and the
fill keeps every frame within one character (0.7 periods). The FIFO therefore holds between 50
and 122 samples, which leaves 50 entries of margin against running dry and 134 against
overflow.

The DSP domain reads at fixed instants, so the level follows the frames' own timing and not the
marker's. A sample of an on-time antenna waits 85 to 86 periods in the FIFO. An antenna whose frames
fall more than about 86 periods (2.8 µs) behind their nominal times therefore runs its FIFO dry,
and one whose frames run more than about 170 periods (5.5 µs) ahead overflows it, give or take
the 4 periods of spread within a frame. Neither happens while the radio head keeps every frame
within one character of its nominal time.

Loss and rejoin
===============

Any of the conditions below makes the antenna lost. From the sample named in the table, it
delivers zero samples flagged lost until it joins again. Samples before that point are delivered
as they were decoded, even one built from a character that was wrongly decoded into a valid one.
The link receiver starts writing again at the next slot marker that both lanes deliver.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Condition
     - Detected when
     - Lost from
   * - Code or disparity error
     - A character is not a valid code, or its disparity is wrong
     - The sample pair that holds the character
   * - Comma misalignment
     - A comma appears at another bit position while the lane is locked
     - The sample pair at the misplaced comma
   * - Framing error
     - A frame lacks its comma, holds a control character inside it, or has more than 9 fill
       characters
     - Sample pair 0 of a frame without its comma or after bad fill, otherwise the pair at the
       control character
   * - Sequence error
     - A frame number does not follow the one before, or K28.1 and frame 0 do not coincide
     - Sample pair 0 of the failing frame
   * - Lane mismatch
     - The two lanes' samples differ in frame number or position, or a deskew buffer overflows
     - The first pair that does not match
   * - CRC errors
     - Two consecutive frames of one lane fail their CRC
     - Sample pair 0 of the next frame
   * - FIFO overflow or underflow, lane unlocked
     - The elastic FIFO is full on a write or empty when the DSP domain reads, or a lane loses
       its lock
     - The next sample
   * - Silent forwarded clock
     - No edge for 128 host cycles (1.024 µs), which holds the side in reset and loses its four
       antennas
     - About 1 µs after the stop, and the samples still queued in the FIFOs are lost as well
   * - Slot marker outside the window
     - The marker arrives outside the window of section `Elastic FIFO and release`_
     - The start of the slot that it marks
   * - DSP reset
     - The DSP domain is reset, which clears the FIFOs
     - The next sample

A single CRC error is counted but does not make the antenna lost. The samples of that frame
pass on, because they are already in the elastic FIFO when the CRC is checked.

The link receiver joins an antenna at the first slot start for which both lanes are trained
and locked, its slot marker arrived inside the window, and no fault occurred between the marker
and the slot start. From that slot start it delivers the antenna's samples again. The antenna
enters the combining mask ``M`` of slot ``k`` only if it is joined at the start of slot ``k``
and none of its samples in slot ``k - 1`` was lost. An antenna that fails in slot ``s`` therefore
stays in the mask of slot ``s``, with the link loss flag in that slot's reports, leaves the mask
in slot ``s + 1`` and returns in slot ``s + 2`` at the earliest. When an antenna is admitted
again (SCH-FN-05), its four channels restart their noise floors, and no window of theirs is
blanked in that slot. A change of the table's antenna mask restarts no floor.

After power-up or a DSP reset, the readers start with slot 0 and cannot have seen its marker,
so no antenna is joined in slot 0, and slot 0 counts as lost for every antenna. The antennas
therefore enter the mask in slot 2 at the earliest.

A side whose forwarded clock fell silent can deliver again only after its bring-up and a new
training sweep, so its antennas join later than the first slot marker after the clock returns.
The table bounds the time from the first returning edge until every lane is trained, when every
lane passes in its first sweep. Link cycles are counted at the side's own clock.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Shortest
     - Longest
   * - Steady clock (2,048 host cycles), bring-up steps and synchronizers
     - 16.4 µs
     - 17.0 µs
   * - Sweep of 128 taps, at least 341 link cycles each
     - 363.7 µs
     - 1,460 µs
   * - Total
     - 380.1 µs
     - 1,477 µs

The side joins its antennas at the first slot marker after its lanes are trained, and a marker
may reach the pins up to 1 µs off its slot boundary. For a clock that returns at time ``t``, the
join therefore falls at the first slot boundary after ``t`` + 379.1 µs at the earliest and at
the first slot boundary after ``t`` + 1,478 µs at the latest. The antennas are lost in every
slot before the join and enter ``M`` in the slot after it. A clock that returns 350 µs into slot
3, for example, lets its antennas join at slot 5, 6 or 7 and enter ``M`` in slot 6, 7 or 8. A
testbench must accept a join at every slot start within the bound and fail a join at any other.
Each further sweep of a lane with a narrow eye adds up to 1.46 ms, which the bound does not
cover.
