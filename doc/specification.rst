=============================
PRACH receiver specification
=============================

The receiver detects short-format PRACH preambles on eight antennas of a private-network base
station and reports every detected preamble index to the L1 host with its round-trip delay,
power and noise floor. It is one SystemVerilog image for the LFE5U-85F in the CABGA381 package.
Release 1.0 closes timing on speed grade 8.

Each antenna's carrier arrives from the radio head over two LVDS lanes. Its link receiver trains
the lane delays, decodes the frames and hands the samples to the 92.16 MHz DSP domain through an
elastic FIFO. The occasion extractor of the antenna mixes each of up to four occasions down and
decimates it to 3.84 Msps, which gives 32 channels. Three FFT lanes transform half-overlapping
windows of every channel. Window selection blanks windows whose guard bins carry too much power
and sorts the others into an early set E and a late set L. Four spectrum accumulators add the
selected spectra, and three correlation lanes turn each sum into a delay profile for every
configured root. The combining unit adds the profiles over the antennas, compares the peak with
a threshold and decides the delay. The host port sends one report per occasion over RGMII and
gives the host a register bus, capture read-out and flash access.

You configure the receiver through its occasion table and registers. The preamble itself is
defined in *Preamble format*, the antenna link in *Antenna link*, and every port, frame and
register in *PRACH receiver interface*. The Python model of the receiver is the bit-exact
reference for everything between the elastic FIFOs and the report words.

Definitions
===========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Symbol
     - Meaning
   * - ``T``
     - Input sample period, 1/30.72 MHz (32.55 ns)
   * - cycle
     - DSP clock period, 1/92.16 MHz (10.85 ns), so one input sample lasts 3 cycles
   * - ``n``
     - Input sample index from the slot start, 0 to 15359
   * - ``j``
     - Channel sample index from the slot start, 0 to 1919 (3.84 Msps)
   * - ``o``, ``a``, ``c``
     - Occasion 0 to 3, antenna 0 to 7, channel ``c = 8o + a``
   * - ``r``, ``i``
     - Root slot 0 or 1 of an occasion, preamble index ``i = 2o + r``
   * - ``w``, ``k``, ``t``
     - Window 0 to 28, bin 0 to 127 (bin ``k`` of 64 or more is frequency ``k - 128``), lag 0 to 127
   * - E, L
     - Window sets. E takes windows 0 to 25 and L takes windows 3 to 28.
   * - buffer ``b``
     - Accumulator buffer of a slot, ``b = slot count mod 2``
   * - ``rnd(x, s)``
     - ``(x + 2^(s-1)) >> s`` with an arithmetic shift, which rounds half up
   * - ``sat(x, b)``
     - ``x`` clamped to the range of a ``b``-bit signed number
   * - ``bitrev7(p)``
     - ``p`` with its seven bits in reverse order

Every product is exact, and a field named signed holds two's complement. A table constant is
rounded half away from zero. The source column of each requirement table names the paragraph of
*PRACH receiver: requirements* (Req. and the paragraph's opening words), the section of *PRACH receiver architecture* (Arch.) or
the finding of *Design review of the receiver architecture* (DR) that the requirement serves.
A requirement without a source is a design decision of this specification.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - TOP-IF-01
     - The top level ``prach_top`` shall have the ports of *PRACH receiver interface*, each on
       the pin and with the I/O standard of section `Pins and banks`_.
     - Req. Fixed by the board
   * - TOP-IF-02
     - Antenna links shall follow *Antenna link*, and the preamble shall be that of
       *Preamble format*.
     - Req. Inputs
   * - TOP-FN-01
     - After every slot, the receiver shall send one report frame for every occasion that is
       enabled in the slot's table, in occasion order, over RGMII.
     - Req. Outputs
   * - TOP-FN-02
     - The report words shall equal those of the Python model for the same input samples,
       table and join history, bit for bit.
     - Arch. 2
   * - TOP-FN-03
     - Over at least 10,000 noise-only occasions per index, with the reset thresholds and 8 or
       7 antennas, the model shall show a false-alarm rate whose one-sided 95% upper bound is at
       most 1e-3 per index.
     - Req. Outputs, DR-04
   * - TOP-FN-04
     - Over at least 10,000 occasions with a single user at -10 dB per antenna, at uniform
       delays and at delays 0, 64, 128 and 192, the model shall find at least 99% of the users
       with a reported delay within one sample of the true delay.
     - Req. Outputs, DR-01, DR-04
   * - TOP-FN-05
     - A user at up to 25 dB per antenna in an adjacent occasion on the same root shall cause
       no false alarm in the weak occasion and shall not lower the detection of a -10 dB user
       there below 99%.
     - DR-10
   * - TOP-FN-06
     - Round-trip delays from 0 to 192 channel samples (1.5 symbols) shall be reported to
       within one sample at 3.84 Msps.
     - Req. Outputs
   * - TOP-PF-01
     - The last byte of every report frame shall leave the RGMII pins within 150 µs of the
       preamble's last sample reaching the pins. The testbench checks the bound of section
       `Latency`_ on every report.
     - Req. Outputs, DR-03
   * - TOP-PF-02
     - The receiver shall sustain four occasions with two roots each on all eight antennas in
       every slot without a gap.
     - Req. Inputs
   * - TOP-ER-01
     - Every report frame on the pins shall be complete (82 bytes from destination address to
       a valid FCS) whatever the input, the table and the errors. A frame cut short by a host
       reset shall be sent again whole (HST-FN-03). The one exception is a report that the frame
       store committed before a DSP reset and that had not left the pins when a host reset
       followed. That report is lost, and its frame, if it was on the pins, is cut and not sent
       again. A DSP reset requested by register never leads to this (HST-FN-06).
     - Req. Outputs, DR-07
   * - TOP-ER-02
     - A lost antenna link shall leave combining from the next slot and rejoin after
       realignment without a reset, while the other antennas keep reporting.
     - Req. Fixed by the board, DR-05
   * - TOP-ER-03
     - A reset of one clock domain alone shall have the effects of section
       `Clocks and resets`_, and no port shall accept a transfer while the logic behind it is
       in reset.
     - Req. Outputs
   * - TOP-CF-01
     - Release 1.0 shall meet every clock of section `Clocks and resets`_, hold included, on
       speed grade 8 with the committed seed and with at least one of three other seeds.
     - Req. Sign-off
   * - TOP-CF-02
     - Release 2.0 shall close on speed grade 7 with the same external rates, pins and 150 µs
       limit, and no unit shall grow by more than a tenth of its release 1.0 LUT or block
       count. Folding the accumulators to two bins per cycle is excluded.
     - Req. Sizing, DR-09
   * - TOP-CF-03
     - The flash shall hold a fallback image that configures the device when an update of the
       working image fails (section `Host port`_).
     - Req. Fixed by the board, DR-08

Units
=====

Link receiver
-------------

There is one link receiver per side, each serving four antennas with their eight lanes and one
forwarded clock. *Antenna link* fixes the frame, the sample packing, the timing at the pins and
the training, loss and rejoin rules. The receiver side of those rules is listed here.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - LNK-FN-01
     - The receiver shall train the delay of every lane and align its characters as *Antenna
       link*, section Training and alignment, describes, without help from the radio head.
     - Arch. 1
   * - LNK-FN-02
     - The receiver shall decode, check and deskew the frames of both lanes of an antenna and
       deliver the samples in input order, one per antenna with every DSP sample strobe.
     - Arch. 1
   * - LNK-FN-03
     - The DSP domain shall present every sample at its release point (*Antenna link*, section
       Elastic FIFO and release), whatever the arrival time of the slot marker inside its
       window.
     - Arch. 8
   * - LNK-FN-04
     - The elastic FIFO shall neither overflow nor run dry while the slot markers arrive inside
       the admitted window and the drift stays within the link tolerance.
     - DR-03
   * - LNK-ER-01
     - Every loss condition of *Antenna link*, section Loss and rejoin, shall make the antenna
       deliver zero samples flagged lost from the sample that the section names for it until the
       antenna joins again at a slot start.
     - Req. Fixed by the board
   * - LNK-ER-02
     - A silent forwarded clock shall hold the side's link domain in reset. When edges return,
       the side shall stop the edge clock, reset the divider, restart the edge clock and train
       again, in the order of *Antenna link*, section Training and alignment, before it leaves
       reset. Its antennas shall join again at a slot start within the bound of *Antenna
       link*, section Loss and rejoin.
     - DR-05
   * - LNK-ER-03
     - The receiver shall count, per antenna, code errors, disparity errors, CRC errors,
       framing and sequence faults, FIFO overflows, FIFO underflows and slot markers outside the
       window, and per side the forwarded clock drops (section `Error counters`_).
     - Arch. 5

Occasion extractor
------------------

Each antenna has one extractor that serves all four occasions. It mixes the input of each
occasion down by the occasion's centre frequency, decimates it by 4 in a CIC filter and by 2 in
a half-band filter. The filters are fixed, and their coefficients are generated into the RTL
package and the model from one script.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - EXT-FN-01
     - Input sample ``n`` of a slot shall be mixed with the NCO phase ``p = (kf_o n) mod 1024``,
       where ``kf_o`` is the value of occasion ``o`` in that slot's active table copy. The mixer
       shall form ``ur = rnd(xr cw[p] + xi sw[p], 13)`` and ``ui = rnd(xi cw[p] - xr sw[p], 13)``
       with ``cw[p] = round(8191 cos(2 pi p/1024))`` and ``sw[p] = round(8191 sin(2 pi p/1024))``.
     - Arch. 2
   * - EXT-FN-02
     - The CIC stage shall output ``vs[m] = rnd(sum of h4[i] u[4m + 2 - i] for i = 0 to 12, 6)``
       with ``h4 = 1 4 10 20 31 40 44 40 31 20 10 4 1``.
     - Arch. 2
   * - EXT-FN-03
     - The half-band stage shall output channel sample
       ``y[j] = sat(rnd(sum of hb[i] vs[2j + 24 - i] for i = 0 to 46, 17), 16)``. The 47 taps
       ``hb`` are a Kaiser-windowed half-band (beta 5.0) quantized to 18 bits, with
       ``hb[23] = 65536``, zero taps at even distance from the centre and a sum of 2^17.
     - Arch. 2
   * - EXT-FN-04
     - Channel sample ``j`` is centred on input sample ``8j`` and shall leave the extractor once
       input sample ``8j + 98`` has arrived, so the last channel sample of a slot needs the first
       91 input samples of the next slot.
     - Arch. 8
   * - EXT-FN-05
     - Channel sample ``j`` shall be flagged lost when input sample ``8j + 98`` was lost.
     - Arch. 2
   * - EXT-FN-06
     - After a DSP reset, the filter history shall read as zero at the first slot start, and
       every channel sample that needs an input from before that slot start shall be flagged
       lost.
     - Arch. 7
   * - EXT-PF-01
     - The filters shall attenuate the adjacent occasion by at least 40 dB at every used bin,
       so that TOP-FN-05 holds.
     - DR-10
   * - EXT-CF-01
     - Each extractor shall use 8 multipliers, 4 for the mixers and 4 for the half-band
       filters, and the CIC stage shall use none.
     - DR-10

The extractor delivers its four occasions one per cycle (``ch_valid``, ``ch_occ``, ``ch_j``,
``ch_slot``, ``ch_re``, ``ch_im``, ``ch_lost``), four outputs every 24 cycles.

Every input sample is mixed once, with the ``kf`` of the slot in which it arrives. The first
sample of a slot has phase zero whatever ``kf`` is, so a ``kf`` that a commit changes acts from
the slot's second sample. A slot holds 15 whole NCO periods, so the phase runs on without a step
across a slot boundary as long as ``kf`` stays the same. After a change, the filters combine
samples mixed with both values. Channel samples 1908 to 1919 of the last old slot take their
look-ahead inputs from the new slot, and channel samples 0 to 12 of the first new slot take
their history from the old one, each input mixed with the ``kf`` of its own slot.

Each extractor keeps the even inputs of its half-band history twice in block RAM, two blocks per
copy, so that both inputs of a symmetric pair are read in one cycle. The odd inputs take a fifth
block and the NCO tables two more, seven blocks in all.

Every product of the mixer and the half-band filter is formed in a MULT18X18D whose input and
output registers are both used, so the product appears two cycles after its operands. The
operands come from fabric registers, and the half-band pair sum is added in fabric between a
register on the block RAM outputs and the pair-sum register. Occasion ``o`` of channel sample
``j`` leaves the extractor ``64 + o`` cycles after the strobe of input ``8j + 98``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Mixer, from the input strobe to the first mixed sums
     - 7
   * - CIC integrators
     - 6
   * - CIC combs, to the last part of the decimated sample
     - 18
   * - Half-band filter, 24 pair steps, block RAM output register, pair sum, product and
       accumulation
     - 31
   * - Occasion select and output register
     - 2
   * - Occasion 0
     - 64

Window buffer and FFT lanes
---------------------------

The window engine keeps a ring of the last 256 channel samples of every channel, one RAM per
antenna with a quarter per occasion. Window ``w`` covers channel samples ``64w`` to
``64w + 127``, so 29 windows fill a slot and none crosses a slot boundary. When all 32 channels
have written the last sample of a window, the scheduler runs one burst of 11 rounds of 128 cycles
on the three FFT lanes. Round ``r`` places window ``q = 3r + l`` of the burst on lane ``l``,
taken from occasion ``q mod 4`` and antenna ``(q div 4 + 2 (q mod 4)) mod 8``, so no two lanes
share an occasion or an antenna ring in any round.

The FFT is a 128-point radix-2\ :sup:`2` decimation-in-frequency pipeline with single-path delay
feedback. It takes its input in natural order and delivers its output in bit-reversed order,
18 bits throughout, with a 16-bit input sign-extended. It is defined stage by stage so that the
RTL and the model agree bit for bit. On a sub-transform of ``N`` points (``N`` = 128, 32, 8 in turn):

1. The first butterfly replaces ``x[m]`` and ``x[m + N/2]`` by ``bf(x[m], x[m + N/2])`` for
   ``m < N/2``, where ``bf(a, b) = ((a + b + 1) >> 1, (a - b + 1) >> 1)`` per component.
2. The second butterfly does the same inside each half with a distance of ``N/4``. In the
   second half, the lower operand is first multiplied by ``-j``, which only swaps and negates components.
3. The element at index ``hN/2 + gN/4 + m`` (``h``, ``g`` in 0 and 1) is multiplied by
   ``W = Wr + j Wi`` for the exponent ``e = m (h + 2g)``, with ``Wr = round(32768 cos(2 pi e/N))``
   and ``Wi = round(-32768 sin(2 pi e/N))``, giving ``rnd(xr Wr - xi Wi, 15)`` and
   ``rnd(xr Wi + xi Wr, 15)``.
4. Each quarter is then an independent sub-transform of ``N/4`` points.

A last radix-2 stage applies ``bf`` to the two points that remain. Output position ``p`` holds
bin ``bitrev7(p)``, and the whole transform is scaled by 1/128. The inverse transform of the
correlation lanes is the same pipeline on conjugated input.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - WIN-FN-01
     - The engine shall start a burst at the first round boundary after the 32nd channel has
       written sample ``64w + 127`` and shall transform every window of every channel exactly
       once.
     - Arch. 3
   * - WIN-FN-02
     - No two lanes shall run windows of the same occasion at the same time. A testbench
       assertion shall check this.
     - Arch. 3
   * - WIN-FN-03
     - A window shall be flagged lost when any of its channel samples is lost.
     - Arch. 2
   * - WIN-ER-01
     - A window that becomes ready while another is still waiting for its burst shall set the
       sticky overrun flag.
     - Arch. 8
   * - FFT-FN-01
     - Each lane shall compute the transform defined above bit for bit.
     - Arch. 2
   * - FFT-FN-02
     - A block shall start with ``blk_tick`` (every 128 cycles from reset) and 128 consecutive
       valid inputs. Its first output shall appear 153 cycles after that tick, followed by 127
       more on consecutive cycles, each with its bin index (``sp_bin``) and the block's tag.
     - Arch. 3
   * - FFT-ER-01
     - A reset shall cut a block in flight, and no output of it shall appear after the reset.
     - Arch. 7

Window selection
----------------

Window selection is the first half of the window-selection and combining engine. For every window
of every channel it computes the guard power, decides blanking against the channel's noise
floor, updates the floor and marks the window for set E, set L or neither. The decision for one
window uses the floor left by the one before, which closes the combining loop. The spectrum of
a window is held for one window time, until its guard power is known, and then leaves in natural
bin order with the even windows rotated.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - WSL-FN-01
     - The guard power shall be ``G = sum of Xr^2 + Xi^2`` over the 15 guard bins 57 to 71
       (frequencies -64 to -57 and +57 to +63), exact in 40 bits.
     - Arch. 2
   * - WSL-FN-02
     - A window shall be blanked when ``16 G > Bq F``, with ``F`` the channel's 44-bit floor
       after the previous window and ``Bq`` the blanking factor (8 bits, 4 fraction bits,
       reset value 64 for 6 dB).
     - Arch. 2, DR-06
   * - WSL-FN-03
     - After every window that is not lost, the floor shall become
       ``F + ((min(G, (Bq F) >> 4) - F) >>> 3)``, the shift acting on the signed difference and
       rounding down.
     - DR-06
   * - WSL-FN-04
     - In a restart slot, the first window that is not lost shall load ``F = G``, and no window
       of the slot shall be blanked. A restart slot is the first slot after power-up or a DSP
       reset, the first slot after the antenna rejoins, the slot after one in which all 29
       windows of the channel were blanked, and the slot after a restart slot in which every
       window was lost.
     - DR-06
   * - WSL-FN-05
     - A lost window shall enter no set, leave the floor unchanged and not count as blanked.
     - Arch. 2
   * - WSL-FN-06
     - An accepted window (neither lost nor blanked) shall enter set E when ``w`` is 25 or less
       and set L when ``w`` is 3 or more.
     - Arch. 2
   * - WSL-FN-07
     - The odd bins of every even window shall be negated before accumulation, so that the
       correlation peak of a user at delay ``d`` lies at lag ``d mod 128``.
     - DR-01
   * - WSL-FN-08
     - For every channel and buffer, the accepted windows (29 bits), a flag for any lost window
       and the count of blanked windows (0 to 29) shall be valid from the end of window 28
       until the buffer's next slot. The result port shall return them (``result_accept``,
       ``result_lost_any``, ``result_blank_count``) two cycles after the address
       (``result_buf``, ``result_chan``), and an entry not written since reset shall read as
       zero.
     - Arch. 2

