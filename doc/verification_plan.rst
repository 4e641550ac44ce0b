==================================
PRACH receiver verification plan
==================================

The receiver is verified against its bit-exact Python model. The model turns the same input
samples, table and join history into the same report words as the RTL, so most tests compare
the RTL with the model word for word rather than with hand-written expectations. Three kinds of
test share that reference. Unit benches drive one unit with vectors written by the model. The
top-level bench drives the real pins of ``prach_top`` with the project's models of the ECP5
primitives and compares each report frame on the RGMII pins with the model's. Model runs
measure the statistical figures that no simulation of the RTL can reach. The flow stages then
check the constraints, the resources and the timing.

Each bench is self-checking, prints its progress and ends with the line ``N passed, N failed``.
All benches run in Verilator. Unit vectors come from ``tools/gen_vectors.py`` for the cases
``tests/cases/unit_*.json``, and top-level stimulus and expected frames come from
``tools/gen_top_stimulus.py`` for the cases ``tests/cases/top_*.json``. Both write into
``build/`` and are generated again whenever the model or a case changes. A model run is
recorded under ``runs/`` with its command, seed, thresholds and commit, and only a recorded run
counts as evidence.

Tests observe ports and registers only. The exceptions are the simulation assertions that the
specification asks for (WIN-FN-02, ACC-FN-03, ACC-FN-07 and COR-FN-05), which live in the RTL
and fire in any bench that contains their unit.

Configurations
==============

.. list-table::
   :header-rows: 1
   :widths: 14 38 24 24

   * - Configuration
     - Table
     - Links
     - Used by
   * - reset
     - Reset table of SCH-FN-06
     - 8 antennas, no drift
     - ``top_noise``, ``top_delays``, ``top_square``, ``unit_basic``, ``unit_delays``,
       ``unit_fullscale``
   * - two roots
     - Roots 1 and 15, 30 and 44, 59 and 73, 88 and 102
     - 8 antennas, no drift
     - ``top_roots``
   * - commits
     - A new table committed before each of three consecutive slots
     - 8 antennas, no drift
     - ``top_commits``
   * - control
     - Occasion 3 disabled, then a commit with a second root and mask 0x7F, and parity
       injections into ``Bq``, a root, an enable and ``kf`` field and ``Th[8]`` in four slots
     - Antenna 6 lost for a whole slot
     - ``unit_control``
   * - kf change
     - ``kf`` of occasions 0 and 3 changed by commits before two consecutive slots, users at
       the slot edges of the moved occasions
     - 8 antennas, no drift
     - ``unit_kfchange``
   * - drift
     - Reset table
     - Left side at +100 ppm, right side at -100 ppm
     - ``top_drift``
   * - link
     - None, the link bench stops at the elastic FIFO output
     - Lane skews up to 0.4 UI, drift, marker offsets and faults as each case states
     - ``link_*``

The inputs are white noise of 64 LSB per component with users, square waves, pulses and lost
stretches as each case file states, and each case file carries its seed. At power-up the PLL
model runs its outputs for 8 reference periods before it raises ``LOCK``, so every domain reset
is asserted on its own clock before it is released. A top-level run
begins with two lead-in slots. The links train and align in the first and deliver a clean second,
so all antennas join at the first slot of the case. One trailing slot of noise completes the
extraction of the last case slot. The bench compares the reports of all slots, the lead-in slots
included, in which no antenna is joined yet.

CI runs a short version of each top-level case within a few minutes, with the cases in parallel.
The full set, with more slots per case, runs outside CI.

Checks in every test
====================

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Check
     - Where
     - Requirements
   * - Each report frame on the RGMII pins equals the model's frame byte for byte and in
       order. A missing, extra, truncated or bad-FCS frame fails, except the cut frame that
       TC-TOP-11 provokes.
     - Top-level bench
     - TOP-FN-01, TOP-FN-02, TOP-ER-01, CMB-FN-09
   * - In the slot of a link fault, only the slot count, occasion, generation, antenna mask,
       lost mask and link loss flag are compared, because the lost antenna's samples of that
       slot are not predictable bit for bit. From the next slot on the reports are compared
       whole.
     - Top-level bench
     - TOP-ER-02
   * - The latency of each report is printed and checked against the bound of section
       `Timing and latency bounds`_.
     - Top-level bench
     - TOP-PF-01
   * - Each antenna joins at the slot that the case names and at no other. After a clock
       stop, the bench accepts the model's reports for a join at each slot start within the
       bound of *Antenna link*, section Loss and rejoin, fails any other join and prints the
       join that it saw.
     - Top-level bench
     - SCH-FN-05
   * - Each register access is answered OKAY, unless the test expects another answer.
     - Top-level bench
     - TOP-IF-01
   * - At the end of the run, each error counter holds the count that the case
       causes, which is zero for a case without faults.
     - Top-level bench
     - LNK-ER-03, SCH-ER-03
   * - Each output beat equals the model's vector. A missing vector file, a short output or
       an unparsed line fails the bench.
     - Unit benches
     - Each unit's FN requirements
   * - No register bridge, FIFO or report port accepts a transfer while the logic behind it
       is in reset (``tb/top/reset_checks.sv``, section `Resets alone`_).
     - Top-level bench
     - TOP-ER-03
   * - Each domain reset is high at an edge of its own clock before the domain runs, and the
       power-on, host, DSP, HyperRAM and RGMII receive resets are released before the first
       frame sync (``tb/top/power_up_checks.sv``).
     - Top-level bench
     - TOP-ER-03
   * - The assertions of WIN-FN-02, ACC-FN-03, ACC-FN-07 and COR-FN-05 never fire.
     - Any bench that contains the unit
     - WIN-FN-02, ACC-FN-03, ACC-FN-07, COR-FN-05

Test list
=========

The bench column names the folder under ``tb/`` or the record under ``runs/``. A test marked as
a new case or a new bench needs a case file or a bench that is not written yet. REV numbers
refer to *Design review of the receiver architecture*. Its five later cases are covered by the
committed table in TC-TOP-04, the blanked edge windows in TC-TOP-13, the host reset during a
report in TC-TOP-11, the threshold by antenna count in TC-TOP-12 and the report hand-off check
in TC-MOD-02.

