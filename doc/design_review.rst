===========================================
Design review of the receiver architecture
===========================================

The architecture was reviewed before design work by working concrete cases through it and
recomputing its budgets. Each fault below was shown with a failing case, and the architecture
was corrected without easing a requirement. Rows DR-01 to DR-12 are those findings, in their
order, and *PRACH receiver specification* cites them by these numbers. Rows REV-13 to REV-18
record six later changes to the design, each with the case that made it necessary.

The tests are those of *PRACH receiver verification plan*. The status column gives what the
repository holds, and a test counts as run only where CI runs it or a run record exists. CI runs
the unit benches, the model tests, the planted-bug stage and the top-level bench's short set.
The register bus is connected at the top level, so the top-level cases write tables, commit
them, request resets and read counters through host frames.

.. list-table::
   :header-rows: 1
   :widths: 7 25 7 25 14 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-01
     - The odd windows start on the symbol boundaries of a zero-delay preamble, but the plan
       rotated the odd windows onto the even ones. A user at delay 0 was reported at 64, and
       one at 192 at 128.
     - serious
     - The even windows are rotated, so the peak lies at ``d mod 128`` (WSL-FN-07).
     - TC-TOP-02, TC-STA-02, TC-MOD-01
     - Run ``stats-detection`` recorded with 10,752 occasions at uniform delays and at 0, 64,
       128 and 192, every figure met. Model test of the edge delays written. Top-level case
       ``delays`` passes bit-exactly in every CI run.
   * - DR-02
     - Slot ``n`` is still correlated during slot ``n + 1``. A root committed at the boundary
       met set E with the old root and set L with the new one, so a root-29 user at delay 192
       was reported at 64.
     - serious
     - One active table copy per accumulator buffer, held until its last report has left, and
       the generation in each report.
     - TC-TOP-04, TC-SCH-01
     - Scheduler bench written. Top-level case ``commits`` writes and commits three tables
       through host frames and passes bit-exactly in every CI run.
   * - DR-03
     - The latency stages were below their own cycle counts, so a correct design would have
       measured about 130 µs against a derived bound of 128 µs.
     - serious
     - All stages taken from cycle counts, and the link arrival window fixed with the
       elastic FIFOs sized to it.
     - *PRACH receiver specification*, section Latency, and TC-TOP-07
     - Derivation updated to the built stages (130.8 µs), and the top-level bench checks every
       report against it. The read-out frame of 1,440 bytes takes 1,494 byte times, inside the
       1,538 of the derivation. Case ``readout_latency`` (TC-TOP-07) holds the first report of
       one slot and the last report of the next behind a full-size read-out frame, and its worst
       report leaves at 125.318 µs, 5.37 µs below the derived 130.686 µs. The wait stage gives
       3.07 µs of that, because the derivation queues all four reports behind the frame while the
       formatter passes them about 1 µs apart, so only the last one waits. The case is in the short
       set, which CI runs. It fails with the reports delayed by 1,000 DSP cycles, which case
       ``roots``, the slowest of the others, passes at 124.350 µs.
   * - DR-04
     - At exactly one false alarm in 1,000, a run of 1,000 noise-only occasions shows two or
       more 26% of the time, and a design three times worse passes 20% of the time.
     - serious
     - Thresholds for about 1e-4 per index, and at least 10,000 occasions for each figure.
     - TC-STA-01, TC-STA-02, TC-STA-08
     - Run ``stats-thresholds`` recorded, and its thresholds are the reset values of the
       model and the RTL. Runs ``stats-false-alarms`` (10,176 occasions per index, 8 and 7
       antennas) and ``stats-detection`` (10,752 occasions per delay) recorded with those
       thresholds, every figure met.
   * - DR-05
     - With the left forwarded clock stopped, antennas 0 to 3 stayed aligned, their FIFOs ran
       dry into combining, and a register read of the left link domain hung the register bus
       and the host port for good.
     - serious
     - A clock watch holds a silent side in reset as a link loss, each bridge answers SLVERR
       after a time-out, and the side trains again when its clock returns.
     - TC-TOP-08, TC-LNK-04, TC-HST-04
     - Link bench case and top-level case ``clockstop`` pass, the rejoin inside the bound.
       Register bridges and their bench with a stopped clock written. In ``clockstop`` a read of
       the left link block during the stop is answered SLVERR and one after the rejoin OKAY. The
       register reset cases of each side (``reset_left``, ``reset_right``) read the side during
       and after its reset.
   * - DR-06
     - A guard-power step of 8 dB against a blanking threshold of 6 dB blanked every later
       window, and the floor, fed only by accepted windows, never rose. A low floor after
       power-up did the same.
     - serious
     - The floor follows ``min(G, B F)`` over all windows and restarts after power-up, a DSP
       reset, a rejoin and a fully blanked slot.
     - TC-TOP-09, TC-STA-04, TC-WSL-01
     - Run ``stats-step`` recorded, detection recovered in the slot of the step. Window
       selection bench written. Top-level cases ``noise_step_one`` and ``noise_step_all``
       (TC-TOP-09) raise the noise of one and of all eight antennas by 8 dB in mid-slot, blank at
       most 3 windows per stepped channel and find every -10 dB user, in the short set. With the
       floor fed only by accepted windows they blank up to 15 windows per channel. The full-set
       case ``noise_step_reset`` raises the noise while a DSP reset waits for frame sync and
       blanks no window after the restart. With the floor store's record of written channels kept
       through the reset, it blanks up to 4 windows per channel in slot 1 of the new run, which
       case ``dspreset_slot`` does not see. It runs outside CI because it simulates 11.5 ms.
   * - DR-07
     - A DSP reset during report 2 of 4 reset the FIFO pointer under the MAC. Report 2 left cut
       or with a bad FCS, and reports 3 and 4 never left.
     - serious
     - A frame store committed per whole report, flagged reports sent by the host domain, and
       a register-requested DSP reset that waits for the report in flight.
     - TC-TOP-10, TC-HST-01, TC-HST-06
     - Report path bench and the model check of the hand-off written. The register DSP reset
       waits for an idle report path, and the host domain sends the flagged reports of the lost
       slots (REV-18). Lost-slot bench written and passing. Top-level cases ``dspreset_slot``
       and ``dspreset_report`` written, see the verification plan for what they leave out.
   * - DR-08
     - An update interrupted after its first erase left the working region invalid. The
       fallback image started it anyway, and the device stayed unconfigured without a host
       port to repair the flash.
     - serious
     - A validity record erased first and written last, a fallback that starts the working
       image only on a valid record, and protected fallback addresses.
     - TC-HST-03 (flash bench, top case ``flash``), a real boot cannot be run here
     - Flash controller, fallback check and both benches written. The flash bench runs the
       update interrupted after each step and five corrupted records, and the top case runs
       the update through host frames in the fallback image. Every step of the device's
       configuration logic is assumed.
   * - DR-09
     - Folding the accumulators to two bins per cycle grows them by about 55% against a limit
       of 10%, and the fold is not needed because an address returns no sooner than 256
       cycles later.
     - serious
     - The fold is ruled out. Grade 7 starts from deeper pipelining and placement, under its
       own review.
     - TC-FLW-06
     - The release 1.0 netlist is routed on grade 7 as the starting point
       (``runs/pnr-11-grade7-baseline``), and *PRACH receiver specification*, section Grade-7
       release, plans the changes without the fold, each with its growth against a tenth. The
       per-unit counts against release 1.0 are due at release 2.0.
   * - DR-10
     - Six multipliers per extractor leave a half-band of about 26 dB. The adjacent occasion
       folds onto the same bins, so a strong user there leaks into a weak occasion on the same
       root.
     - serious
     - The alias rejection is set from the model, and each extractor gets 8 multipliers.
     - TC-STA-03, TC-EXT-03
     - Run ``stats-alias`` recorded, clean up to 26 dB per antenna. Extractor bench case
       ``unit_alias`` (TC-EXT-03) runs users at 25 dB per antenna in occasions 0 and 3 on the
       roots of -10 dB users in occasions 1 and 2 and matches the model bit for bit, in the bench
       that CI runs. A half-band without its outermost pair of taps fails it, as it fails every other
       extractor case.
   * - DR-11
     - A window can be last in one burst and the channel's next window first in the next, so
       an address returns after 256 cycles, and the planned assertion would have fired on a
       legal schedule.
     - minor
     - The assertion checks only the depth of the read-modify-write pipeline, the 7 cycles
       after each update.
     - TC-ACC-02
     - Accumulator bench with both mutated schedules written.
   * - DR-12
     - A full-scale complex square wave gives 8,672,096 over 26 windows at an odd bin, above
       the largest 24-bit value.
     - minor
     - FFT scaling and saturating accumulation, the same in the model, with the 48-bit word
       kept.
     - TC-TOP-05, TC-STA-05, TC-ACC-01
     - Run ``stats-square`` recorded, largest sum 270,936, nothing saturated. Accumulator
       bench written. Top-level case ``square`` passes bit-exactly in every CI run.
   * - REV-13
     - A commit loaded only the active copy of the next slot's buffer. The slot after it ran on
       the other buffer's copy with the old table, so slots alternated between generations.
     - serious
     - A committed copy between the shadow and the active copies. Each slot start loads its
       buffer's copy from it.
     - TC-TOP-04, TC-SCH-01
     - Scheduler bench and model test written. Top-level case ``commits`` passes
       bit-exactly in every CI run.
   * - REV-14
     - Blanked windows 0 to 2 leave set E no more clean windows than set L, so the larger-set
       rule reported users at 0 and 64 a symbol late. Blanked windows 26 to 28 did the same
       to users at 128 and 192.
     - serious
     - The seen E/L ratio is compared with the ratios that the accepted windows predict for
       both delays, with an uncertain flag when they nearly agree.
     - TC-TOP-13, TC-STA-06, TC-CMB-01
     - Run ``stats-edges`` recorded, every user found with the coverage rule. Combining bench
       case written. Top-level case ``edge_windows`` (TC-TOP-13) blanks windows 0 to 2 and then
       26 to 28 on every antenna and reports each user within one sample, in the short set. With
       the coverage taken from all windows instead of the accepted ones, it reports the users at
       0 and 64 a symbol late and those at 128 and 192 a symbol early.
   * - REV-15
     - A host reset during a report frame cut the frame, and the DSP side had already let
       the report go. Words left in the crossing then started the next frame in the middle of
       a report.
     - serious
     - First and last word marks, a store that waits for a first word, and reports kept on
       the DSP side until sent and sent again after a host reset.
     - TC-TOP-11, TC-HST-01
     - Report path bench and the model check of the hand-off written. Case ``hostreset_report``
       places host resets at byte 50 of a report frame on the pins, in the middle of a report
       in the report FIFO, at a commit with three frames held and in the gap after a frame, and
       passes in the short set. Each cut frame is sent again whole, the report whose gap the
       reset cut is sent twice, and every other report arrives exactly once. With the sender's
       rewind removed, the case fails on the cut reports that never arrive.
   * - REV-16
     - Antennas in the mask without a usable window add nothing, so the threshold for the
       mask count is too low. With four of eight antennas dropped, the eight-antenna threshold
       gave 5 false alarms in 256 index occasions.
     - serious
     - The threshold is chosen by the number of antennas that contributed accepted windows.
     - TC-TOP-12, TC-STA-07, TC-CMB-01
     - Run ``stats-dropped`` recorded with 10,176 occasions per index, at most 2 false alarms
       of one index with the threshold of ``n_used``. Combining bench case written. Top-level case
       ``fifo_slip`` reports with six contributing antennas and ``Th[6]`` bit-exactly. Top-level
       case ``blanked_antenna`` (TC-TOP-12) blanks every window of antenna 2 for a slot with mask
       0x7F and reports ``n_used`` 6, in the short set. It fails when ``n_used`` counts the mask,
       on ``n_used`` and on a peak that the case places between ``Th[7]`` and ``Th[6]``.
   * - REV-17
     - A DSP reset while the frame store holds committed reports, then a host reset before they
       leave, loses those reports with no copy left and no flagged report in their place. The
       model check of the report hand-off found it.
     - serious
     - A DSP reset requested by register waits until the DSP side holds no report. The case
       that remains, a loss of the DSP PLL lock followed by a host reset, is stated as the one
       exception to TOP-ER-01.
     - TC-MOD-02, TC-HST-01, TC-HST-04, TC-TOP-24
     - Model check written with the exception as its loss rule. The waiting reset is
       connected at the top level, and ``dspreset_report`` shows it waiting for the reports of the
       slot before with a bound check that fails when the reset begins while a report is held.
       Case ``dsplock_report`` loses the DSP PLL lock while a report crosses and passes, with
       every occasion reported once. Case ``dsplock_hostreset`` follows the lock loss with a host
       reset while the committed report is on the pins. That report is lost as the exception
       states, and the flagged reports of occasions 2 and 3 that the store held behind it are
       formed again after the reset, because the host domain keeps the position of every flagged
       report until its last byte has left. Case ``dsplock_flagged_resets`` resets the host on a
       flagged report, in the gap after one and on an outage report, and every occasion is
       reported once.
   * - REV-18
     - The plan sent the host domain its copy of each slot's table through a register bridge
       at every slot start. A DSP reset in slot 4 stops the scheduler until the next frame
       sync, so slots 5 to 19 start nowhere, and no copy or slot count reached the host for
       them. Their 60 reports would be missing, and the flagged reports of slot 4 would carry
       the table of slot 3 when a commit applied from slot 4.
     - serious
     - The host domain keeps its own copy of the table from the register accesses answered
       OKAY, loads a copy per buffer at each slot start, and counts the slots of the outage
       with its own 500 µs timer, flagging each one half-way through it (HST-FN-05).
     - TC-TOP-10, TC-HST-06
     - Built and covered by the lost-slot bench. Top-level cases written.