Windows of antennas outside the slot's mask are processed like any other, so their floors stay
current, and only combining ignores them.

Each lane squares the guard bins in a DSP block with its operand and product registers inside
the block, followed by one fabric register, so a square arrives three cycles after its operand.
The decision of a window (``dec_valid``) then follows the window's last FFT output by 11 cycles,
and its last bin leaves 143 cycles after that output. A lane needs 129 cycles to read a window
out while its FFT lane delivers one every 128, so each round of a burst adds one cycle, and the
window of the last round leaves 153 cycles after its last FFT output.

The decision must meet three deadlines, each counted from the window's last FFT output. The
first two close the combining loop. The slack is the number of cycles by which the decision
could come later.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Deadline
     - Limit
     - Slack
   * - The lane releases the held state of the window before its next window ends
     - 128 cycles
     - 116 cycles
   * - The channel state is in the state store before the channel's next window reads it, 2
       to 4 cycles after that window's first output
     - 1,409 cycles, since the channel's next window comes one burst (1,536 cycles) later,
       and 129 when a channel is last in one burst and first in the next, as the unit
       testbench runs it
     - 1,396 cycles (116)
   * - The window's last bin is read from the delay store before the window three later
       writes the same slot
     - 257 cycles
     - 106 cycles

The state write reaches the store at most 14 cycles after the last FFT output, because the
rotating port ownership can hold it for 2 cycles.

Spectrum accumulators
---------------------

Accumulator unit ``o`` holds occasion ``o`` for all eight antennas. It keeps sets E and L in
separate RAMs and two buffers of each, so that the correlation lanes read one slot while the
next accumulates. A crossbar routes the three lanes to the units, which is safe because the
window scheduler never runs two lanes on one occasion.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - ACC-FN-01
     - The unit shall form ``A = sat(A + X, 24)`` per component over the accepted windows of a
       set in increasing ``w``, starting from zero in every slot. The first accepted window of
       a set shall be written rather than added, so the store never needs clearing.
     - Arch. 2, DR-12
   * - ACC-FN-02
     - Each sum shall be stored as two SECDED(30,24) codewords, one per 24-bit half, in a
       1,024-word store per set and buffer (16 stores, 64 blocks in all).
     - Req. Sizing
   * - ACC-FN-03
     - An address shall not be updated again while its previous update is in the
       read-modify-write pipeline (6 stages). A simulation assertion shall check the 7 cycles
       after every update, and it shall be seen to fail once on a schedule mutated to violate
       it. The shortest legal revisit is 256 cycles.
     - DR-11
   * - ACC-FN-04
     - The read port of each unit (``rd_req``, ``rd_buf``, ``rd_set``, ``rd_ant``, ``rd_bin``)
       shall return ``rd_re``, ``rd_im``, ``rd_sec`` and ``rd_ded`` with ``rd_valid`` 5 cycles
       after the request, one read per cycle.
     - Arch. 3
   * - ACC-FN-05
     - A set that no accepted window wrote in its slot shall read as zero without ECC flags.
     - Arch. 2
   * - ACC-FN-06
     - The bank shall strobe ``acc_done`` with ``acc_done_buf`` and ``acc_done_set`` once all
       32 channels have written window 25 (set E) or window 28 (set L) of a buffer. Lost and
       blanked windows pass through the units too, so the strobe always comes.
     - Arch. 2
   * - ACC-FN-07
     - The correlation lanes shall never read a set and buffer while it is being updated. A
       simulation assertion shall check this.
     - Arch. 3

Correlation lanes
-----------------

A correlation lane takes one accumulated spectrum of one antenna, multiplies it bin by bin with
the conjugate spectrum of one root and transforms it back into a power profile of 128 lags. The
lanes start on a set as soon as the accumulators report it complete. Set E is done after window
25, so its correlations run while windows 26 to 28 arrive, and only set L remains after the slot
ends.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - COR-FN-01
     - The root spectrum shall be zero outside frequencies -56 to +56 and
       ``(round(32768 cos th), round(32768 sin th))`` with ``th = -2 pi q(u, m)/113`` at
       frequency ``m - 56``. The generator shall step ``q(m + 1) = (q(m) + u (m + 1)) mod 113``
       from ``q(0) = 0`` for any stored 7-bit root, so a corrupted root of 113 to 127 acts as
       ``u - 113``.
     - Arch. 2
   * - COR-FN-02
     - The lane shall form ``A' = sat(A, 18)``, then
       ``Zr = sat(rnd(A'r Rr + A'i Ri, 14), 16)`` and ``Zi = sat(rnd(A'i Rr - A'r Ri, 14), 16)``.
     - Arch. 2
   * - COR-FN-03
     - The inverse transform shall take ``(Zr, sat(-Zi, 16))`` as input, so ``Zi = -32768``
       enters as 32767, and the profile shall be ``P[t] = zr^2 + zi^2`` (36 bits) at lag
       ``t = bitrev7(p)`` for output position ``p``.
     - Arch. 2
   * - COR-FN-04
     - For every enabled occasion and nonzero root, the lanes shall deliver the profiles of
       both sets of all eight antennas, whatever the mask. A disabled occasion or a root of zero
       shall get no profile.
     - Arch. 2
   * - COR-FN-05
     - No two lanes shall read the same accumulator unit in one cycle. A simulation assertion
       shall check this.
     - Arch. 3
   * - COR-FN-06
     - After the last profile of a set and buffer has left all lanes, the engine shall strobe
       ``prof_done`` with that buffer and set, also for a set without any profile.
     - Arch. 2
   * - COR-ER-01
     - An uncorrectable accumulator read shall mark the whole profile it feeds (``pf_ded``).
     - Arch. 5

Combining unit
--------------

The combining unit forms the second half of the window-selection and combining engines of the
requirements. It keeps running sums of the profiles over the antennas in the slot's mask, with
ECC, in one profile store per occasion. One decision unit serves all four occasions in turn and
starts on an index as soon as both sets of its root slot have arrived. A decision takes 90
cycles when the peak lies at lag 64 or less and 32 otherwise. The report formatter then
assembles one report per enabled occasion, in occasion order. The threshold depends on how many
antennas contributed usable windows, and the delay decision compares what sets E and L saw with
what the accepted windows predict.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - CMB-FN-01
     - The slot's antenna set ``M`` shall be the table's antenna mask AND the antennas that
       SCH-FN-05 admits at the slot start. ``n_used`` shall count the antennas of ``M`` with at
       least one accepted window in set E or L.
     - Req. Fixed by the board
   * - CMB-FN-02
     - The engine shall form ``DE[t]`` and ``DL[t]``, the sums over ``M`` of the set E and set
       L profiles (40 bits), and ``D[t] = DE[t] + DL[t]``.
     - Arch. 2
   * - CMB-FN-03
     - The peak ``tp`` shall be the lag of the largest ``D[t]``, the lowest lag on a tie. The
       noise sum ``Nsum`` (48 bits) shall add ``D[t]`` over the 123 lags outside ``tp - 2`` to
       ``tp + 2`` (modulo 128).
     - Arch. 2
   * - CMB-FN-04
     - The index shall be detected when ``n_used`` is at least 1 and
       ``123 x 256 x D[tp] > Th[n_used] x Nsum``, with ``Th[n]`` the 16-bit threshold for
       ``n`` antennas (8 fraction bits) from the slot's table.
     - Arch. 2, DR-04
   * - CMB-FN-05
     - The report shall carry ``D[tp]`` as power and ``(Nsum x 34101) >> 22`` (``Nsum``/123) as
       noise floor, whether the index was detected or not.
     - Req. Outputs
   * - CMB-FN-06
     - The delay shall be ``tp`` when ``tp`` exceeds 64. Otherwise it shall be chosen between
       ``d1 = tp`` and ``d2 = tp + 128`` by the rule of section `Delay decision`_.
     - DR-01
   * - CMB-FN-07
     - A parity error in an index's own root entry or in any threshold entry shall turn the
       index's detection off and set its parity bit, while peak, delay, uncertain flag, power
       and floor are still computed with the stored values.
     - Arch. 5
   * - CMB-FN-08
     - A root slot holding zero shall give an entry with its index, root 0, its parity bit and
       every other field zero. A disabled occasion shall give no report.
     - Arch. 2
   * - CMB-FN-09
     - Each report shall have the 16 words of *PRACH receiver interface*, section Report, and
       the fields of section `Report fields`_.
     - Req. Outputs
   * - CMB-FN-10
     - After the last word of a buffer's reports is accepted, the formatter shall strobe
       ``rel_valid`` with that buffer, once per slot and buffer, also when no occasion was
       enabled.
     - DR-02
   * - CMB-ER-01
     - The profile sums shall carry SECDED(47,40) per 40-bit word. A corrected error shall be
       counted, and an uncorrectable one shall be counted and set the ECC flag of the
       occasion's report.
     - Req. Outputs