.. list-table::
   :header-rows: 1
   :widths: 11 17 52 20

   * - Test
     - Bench or run
     - Description
     - Requirements
   * - TC-TOP-01
     - top, ``top_noise``
     - Noise only on all eight antennas with the reset table. All slots are reported, and each
       report equals the model's.
     - TOP-IF-01, TOP-IF-02, TOP-FN-01, TOP-FN-02, LNK-FN-01, LNK-FN-02, SCH-FN-01, SCH-FN-02,
       SCH-FN-06, HST-FN-01, HST-FN-04, CMB-FN-09, CMB-FN-10
   * - TC-TOP-02
     - top, ``top_delays``
     - Single users at delays 0, 1, 63, 64, 65, 127, 128, 129, 191 and 192, each reported within
       one sample (DR-01).
     - TOP-FN-06, EXT-FN-04, WSL-FN-07, CMB-FN-06
   * - TC-TOP-03
     - top, ``top_roots``
     - Two roots in each occasion on all eight antennas, so each slot carries the full load.
     - TOP-PF-02, WIN-FN-01, COR-FN-04
   * - TC-TOP-04
     - top, ``top_commits``
     - A new table committed through the register bus before each of several consecutive slots,
       with users in the slots on both sides of each commit. Each report matches the model with
       its own slot's table and generation (DR-02, REV-13).
     - SCH-FN-03, SCH-FN-04, CMB-FN-10
   * - TC-TOP-05
     - top, ``top_square``
     - Full-scale complex square wave on all antennas in all windows. The model and the RTL
       agree, and nothing wraps (DR-12).
     - EXT-FN-03, ACC-FN-01, COR-FN-02
   * - TC-TOP-06
     - top, ``top_drift``
     - Left forwarded clock at +100 ppm and right at -100 ppm for the whole run.
     - LNK-FN-03, LNK-FN-04
   * - TC-TOP-07
     - top, ``top_readout_latency``
     - Two roots in every occasion and eight users with peaks at lag 64 or less, so every
       decision takes its longest time and all eight indices are detected. The pin model
       ``tb/top/readout_ahead_model.h`` reads the capture of case slot 0 back in frames of 1,440
       bytes, timed from the reports of case slot 0 and a probe read-out so that one data frame
       starts 0.25 µs before the first report of case slot 1 and one before the last report of
       case slot 2. Each of those reports must follow its data frame at the next frame boundary
       after waiting behind the whole frame, and each report meets the latency bound (DR-03).
     - TOP-PF-01, HST-FN-04
   * - TC-TOP-08
     - top, ``top_clockstop``
     - The left forwarded clock stops for 600 µs and returns 350 µs into case slot 1. A register
       read of the left link block during the stop is answered SLVERR, antennas 4 to 7 keep
       reporting bit for bit, and antennas 0 to 3 rejoin without a reset at case slot 3, 4 or
       5, the bound after retraining (DR-05).
     - TOP-ER-02, LNK-ER-02, SCH-FN-05, HST-FN-07
   * - TC-TOP-09
     - top, ``top_noise_step_one``, ``top_noise_step_all``, ``top_noise_step_reset`` (full set)
     - The noise of antenna 3, and in the second case of all eight antennas, rises by 8 dB from
       input sample 7680 of case slot 1 and stays there. Users sit in every occasion at -10 dB
       against the noise after the step. In the slot of the step every stepped channel blanks at
       most 5 windows and every user is reported within one sample, and the full set adds the
       slot after it with no blanked window. ``top_noise_step_reset`` writes a DSP reset in case
       slot 2 and raises the noise of all eight antennas by 8 dB during the outage. In slot 1 of
       the new run, whose antennas are not yet in ``M``, no window is blanked, and in slot 2 the
       users are detected with no blanked window. That case runs past the next frame sync, so
       it is in the full set only (DR-06).
     - WSL-FN-02, WSL-FN-03, WSL-FN-04
   * - TC-TOP-10
     - top, ``dspreset_slot``, ``dspreset_report``
     - A DSP reset written to ``RESET`` in the middle of a slot, while the slot accumulates,
       and one written while the reports of the slot before leave. No truncated or bad frame
       appears, every occasion of every slot up to the restart at the next frame sync gets
       exactly one report, flagged where the slot was lost, and the new run is bit-exact from
       its slot 0 with the reset table. The second case accepts a reset after 1 to 4 of the
       slot's reports, and ``tb/top/dsp_reset_checks.sv`` fails the run when the reset begins
       while the DSP side holds a report. The first case also reads ``RESET`` during the reset,
       an access to the DSP domain answered SLVERR and the flagged count in ``REPORT_FRAMES``.
       A reset during correlation alone and an access in the first cycle after the reset ends
       are not tested (DR-07, REV-18).
     - TOP-ER-01, TOP-ER-03, EXT-FN-06, HST-FN-05, HST-FN-06
   * - TC-TOP-11
     - top, ``top_hostreset_report``
     - Host resets while a report frame is on the pins, while reports cross into the host domain
       and while the frame store holds committed frames. The cut frame is sent again whole, and
       a report is repeated only when its acknowledgement was lost (REV-15). The resets are
       placed by ``tb/top/report_reset_checks.sv`` at byte 50 of the frame of case slot 0,
       occasion 1, at word 8 of case slot 1, occasion 1 in the report FIFO, at the commit of
       case slot 1, occasion 3 with three frames held, and in the gap after the frame of case
       slot 2, occasion 1, 6 byte times after its last byte. Each holds the host reset request for
       256 host cycles, because a reset written to ``RESET`` starts only after its response has
       left and so never meets a report frame. Every cut frame must be the start of the next
       expected report, and every report arrives once and bit for bit. A second copy passes only
       when the reset began after the first copy's last byte and before its gap had left, as
       the report of case slot 2, occasion 1 does.
     - TOP-ER-01, HST-FN-02, HST-FN-03
   * - TC-TOP-24
     - top, ``top_dsplock_report``, ``top_dsplock_hostreset``, ``top_dsplock_flagged_resets``
     - The DSP PLL's ``LOCK`` is forced low for 2 µs, with its clock running, at word 8 of case
       slot 0, occasion 1 in the report FIFO. The committed report of occasion 0 leaves, the cut
       one is dropped by the store, every other occasion of that slot and of the slot in
       progress gets a flagged report, and ``REPORT_FRAMES`` counts one dropped report and seven
       flagged. In the second case the lock is lost at the commit of case slot 0, occasion 1,
       and a host reset follows at byte 40 of that report's frame. The bench requires that
       exactly the committed frames that the store held are missing, the exception of TOP-ER-01,
       and that every flagged report that the store held arrives after the reset. The third case
       loses the lock at the same commit and then places host resets at byte 40 of the flagged
       report of case slot 0, occasion 3, 5 byte times into the gap after the flagged report of
       case slot 1, occasion 3, and at byte 40 of the outage report of case slot 2, occasion 1.
       Every flagged report must arrive exactly once, and a flagged report is never accepted as
       a copy, because it has no acknowledgement to lose (REV-17).
     - TOP-ER-01, HST-FN-03, HST-FN-05
   * - TC-TOP-12
     - top, ``top_blanked_antenna``, and ``top_fifo_slip`` for a lost link
     - With mask 0x7F, a tone 33 dB above the band noise in the guard band of occasion 0 blanks
       all 29 windows of antenna 2 in case slot 1. The noise of antenna 2 is 6 dB lower than on
       the others, so that its floor cannot climb out of the blanking within the slot. Occasion
       0 reports ``n_used`` 6, and a user on root 15 whose peak lies between ``Th[7]`` and
       ``Th[6]`` is not detected, which a threshold chosen by the mask count would detect. The
       other occasions report ``n_used`` 7. A link lost for a whole slot is run in
       ``top_fifo_slip`` (TC-TOP-22) (REV-16).
     - CMB-FN-01, CMB-FN-04
   * - TC-TOP-13
     - top, ``top_edge_windows``
     - Wideband pulses 20 dB above the noise on all antennas blank windows 0 to 2 in case slot 1
       and windows 26 to 28 in case slot 2, while users at -10 dB sit at delays 0, 64, 128 and
       192, one in each occasion. Every channel reports 3 blanked windows, and every user is
       reported within one sample (REV-14).
     - WSL-FN-06, CMB-FN-06
   * - TC-TOP-14
     - top, ``top_lane_corrupt``
     - In case slot 0, lane 1 of antenna 6 carries ten invalid codes in each of two consecutive
       frames, which then fail their CRC, and a false realignment 3 bits off the boundary and
       back. The reports of case slot 0 carry the link loss flag. Antenna 6 leaves the mask in
       case slot 1, where the other seven report bit for bit with ``Th[7]``, and returns in case
       slot 2 with a floor restart. The link counters read at the end hold the code errors, CRC
       errors and framing faults of antenna 6 and zero elsewhere. Lost commas and sequence
       faults are run in the link bench only (TC-LNK-04).
     - TOP-ER-02, LNK-ER-01, LNK-ER-03, SCH-FN-05
   * - TC-TOP-15
     - top, ``top_reset_left``, ``top_reset_right``, ``top_reset_dsp``, ``top_reset_host``,
       ``top_reset_receive``, ``top_reset_hyperram``
     - Each of the link left, link right, DSP, host, RGMII receive and HyperRAM domains is reset
       alone by ``RESET`` in mid-traffic, and writes swept over the end of each reset land at
       the domain's port in the first cycle after it, with their effect read back, as section
       `Resets alone`_ describes.
     - TOP-ER-03, HST-FN-05, HST-FN-07, SCH-FN-05
   * - TC-TOP-25
     - top, ``top_reset_clock_running``
     - ``RESET`` resets the left link side 10 µs into case slot 0 and the right side 50 µs
       later, while both forwarded clocks run. Four µs into each reset ``RESET`` shows the
       side's bit and ``CLOCKS`` reads 0x1D in its named bits. Near the end of case slot 1
       ``CLOCK_DROPS`` reads 0, ``CLOCKS`` reads 0x1D and ``LANE_STATUS`` shows every lane of
       both sides trained and locked. Each side's antennas are lost from its reset and join
       again within the bound of *Antenna link*, section Loss and rejoin.
     - LNK-ER-03, TOP-ER-03
   * - TC-TOP-16
     - top, new case
     - Register map and host protocol. All registers are read at their reset values, each RW
       field is written and read back, writes to RO fields and accesses outside the map give the
       answers of *PRACH receiver interface*, and malformed, oversized and back-to-back requests
       are handled as it states.
     - TOP-IF-01, HST-FN-04
   * - TC-TOP-17
     - top, ``top_inject`` (single errors); new case for the rest
     - Single and double errors injected into each accumulator unit and each occasion's profile
       sums, and a parity error into each table field. Report flags and counters follow.
       ``top_inject`` arms a single error in all four accumulator units and in the profile
       store of occasion 0 by ``ACC_INJECT`` and ``PROFILE_INJECT`` during case slot 0. Every
       report stays bit-exact, each ``ACC_CORRECTED`` counter and the corrected half of
       ``PROFILE_ERRORS`` read 1 after that slot's reports, and the uncorrectable counters 0.
       With the injection write decode mutated so that unit 0 and the profile store are not
       armed, the case fails on both counters. Double errors, the other three occasions and
       table parity are not run at the top level.
     - ACC-FN-02, COR-ER-01, CMB-FN-07, CMB-ER-01, SCH-ER-01, SCH-ER-02
   * - TC-TOP-18
     - top, ``top_capture``, ``top_capture_stall``, ``top_capture_reset``
     - ``top_capture`` captures occasion 2 over two slots with a user in each, refuses a second
       start while it runs, answers a read-out during the capture with status 1 and one past
       the part with status 2, and then reads the whole capture back in frames of 1,440 bytes,
       each compared byte for byte with the model's channel samples. Every report of those
       slots is compared and timed as in every case. ``top_capture_stall`` holds the HyperRAM
       controller's command port busy for 40 µs after 20 write bursts (a force of
       ``hram_cmd_ready`` in ``tb/top/capture_checks.sv``), so the FIFO overflows and
       ``CAPTURE_STATUS`` shows bit 3, and the words written before the overflow read back
       equal. ``top_capture_reset`` writes bit 3 of ``RESET`` during a capture, and a read-out
       sent with it is answered status 3 and ``CAPTURE_STATUS`` shows bit 4. A start during a
       read-out is not run at the top level.
     - CAP-FN-01, CAP-FN-02, CAP-FN-03, CAP-FN-04
   * - TC-TOP-21
     - top, ``top_capture_full``, full set only
     - A capture of all 174 slots that a capture holds, which shows that the writes keep up
       with 92.16 MB/s for 87 ms without an overflow, then read-outs of the first and last
       frames and of a range across a slot boundary in the middle, and a sweep of the whole
       capture in 5,568 frames of 1,440 bytes, each compared byte for byte. The case runs 524
       slots, so that the sweep ends inside it, and reads every link counter of the eight
       antennas at its end, each of which must be 0.
     - CAP-FN-02, CAP-FN-03
   * - TC-CAP-01
     - capture
     - Writer, capture FIFO, sequencer, read-out FIFO and read-out engine against a stand-in of
       the HyperRAM controller. Two captured slots are compared word for word in the part and
       byte for byte in read-out frames at odd and even addresses, across a slot boundary and
       at the end. The bench checks the status codes 0 to 3, the byte count limits, refused
       starts, a start during a read-out whose HyperRAM reads span a slot start (old data in the
       frame, capture from the slot start after), an overflow while commands are held back for
       30 µs, the next capture after it, and a HyperRAM reset during a capture. The device build
       runs the same checks with the project's controller and the device model of ``tb/hram``.
     - CAP-FN-01, CAP-FN-02, CAP-FN-03, CAP-FN-04
   * - TC-TOP-19
     - top, new case
     - Missing frame sync pulses, one misplaced pulse and two agreeing misplaced pulses. Slot
       counts and reports follow the scheduler's rules.
     - SCH-FN-02, SCH-ER-03
   * - TC-TOP-20
     - top, all cases
     - The PHY reset time after power-up, no PHY reset after a host reset, and ``mdc`` low
       with ``mdio`` released outside a management frame. Reports are compared whatever
       ``phy_rst_n``
       shows, because they do not wait for the PHY.
     - HST-FN-10
   * - TC-TOP-21
     - top, ``top_marker_late``
     - The frames of antenna 2 move 72 characters (1.5 µs) early over the last 12 frames of
       case slot 0 and back over the first 24 of case slot 1, so the marker of case slot 1 is
       outside the window. Antenna 2 is lost for the whole of case slot 1, whose reports are
       compared bit for bit, joins at case slot 2 and enters the mask in case slot 3.
       ``LINK_MARKER`` of antenna 2 reads 1 and every other link counter 0.
     - TOP-ER-02, LNK-ER-01, LNK-ER-03, SCH-FN-05
   * - TC-TOP-22
     - top, ``top_fifo_slip``
     - In case slot 0, the frames of antenna 5 fall behind by 3 fill characters a frame over
       56 frames, to 168 characters (107.5 sample periods), and catch up over the next 28, so
       its elastic FIFO runs dry. Those of antenna 1 run ahead by 6 characters a frame over 48
       frames, to 288 characters (184 periods), so its FIFO overflows, and fall back over the
       next 96, so its marker of case slot 1 is still outside the window. The lanes stay
       locked and the frames clean throughout. Antenna 5 leaves the mask in case slot 1 and
       returns in case slot 2. Antenna 1 is lost for the whole of case slot 1, where the other
       six report bit for bit with ``Th[6]``, joins at case slot 2 and returns to the mask in
       case slot 3. ``LINK_UNDERFLOW`` of antenna 5 reads 1, ``FIFO_OVERFLOWS`` of antenna 1
       reads 1 to 4 (checked as at most 7), its ``LINK_MARKER`` 1 and its ``LINK_UNDERFLOW``
       0 or 1, and every other link counter 0.
     - TOP-ER-02, LNK-ER-01, LNK-ER-03, SCH-FN-05
   * - TC-TOP-23
     - top, ``mdio``
     - Reads and a write of PHY registers through ``MDIO_COMMAND`` and ``MDIO_STATUS`` against
       the PHY model of ``tb/top/mdio_model.h``, a command refused while busy, a read of an
       absent PHY and ``PHY_CONTROL``. The model checks preamble, ST, OP, turnaround, the MDC
       period and high and low times and the set-up and hold of the master's data, answers
       reads 300 ns after each rising edge and checks its registers at the end.
     - HST-FN-11
   * - TC-LNK-01
     - link, ``link_basic``
     - Training and alignment with lane skews up to 0.4 UI either way, deskew and delivery of
       every sample. The bench trains with 64 characters per tap, so the sweep time of the
       device is not shown.
     - LNK-FN-01, LNK-FN-02
   * - TC-LNK-02
     - link, ``link_drift_plus``, ``link_drift_minus``
     - Drift of +100 and -100 ppm with slot markers 0.9 µs late or early, a retrain request and
       a reset of the clock watch. The release point and the elastic FIFO level stay within
       their bounds.
     - LNK-FN-03, LNK-FN-04, LNK-ER-02
   * - TC-LNK-03
     - link, ``link_late``
     - Slot markers 1.3 µs late. The antennas do not join, and the markers are counted.
     - LNK-ER-01, LNK-ER-03
   * - TC-LNK-04
     - link, ``link_bit``, ``link_faults``
     - A single bit error, which is counted while its frame passes, then CRC pairs, comma and
       sequence faults, a DSP reset and a stopped forwarded clock, each followed by a rejoin.
     - LNK-ER-01, LNK-ER-02, LNK-ER-03, SCH-FN-05
   * - TC-LNK-05
     - link, decoder
     - All 10-bit codes in both running disparities against the model's 8b/10b table.
     - LNK-FN-02
   * - TC-EXT-01
     - extract
     - Cases ``unit_basic``, ``unit_fullscale``, ``unit_delays``, ``unit_control`` and
       ``unit_kfchange``, with ``kf`` driven per input slot. Channel samples, lost flags and
       the output timing equal the model's bit for bit, also on both sides of each ``kf``
       change.
     - EXT-FN-01, EXT-FN-02, EXT-FN-03, EXT-FN-04, EXT-FN-05
   * - TC-EXT-02
     - extract, reset run
     - A DSP reset in mid-slot. Filter history reads as zero, and every channel sample that
       needs an input from before the next slot start is flagged lost. The ``xinit`` run repeats
       ``unit_basic`` and the reset run with every register and RAM bit started at a random
       value, so that the zero history comes from the design and not from the simulator.
     - EXT-FN-06
   * - TC-EXT-03
     - extract, ``unit_alias``
     - Users at 25 dB per antenna, the level of TOP-FN-05, in occasions 0 and 3 on roots 30 and
       59, the roots of the -10 dB users in the adjacent occasions 1 and 2, over two slots. The
       channel samples equal the model's bit for bit, so the alias rejection that run
       ``stats-alias`` measures in the model holds for the RTL (DR-10).
     - EXT-PF-01, TOP-FN-05
   * - TC-FFT-01
     - fft, core
     - 60 windows of the unit cases and edge windows (DC, impulse, alternating full scale, all
       -32768, random). Output values, order and latency.
     - FFT-FN-01, FFT-FN-02
   * - TC-FFT-02
     - fft, new case
     - A reset during a block. No output of the block follows.
     - FFT-ER-01
   * - TC-WIN-01
     - fft, window engine
     - Burst schedule over three slots, the assertion that no two lanes share an occasion, lost
       windows and the overrun flag.
     - WIN-FN-01, WIN-FN-02, WIN-FN-03, WIN-ER-01
   * - TC-WSL-01
     - winsel
     - Window selection vectors of the unit cases. Guard power, blanking, floor, restart, lost
       windows, set membership, rotation and the per-buffer outputs. A copy of the lane that
       takes the guard squares from the DSP block without their fabric register must fail
       (``make -C tb/winsel mutant``, outside CI).
     - WSL-FN-01, WSL-FN-02, WSL-FN-03, WSL-FN-04, WSL-FN-05, WSL-FN-06, WSL-FN-07, WSL-FN-08
   * - TC-ACC-01
     - accum
     - Sums against the model, write-first, read latency, zero reads of unwritten sets,
       ``acc_done``, injection and counters, and the assertion against reads during an update.
     - ACC-FN-01, ACC-FN-02, ACC-FN-04, ACC-FN-05, ACC-FN-06, ACC-FN-07
   * - TC-ACC-02
     - accum, mutated schedules
     - Schedules mutated to overlap two lanes on one unit and to revisit an address within the
       pipeline depth. The assertions fire (DR-11).
     - ACC-FN-03
   * - TC-ACC-03
     - accum, SECDED
     - All single and double bit flips of codewords at 24 and 40 data bits.
     - ACC-FN-02, CMB-ER-01
   * - TC-COR-01
     - corr
     - Correlation vectors of the unit cases and extra vectors with saturated accumulators, ``Zi
       = -32768``, roots 1, 29, 56 and 112 and corrupted roots. A set that enters an empty
       queue is swept over every block phase, including the cycle before the scheduler loads it.
     - COR-FN-01, COR-FN-02, COR-FN-03, COR-FN-04, COR-FN-05, COR-FN-06, COR-ER-01
   * - TC-CMB-01
     - combine
     - Noise only, users at 0, 64, 127, 128 and 192, blanked edge windows, antennas dropped
       below the mask, an uncertain delay, a disabled root and occasion, and root and threshold
       parity errors. Decisions and report words equal the model's.
     - CMB-FN-01, CMB-FN-02, CMB-FN-03, CMB-FN-04, CMB-FN-05, CMB-FN-06, CMB-FN-07, CMB-FN-08,
       CMB-FN-09, CMB-FN-10, CMB-ER-01
   * - TC-SCH-01
     - sched
     - Lock, on-time, missing and misplaced pulses, relock, reset table, commits in consecutive
       slots and in the cycle of a slot start, parity injection, overruns, and a reset in mid-
       slot with a write in the first cycle after it.
     - SCH-FN-01, SCH-FN-02, SCH-FN-03, SCH-FN-04, SCH-FN-06, SCH-FN-07, SCH-ER-01, SCH-ER-02,
       SCH-ER-03
   * - TC-HST-01
     - host, report path
     - Reports with stalls, bursts beyond the store, malformed reports, host resets during a
       frame and while reports arrive, DSP resets during a report, during the crossing and with
       committed frames, and a report in the first cycle after a DSP reset. Frames are checked
       against the model's framing. The two directed tests of *Report hand-off model check*,
       section Directed tests, are not written into the bench yet.
     - TOP-ER-01, HST-FN-01, HST-FN-02, HST-FN-03
   * - TC-HST-02
     - host, FIFO
     - The Gray-coded FIFO across unrelated clocks, its refusal of writes while the far side
       is in reset, and exactly three write-side edges from a reset release to ready. The bit
       synchronizer alone (``bit_sync_tb``) with one, two and three stages, five bits at once,
       random inputs and its clear without a clock edge.
     - TOP-ER-03
   * - TC-HST-03
     - flash, and top case ``flash``
     - Flash controller and fallback check against a flash model, with an update interrupted
       after each of its steps and each protected address tried (DR-08). The bench also runs
       records with a wrong CRC, an inverted word that does not match, a wrong magic word, a
       length beyond the working region and one byte short, and writes while busy. A part that
       keeps its busy bit set past the poll limits must end the erase with ``FLASH_STATUS[2]``
       between the limit and 1,024 cycles after it, refuse the record program, send a busy part
       no command, and reopen the record page after a record erase. The controller takes
       host writes a cycle late, and an assertion in it fails a run in which a read of the port
       follows a write within two cycles; a bench that reads one cycle after its writes trips
       it. The top case runs the update through host frames in the fallback image and restarts the check with a
       host reset after each step. Its flash model flags a program or erase without write
       enable, a program across a page boundary, a command while busy, a read of a byte that
       was never erased or programmed, any change below the working region and a pull of
       ``prog_n`` while its own content holds no valid record.
     - TOP-CF-03, HST-FN-08, HST-FN-09
   * - TC-HST-04
     - hostrx
     - Register bridges into a domain in reset and into one whose clock has stopped, accesses
       in the first cycle after a reset ends, a DSP reset written to ``RESET`` that waits
       for the report path to fall idle, and ``PHY_CONTROL``, ``MDIO_COMMAND`` and
       ``MDIO_STATUS`` with a refused command.
     - TOP-ER-03, HST-FN-06, HST-FN-07, HST-FN-11
   * - TC-HST-05
     - hostrx
     - Request parser and response builder. All message formats, the limits, dropped frames,
       each header byte changed in turn, the order of answers, reports ahead of answers, and
       the later accesses of a request that resets the host.
     - TOP-IF-01, HST-FN-04
   * - TC-HST-06
     - host, ``lost_reports_tb``
     - The lost-slot reports alone: a reset before the first slot, resets before the reports of
       a slot, between two reports of one slot and in the first slot of a run, outage slots with
       the reset table and with a table committed during the outage, restarts a few cycles
       early and late and on the next boundary, with a stalling frame store. Every word of each
       flagged report is compared. The host-reset groups hold the frames in a store model and
       apply the unit's host reset before any frame has left (once with the store full), after
       some have left with one on the pins, in the cycle of a frame's ``flagged_left`` and in the
       cycles before and after it, with a report in the slice, after a table commit between the
       two formings of an outage slot, and released on each cycle within 6 of an outage slot's
       half-way point. Every frame that leaves must be the expected one, once and in slot and
       occasion order.
     - HST-FN-05
   * - TC-HST-07
     - ``mdio``
     - The MDIO master against a PHY model with random read delays up to 300 ns. Frame format,
       reads, writes, an absent PHY, the MDC period and high and low times, set-up and hold, and
       no contention on the line.
     - HST-FN-11
   * - TC-HRM-01
     - hram
     - The controller against the device model at tCKD of 1.0, 4.0 and 7.0 ns: start-up with
       the CR0 write, calibration and ID read, write bursts of 1, 2, 7, 64 and 256 words read
       back whole and in bursts of 5, eight back-to-back bursts with refresh collisions on
       writes and reads, a recalibration, the register block, and a HyperRAM reset in the
       middle of a write burst with a read offered in the first cycle after it. The same
       bursts run against the C++ model of the top-level bench at the same three values.
     - CAP-FN-04
   * - TC-HRM-02
     - hram, ``mutants.sh``, outside CI
     - Nine faults planted in copies of the controller, each of which both device models must
       report: CS# low beyond tCSM, a command before tVCS, a command during reset, three wrong
       latency counts, a read past the written range, a short CS# high time and DQ contention.
     -
   * - TC-HRM-03
     - hram, ``calibration.py``
     - The cases of ``tests/cases/hram_calibration.json``: the RWDS edge crossed at the first
       and at the last step of the sweep on either phase, with taps of 20, 25 and 30 ps, in the
       middle, beyond the last step of a 20 ps delay line, and with RWDS high for 4.9 ns. Each
       must end at the case's phase and tap, sample within 2 taps of 2.5 ns after the RWDS edge
       and read its bursts back. With DQ 2.0 ns behind RWDS the calibration must fail, set
       ``HRAM_STATUS`` [2] alone and take no command.
     -
   * - TC-HRM-04
     - hram, ``calibration_mutants.sh``, outside CI
     - Six faults planted in the calibration, each of which must fail at least one case of
       TC-HRM-03: the crossed phase kept, the 90° copy never used, the tap left at the change,
       the wrong phase at the end of the sweep, a lost word blamed on the wrong phase and the
       read-back of CR0 ignored.
     -
   * - TC-MOD-02
     - model check, outside CI
     - The two Murphi models of the report hand-off with their cover points and planted faults,
       as *Report hand-off model check* describes.
     - TOP-ER-01, HST-FN-02, HST-FN-03
   * - TC-MOD-01
     - model tests
     - Preamble, link coding, each chain stage, the table rules and report framing, each with a
       check shown to catch a planted fault.
     - TOP-IF-02, TOP-FN-02
   * - TC-STA-01
     - run ``stats-false-alarms``
     - At least 10,000 noise-only occasions per index with the reset thresholds, combined over 8
       and over 7 antennas (DR-04).
     - TOP-FN-03
   * - TC-STA-02
     - run ``stats-detection``
     - At least 10,000 occasions with a single user at -10 dB per antenna, at uniform delays and
       at 0, 64, 128 and 192 (DR-01, DR-04).
     - TOP-FN-04, TOP-FN-06
   * - TC-STA-03
     - run ``stats-alias``
     - Strong users in the adjacent occasions on the same roots as -10 dB users (DR-10).
     - TOP-FN-05, EXT-PF-01
   * - TC-STA-04
     - run ``stats-step``
     - Noise steps of 8 dB on one and on all antennas, and floors starting far below or far
       above their settled value (DR-06).
     - WSL-FN-02, WSL-FN-03, WSL-FN-04
   * - TC-STA-05
     - run ``stats-square``
     - Full-scale square waves at several frequencies through the bit-exact chain (DR-12).
     - ACC-FN-01
   * - TC-STA-06
     - run ``stats-edges``
     - Users at 0, 64, 128 and 192 with windows 0 to 2 or 26 to 28 blanked, comparing the delay
       rule with the larger-set rule (REV-14).
     - CMB-FN-06
   * - TC-STA-07
     - run ``stats-dropped``
     - Four antennas of the mask without usable windows, with the threshold of ``n_used`` and
       with the eight-antenna threshold (REV-16).
     - CMB-FN-04
   * - TC-STA-08
     - run ``stats-thresholds``
     - Thresholds from the noise-only ratio distribution per antenna count, written to the model
       and the RTL package.
     - CMB-FN-04, SCH-FN-06
   * - TC-FLW-01
     - lint
     - Verilator lint with all warnings on the whole RTL and the primitive models.
     - none
   * - TC-FLW-02
     - synth
     - Synthesis of the top level and the per-unit report against the estimates of the
       specification's resource table.
     - EXT-CF-01
   * - TC-FLW-03
     - pack, mutation stage
     - Packing with the port check of the pack stage, and the constraint check of section
       `Fault operators`_. All ports are located and buffered as the pin plan says, and all
       clocks are constrained at their frequencies.
     - TOP-IF-01
   * - TC-FLW-04
     - pnr, pnr-seeds
     - Placement and routing with the committed seed and three others. All clocks meet their
       frequencies with hold, and each crossing path meets its bound.
     - TOP-CF-01
   * - TC-FLW-05
     - ooc
     - Each unit placed and routed alone at about a third above its clock.
     - TOP-CF-01
   * - TC-FLW-06
     - release 2.0
     - Per-unit LUT and block counts of release 2.0 against release 1.0 (DR-09).
     - TOP-CF-02
   * - TC-FLW-07
     - docs
     - All documents build without a warning.
     - none
   * - TC-FLW-08
     - mutations
     - Every live row of the planted-bug table, as section `Fault operators`_ describes.
     - none
   * - TC-FLW-09
     - ``make four-state``, outside CI
     - A short Icarus run of the synthesized netlist from power-up, as section `Release runs`_
       describes. No control output is unknown after reset.
     - none
   * - TC-FLW-10
     - ``make coverage``, ``make netlist-smoke``, at release
     - The short set with line coverage covers at least 90% of the RTL's lines, and the
       shortest case passes on the synthesized netlist.
     - none
   * - TC-FLW-11
     - pack, pack-fallback
     - Crossing structure of both flat netlists (``flow/check_crossings.py``). Every signal
       that crosses into another clock domain leaves a flip-flop of its own domain and enters
       a first synchronizer flip-flop with no logic between, and that flip-flop drives only the
       second stage. Buses cross only as the crossing table of the specification allows.
     - none