Delay decision
~~~~~~~~~~~~~~

For a peak at lag 64 or less the preamble either started at ``tp`` or a full symbol later. The
two hypotheses put different amounts of the preamble into sets E and L, and blanked or lost
windows change those amounts per antenna. The engine therefore predicts both ratios from the
accepted windows and picks the hypothesis that the seen ratio is closer to, by their geometric
mean.

The samples of window ``w`` that a preamble at delay ``d`` covers are
``cov(w, d) = min(max(min(64w + 128, d + 1728) - max(64w, d), 0), 128)``. For every antenna of
``M``, ``cE(d)`` and ``cL(d)`` add ``cov`` over its accepted windows of set E and set L. The
engine forms ``QE(d)`` and ``QL(d)``, the sums of ``cE(d)^2`` and ``cL(d)^2`` over ``M``, for
``d1`` and ``d2``. It scales ``pE = DE[tp] >> s`` and ``pL = DL[tp] >> s`` with
``s = max(0, bitlength(max(DE[tp], DL[tp])) - 17)`` and compares
``lhs = pE^2 QL(d1) QL(d2)`` with ``rhs = pL^2 QE(d1) QE(d2)``.

With ``X = QE(d1) QL(d2)`` and ``Y = QE(d2) QL(d1)``, the delay is ``d1`` when ``X >= Y`` and
``lhs >= rhs``, or when ``X < Y`` and ``lhs <= rhs``, and ``d2`` otherwise. The uncertain flag is
set when ``16 max(X, Y) < 17 min(X, Y)``. When any of the four ``Q`` values is zero, the delay
is ``d1`` and the flag is set. Without blanking the rule leaves about 0.6 dB of margin on either
side at ``tp = 64``.

Report fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Content
   * - slot count, generation
     - Slot count and table generation of the slot's own active copy
   * - antenna mask
     - ``M`` of the slot
   * - lost mask
     - Antennas with any lost input sample in the slot, whatever ``M``
   * - ``n_used``
     - As in CMB-FN-01
   * - ECC counts
     - Always zero, because the counts are kept in registers
   * - blanked counts
     - Blanked windows of each antenna's channel in this occasion
   * - flag ECC
     - An uncorrectable error in an accumulator read or profile sum of this occasion
   * - flag parity
     - A parity error in the occasion's roots, enable or ``kf``, in any threshold, or in the
       antenna mask or blanking factor
   * - flag DSP reset
     - The slot was lost to a DSP reset (section `Host port`_)
   * - flag link loss
     - The lost mask and ``M`` overlap
   * - flag window lost
     - A lost window on any channel of the occasion whose antenna is in ``M``
   * - index entry
     - Detected, uncertain and parity bits, index, root, delay, power and noise floor, for
       root slots 0 and 1, also when not detected

Occasion scheduler and tables
-----------------------------

The scheduler derives the slot timing from frame sync and owns the occasion table. You write the
shadow copy, and a commit copies it whole into the committed copy and increments the 16-bit
generation. At every slot start, the active copy of the buffer that the slot uses is loaded from
the committed copy and held until that buffer's reports have left. Slot ``n`` is still being
correlated and reported during slot ``n + 1``, so every result uses its own slot's table.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - SCH-FN-01
     - The scheduler shall raise ``smp_stb`` every third cycle with the slot-relative index
       ``smp_n`` of the sample it presents, and ``slot_start`` with ``smp_n = 0``. The DSP slot
       shall start 92 input samples (276 cycles) after the slot boundary at the pins, which is
       the release point of *Antenna link*, section Elastic FIFO and release, plus 2 to 4
       cycles for the frame sync synchronizer. ``slot_start`` therefore comes 278 to 280 cycles
       after the rising edge of frame sync reaches its pin.
     - Arch. 4
   * - SCH-FN-02
     - The 32-bit slot count shall be 0 in the slot started by the first frame sync after
       power-up or a DSP reset and shall increment at every slot start. The buffer of a slot is
       its count modulo 2.
     - Arch. 2
   * - SCH-FN-03
     - A commit written before the last cycle of slot ``k - 1`` shall apply to slot ``k`` and
       every later slot. A commit in the last cycle of slot ``k - 1`` or in the cycle of the
       start of slot ``k`` shall apply from slot ``k + 1``.
     - DR-02
   * - SCH-FN-04
     - Each report shall carry the generation of its own slot's active copy.
     - DR-02
   * - SCH-FN-05
     - An antenna shall be admitted to ``M`` at the start of slot ``k`` only if its link
       receiver has joined it at that slot start (*Antenna link*, section Loss and rejoin) and
       none of its input samples in slot ``k - 1`` was lost. An antenna admitted in slot ``k``
       but not in slot ``k - 1`` has rejoined, and its four channels restart their floors.
       After power-up or a DSP reset, slot 0 restarts every channel.
     - Req. Fixed by the board, DR-05
   * - SCH-FN-06
     - After reset, every occasion shall be enabled with ``kf`` = -192, -64, 64 and 192, root 0
       shall be ``1 + 29 o`` (1, 30, 59, 88), root 1 shall be 0, the antenna mask 0xFF, ``Bq``
       64 and the thresholds those of section `Thresholds`_.
     - Arch. 2
   * - SCH-FN-07
     - The scheduler shall count every reload of a buffer whose reports have not all left
       (overrun counter).
     - DR-02
   * - SCH-ER-01
     - Each of the 22 fields of the table shall carry one even parity bit, checked in the
       active copy throughout the slot. The fields are numbered as in *PRACH receiver
       interface*, section Occasion table block: enable and ``kf`` of occasion ``o`` together
       (``3o``), root 0 (``3o + 1``), root 1 (``3o + 2``), the antenna mask (12), ``Bq`` (13)
       and ``Th[n]`` (``13 + n``).
     - Req. Outputs
   * - SCH-ER-02
     - An injection armed for a field shall act at the next slot start on that slot's active
       copy only. The field shall be loaded with its value unchanged and its parity bit
       inverted, and no other slot shall see the error. An injection armed in the last cycle of
       a slot or in the cycle of a slot start shall act at the slot start after.
     - Arch. 5
   * - SCH-ER-03
     - A frame sync pulse more than 2 cycles from its expected instant shall be counted as
       misplaced, and a frame without a pulse as missing. Two misplaced pulses at the same
       instant, within 2 cycles, shall make the scheduler stop after the current slot and start
       again on the next pulse, keeping the slot count. The slots in between are not processed
       and get no report.
     - Arch. 4

Thresholds
~~~~~~~~~~

The reset thresholds are set from the distribution of ``123 x 256 x D[tp] / Nsum`` over
noise-only occasions combined over ``n`` antennas, for a false-alarm rate of about 1e-4 per
index. They are generated into the model and the RTL package from the same statistics run.

.. list-table::
   :header-rows: 1

   * - ``n``
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``Th[n]``
     - 3609
     - 2163
     - 1651
     - 1370
     - 1202
     - 1081
     - 1003
     - 945

Host port
---------

The host port runs in the 125 MHz host domain. It receives reports from the DSP domain, keeps
them until they have left, and sends them as Ethernet frames over RGMII. It also parses request
frames from the host, drives the AXI4-Lite register bus, reads captures out and gives access to
the configuration flash. Frame formats and the register map are in *PRACH receiver interface*.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - HST-FN-01
     - The DSP side shall hold up to 8 whole reports. It shall drop and count a report of any
       length other than 16 words, and lower ``rep_ready`` while it holds 8 reports or the DSP
       domain is in reset.
     - Arch. 7
   * - HST-FN-02
     - Every word crossing to the host side shall carry first-word and last-word marks. The
       frame store shall discard words until a first word arrives and shall commit its write
       pointer only after the 16th word of a report, so the MAC sends whole reports only.
     - DR-07
   * - HST-FN-03
     - The DSP side shall keep every report until the host side acknowledges it, which
       happens once its frame and the following gap have left the pins. After a host reset, the
       DSP side shall send again every report that was not acknowledged, oldest first. Frames
       that the store committed before a DSP reset are still sent but not acknowledged.
     - DR-07
   * - HST-FN-04
     - Reports shall go out ahead of any other frame at the next frame boundary. No frame sent
       by the port shall exceed 1,518 bytes, and frames shall be separated by 12 byte times.
     - Arch. 8
   * - HST-FN-05
     - After a DSP reset, the port shall send a complete report with the DSP reset flag for
       every enabled occasion of every slot whose reports the reset prevented, from its own copy
       of the occasion list, generation and slot count. These reports carry the slot counts
       that follow the last slot reported before the reset, antenna mask 0, lost mask 0xFF,
       and in each index entry its index and root with every other field zero. They shall
       leave in slot order, ahead of every report of the run that follows the reset.
     - Arch. 7, DR-07
   * - HST-FN-06
     - A DSP reset requested by register shall start only when the DSP side holds no report
       and the frame store is not receiving one, so every report formed before the request
       has left the pins.
     - DR-07
   * - HST-FN-07
     - A register bridge shall pass one access at a time as a request level and an answer
       level. It shall answer SLVERR at once when it sees its target domain in reset, and after
       1,024 host cycles (8.19 µs) when the target does not answer, and it shall never hang the
       bus. A request withdrawn at the time-out shall not be executed when the target clock
       returns.
     - DR-05
   * - HST-FN-08
     - The flash update path shall refuse writes and erases in the fallback region and in any
       jump table, erase the validity record first and write it last after reading back the
       working region.
     - DR-08
   * - HST-FN-09
     - The fallback image shall start the working image through the multi-boot mechanism (a
       pin looped to PROGRAMN) only when the validity record matches the working image's CRC,
       and shall otherwise stay configured with its host port.
     - DR-08
   * - HST-FN-10
     - The PHY reset output shall stay low for 2^20 host cycles (8.39 ms) after the host PLL
       locks at power-up, and a register host reset shall not assert it again. Reports shall
       not wait for the PHY.
     - Arch. 9
   * - HST-FN-11
     - The port shall hold the PHY reset output low while ``PHY_CONTROL`` bit 0 is set, and
       shall reach the PHY's registers through IEEE 802.3 clause 22 frames with ``mdc`` at no
       more than 2.5 MHz. A command written while a frame is on the line shall be refused and
       counted.
     - Arch. 9

A report has crossed once the frame store has committed it, and its frame has left once
``rgmii_tx_ctl`` has fallen after its last byte. A report is sent twice only when its frame had
left before a host reset that came before its acknowledgement. Reports that leave while
``phy_rst_n`` is low never reach the host, which concerns at most the slots that end within
8.39 ms of the host PLL lock.

Reports of slots lost to a DSP reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host domain builds the reports of HST-FN-05 itself, because the DSP domain keeps nothing
across its reset. It keeps the following, on the power-on reset, so that a host reset does not
clear it:

* A copy of the shadow and committed table, reduced to the enable and both roots of each
  occasion and the generation. It follows every write to ``OCCASION0`` to ``OCCASION3`` and
  ``COMMIT`` that the register bus answers OKAY, and it returns to the reset values when the
  DSP domain enters reset, as the scheduler's copies do.
* One copy of that table per buffer, loaded at every slot start, which reaches the host domain
  through a pulse synchronizer. The slot starts are counted from 0 in each run of the DSP
  domain, as SCH-FN-02 counts them.
* A cursor at the first occasion not yet reported, moved past every report that the frame
  store commits, and the offset between the slot counts of the run and those that flagged
  reports carry. The first real report of a run sets the offset to zero.
* A slot timer of 62,500 host cycles (500 µs), restarted at every slot start.

When the DSP domain enters reset, the host domain flags every enabled occasion from the
cursor up to the slot in progress, each slot with its own copy. It then waits for the DSP
domain to start a slot again. The slot timer runs on, and halfway through every slot period
in which no slot starts, the host domain flags that slot as well, with the copy of the
committed table as it stands then. The reset table therefore applies unless you commit a new
table during the outage. Because the DSP domain restarts on a frame sync, which lies on the
same slot grid, its first slot start falls on a boundary of the timer to within the crystal
tolerance, far from the half-way point. After a reset in slot ``k`` of a run, the slots flagged
are therefore the unreported occasions of slot ``k - 1``, slot ``k`` and every slot up to the
next frame sync, up to 20 slots in all. The first report of the new run, slot 0, leaves about
550 µs after the last flagged slot was flagged, so the flagged reports always leave first.

The flagged reports enter the frame store through the same commit rule as the others, and the
store serves them instead of the crossing while they are formed. Every word carries its flag
through the register slice in front of the store, and the store acknowledges and counts a
report by the flag of the word that commits it, because the last words of a flagged report can
still be in the slice when the host domain has finished forming it. The crossing carries nothing
then, because it is cleared by the reset. A report that the reset cuts in the crossing is
discarded by the store and counted in ``REPORT_FRAMES[23:16]``, and its occasion is flagged,
because the cursor moves only at a commit. ``REPORT_FRAMES[31:24]`` counts the flagged reports
that the store commits.

A register-requested reset waits for the report path to be idle (HST-FN-06), which can happen
between two reports of one slot, because the sender frees each report once its frame has left.
The later occasions of that slot are then flagged, so each occasion still gets exactly one
report. A commit whose answer reaches the host domain within a few host cycles of a slot start
can be counted in the copy of either slot, so the generation of a flagged report can then
differ from the one the DSP domain would have used.

A host reset clears the frame store and the register slice, and with them every flagged report
held there. The host domain therefore keeps the position (slot, occasion and whether the slot
was lost or one of the outage) of each flagged report that it has formed, until the
transmitter reports that the last byte of its frame is on the pins. That happens about ten
byte times before the frame is done, because ``frame_done`` waits for the gap. Up to nine
positions are held, eight frames in the store and one report in the slice, and 16 are kept.
When the host reset ends, the cursor returns to the oldest position held and the reports from
there are formed again, lost slots from their own copies and outage slots from the committed
copy as it stands then. The outage slots that had been flagged before the reset follow at
once, and the slot timer continues as before. An outage slot whose half-way point passes
while the held reports are formed again is flagged as soon as they are done, with the committed
copy as it stands then. A flagged report whose last byte left before
the reset is not sent again, and one that the reset cut is sent again whole, so each occasion
still gets exactly one report. A new run does not take its first slot start until no flagged
report is held, which delays it by a few microseconds at most and keeps the lost slots' copies
until every flagged report has left. A table committed between the first and the second
forming of an outage slot changes the generation and roots of its second forming.

The flash controller and the fallback check are tested against a flash model with an update
interrupted after each step. A boot from a real flash cannot be run in this project.

Configuration flash
~~~~~~~~~~~~~~~~~~~

Both images are built from the same sources. The top-level parameter ``FALLBACK`` is 0 for the
working image and 1 for the fallback image, and only the start-up check differs. The flash
controller runs in the host domain and reaches the part through ``flash_cs_n``, ``flash_mosi``,
``flash_miso`` and ``USRMCLK``, which drives the configuration clock pin after configuration.
*PRACH receiver interface*, section Host block, gives its registers and the update sequence.

The part is assumed to be a 128 Mbit 25-series serial NOR flash on bank 8 at 3.3 V, with 3-byte
addresses, 256-byte pages and 4 KB sectors. The controller uses the commands of that class that
every such part shares, each assumed.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Command
     - Name
     - Use
   * - 0x03
     - Read
     - Page read, the record and the working region during the check
   * - 0x06
     - Write enable
     - Before every program and erase
   * - 0x02
     - Page program
     - One whole page from the buffer, always page-aligned
   * - 0x20
     - Sector erase
     - One 4 KB sector
   * - 0x05
     - Read status
     - Polled before every write enable and after every program and erase until bit 0
       (write in progress) is clear, within the limits of section `Status poll`_

Fast read (0x0B) is not needed, because the plain read runs at the controller's clock on every
part of the class (at least 33 MHz, assumed).

The flash layout is written by ``flow/flash_layout.py`` into ``rtl/generated/flash_layout_pkg.sv``.
An uncompressed bitstream of the LFE5U-85F holds 13,294 frames of 1,136 bits, each followed by a
CRC and a dummy byte (145 bytes a frame, 1,927,630 bytes), the initial content of 208 block RAMs
(2,304 bytes each and 16 of commands, 482,560 bytes) and about 1,024 bytes of header, 2,411,214
bytes in all. Each image region adds a tenth and is rounded up to 64 KB blocks, 2,686,976 bytes
(0x290000). The overheads per frame and per block RAM are assumed from the bitstream format, and
``make images`` fails when a bitstream does not fit its region.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Region
     - Addresses
     - Content
   * - Fallback image
     - 0x000000 to 0x28FFFF
     - Bitstream with ``FALLBACK`` = 1, packed with the working image's boot address.
       Protected by the controller.
   * - Working image
     - 0x290000 to 0x51FFFF
     - Bitstream with ``FALLBACK`` = 0
   * - Validity record
     - 0x520000 to 0x520FFF
     - The record in its first page, the rest erased
   * - Unused
     - 0x521000 to 0xFFFFFF
     - Erased

There is no jump table, because ``ecppack --bootaddr`` writes the working image's address into
the fallback bitstream itself.

Start-up
~~~~~~~~

The device starts as follows. Every step that concerns the device's configuration logic is
assumed, since no hardware run is possible.

1. At power-up the device loads the image at flash address 0, the fallback image (assumed).
2. The fallback image reads the record, checks that word 0 is 0x50524543, that word 3 is word 2
   inverted and that word 1 lies between 1 and the size of the working region. It then reads
   word 1 bytes from 0x290000 in one read command and computes their CRC-32.
3. Only when the CRC equals word 2 does it pull ``prog_n``. The device then loads the image at
   the boot address packed into the fallback bitstream, the working image (assumed).
4. When that load fails, the device loads the image at address 0 again (assumed), and the
   fallback image repeats its check.
5. Otherwise the fallback image stays up. ``FLASH_BOOT`` shows why, and the host port serves
   the update.

A write to ``RECONFIGURE`` in the working image loads the image at address 0 (assumed, since
the working image is packed without a boot address), so the new working image always starts
through the check. The check of a full-size image reads 2,411,214 bytes at 34 host cycles a
byte, about 0.66 s.

SPI timing
~~~~~~~~~~

The controller shifts one bit every 4 host cycles (31.25 MHz) and keeps the clock 16 ns high
and 16 ns low. It changes ``flash_mosi`` on the host edge that lowers the clock and samples
``flash_miso`` on the host edge that lowers it again, one bit period after the flash launched
that bit. Every register on these paths drives or takes its pin without logic in between.
After bit 7 of each byte the clock stays low for two more host cycles, with ``flash_mosi``
holding bit 7, so a byte takes 34 host cycles.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Figure
     - Value
     - Source
   * - ``USRMCLK`` delay from the fabric register to the configuration clock pin
     - 3 to 10 ns
     - assumed
   * - Flash clock low to output valid, and output hold
     - 8 ns, 0 ns
     - assumed, 25-series at 3.3 V
   * - Flash data setup and hold at the rising clock
     - 2 ns, 3 ns
     - assumed
   * - Flash chip select setup, and deselect time between commands
     - 5 ns, 50 ns
     - assumed
   * - Board delay each way
     - 1 ns
     - assumed
   * - Output register to pin, and pin to input register with setup
     - 2 to 6 ns, 3 ns
     - assumed

``flash_miso`` must arrive within one bit period of the host edge that launched the clock fall:
10 + 8 + 1 + 3 = 22 ns against 32 ns, 10 ns of margin. The next bit changes at least 3 + 0 + 1
= 4 ns after the sampling edge, so hold is met. At the flash, ``flash_mosi`` is set up
16 + 3 - 6 - 1 = 12 ns before the rising clock against 2 ns and held 32 + 2 + 1 - 16 - 10 = 9 ns
against 3 ns. ``flash_cs_n`` falls 3 host cycles (24 ns) before the first rising clock leaves the
fabric, at least 17 ns at the pins against 5 ns, and stays high for 16 host cycles (128 ns)
between commands against 50 ns.

Status poll
~~~~~~~~~~~

The controller reads the part's status register before every write enable and after every
program and erase, and it gives up on a part that stays busy. Each limit is the power of two of
host cycles next above the part's longest operation time. *PRACH receiver interface*, section
Host block, gives the answer to a poll that reaches its limit.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure
     - Value
     - Source
   * - Page program time, 256 bytes
     - at most 3 ms
     - assumed, 25-series at 3.3 V
   * - Sector erase time, 4 KB
     - at most 400 ms
     - assumed, 25-series at 3.3 V
   * - Poll limit after a page program
     - 2^19 host cycles, 4.19 ms
     - derived
   * - Poll limit after a sector erase and ahead of a write enable
     - 2^26 host cycles, 536.9 ms
     - derived

A page program of 3 ms takes 375,000 host cycles, below 2^19 = 524,288, and a sector erase of
400 ms takes 50,000,000, below 2^26 = 67,108,864, so the limits lie 40% and 34% above the
assumed times. The poll ahead of the write enable has the erase limit, because it can meet an
erase that an earlier time-out left running. The limits are the parameters ``PROGRAM_LOG2`` and
``ERASE_LOG2`` of ``flash_ctrl``, and the unit testbench sets them to 2^12 and 2^13 cycles to
match the shortened operation times of its flash model.

HyperRAM capture
----------------

On request, the capture writes the channel samples of one occasion on all eight antennas to the
64 Mbit HyperRAM, starting at the next slot start, and the host reads them out by request frames.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - ID
     - Requirement
     - Source
   * - CAP-FN-01
     - Each channel sample shall be stored as ``sat(rnd(y, 2), 12)`` for I and Q, packed into
       3 bytes like a link sample, antennas 0 to 7 for every ``j`` in turn, from address 0.
     - Req. Outputs
   * - CAP-FN-02
     - A capture shall cover a whole number of slots, at most 174 (87.0 ms, 8,017,920 bytes).
     - Req. Outputs
   * - CAP-FN-03
     - The capture FIFO shall hold at least 4 µs of samples, so that a HyperRAM burst with its
       initial latency never overflows it. An overflow shall end the capture and show in the
       capture status.
     - Req. Outputs
   * - CAP-FN-04
     - A HyperRAM reset shall end a capture in progress and show it in the capture status.
     - Req. Outputs

The capture writer runs in the DSP domain. The eight extractors step together, so the writer
takes the strobe, occasion and ``j`` of antenna 0 and the samples of all eight. Each group of
eight samples becomes 24 bytes, which go into the capture FIFO as 12 words of 16 bits with the
even byte in bits [15:8]. A group of the selected occasion arrives every 24 DSP cycles and its
words leave in 12, so the writer never waits. An accepted start arms the capture. It begins at
the first slot start at which the HyperRAM side reports itself idle, which is never the case
during a read-out, and it takes its first group at ``j = 0`` after that slot start, because the
last samples of the slot before leave the extractors up to 90 input samples into the new slot.
``CAPTURE_SLOT`` holds the slot count of that slot start.

The sequencer in the HyperRAM domain writes bursts of 256 words from address 0 on. The writer
marks every 256th word with a toggle that it sends one cycle after the word, so the write
pointer that covers the burst has crossed when the mark arrives, and the sequencer issues a
burst only for a burst that lies whole in the FIFO. A slot holds 23,040 words, which is 90
bursts, so a capture of whole slots ends on a burst boundary. The capture is done once the last
group has been written into the FIFO and the sequencer has been idle for 15 DSP cycles, longer
than a pointer and the busy level need for the round trip. A word that the FIFO refuses ends
the capture with bit 3 of ``CAPTURE_STATUS``, and the sequencer then drops what is left in the
FIFO before it reports itself idle. A HyperRAM reset clears the FIFO on both sides and ends the
capture with bit 4 alone. A DSP reset clears the FIFO and the capture registers, and the capture
ends without a status.

The sequencer keeps the next write word in a register, which it refills from the FIFO in the
cycle in which the controller takes a word, so the block RAM output reaches the controller's DQ
multiplexer only through that register. Each word thus spends one more HyperRAM cycle on its way
to the pins, the register is loaded long before a burst starts, and the bursts keep their timing.
The FIFO and the register hold 1,025 words between them.

A read command from the host side has priority over the writes, and all bursts of one command
are issued before the next write burst, so a read-out always sees the data that was in the part
when its command arrived. The sequencer reads in bursts of up to 256 words into the read-out
FIFO and raises its acknowledge 4 cycles after the last burst, when every word is ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Quantity
     - Figure
     - Derivation
   * - Capture rate
     - 46.08 Mwords/s
     - 92.16 MB/s in 16-bit words, 0.461 words per HyperRAM cycle
   * - Write burst
     - 256 words
     - 272 clocks with the doubled latency (section `Write rate`_), 0.94 words per cycle,
       2.04 times the capture rate
   * - Capture FIFO
     - 1,024 words, one block RAM
     - 22.2 µs of samples against the 4 µs of CAP-FN-03. A burst waits for 256 words in the
       FIFO, and the longest wait for the part after that is one write burst in progress and
       one read command of 721 words in 3 bursts, at most 1,061 clocks (10.6 µs), which adds
       489 words, so the level stays below 750
   * - Read-out FIFO
     - 1,024 words, one block RAM
     - A request of 1,440 bytes at an odd address covers 721 words, which fit whole, so reads
       are issued without flow control
   * - Frame buffer
     - 512 x 32, one block RAM
     - 4 header words and 360 data words of the longest read-out frame

The read-out engine in the host domain takes each read-out request from the request engine and
checks it in the order below. A byte count outside 1 to 1,440 drops the request as malformed.
Then status 3 is answered while the HyperRAM is in reset or not initialized, status 1 while a
capture is armed or running, and status 2 for a range past the end of the part. Otherwise the
engine raises the read command with the word address and byte count held still, takes the bytes
from the read-out FIFO one per host cycle, packs them into the frame buffer behind the header
and offers the frame to the transmit arbiter. Every word passes a register at the engine's input
before it is packed, because the FIFO's block RAM output has no register of its own. This
delays the first byte, and so the frame, by one host cycle, while the rate stays one byte per
host cycle. The frame word count is held in a register that is set with the byte count
carried, so it adds no cycle. A HyperRAM reset during the read ends the frame
with status 3 and no data. Before a new command the engine drops any words that a read cut
short by a host reset left in the read-out FIFO. Requests are still executed one at a time, so
a read-out frame leaves before the answer to any later request.

HyperRAM controller
-------------------