Release runs
============

A release needs five runs that CI does not make, because each takes from minutes to hours. Each
is one make target that rebuilds its result from the committed files and the installed tools,
takes the RTL from ``RTL_SRC`` and the cases from ``tests/cases``, and writes a short summary
under ``build/`` for the run record.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - Run
     - Passes when
   * - ``make top-full``
     - Every case of the top-level bench at its full length, ``top_capture_full`` included
     - Every case passes, or fails as ``tb/top/known_misses.txt`` lists it
   * - ``make coverage``
     - The short set with Verilator line coverage, merged over the cases and both model
       variants, reported per folder of ``rtl/`` with the lines not reached in each folder
       below the target (``build/coverage/coverage.md``)
     - At least 90% of the lines of ``rtl/`` are hit
   * - ``make netlist-smoke``
     - The shortest short-set case that needs no RTL hierarchy (``top_delays`` today) on the flat
       netlist that Yosys writes, built by Verilator with the cell models of the installed
       Yosys where they lie and the project's models in ``sim/ecp5`` and ``sim/netlist``
     - Every report frame equals the model's, as in the RTL run
   * - ``make four-state``
     - The four-state run of the netlist in Icarus described below (``summary.md``)
     - No control output is unknown after reset, and the planted fault is found
   * - ``make images``
     - Both bitstreams routed on the committed seed, the flash image, and the checks of
       ``flow/check_images.py`` (``images.md``)
     - Both images meet timing, the fallback image boots the working region and the validity
       record matches the working bitstream