``hram_controller`` runs on the 100 MHz HyperRAM clock and executes one burst at a time. You
offer a burst with ``cmd_valid``, and it is taken in a cycle in which ``cmd_ready`` is also
high. Every burst is a linear burst in memory space. Its length is given as words minus one and
must stay below ``MAX_WORDS`` (256, package ``hram_pkg``), so that CS# stays low for less than
tCSM even with the doubled latency.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Function
   * - ``clk``, ``clk_shifted``
     - in
     - HyperRAM clock and its 90° copy (CLKOS2 and CLKOS3 of the host PLL)
   * - ``rst``
     - in
     - HyperRAM domain reset
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - Burst offered and taken. ``cmd_ready`` is high only when the controller is initialized
       and idle, and it stays low for a read that must wait for a calibration, so it depends on
       ``cmd_valid`` and ``cmd_write`` and ``cmd_valid`` must not depend on it.
   * - ``cmd_write``, ``cmd_address``, ``cmd_words``
     - in
     - Direction, 22-bit word address and words minus one of the burst
   * - ``wr_data``, ``wr_taken``
     - in, out
     - Next write word, even byte in [15:8]. ``wr_taken`` is high in each cycle in which the
       controller takes ``wr_data``, and the next word must be present in the following cycle.
   * - ``rd_valid``, ``rd_data``
     - out
     - One pulse per read word, even byte in [15:8]
   * - ``burst_done``
     - out
     - One pulse as CS# of a burst rises, after its last ``rd_valid``
   * - ``initialized``, ``identification``
     - out
     - Start-up finished, and identification register 0 as read then
   * - ``read_fault``
     - out
     - A read burst ended with words missing since the last HyperRAM reset (see below)
   * - ``calibration_fault``
     - out
     - A read calibration failed since the last HyperRAM reset (section `Read capture and
       calibration`_)
   * - ``calibration``
     - out
     - Result of the last calibration, [7] capture on the 90° copy, [6:0] delay tap

After a HyperRAM reset the controller holds RESET# low for 320 ns and then waits 150 µs (tVCS),
so that every reset also covers the power-up time. It then writes configuration register 0 with
0x8FF7 (latency 4 and variable latency, the other fields at their defaults), calibrates the read
capture, reads identification register 0 and raises ``initialized``. A reset of the device
returns CR0 to its default of fixed latency 6, so the write is repeated after every reset.

Latency 4 is the lowest setting of the part class that is specified at 100 MHz. The latency
count starts with the third command-address clock (assumed), so the first data beat of a burst lies on
CK rising edge 2 + 4 or, when RWDS is high during the command-address because of a refresh
collision, on edge 2 + 8, counting the first command-address edge as 0.
The controller samples RWDS 20 ns after CS# falls, during the command-address. During the
latency of a write it releases RWDS in the first latency clock, which the part may still drive,
and drives it high from the second, so that no later latency clock can write the array whatever
the count; it drives RWDS low with the data.

A read word is recognized by RWDS rather than by counting clocks. A byte sampled with RWDS high
after a low sample is the even byte of a word, and the next sample is its odd byte, so the words
are assembled correctly for any round trip from CK to the input registers. When the words of a
read are not all in seven clocks after the last CK edge, CS# rises, the missing words are
delivered as zero, ``read_fault`` is set and the next read calibrates again first.

The device figures that the controller relies on are those of a 1.8 V 64 Mbit HyperRAM of the
S27KS0641 class. None has been measured in this project, so every one is assumed.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Figure (assumed)
     - Value
     - Used for
   * - tVCS, power-up to first access
     - 150 µs
     - Wait after every reset
   * - tRP and tRPH, RESET# low and RESET# high to CS# low
     - 200 ns, 400 ns
     - RESET# low for 320 ns, covered by the 150 µs wait
   * - tCSM, longest CS# low time
     - 4.0 µs
     - Burst length
   * - tRWR and tCSHI, CS# high between bursts
     - 40 ns, 10 ns
     - CS# high for 50 ns
   * - tCSS and tCSH, CS# to CK
     - 3 ns, 0 ns
     - CS# falls one clock before CK starts and rises 2.5 ns after its last edge
   * - tDSV, CS# low to RWDS valid
     - 12 ns
     - Latency sample at 30 ns
   * - Initial latency at 100 MHz, counted from the third command-address clock
     - 4 clocks
     - CR0 and the data edge
   * - tCKD and tCKDI, CK to DQ valid and invalid
     - 1.0 to 7.0 ns, 0.5 to 5.2 ns
     - Read budget
   * - tDSS and tDSH, RWDS edge to DQ
     - ±0.8 ns
     - Read budget
   * - tIS and tIH, DQ and RWDS to CK
     - 1.0 ns
     - Write budget
   * - Linear bursts across row boundaries
     - continuous
     - Bursts at any address
   * - Identification register 0
     - 0x0C81
     - Testbench value

Read capture and calibration
----------------------------

Every DQ input and RWDS pass a ``DELAYF`` and an ``IDDRX1F``. The nine delays share one setting.
The input and output registers of a pin share one clock, the data clock, which a ``DCSC``
selects. It is the HyperRAM clock for the command-address and for writes, and for the data of a
read it is the phase that the calibration chose, the HyperRAM clock or its 90° copy. The select
changes two clocks after the latency sample, once the last command-address beat has left and
before the first data beat can arrive, and it returns when CS# rises. The samples are taken into the
HyperRAM clock domain by one register each. CK leaves through ``ODDRX1F`` on the 90° copy, which
passes the second ``DCSC``, so that CK and DQ see the same insertion delay.

Between them the two phases take a sample every 2.5 ns, and the delay moves the data against
these samples. When the RWDS edge crosses a sample of one phase, the other phase samples half a
beat after the edge. The calibration looks for that crossing. It reads identification register
0 on both phases at taps 0, 4, 8 and so on up to 124, and at each tap it notes which phase saw
the word first. Where that order changes, the delay is set 2 taps back and the phase that is
first after the change is used. A phase whose samples straddle the single RWDS pulse of the
register read loses the word, which marks the same crossing. When the order never changes, the
crossing lies beyond the last step, which happens only with taps below 20.2 ps, and the phase
that was first throughout is used at tap 0. The half beat comes from the PLL, so the tap delay
only sets the resolution of the sweep. The crossings lie 2.5 ns apart, so the first one is found
at tap 100 or below at 25 ps, at tap 84 or below at 30 ps and at tap 124 or below at 20 ps.

The calibration then reads configuration register 0 back at the chosen setting. A word that
does not arrive or differs from the value written fails the calibration, and so does a tap at
which neither phase sees the word. A failure sets ``calibration_fault``. At start-up the
controller then stays uninitialized until the next HyperRAM reset, so a capture start and a
read-out find the HyperRAM not ready. A later calibration that fails keeps ``initialized`` and
serves the following bursts with its result.

The calibration runs at start-up and again before a read once the last one is more than
2^22 clocks (41.9 ms) old, or after a read with missing words. It never runs between write
bursts, so a capture is never delayed by it. It takes at most 21.2 µs (64 reads, the delay
steps, the read-back and the identification read), and the unit testbench measures 0.8 to
18.1 µs after the power-up wait. A read-out pays it at most once per 41.9 ms.

Write rate
----------

A write burst of 256 words occupies the bus as follows. CS# falls one clock before CK starts,
the command-address takes three clocks, the latency three or seven more, the data 256, and CS# then
stays high for five clocks, which covers tRWR with one clock to spare.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step of one burst
     - Single latency
     - Doubled latency
   * - CS# low to first CK edge
     - 1 clock
     - 1 clock
   * - Command-address
     - 3 clocks
     - 3 clocks
   * - Latency after the command-address
     - 3 clocks
     - 7 clocks
   * - Data, 256 words of 2 bytes
     - 256 clocks
     - 256 clocks
   * - CS# high, tRWR (assumed) and one clock spare
     - 5 clocks
     - 5 clocks
   * - Burst period
     - 268 clocks, 2.68 µs
     - 272 clocks, 2.72 µs
   * - Usable write rate, 512 bytes per burst
     - 191.0 MB/s
     - 188.2 MB/s

The device refreshes itself while CS# is high, and a refresh that collides with a burst shows
as the doubled latency, so the right-hand column is the worst case with every burst delayed by
refresh. It carries the 92.16 MB/s of a capture at 49% of the bus, a margin of a factor 2.04,
and it exceeds the 140 MB/s usable that the requirements give. CS# stays low for 267 clocks
(2.67 µs) at most, 1.33 µs inside tCSM. The unit testbench measures 2,157 clocks for eight
back-to-back bursts with three doubled latencies (189.9 MB/s at tCKD 1.0 ns).

A read burst of 256 words takes the same steps and keeps CS# low until its last word has arrived,
at most seven clocks after the last CK edge, so it lasts at most 279 clocks (183.5 MB/s). The
read-out of one data frame of 1,440 bytes needs three bursts, at most 789 clocks or 7.9 µs, while
the frame itself takes about 12 µs on the 1 Gb/s link. The read-out is therefore paced by Ethernet,
and reads only run while no capture is armed or running.

Capture length
--------------

The requirements and CAP-FN-02 give two figures for the length of a capture. The requirements
say that the part holds about 87 ms. This follows from 64 Mbit counted decimally, 8,000,000 bytes
at 92.16 MB/s, which is 86.8 ms. CAP-FN-02 gave 182 slots (91.0 ms), which is 182 x 46,080 =
8,386,560 bytes of the 2^23 = 8,388,608 bytes that the part actually holds. Because the two
contradict each other, the requirements' figure is kept. A capture holds at most 174 slots
(87.0 ms, 8,017,920 bytes), the whole number of slots nearest to 87 ms, and the last 370,688
bytes of the part stay unused.

Numeric ranges
==============

The FFT output is scaled and the accumulators saturate, so that no input wraps a 24-bit half
(DR-12). The bounds below follow from the formats above for any input, including a full-scale
square wave. They hold with margin, so saturation in the accumulators never acts and stays as a
guard.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Bound and derivation
     - Stored in
   * - Mixer output ``u``
     - ``2048 x 8191 x sqrt(2) / 8192``, at most 2,897
     - 14 bits signed
   * - CIC output ``vs``
     - gain 256/64 = 4, at most 11,588
     - 16 bits signed
   * - Channel sample ``y``
     - gain at most (sum of ``|hb|``)/2^17 = 1.665, below 19,300
     - 16 bits signed, saturation never acts
   * - FFT component
     - Each butterfly halves, each twiddle has modulus 1, so the modulus stays at most
       ``sqrt(2) x 2^15`` plus one LSB of rounding per stage, below 46,400
     - 18 bits signed (limit 131,071)
   * - Accumulator component
     - 26 windows of at most 46,400, at most 1,206,400
     - 24 bits signed (limit 8,388,607)
   * - Guard power ``G``
     - 15 bins of at most ``2 x 46,400^2``, below 2^36
     - 40 bits
   * - Profile ``P``
     - IFFT output of a 16-bit input, at most ``2 x 46,400^2``, below 2^33
     - 36 bits
   * - ``DE``, ``DL``
     - 8 antennas, below 2^36
     - 40 bits
   * - ``D``, ``Nsum``
     - ``D`` below 2^37, ``Nsum`` below ``123 x 2^37``, below 2^44
     - 47 and 48 bits

The correlation input clamps ``A`` to 18 bits and the product ``Z`` to 16 bits. Both clamps act
only far above any preamble level.

Error protection
================

ECC and parity codes
--------------------

SECDED(30,24) protects each 24-bit half of an accumulator word. The codeword holds the data in
bits 0 to 23, check bit ``b`` in bit ``24 + b`` and even overall parity in bit 29. Check bit
``b`` is the XOR of the data bits whose column has bit ``b`` set, and the column of data bit
``i`` is the ``i``-th Hamming position that is not a power of two (3, 5, 6, 7, 9 to 15, 17 to
29). The 40-bit profile sums use SECDED(47,40) built the same way, with 6 check bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Overall parity and syndrome
     - Outcome
   * - parity even, syndrome zero
     - Clean
   * - parity odd, syndrome zero or a power of two
     - Single error in the parity or a check bit, data used as read, counted as corrected
   * - parity odd, syndrome equal to a data column
     - Single error in that data bit, corrected and counted
   * - parity odd, any other syndrome
     - Uncorrectable, counted as a double error
   * - parity even, syndrome nonzero
     - Double error, counted

A double error in an accumulator sum marks the sum until it starts again in a later slot, and
every read of it reports the error. The occasion's report is still sent complete, with its ECC
flag set.

Error counters
--------------

Every counter saturates at its largest value and is cleared only by the reset of its domain.
A fault counts once for each condition that it meets, so an invalid character also counts a CRC
error and may count a framing fault and up to two disparity errors, and a frame without its
comma counts two in the framing, sequence and lane mismatch counter. Addresses are in *PRACH
receiver interface*.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Counter
     - Bits
     - Counts
   * - accumulator corrected, per unit
     - 16
     - Single errors in accumulator reads, for updates and for correlation
   * - accumulator uncorrectable, per unit
     - 16
     - Double errors in accumulator reads
   * - profile corrected and uncorrectable
     - 16
     - Errors in profile sum reads, all four stores together
   * - table parity
     - 8
     - Slot starts that loaded an active copy with a parity error
   * - table overrun
     - 7
     - As in SCH-FN-07
   * - frame sync missing, misplaced
     - 8
     - As in SCH-ER-03
   * - link code, disparity, CRC, sequence, overflow, underflow, marker window (per antenna)
     - 16
     - As in LNK-ER-03
   * - forwarded clock drops (per side)
     - 16
     - Times a running forwarded clock fell silent. A register reset of the side counts none.
   * - malformed reports
     - 8
     - Reports dropped by the DSP side of the host port
   * - refused report words
     - 8
     - Words offered to the report crossing while the host side was in reset
   * - discarded report words
     - 8
     - Words the frame store discarded while waiting for a first word
   * - report frames
     - 16
     - Report frames sent

Error injection
---------------