The netlist runs leave out the checks that are bound into the RTL hierarchy
(``tb/top/*_checks.sv``) and the flash model, which reads internal nets, so a case that needs
them cannot be the smoke case.

Four-state run
--------------

Icarus 13 does not elaborate the RTL, so the run uses the synthesized netlist. The constructs
that stop it are listed in the table below, each found after the one before it had been
rewritten in a scratch copy. The run goes from power-up to 50 µs with the clocks of the board
at their nominal rates, the lanes held at 0, the RGMII receive pins idle, ``flash_miso`` low,
pull-ups on ``mdio`` and ``prog_n``, pull-downs on ``hram_rwds`` and ``hram_dq`` and one frame
sync at 40 µs.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Source
     - Construct
     - Icarus 13
   * - ``rtl/top/dsp_core.sv``, line 319
     - ``case (reg_addr) inside`` with value ranges
     - Syntax error
   * - ``rtl/link/link_decode.sv``, lines 171 to 183 and 193
     - A function that returns an unpacked array type (``table_t``), called to set a
       localparam
     - Cannot evaluate the parameter
   * - ``rtl/sched/occasion_sched.sv``, lines 309 to 330
     - Member selects of an element of an array of packed structures with a loop index
       (``result.occasion[o].enable``, ``data.threshold[n]``)
     - Index must be constant, then an internal assertion ends elaboration

Because elaboration ends at the third, the modules that Icarus would elaborate after
``occasion_sched`` were not examined. The same loop-indexed member selects appear in
``rtl/top/dsp_core.sv`` (lines 111 to 141).

Every flip-flop must start unknown. The installed TRELLIS_FF model sets its output to the reset
value at time 0, so the run replaces each TRELLIS_FF instance of the netlist by
``FOUR_STATE_FF`` (``tb/netlist/four_state_ff.v``), which behaves the same but has no start
value. The bench counts the unknown flip-flops 1 ps after power-up and fails unless all are
unknown. The block and distributed RAMs that the design writes are set unknown at that time
too, and so are the registers of the I/O register models. A RAM whose write port is tied off
in the netlist is a ROM and keeps its contents, as the device does after configuration. The
clock models (PLL, dividers, edge clock synchronizers, delay lines) keep their own start
values.

From 40 µs, by which time the top-level bench expects every domain out of reset, each control
output below must be 0 or 1 at every change until the run ends. Data outputs are not checked,
because their value is free while the control beside them is inactive.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Control outputs
   * - RGMII transmit
     - ``rgmii_txc``, ``rgmii_tx_ctl``
   * - PHY management
     - ``mdc``, the output enable of ``mdio``, ``phy_rst_n``
   * - HyperRAM
     - ``hram_ck``, ``hram_ck_n``, ``hram_cs_n``, ``hram_rst_n``, the output enables of
       ``hram_rwds`` and of each bit of ``hram_dq``
   * - Configuration flash
     - ``flash_cs_n``, the flash clock at ``USRMCLKI``, ``flash_wp_n``, ``flash_hold_n``, the
       output enable of the open-drain ``prog_n``

The target also runs a mutant of the netlist in which the flip-flop that drives ``flash_cs_n``
holds its own value and has no reset. The mutant must fail on ``flash_cs_n``.

Resets alone
============

Each case ``top_reset_*`` resets one domain through ``RESET`` in a series of pairs, while the
links deliver samples, reports leave and the other domains are read. A pair writes the domain's
bit and then sends one write. A third request of each pair, sent once the reset is over, reads
the domain and the domains around it and must be answered OKAY with the expected values.

The writes are placed from the reset's own end as the port sees it. The first is sent at a
fixed time after its reset request, and each later one at the median of the earlier pairs'
send times for cycle 0 plus its target cycle, one RGMII byte time (8 ns) per cycle. The targets
repeat 1, 0, 1, 2, 1, -1, 1, 3, so half the pairs aim at cycle 1 wherever a design change moves
the end of the reset. The median is needed because the release moves by a cycle or two from
pair to pair with the phase of the domain's clock, and a DSP reset can wait for the report path.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Case
     - Register written
     - Effect read back
   * - ``top_reset_left``, ``top_reset_right``
     - ``LANE_STATUS`` of lane 0, 1
     - None, the register is read only and reads 0 (lane untrained)
   * - ``top_reset_dsp``
     - ``OCCASION3``, a root 1 of its own in every pair
     - The pair's value after OKAY, the reset value after SLVERR
   * - ``top_reset_hyperram``
     - ``HRAM_STATUS``, 1
     - None, the register is read only and reads 0 (not initialized) for 150 µs
   * - ``top_reset_receive``
     - ``FLASH_ADDRESS``, a value of its own in every pair
     - The pair's value after an answer, the value before when the frame was dropped
   * - ``top_reset_host``
     - ``FLASH_ADDRESS``, a value of its own in every pair
     - The pair's value after an answer, 0 when the frame was dropped

The link and HyperRAM blocks hold no writable register, so their writes show only that a write
in cycle 1 is answered as the table below allows and changes nothing.

``tb/top/reset_checks.sv`` is bound into the design. At each port it counts the cycles of the
port's clock from the release of the reset that the port sees, and reports every access that
arrives in reset or within 64 cycles after the release. Cycle 1 is the first clock edge at which
the port sees the reset low, and an access that arrives in reset is counted back from the
release, to cycle 0 or below. The pin model ``tb/top/reset_model.h`` sends the pairs and judges
them.

.. list-table::
   :header-rows: 1
   :widths: 17 13 50 20

   * - Case
     - Domain
     - Port at which the access is counted
     - Pairs
   * - ``top_reset_left``, ``top_reset_right``
     - link left, link right
     - Host side of ``left_bridge`` or ``right_bridge``, host clock
     - 16, 24.5 µs apart
   * - ``top_reset_dsp``
     - DSP
     - Host side of ``dsp_bridge``, host clock
     - 24, 6 µs apart
   * - ``top_reset_hyperram``
     - HyperRAM
     - Host side of ``hram_bridge``, host clock
     - 40, 6 µs apart
   * - ``top_reset_receive``
     - RGMII receive
     - RGMII receive pins, at the rising edge of ``rgmii_rxc`` that samples the low nibble of
       the start of frame delimiter
     - 24, 6.5 µs apart
   * - ``top_reset_host``
     - host
     - Write side of the receive frame FIFO, where the MAC decides at the first payload byte
       whether the frame fits, ``rgmii_rxc``
     - 24, 8.5 µs apart

A bridge decides at its host side whether its target is in reset, from its own synchronized copy
of the target reset. An access that passes there is held as a request level until the target
side has left its own clear, and the target's register port sees it several cycles later. The
host side is therefore the first place at which a bridge can pass an access, and its cycle 1 is
the first host cycle in which that copy is low. A request frame meets the RGMII receive domain
at the pins, and it arrives with its start of frame delimiter, because the MAC takes a frame
whole as long as it sees the delimiter. It meets the host domain at the receive frame FIFO, the
first logic on its path that a host reset clears, where the MAC takes the frame or drops it at
its first payload byte.

A link side leaves reset only after its bring-up order has run, so its reset lasts 256 + 2,049 +
4 x 17 host cycles (19.0 µs) and its pairs are further apart. Each pair's later request must be
answered before the next pair's reset is requested, because the request engine serves one
request at a time and would otherwise start that reset late. The flash and PHY management
logic belong to the host domain, but they are not built, so ``top_reset_host`` reads only the
host block.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Access arrives
     - Bridge answer
     - Request frame
   * - In reset (cycle 0 or below)
     - SLVERR, no effect
     - No answer, no effect
   * - In cycle 1
     - OKAY with its effect, or SLVERR without it
     - OKAY with its effect
   * - In cycle 2 or later
     - OKAY with its effect
     - OKAY with its effect

A case passes when every pair has exactly one access at the port, at least one of them in cycle
1, every answer follows the table, every third request is answered OKAY and every report equals
the model's. The reports of the domains that are not reset stay bit-exact. After a link side
reset its four antennas are lost from the first reset on, flagged in that slot's lost mask and
out of ``M`` from the next slot, and the generator lists every join slot that the bound of
*Antenna link*, section Loss and rejoin, allows after the last reset. After a DSP reset the
generator expects the flagged reports of HST-FN-05 for every enabled occasion of the slots that
the reset prevents.

``top_reset_dsp`` and ``top_reset_hyperram`` stand in ``tb/top/known_misses.txt`` as long as the
flagged reports and the HyperRAM register block are not built. Their sweeps already land in cycle
1, and the DSP case fails only on the missing reports, the HyperRAM case only on the SLVERR that
the missing block gives.

Requirement coverage
====================

All requirements of *PRACH receiver specification* are listed. A model run stands for the RTL
only together with the tests that show the RTL equal to the model.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Requirement
     - Tests
     - Method
   * - TOP-IF-01
     - TC-TOP-01, TC-TOP-16, TC-HST-05, TC-FLW-03
     - Test, constraint check
   * - TOP-IF-02
     - TC-TOP-01, TC-MOD-01
     - Test
   * - TOP-FN-01
     - All TC-TOP tests
     - Test
   * - TOP-FN-02
     - All TC-TOP tests, TC-MOD-01
     - Test
   * - TOP-FN-03
     - TC-STA-01
     - Model run
   * - TOP-FN-04
     - TC-STA-02
     - Model run
   * - TOP-FN-05
     - TC-EXT-03, TC-STA-03
     - Model run, test
   * - TOP-FN-06
     - TC-TOP-02, TC-STA-02
     - Test, model run
   * - TOP-PF-01
     - All TC-TOP tests, TC-TOP-07 for the worst case
     - Test
   * - TOP-PF-02
     - TC-TOP-03
     - Test
   * - TOP-ER-01
     - TC-TOP-10, TC-TOP-11, TC-TOP-24, TC-HST-01, TC-MOD-02
     - Test, model check
   * - TOP-ER-02
     - TC-TOP-08, TC-TOP-14, TC-TOP-21, TC-TOP-22
     - Test
   * - TOP-ER-03
     - TC-TOP-10, TC-TOP-15, TC-TOP-25, TC-HST-02, TC-HST-04
     - Test
   * - TOP-CF-01
     - TC-FLW-04, TC-FLW-05
     - Timing
   * - TOP-CF-02
     - TC-FLW-06
     - Synthesis at release 2.0
   * - TOP-CF-03
     - TC-HST-03
     - Test on a flash model
   * - LNK-FN-01
     - TC-TOP-01, TC-LNK-01
     - Test
   * - LNK-FN-02
     - TC-TOP-01, TC-LNK-01, TC-LNK-05
     - Test
   * - LNK-FN-03, LNK-FN-04
     - TC-TOP-06, TC-LNK-02
     - Test
   * - LNK-ER-01
     - TC-TOP-14, TC-TOP-21, TC-TOP-22, TC-LNK-03, TC-LNK-04
     - Test
   * - LNK-ER-02
     - TC-TOP-08, TC-LNK-02, TC-LNK-04
     - Test
   * - LNK-ER-03
     - TC-TOP-14, TC-TOP-21, TC-TOP-22, TC-TOP-25, TC-LNK-03, TC-LNK-04
     - Test
   * - EXT-FN-01, EXT-FN-02
     - TC-EXT-01
     - Test
   * - EXT-FN-03
     - TC-TOP-05, TC-EXT-01
     - Test
   * - EXT-FN-04
     - TC-TOP-02, TC-EXT-01
     - Test
   * - EXT-FN-05
     - TC-EXT-01
     - Test
   * - EXT-FN-06
     - TC-TOP-10, TC-EXT-02
     - Test
   * - EXT-PF-01
     - TC-EXT-03, TC-STA-03
     - Test, model run
   * - EXT-CF-01
     - TC-FLW-02
     - Synthesis
   * - WIN-FN-01
     - TC-TOP-03, TC-WIN-01
     - Test
   * - WIN-FN-02, WIN-FN-03
     - TC-WIN-01
     - Test
   * - WIN-ER-01
     - TC-WIN-01
     - Test
   * - FFT-FN-01, FFT-FN-02
     - TC-FFT-01
     - Test
   * - FFT-ER-01
     - TC-FFT-02
     - Test
   * - WSL-FN-01
     - TC-WSL-01
     - Test
   * - WSL-FN-02 to WSL-FN-04
     - TC-TOP-09, TC-WSL-01, TC-STA-04
     - Test, model run
   * - WSL-FN-05
     - TC-WSL-01
     - Test
   * - WSL-FN-06
     - TC-TOP-13, TC-WSL-01
     - Test
   * - WSL-FN-07
     - TC-TOP-02, TC-WSL-01
     - Test
   * - WSL-FN-08
     - TC-WSL-01
     - Test
   * - ACC-FN-01
     - TC-TOP-05, TC-ACC-01, TC-STA-05
     - Test, model run
   * - ACC-FN-02
     - TC-TOP-17, TC-ACC-01, TC-ACC-03
     - Test
   * - ACC-FN-03
     - TC-ACC-02
     - Test
   * - ACC-FN-04 to ACC-FN-07
     - TC-ACC-01
     - Test
   * - COR-FN-01
     - TC-COR-01
     - Test
   * - COR-FN-02
     - TC-TOP-05, TC-COR-01
     - Test
   * - COR-FN-03
     - TC-COR-01
     - Test
   * - COR-FN-04
     - TC-TOP-03, TC-COR-01
     - Test
   * - COR-FN-05, COR-FN-06
     - TC-COR-01
     - Test
   * - COR-ER-01
     - TC-TOP-17, TC-COR-01
     - Test
   * - CMB-FN-01
     - TC-TOP-12, TC-CMB-01
     - Test
   * - CMB-FN-02, CMB-FN-03
     - TC-CMB-01
     - Test
   * - CMB-FN-04
     - TC-TOP-12, TC-CMB-01, TC-STA-07, TC-STA-08
     - Test, model run
   * - CMB-FN-05
     - TC-CMB-01
     - Test
   * - CMB-FN-06
     - TC-TOP-02, TC-TOP-13, TC-CMB-01, TC-STA-06
     - Test, model run
   * - CMB-FN-07
     - TC-TOP-17, TC-CMB-01
     - Test
   * - CMB-FN-08
     - TC-CMB-01
     - Test
   * - CMB-FN-09
     - All TC-TOP tests, TC-CMB-01
     - Test
   * - CMB-FN-10
     - TC-TOP-01, TC-TOP-04, TC-CMB-01
     - Test
   * - CMB-ER-01
     - TC-TOP-17, TC-ACC-03, TC-CMB-01
     - Test
   * - SCH-FN-01
     - TC-TOP-01, TC-SCH-01
     - Test
   * - SCH-FN-02
     - TC-TOP-01, TC-TOP-19, TC-SCH-01
     - Test
   * - SCH-FN-03, SCH-FN-04
     - TC-TOP-04, TC-SCH-01
     - Test
   * - SCH-FN-05
     - TC-TOP-08, TC-TOP-14, TC-TOP-21, TC-TOP-22, TC-LNK-04
     - Test
   * - SCH-FN-06
     - TC-TOP-01, TC-SCH-01, TC-STA-08
     - Test
   * - SCH-FN-07
     - TC-SCH-01
     - Test
   * - SCH-ER-01, SCH-ER-02
     - TC-TOP-17, TC-SCH-01
     - Test
   * - SCH-ER-03
     - TC-TOP-19, TC-SCH-01
     - Test
   * - HST-FN-01
     - TC-TOP-01, TC-HST-01
     - Test
   * - HST-FN-02, HST-FN-03
     - TC-TOP-11, TC-HST-01, TC-MOD-02
     - Test, model check
   * - HST-FN-04
     - TC-TOP-01, TC-TOP-07, TC-TOP-16, TC-HST-05
     - Test
   * - HST-FN-05
     - TC-TOP-10, TC-HST-06
     - Test
   * - HST-FN-06
     - TC-TOP-10, TC-HST-04
     - Test
   * - HST-FN-07
     - TC-TOP-08, TC-HST-04
     - Test
   * - HST-FN-08
     - TC-HST-03
     - Test
   * - HST-FN-09
     - TC-HST-03
     - Test on a flash model
   * - HST-FN-10
     - TC-TOP-20
     - Test
   * - HST-FN-11
     - TC-TOP-23, TC-HST-04, TC-HST-07
     - Test
   * - CAP-FN-01 to CAP-FN-04
     - TC-TOP-18, TC-TOP-21, TC-CAP-01
     - Test

Timing and latency bounds
=========================

The report latency bound is the sum of the stage values in *PRACH receiver specification*,
section Latency, each of which comes from the cycle counts of the design. The top-level bench
takes as reference the instant at which the last sample of a zero-delay preamble has reached the
pins. That is 13,824 input sample periods after the slot boundary at the pins, and the slot
boundaries follow the rising edge of frame sync every 0.5 ms. A preamble at a larger delay ends
later and leaves more time, so the reference holds for all reports. Because the bound already
contains one full-size frame and four reports, each report of a slot is measured from the same
reference to the last byte of its FCS on ``rgmii_txd``.

To show which stage causes an excess, the bench also logs, for each slot, the DSP slot start,
the ``acc_done`` and ``prof_done`` strobes of set L, ``release_valid`` and the end of each frame,
and it prints each interval beside its stage value. A measured latency above the bound is a
finding. Its cause is found in the RTL or in the derivation, and the wrong one is corrected.
The derivation is never changed to fit a measurement.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - Bound
     - Value given in
     - Checked by
     - Measured from, to
   * - Report latency
     - TOP-PF-01, *PRACH receiver specification*, section Latency
     - TC-TOP-01 to TC-TOP-20
     - Reference instant above, last FCS byte of the report frame
   * - Sample release
     - *Antenna link*, section Elastic FIFO and release
     - TC-LNK-02
     - Nominal time of input sample ``n`` at the pins, its presentation with ``smp_stb``
   * - Elastic FIFO level
     - *Antenna link*, section Elastic FIFO and release
     - TC-LNK-02
     - FIFO level at each sample strobe, lowest and highest over the run
   * - Slot marker window
     - *Antenna link*, section Elastic FIFO and release
     - TC-LNK-02, TC-LNK-03
     - Expected marker instant, marker arrival
   * - Frame sync tolerance
     - SCH-ER-03
     - TC-SCH-01
     - Expected frame boundary, pulse edge
   * - Burst start
     - WIN-FN-01
     - TC-WIN-01
     - Last channel's write of sample ``64w + 127``, first input of the burst
   * - FFT latency
     - FFT-FN-02
     - TC-FFT-01
     - ``blk_tick`` of the first input, ``out_first``
   * - Accumulator read latency
     - ACC-FN-04
     - TC-ACC-01
     - ``rd_req``, ``rd_valid``
   * - Bridge time-out
     - HST-FN-07
     - TC-TOP-08, TC-HST-04
     - Access start, SLVERR answer
   * - PHY reset
     - HST-FN-10
     - TC-TOP-20
     - Lock of the host PLL, rising edge of ``phy_rst_n``
   * - Silent clock detection
     - *Antenna link*, section Loss and rejoin
     - TC-LNK-04, TC-TOP-08
     - Last forwarded clock edge, side held in reset
   * - Crossing path delays
     - *PRACH receiver specification*, section Clock crossings
     - TC-FLW-04
     - Routed delay of each crossing path in the timing report

Negative tests
==============

A check that the project writes must be seen to fail once on a bad input. The table lists the
bad input for each check, and each is run when its check is written or changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input that must make it fail
   * - Top-level frame comparison
     - One byte of one expected frame changed
   * - Top-level latency check
     - A bound set below the shortest measured latency
   * - Top-level rejoin check
     - The frames of ``top_clockstop`` against the model's reports for a join one slot before
       and one slot after the bound
   * - Reset port assertions
     - A register bridge whose host side ignores the reset of its target
   * - First-cycle check of the reset sweeps
     - A sweep whose accesses all arrive before the end of the reset
   * - Unit bench comparison
     - One value of a vector file changed, and a vector file removed
   * - Accumulator assertions
     - The mutated schedules of TC-ACC-02
   * - Model tests
     - The planted faults that each test module applies to its own check
   * - Statistics runs
     - A threshold table that gives more than the allowed false alarms, and a delay rule that
       takes the larger set (TC-STA-06 and TC-STA-07 compare both on the same draws)
   * - Constraint check
     - A port without a location, and one fault of each constraint operator of the list below,
       run by the check's own ``--selftest``
   * - Utilization report
     - A netlist without one of the units of the estimate table
   * - Documentation build
     - A file with a broken table
   * - CI stage runner
     - A stage that fails, which must make the whole run fail
   * - Time limit of the host request path bench
     - Receive pins held idle (``+stall_receive``), which the limit must end with a failure
   * - Flash status poll limit
     - The controller with its poll limit removed, and with the record page left open after a
       time-out
   * - Crossing structure check
     - Its own ``--selftest`` netlists: FIFO flags from the first synchronizer stage, logic
       ahead of a level synchronizer and a PLL lock read without a synchronizer. The netlist of
       the previous release fails for each of these.

Fault operators
===============

CI plants bugs in copies of the design and fails unless the check named for each bug catches
it. The bugs are the rows of the committed table ``flow/mutation/table.csv``, at least three of
them, one at least in the constraints. ``tools/mutate.py`` draws each row from the fixed
operators below, picking the line by a seeded draw, and the table is committed before any run
uses it. A draw can also be aimed at an area (clock crossings, resets, latency stages or
constraint settings), which fixes its files, its lines, its operators from the list below and
its check. A row records its file, the whole text of its line, the part that is replaced, the
replacement and its check, so the same fault follows its line when the line is renamed, moved
or rewritten. Later draws only add rows. A row leaves the table only when its fault no longer
builds or its logic is deleted. A fault that is shown to be equivalent stays listed with its
reason, and another row is drawn.

Every live row is planted and checked in each run (``bash flow/mutation/run.sh``), each in its
own copy of the tree under ``build/mutation/``. A row passes only when its check fails with the
fault and passes on an unmodified copy within the time limit. A surviving fault fails the run
until a new or stronger check catches it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 36 34

   * - Operator
     - Change
     - Applied to
     - Must be caught by
   * - MUT-01
     - Invert a condition
     - The condition of an ``if``, a ``?:`` or a one-bit assignment
     - The unit bench of the unit, or the top-level bench
   * - MUT-02
     - Off-by-one on a constant
     - A literal or ``localparam`` that sets a count, a limit or an offset
     - The unit bench of the unit, or the top-level bench
   * - MUT-03
     - Swap two operands
     - The operands of a non-commutative operator, or two port connections of equal width
     - The unit bench of the unit, or the top-level bench
   * - MUT-04
     - Drop a reset term
     - One assignment of a reset branch
     - The reset tests TC-SCH-01, TC-HST-01, TC-TOP-10 and TC-TOP-15
   * - MUT-05
     - Stuck-at on a valid or enable
     - A ``valid``, ``stb``, ``ready``, ``we`` or enable net tied to 0 or to 1
     - The unit bench of the unit, or the top-level bench
   * - MUT-06
     - Wrong bit slice
     - A part-select moved by one bit
     - The unit bench of the unit, or the top-level bench
   * - MUT-07
     - Wrong constant table entry
     - One value of the generated constant package
     - TC-EXT-01, TC-FFT-01 or TC-COR-01
   * - MUT-08
     - Wrong ``IO_TYPE``
     - The I/O standard of one port in the constraints
     - The constraint check
   * - MUT-09
     - Wrong pin
     - One ``LOCATE`` moved to another site, or two ports exchanged
     - The constraint check
   * - MUT-10
     - Relaxed ``FREQUENCY``
     - One clock constraint lowered
     - The constraint check
   * - MUT-11
     - Missing clock constraint
     - One ``FREQUENCY`` line removed
     - The constraint check

The constraint check is ``flow/mutation/check_constraints.py``. It compares every statement of
the constraints with the pin plan that ``tools/gen_pinplan.py`` derives from the device database
and with the clock list ``flow/mutation/clocks.csv``, which is typed in from *PRACH receiver
specification*, section Clocks and resets. Each listed clock must carry exactly one
``FREQUENCY`` at its rate, and no other clock may be constrained. With ``--selftest`` it also
runs a port without a location and one fault of each of MUT-08 to MUT-11 through the same
comparison, and each must be caught. The HyperRAM clock joins the list when the HyperRAM
controller is built. The check of the pack stage (``flow/check_lpf.py``) only checks that every
port is located and buffered, that no site is used twice and that each ``FREQUENCY`` names an
existing port or net, so it catches none of MUT-08 to MUT-11.