You can inject errors through registers to test the protection. An accumulator injection arms
one unit and flips data bit 0 (single) or data bits 0 and 7 (double) of the real half of the next
word that unit writes, in set E when both sets are written in that cycle. A profile injection
flips the lowest one or two code bits of the next sum that the chosen occasion's store writes.
A table injection inverts the parity bit of one field in the active copy of the next slot, as
SCH-ER-02 states, and leaves the shadow and the committed table alone. Each injection acts once
and then disarms. The DSP core decodes the write of an accumulator or profile injection into a
register, so the injection is armed one DSP cycle after the write reaches the core.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 17 30 35

   * - Domain
     - Frequency
     - Source
     - Logic
   * - link left, link right
     - 240 MHz edge, 120 MHz system
     - Forwarded clock on a PCLK pin, ECLKSYNCB, CLKDIVF dividing by 2
     - IDDRX2F gearing, link receivers, write side of the elastic FIFOs
   * - DSP
     - 92.16 MHz
     - PLL from the 30.72 MHz reference (VCO 552.96 MHz)
     - Elastic FIFO readers to report formatter, scheduler, capture writer
   * - host
     - 125 MHz and a 90° copy
     - PLL from the 25 MHz crystal (VCO 500 MHz)
     - MAC transmit, RGMII transmit clock, request parser, register bus, flash access
   * - RGMII receive
     - 125 MHz
     - PHY receive clock
     - MAC receive up to the receive frame FIFO
   * - HyperRAM
     - 100 MHz and a 90° copy
     - Same PLL as the host clock, and two ``DCSC`` for the data clock and the CK clock
     - HyperRAM controller, read capture

The link ports take the CLKDIVF output itself and the HyperRAM port takes the PLL outputs through
the two ``DCSC`` clock selects, so no port sees a clock derived again in logic. Frame sync is sampled in the DSP domain, whose PLL is
locked to the same reference.

Every domain has its own reset, asserted asynchronously and released on three clean edges of
its own clock. The sources are PLL lock, a register bit and, for the link and RGMII receive
domains, the clock watch in the host domain. The DSP domain's reset reaches about 12,000
flip-flops, so its synchronizer output is driven onto a global line through a DCCA. A FIFO or bridge clears both of its sides when
either side is reset and accepts nothing until both have left reset. A write offered to it
meanwhile is refused and counted, never lost silently.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Inside the domain
     - Seen from outside
   * - link side
     - Lanes untrained, FIFO write side cleared. The side trains again when it leaves reset.
     - Its four antennas deliver lost samples from the next strobe, are flagged in the slot's
       lost mask, leave ``M`` from the next slot and rejoin as in SCH-FN-05. Register accesses
       to the side end in SLVERR.
   * - DSP
     - Scheduler waits for the next frame sync, slot count restarts at 0, every channel
       restarts in slot 0, the accumulator and profile buffers start empty, and every table
       copy returns to its reset values, so you must write and commit the table again.
     - ``rep_ready`` stays low. The host port sends the flagged reports of HST-FN-05. The link
       FIFOs are cleared, and the antennas enter ``M`` again from slot 2 at the earliest
       (*Antenna link*, section Loss and rejoin). Register accesses to the DSP domain end in
       SLVERR.
   * - host
     - Frame store, MAC, register bus, flash access and capture read-out cleared. A frame on
       the pins is cut short. The PHY reset is not asserted again. A flash program or erase
       is cut, and the fallback image starts its flash check again. The flash page buffer
       keeps its words.
     - The DSP side keeps its reports and sends the unacknowledged ones again (HST-FN-03),
       apart from the exception of TOP-ER-01. Detection is not disturbed.
   * - RGMII receive
     - Receive path and frame FIFO cleared, frames arriving meanwhile dropped.
     - No request is executed twice or in part.
   * - HyperRAM
     - Controller cleared, capture ended as in CAP-FN-04.
     - Capture FIFO cleared on both sides, read-out requests answered with an error.

For every reset, your testbench must apply it alone in mid-traffic and make an access to the
domain in the first cycle after the reset ends.

Clock crossings
===============

nextpnr does not time paths between unrelated clocks, so the flow reports the routed delay of
every crossing path from the timing report and compares it with the bound below. The PLL lock
outputs belong to no clock and never appear in the timing report, so the flow reads the routed
delay to each of their loads from the routed design (``flow/async_delays.py``). A bus crosses
only as a Gray-coded FIFO pointer, so its bound is one period of the faster clock of the pair.
Each FIFO registers its full and empty flags from the far pointer after both stages. A level or
toggle leaves a flip-flop of its own domain and crosses through two or three flip-flops, and
its bound is one period of the receiving clock. ``flow/check_crossings.py`` checks these rules
on the netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 20

   * - Crossing
     - From, to
     - Synchronizer
     - Bound
   * - Elastic FIFO (8)
     - link, DSP
     - Gray pointers, 2 stages
     - 8.33 ns
   * - Slot marker (8)
     - link, DSP
     - Toggle, 2 stages
     - 10.85 ns
   * - Link ready (8)
     - link, DSP
     - Level, 2 stages
     - 10.85 ns
   * - DSP reset into each link side
     - DSP, link
     - Reset synchronizer, 3 stages
     - 8.33 ns
   * - Clock activity of each side
     - link, host
     - Toggle of the divided clock, 3 stages
     - 8.00 ns
   * - Side reset, edge clock stop, divider reset
     - host, link
     - Reset synchronizer, and primitive inputs that change only one bring-up step apart
     - 8.33 ns, and 128 ns for the primitive inputs
   * - Report FIFO, 32 x 34
     - DSP, host
     - Gray pointers, 2 stages
     - 8.00 ns
   * - Report acknowledge
     - host, DSP
     - Toggle, 2 stages
     - 10.85 ns
   * - Slot start for the lost-slot reports
     - DSP, host
     - Toggle, 2 stages
     - 8.00 ns
   * - ``mdio`` read data
     - pin, host
     - Level, 2 stages, taken once per 400 ns bit
     - 8.00 ns
   * - Host and DSP reset states
     - host, DSP and back
     - Reset synchronizer, 3 stages
     - 10.85 ns into DSP, 8.00 ns into host
   * - Frame sync
     - pin, DSP
     - Level, 2 stages
     - 10.85 ns
   * - Register bridges
     - host, DSP, link, HyperRAM
     - Request and answer levels (four-phase), 2 stages each way, address, data and answer
       held still
     - One period of the receiving clock
   * - Capture FIFO, 1,024 x 16
     - DSP, HyperRAM
     - Gray pointers, 2 stages
     - 10.00 ns
   * - Capture burst mark
     - DSP, HyperRAM
     - Toggle, 2 stages, sent a cycle after the write pointer that covers the burst
     - 10.00 ns
   * - Capture open
     - DSP, HyperRAM
     - Level, 2 stages
     - 10.00 ns
   * - HyperRAM side busy
     - HyperRAM, DSP
     - Level, 2 stages
     - 10.85 ns
   * - HyperRAM reset state into the capture writer
     - HyperRAM, DSP
     - Reset synchronizer, 3 stages
     - 10.85 ns
   * - Read command
     - host, HyperRAM
     - Request and acknowledge levels (four-phase), 2 stages each way, address and byte count
       held still
     - 10.00 ns into HyperRAM, 8.00 ns into host
   * - CK enable of the HyperRAM clock registers
     - HyperRAM falling edge, CK clock
     - Phase-related clocks of one PLL, one register on each side
     - 7.50 ns
   * - DQ and RWDS output bits, delay load and step
     - HyperRAM, data clock
     - Phase-related clocks of one PLL. The bits leave falling-edge registers half a period
       ahead, and the delay changes only while no burst runs and the data clock is the
       HyperRAM clock.
     - 5.00 ns
   * - DQ and RWDS samples
     - data clock, HyperRAM
     - Phase-related clocks of one PLL, one register on each side, launched 0 or 2.5 ns after
       the HyperRAM clock edge
     - 5.00 ns
   * - Read-out FIFO, 1,024 x 16
     - HyperRAM, host
     - Gray pointers, 2 stages
     - 8.00 ns
   * - Capture armed or running, HyperRAM initialized
     - DSP, host and HyperRAM, host
     - Level, 2 stages and a third stage that may sit beside the read-out engine
     - 8.00 ns
   * - Receive frame FIFO
     - RGMII receive, host
     - Gray pointers, 2 stages
     - 8.00 ns
   * - Receive FIFO full drop event
     - RGMII receive, host
     - Toggle, 2 stages
     - 8.00 ns
   * - Own MAC address for the receive filter
     - host, RGMII receive
     - Toggle and acknowledge, 2 stages each, value held still
     - 8.00 ns
   * - Receive clock activity
     - RGMII receive, host
     - Counter bit, 3 stages
     - 8.00 ns
   * - Target reset states of the bridges and the receive reset
     - DSP, link, HyperRAM and RGMII receive, host
     - Reset synchronizer, 3 stages
     - 8.00 ns
   * - Report sender idle
     - DSP, host
     - Level, 2 stages
     - 8.00 ns
   * - DSP PLL lock for ``CLOCKS``
     - DSP PLL, host
     - Level, 2 stages
     - 8.00 ns
   * - Host reset into the transmit clock register
     - host, shifted host clock
     - Reset synchronizer, 3 stages
     - 8.00 ns

Pins and banks
==============

The link sides sit in banks 6 (left) and 3 (right), each with its nine pairs and a forwarded
clock on a PCLK pin, so one edge clock serves the whole side. The reference clock and frame sync
use bank 7. HyperRAM (1.8 V) and RGMII (2.5 V) go to the two top banks, because the bottom side
of this package has only configuration bank 8. The flash is reached after configuration through
USRMCLK. The table below is generated from the Trellis device database.

.. include:: pinplan_table.rst

Interface timing
================

nextpnr times no path from or to a pin, because the constraints file gives no input or output
delays. Setup and hold at the pins are therefore bounded here, interface by interface. A figure
marked (a) is assumed, since neither the device's I/O timing model nor any board has been
measured in this project. Each budget gives the window that the receiving register needs and
the margin left on both sides.

Antenna links
-------------

Each lane is trained to the centre of its own widest run of passing delay taps (*Antenna link*,
section Training and alignment), so the clock insertion delay, the lane skew and the input
buffer delays are taken out by the training itself. What remains is the drift after training.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup side
     - Hold side
   * - Half of the narrowest run accepted, 8 taps of 25 ps (a)
     - 200 ps
     - 200 ps
   * - Drift of the eye after training, voltage and temperature (a)
     - 100 ps
     - 100 ps
   * - Margin
     - 100 ps
     - 100 ps

A lane whose eye moves by more than the margin after training starts to see code errors and is
trained again once its antenna is lost, as *Antenna link*, section Loss and rejoin, describes.

RGMII receive
-------------

The PHY adds the receive clock delay itself, so at the pins the data is valid from 1.0 ns
before to 1.0 ns after each edge of ``rgmii_rxc`` (the minimum set-up and hold of the RGMII
receive interface with delay). ``rgmii_rxc`` reaches the I/O registers through a PCLK pin and a
primary clock, which delays it by the clock insertion delay. Each data and control input passes
a ``DELAYG`` of 88 taps (2.2 ns) that matches the nominal insertion delay, so the sampling edge
stays centred in the window.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup side
     - Hold side
   * - Window at the pins around each edge
     - 1.00 ns
     - 1.00 ns
   * - Clock insertion delay 2.2 ns, against the input delay of 88 taps, spread (a)
     - 0.40 ns
     - 0.40 ns
   * - Input register set-up and hold (a)
     - 0.15 ns
     - 0.15 ns
   * - Margin
     - 0.45 ns
     - 0.45 ns

Without the input delay the sampling edge would lie 2.2 ns after the edge at the pins, outside
the 1.0 ns hold window, so the receive path depends on the assumed insertion delay. The
simulation model of ``DELAYG`` passes its input straight through, because the simulation has
no clock insertion delay either.

RGMII transmit
--------------

Data and control leave through ``ODDRX1F`` on the host clock, and ``rgmii_txc`` leaves through an
``ODDRX1F`` on the 90° copy, so the clock edge lies 2.0 ns after each data change at the pins.
The PHY must add no transmit clock delay and needs 1.0 ns of set-up and hold.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup side
     - Hold side
   * - Quarter period of 8 ns
     - 2.00 ns
     - 2.00 ns
   * - PLL phase error and output skew between the pins of one bank (a)
     - 0.30 ns
     - 0.30 ns
   * - Board skew between clock and data (a)
     - 0.20 ns
     - 0.20 ns
   * - PHY set-up and hold
     - 1.00 ns
     - 1.00 ns
   * - Margin
     - 0.50 ns
     - 0.50 ns

HyperRAM read and write
-----------------------

At 100 MHz a DDR beat lasts 5.0 ns. The device launches each read beat on a CK edge and drives
it valid from tCKD after that edge until tCKDI after the next one, with RWDS switching together
with DQ. A capture clock at a fixed phase would need a window that holds for every part,
voltage and temperature, but over the assumed range it is 5.0 + 0.5 - 7.0 = -1.5 ns wide, so no
such window exists. Within one part at one temperature, DQ changes within ±0.8 ns of the RWDS
edge (tDSS and tDSH), which leaves an eye of 3.4 ns around each beat's centre. The controller
therefore calibrates the delay and the capture phase against the RWDS edge, as section
`Read capture and calibration`_ describes.

The calibration puts the sampling instant half a beat after the RWDS edge, 2.5 ns from both
edges of the beat, because the two capture phases are 2.5 ns apart. The delay is set 2 taps
behind the crossing, which lies within the last step of 4 taps, so the placement error is at
most 2 taps. The table gives the margin on the worse side of the beat at both ends of the
calibration range at 25 ps, and at the last step with the taps 20% short and 20% long. The first
step is the same for any tap delay apart from the placement error. The delay lines of the nine
inputs are assumed to match within 5% of their delay.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - First step, tap 2 of 25 ps
     - Last step, tap 98 of 25 ps
     - Last step, tap 122 of 20 ps
     - Last step, tap 82 of 30 ps
   * - Sampling instant to the nearer RWDS edge
     - 2.50 ns
     - 2.50 ns
     - 2.50 ns
     - 2.50 ns
   * - Placement, 2 taps
     - 0.05 ns
     - 0.05 ns
     - 0.04 ns
     - 0.06 ns
   * - DQ against RWDS, tDSS or tDSH (a)
     - 0.80 ns
     - 0.80 ns
     - 0.80 ns
     - 0.80 ns
   * - Phase error between the HyperRAM clock and its 90° copy (a)
     - 0.15 ns
     - 0.15 ns
     - 0.15 ns
     - 0.15 ns
   * - Duty-cycle distortion of CK and RWDS (a)
     - 0.25 ns
     - 0.25 ns
     - 0.25 ns
     - 0.25 ns
   * - Skew of the nine inputs (a)
     - 0.10 ns
     - 0.10 ns
     - 0.10 ns
     - 0.10 ns
   * - Mismatch of the nine delay lines, 5% of the delay (a)
     - 0.00 ns
     - 0.12 ns
     - 0.12 ns
     - 0.12 ns
   * - Input register set-up or hold (a)
     - 0.15 ns
     - 0.15 ns
     - 0.15 ns
     - 0.15 ns
   * - Margin
     - 1.00 ns
     - 0.88 ns
     - 0.89 ns
     - 0.87 ns

With taps of 20 ps the sweep may end without a change, when the crossing lies between taps 124
and 125. The instant at tap 0 is then at most 2.5 - 124 x 0.020 = 0.02 ns from the middle,
inside the placement error of the table. The calibration is repeated before reads every
41.9 ms, so drift with temperature after it is neglected. A part whose DQ moves beyond the
margin fails the read-back of CR0 and is reported, as the unit testbench shows with DQ 2.0 ns
behind RWDS.

On the write side, DQ and RWDS leave through ``ODDRX1F`` on the data clock, which is then the
HyperRAM clock, and CK and CK# through ``ODDRX1F`` on the 90° copy, so every CK edge lies in the
middle of a data beat at the pins. Both clocks pass a ``DCSC``, so only the difference of the two
insertion delays enters the budget.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup side
     - Hold side
   * - Quarter period of 10 ns
     - 2.50 ns
     - 2.50 ns
   * - PLL phase error and output skew between the pins of bank 0 (a)
     - 0.30 ns
     - 0.30 ns
   * - Insertion delays of the two ``DCSC`` paths against each other (a)
     - 0.10 ns
     - 0.10 ns
   * - Board skew between CK and DQ or RWDS (a)
     - 0.20 ns
     - 0.20 ns
   * - Device tIS and tIH (a)
     - 1.00 ns
     - 1.00 ns
   * - Margin
     - 0.90 ns
     - 0.90 ns

CS# comes from a register on the HyperRAM clock. It falls 12.5 ns before the first CK edge and
rises 2.5 ns after the last one, against tCSS of 3 ns and tCSH of 0 ns (a). The clock enable of
the CK registers is launched on the falling edge of the HyperRAM clock and taken by the rising
edge of the CK clock 7.5 ns later (section `Clock crossings`_). The controller's own placement
routes this path in 1.69 ns at most, and the output bits reach the data clock in 1.92 ns
(``runs/hram-02-read-capture``).

PHY management
--------------

The MDIO master divides the host clock by 50, so ``mdc`` runs at 2.5 MHz and is high and low
for 200 ns each. The master changes ``mdio`` in the host cycle in which ``mdc`` falls, half a
period before the PHY samples it on the rising edge. On a read the PHY drives each bit after a
rising edge of ``mdc``, and the master takes it through two flip-flops in the host cycle before
the next rising edge. The flip-flops see the pin 16 to 24 ns late, so the bit is taken as it
stood 376 to 384 ns after the edge that launched it. Both pins are driven and sampled in
fabric flip-flops next to the I/O, and their routing is small against these windows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup side
     - Hold side
   * - Write, ``mdio`` change to the rising edge of ``mdc`` and back
     - 200 ns
     - 200 ns
   * - Write, skew of ``mdc`` and ``mdio`` between the output flip-flops and the PHY (a)
     - 5 ns
     - 5 ns
   * - Write, PHY set-up and hold (a)
     - 10 ns
     - 10 ns
   * - Write, margin
     - 185 ns
     - 185 ns
   * - Read, sampled pin state after the launching edge and before the next one
     - 376 ns
     - 16 ns
   * - Read, PHY output delay after the rising edge of ``mdc`` (a)
     - 300 ns
     - 0 ns
   * - Read, board delay of ``mdc`` out and ``mdio`` back (a)
     - 10 ns
     - 0 ns
   * - Read, margin
     - 66 ns
     - 16 ns

The hold side of a read is the time from the sampled pin state to the next rising edge, after
which the PHY may drive the next bit at once. The unit testbench drives
read data at random delays up to 300 ns and the top-level PHY model at 300 ns.

Reference clock, frame sync and static pins
-------------------------------------------

The reference clock only feeds the DSP PLL. Frame sync is sampled by two flip-flops in the DSP
domain as an asynchronous level, so its timing against the reference needs no budget. The
sampled pulse may land one DSP cycle (10.85 ns) early or late, which the 2 µs marker window
of *Antenna link*, section Timing at the pins, takes up many times over. ``phy_rst_n`` and
``prog_n`` change only on a register write or at the end of the power-up time and need no
budget.

Resources
=========

The estimates are those of the requirements. The synthesized column comes from the synthesis of
the release 1.0 RTL (netlist a2078783bc23ecd1, the RTL of commit dc41db0) with ``synth_ecp5 -nowidelut``
and every instance kept as its own module. The top level's clocks and resets add 268 LUTs. It
counts a LUT4 once, a carry cell twice and a LUT RAM cell six times, the logic cells each takes
once packed. The flat netlist of the same commit holds 65,974 LUTs (79% of 83,640), 55,910
flip-flops (67%), 200 of the 208 blocks and 134 of the 156 multipliers. The units hold 52 more
blocks than estimated because the extractors, the FFT cores and the link decoders keep tables and
histories in block RAM that would otherwise cost logic cells. DR-10 gives every extractor 8
multipliers, so the extractor row is expected 16 multipliers above its estimate. The host port
row holds the report path, the register bus, the read-out engine with its frame buffer, the
flash controller with its page buffer, the PHY management and the lost-slot reports (about
900 LUTs). The HyperRAM capture row holds the writer, the two FIFOs, the sequencer, the
crossings, the controller and its register block. Eight blocks remain free, so a later unit
that needs more than that must trade logic for RAM elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 40 8 12 10 12 18

   * - Unit
     - Count
     - LUTs
     - RAMs
     - Multipliers
     - Synthesized
   * - Link receiver
     - 8
     - 5,600
     - 8
     - 0
     - 9,774 LUTs, 12 RAMs, 0 multipliers
   * - Occasion extractor
     - 8
     - 14,400
     - 8
     - 48
     - 13,256 LUTs, 56 RAMs, 64 multipliers
   * - Window buffer and FFT lane
     - 3
     - 8,400
     - 28
     - 24
     - 7,538 LUTs, 25 RAMs, 24 multipliers
   * - Spectrum accumulator
     - 4
     - 3,600
     - 64
     - 0
     - 6,850 LUTs, 64 RAMs, 0 multipliers
   * - Correlation lane
     - 3
     - 10,200
     - 12
     - 36
     - 8,738 LUTs, 15 RAMs, 42 multipliers
   * - Window-selection and combining engine
     - 2
     - 5,200
     - 16
     - 4
     - 11,246 LUTs, 20 RAMs, 4 multipliers
   * - Host port
     - 1
     - 2,600
     - 6
     - 0
     - 6,627 LUTs, 6 RAMs, 0 multipliers
   * - HyperRAM capture
     - 1
     - 2,200
     - 4
     - 0
     - 1,968 LUTs, 2 RAMs, 0 multipliers
   * - Occasion scheduler and tables
     - 1
     - 1,200
     - 2
     - 0
     - 1,202 LUTs, 0 RAMs, 0 multipliers
   * - Total
     -
     - 53,400
     - 148
     - 112
     - 67,467 LUTs, 200 RAMs, 134 multipliers

Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Resource
     - Demand
     - Capacity
   * - FFT input
     - 32 channels x 29 windows x 128 samples per 0.5 ms, 237.6 Msps
     - 3 lanes x 92.16 MHz, 276.5 Msps (86%)
   * - FFT burst
     - 32 windows every 64 channel samples (1,536 cycles) in 11 rounds, 1,408 cycles
     - 1,536 cycles, so the wait for a round boundary (at most 128) never accumulates
   * - Correlation
     - 64 transforms per set with 2 roots in 4 occasions, one occasion per lane and round, so
       22 rounds (2,816 cycles) per set, twice per slot
     - 46,080 cycles per slot (12%)
   * - Capture
     - 8 channels x 3.84 Msps x 3 bytes, 92.16 MB/s
     - 188.2 MB/s of HyperRAM bursts (49%), 140 MB/s usable required
   * - Ethernet transmit
     - 4 report frames of 102 byte times per slot, 0.82 Mb/s, then read-out
     - 1 Gb/s

The HyperRAM bursts carry 188.2 MB/s with every latency doubled (section `Write rate`_), so a
capture uses 49% of the bus. Section `Capture length`_ gives the length that the part holds.

Latency
=======

Latency runs from the preamble's last sample reaching the pins to the last byte of its report
frame on the RGMII pins. The reference is a preamble at zero delay, which ends earliest, so
every later preamble has more time. Each stage below is taken from the cycle counts of the
design, and the total is the bound that the top-level testbench checks on every report. A
measured figure above it is a finding, and the derivation is never moved to fit a measurement.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Stage
     - Cycle count
     - Bound
   * - Preamble end to slot end at the pins
     - 1,536 input samples
     - 50.000 µs
   * - Link receiver and elastic FIFO, frame sync synchronizer
     - 92 input samples and 4 cycles
     - 3.038 µs
   * - Extractor, last channel sample
     - 90 input samples into the next slot (input ``8 x 1919 + 98``) and 68 cycles of pipeline
       for occasion 3
     - 3.668 µs
   * - Window ready, burst, FFT, blanking delay and accumulation of window 28
     - 11 cycles to the ready mark and between units, 128 to the round boundary, 1,280 to the
       last round, 4 to read the ring, 153 of FFT latency and 128 outputs, 162 for window
       selection, 13 for the accumulator, 1,879 in all
     - 20.389 µs
   * - Set L correlations
     - 128 to the next FFT block tick, 4 to issue, 16 of read lead (the accumulator read
       latency of 5 and 11 more), 21 more blocks of 128, 153 of FFT latency, 127 more outputs,
       3 of power and 1 for the strobe, 3,120 in all
     - 33.854 µs
   * - Combining, decision and report into the frame store
     - 301 from the last profile to the last report word in the order of the correlation
       scheduler, 81 for the report sender to pass four reports that leave the formatter back
       to back, 382 in all, and 7 host cycles to cross, pass the register slice in front of
       the frame store and commit
     - 4.201 µs
   * - Wait behind one frame, then 4 reports
     - 1,538 byte times for a full-size frame, 3 x 102 for the first three reports and 90 for
       the last, 8 host cycles of output registers and 3 host cycles at each of the 4 frame
       boundaries (the cycle that reports the frame done, the cycle that decides the start and
       the registered start). The longest frame the port sends is a read-out frame of 1,440
       data bytes, 364 payload words, which with header, FCS, preamble and gap takes 1,494
       byte times
     - 15.632 µs
   * - Total
     -
     - 130.8 µs

The stages add up to 130.782 µs, and the bound is rounded up to 130.8 µs, which leaves 19.2 µs
of the 150 µs limit. The combining stage assumes the block order that the correlation scheduler
produces. For any other order the combining unit needs up to 521 cycles, and the total would
grow by 2.4 µs. The correlation stage is the full table, two roots in every occasion. With one
root per occasion it takes 1,712 cycles. The register stage that each link side keeps for the
sample timing adds no cycle to the link stage, because the scheduler sends that timing one cycle
ahead. The register at the read-out FIFO's output delays only the collection of a read-out
frame, before the frame is offered to the transmit arbiter. A report waits at most behind a
frame that is already on the pins, whose length does not change, so the wait stage keeps its
figure.

Grade-7 release
===============

Release 2.0 closes the same image on speed grade 7. It keeps every external rate, the pinout and
the 150 µs limit, may change internal clocks and pipelining, grows no unit by more than a tenth
and does not fold the accumulators (DR-09). This section is the plan for that work, to be
reviewed before any of it is built. Its starting point is netlist 0dcfa6dbb58d27e5 (commit
f99385d) placed and routed with ``--speed 7`` (``make pnr-grade7``), recorded in
``runs/pnr-19-grade7-fifo-fetch``, against the register-bus netlist f5ba5c79b045fa9f of
``runs/pnr-16-grade7-register-bus``.

Starting point
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - Clock
     - Target (MHz)
     - Grade 7, 0dcfa6d, seed 2
     - Grade 7, f5ba5c7, seed 2
     - Limiting path of 0dcfa6d, seed 2
   * - DSP
     - 92.17
     - 81.87
     - 93.55
     - The scheduler's sampling state into the left link side's copy of the slot start, through
       the next-value logic of the sample timing, 10.09 ns of routing
   * - Host
     - 125
     - 129.82
     - 101.20
     - Met. The host block's registered write take into the transmitter's frame word count,
       5.99 ns of routing
   * - Left link
     - 120
     - 120.88
     - 116.59
     - Met. An antenna's deskew front into its elastic FIFO's full flag, 6.15 ns of routing
   * - Right link
     - 120
     - 122.61
     - 118.06
     - Met. A lane's input register into its aligner's realign flag, 6.41 ns of routing
   * - RGMII receive
     - 125
     - 156.03
     - 128.83
     - Met
   * - HyperRAM
     - 100
     - 124.88
     - 135.45
     - Met

Every crossing of 0dcfa6d seed 2 is inside its bound (worst 7.65 ns against 8.00) and hold is
met. Its seed 1 misses the DSP (81.43 MHz, the same scheduler path), host (112.41), left link
(115.29) and right link (113.92) clocks, and its host reset into the RGMII receive side's reset
synchronizer takes 8.21 ns against the bound of 8.00.

On seed 2 only the DSP clock misses. The link sides register the scheduler's next timing values,
which the scheduler forms in the same cycle from its own registers, so the path from the
scheduler to each side's copy carries the next-value logic and a crossing of the die. The same
path limits the grade-8 DSP clock on seed 1 of the same netlist (89.91 MHz) and on the fallback
image's seed 2 (90.99 MHz). The host limit of f5ba5c7 (the DSP reset copy into the lost-report
cursor) is gone since a5c9402 and a0358a5, and the link clocks meet with 0.7% and 2.2% to spare,
which a second seed does not give (seed 1). Routing makes three quarters or more of every
limiting path.

Changes
-------

Three changes of the first plan were taken into release 1.0 after this starting point was
routed. The FFT twiddle products are formed in DSP-block registers, at one more cycle in each
FFT's second twiddle stage (FFT-FN-02), and the extractor's NCO table outputs are registered
ahead of the coefficient subtractor, at one more extractor cycle. Both are counted in section
`Latency`_. The host reset now clears the host side of each register bridge directly, since it
is already released on a host clock edge, and the host side's synchronizer follows the target
side's clear, so no synchronizer clear carries the host reset across the die; it adds nothing to
the report path. The three are left out of the table below.

The first change for both grades, the scheduler's timing, was then also taken into release 1.0
(rtl/sched/occasion_sched.sv): the sample timing is formed a second cycle ahead, registered once
beside the scheduler and once at each link side, and the link side's copy equals the scheduler's
own in every cycle, as before. It moves no sample and adds no cycle to section `Latency`_; the
scheduler grew from 1,107 to 1,188 LUTs (synthesis 5f6faa0173a496b2 against 0dcfa6dbb58d27e5),
inside its limit of 111 LUTs. It is not in the table below, whose changes follow the limits of
f5ba5c7.

Commit fee0745 took in part of the link row and the scheduler's remaining compares: each link
lane passes two registers between its IDDRX2F and its aligner, the logic decoders' code register
has a reset so that synthesis no longer puts it behind the decode table, the deskew writer
registers the lanes' tag compare (a sample pair takes six link cycles against 7.5 per sample on
a lane), and the scheduler registers its frame-cycle compares from the next frame cycle. The link
pipeline lies ahead of the fixed release point of section `Latency`_, so no stage moves; the
slot marker is seen 6 to 7 samples after the pins in the link bench, inside its window of 31.
The link receivers fell from 10,184 to 9,938 LUTs and the scheduler grew to 1,202 (synthesis
487db08e280152e7), inside its limit.

Commits aa28de9 and d7677ca took in the rest of the link row's decoder work and two registered
copies: the logic decoders register the 6b sub-block's entry beside the 4b code and join the two
behind that register, and the RAM decoders register their word once more, so every lane's
decoder takes three link cycles; each extractor takes the scheduler's timing from a copy of its
own, registered from the values sent a cycle ahead; and the flash controller counts a refusal a
cycle after the write. The added decoder cycle lies ahead of the fixed release point of section
`Latency`_, so no stage moves; the slot marker is still seen 6 to 7 samples after the pins in the
link bench. The link receivers grew by 30 LUTs to 9,968 and 296 flip-flops, the DSP core by 120
flip-flops, and the host port fell by 7 LUTs (synthesis 7d6dfd048453c0bd), each well inside its
growth limit of a tenth. On grade 7 that netlist meets both link clocks, the HyperRAM clock, hold
and every crossing on both seeds, and misses the DSP clock (84.93 and 91.36 MHz, now in the
combining engine's profile stores), the host clock on seed 1 (102.05) and the RGMII receive clock
on seed 2 (123.46) (``runs/pnr-25-grade7-decoder-stages``). The table below still follows the
limits of the starting point.

The DSP clock stays at 92.16 MHz. The three FFT lanes use 86% of it (section `Throughput`_), so
a slower internal clock would need a fourth lane, which the growth limit rules out, and a faster
one would make every path harder. The changes are pipelining and placement.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Clock
     - Change
     - Latency
     - Growth
   * - DSP
     - Register every block RAM output that still feeds logic in the DSP domain (the window
       selection's delay store, the accumulator and profile reads), and place each half-band
       store's address register beside its block RAM.
     - 1 cycle in window selection, 1 in the accumulator read (5 to 6, ACC-FN-04), 2 cycles,
       0.022 µs
     - no LUTs, about 700 flip-flops over three units
   * - DSP
     - Pipeline the accumulator read-modify-write and the noise-floor update by two stages each.
       An address is revisited no sooner than 256 cycles later (DR-11), so no forwarding is
       needed.
     - 2 cycles at the accumulator, 2 in window selection, 0.043 µs
     - accumulators about 300 LUTs against their limit of 686, window selection and combining
       about 100 against 1,121
   * - DSP
     - Place each accumulator beside its block RAM row and each extractor beside its multipliers
       with region constraints (*PRACH receiver floorplan*), shown to route before they are
       taken.
     - none
     - none
   * - Left and right link
     - Register the deskew front into the elastic FIFO write (a register stage after each
       antenna's deskew), and hold each link side in a region beside its pins. The trial of
       *PRACH receiver floorplan* met both link clocks on grade 8 with regions, and the scheduler
       and register bus must then get regions of their own.
     - 1 link cycle, 0.008 µs
     - link receivers about 0 LUTs and 300 flip-flops against their limit of 1,014 LUTs
   * - Host
     - Register the flash address in the flash controller before its read word select, and
       the lost-report unit's cursor compare (the grade-7 limit of fc5ccd4).
     - none in the report path
     - about 40 LUTs against 631

The changes add 6 DSP cycles and one link cycle, 0.073 µs, so the stage sum rises from
130.782 µs to about 130.86 µs and the bound stays 19 µs inside the 150 µs limit. Each unit stays well inside
the tenth of its release 1.0 count (section `Resources`_). The accumulator fold of DR-09 is
not needed for any of it.

Decisions
=========

The requirements leave the following items open, and this specification fixes them as stated in
the sections named.

* Two consecutive CRC errors on a lane count as a link loss. A single one is counted, and the
  samples of that frame pass on, because they have already entered the elastic FIFO when the CRC
  is checked (*Antenna link*, section Loss and rejoin).
* The slot count restarts at zero after a DSP reset, and the flagged reports for lost slots
  continue the count of the last report (HST-FN-05).
* A register bridge passes request and answer as levels, so a request dropped at its time-out
  is withdrawn rather than left pending for a clock that returns. It answers SLVERR at once
  when it sees its target in reset and after 1,024 host cycles when the target does not answer
  (HST-FN-07).
* Captured samples keep 12 bits of each component (CAP-FN-01), and a capture holds up to 174
  slots (CAP-FN-02, section `Capture length`_).
* A user of up to 25 dB per antenna in the adjacent occasion is tolerated (TOP-FN-05). Above
  that level the strong user clips the 12-bit input.
* No frame of the host port exceeds 1,518 bytes (HST-FN-04).
* The host side acknowledges a report to the DSP side after its frame and the following gap
  have left the pins, not when it is committed, so a host reset alone never loses a committed
  report (HST-FN-03).
* A frame sync pulse may deviate by 2 cycles before it counts as misplaced (SCH-ER-03).
* A DSP reset returns the occasion table to its reset values (section `Clocks and resets`_).

The following items were settled after the design was built, and the RTL follows each of them
unless the open items below say otherwise.

* A DSP reset followed by a host reset before the frames that the store committed earlier have
  left loses those reports (*Report hand-off model check*, section Findings). It is the one
  exception to TOP-ER-01. A DSP reset requested by register waits until the DSP side
  holds no report and the store receives none (HST-FN-06), so only a DSP reset from a loss of
  the DSP PLL lock can lead to it.
* Every input sample is mixed with the ``kf`` of the slot in which it arrives, and the first
  sample of a slot has phase zero, so a new ``kf`` acts from the slot's second sample
  (EXT-FN-01).
* Each field of the occasion table has its own parity bit, numbered as the register map numbers
  the fields. An injection acts at the next slot start on that slot's active copy only, with
  the value unchanged and the parity bit inverted (SCH-ER-01, SCH-ER-02).
* The DSP slot starts 92 input samples after the slot boundary at the pins, the link stage of
  the latency derivation (SCH-FN-01).
* Lane training checks 128 characters per tap in simulation and in the device alike. A sweep
  then takes at most 1.46 ms (*Antenna link*, section Training and alignment).
* The slot marker reaches the DSP domain 6 input samples after it reaches the pins, and the
  marker window is centred there (*Antenna link*, section Elastic FIFO and release).
* A locked lane realigns on the second misplaced comma in a row, and a single one counts as a
  loss without moving the character boundary (*Antenna link*, section Training and alignment).
* An antenna enters ``M`` at slot ``k`` only if its link receiver joined it at that slot start
  and none of its slot ``k - 1`` samples was lost (SCH-FN-05).
* The accumulator read port answers 5 cycles after a request (ACC-FN-04).
* Reports do not wait for the PHY, and the PHY reset follows power-up and ``PHY_CONTROL`` only
  (HST-FN-10, HST-FN-11).
* The host domain finds the slots lost to a DSP reset from its own slot timer and keeps its own
  copy of the table from the register accesses answered OKAY. The slots of the outage are
  flagged with the committed copy as it stands half-way through each of them, which is the
  reset table unless a new one is committed meanwhile (section `Reports of slots lost to a DSP
  reset`_).
* A host reset or a write to ``RECONFIGURE`` answers the later accesses of its request SLVERR
  without executing them, and the reset or reconfiguration starts after the response has left.
* Every address inside a block's range that the register map does not name answers DECERR.
* The latency bound takes the combining stage in the block order of the correlation scheduler
  (section `Latency`_).

Open items
==========

The items below are known differences between this specification and the design as built, and
parts that are not built yet.

* Netlist a2078783bc23ecd1 (commit dc41db0) meets every clock, hold and crossing bound on
  grade 8 on the committed seed 4 and on seed 2, so TOP-CF-01 is met on grade 8; seed 3 misses
  the host clock (121.83 MHz) and seed 1 was stopped unfinished. Fallback seeds 4 and 2 meet
  every bound, fallback seed 3 misses the host clock, and both bitstreams are packed from the
  committed seed and fallback seed 4. After packing the image needs 84% of the logic cells, 96%
  of the block RAMs and 86% of the multipliers. Grade 7 was not run on this netlist.
  On grade 7 netlist 7d6dfd048453c0bd (commit d7677ca) misses the DSP clock on both seeds (84.93
  and 91.36 MHz), the host clock on seed 1 and the RGMII receive clock on seed 2, with both link
  clocks met (section `Grade-7 release`_).
* The combining loop alone on grade 8 reaches 124 to 138 MHz on four seeds, above the 123 MHz
  target, and has not been run alone on grade 7. The whole image on grade 7 is the starting point
  of section `Grade-7 release`_.
* The HyperRAM read capture rests on assumed figures of the part, the PLL's 90° phase and the
  ``DCSC``, whose simulation model is the project's own and covers DCSMODE POS alone. The
  calibration cannot tell a delay line that is too short: with taps below 20.2 ps and no change
  in the sweep, the sampling instant lies up to 2.5 ns less the span of 124 taps from the
  middle of the beat, and only the read-back of CR0 catches a setting that fails.
* The host domain finds the slots lost during a DSP reset from its own slot timer, which
  assumes that frame sync keeps its slot grid through the outage. A grid that moves by about
  half a slot while the DSP domain is down makes one slot of the outage flagged or not flagged
  at random.
* A capture start that arrives within a few cycles of a read-out request can let both run. The
  read-out then returns the old data, because read commands go ahead of the writes, and the
  capture begins at the next slot start after the read, or at the current one when the busy
  level has not yet crossed. When that read also needs a calibration of the controller (up to 21.2 µs),
  the FIFO can overflow, and the capture ends with bit 3 of ``CAPTURE_STATUS``.
* The multi-boot start is built but not run on a device. The figures of section `SPI timing`_,
  the part's command set and every step of section `Start-up`_ that concerns the configuration
  logic are assumptions. A working bitstream with a valid record that the device still refuses
  to load restarts the fallback image, whose check passes again, so the device reloads in a loop
  and the host port answers only while each check runs.
* The link testbench trains with 64 characters per tap, not the 128 of the design, so it does
  not show the training time of the device.
* A sweep fits into one slot only when the lanes keep their lock from tap to tap. In the worst
  case it takes about three slots (1.46 ms).
