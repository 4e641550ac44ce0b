Report hand-off model check
===========================

The report path from the DSP domain to the RGMII pins is checked with two Murphi models in
``model/murphi``. The first follows the messages of the protocol: whole reports in the sender,
words with first and last marks in the FIFO, frames in the store, frames on the wire and
acknowledges on their way back. The second follows the same path cycle by cycle on two
unrelated clocks, with the registers, tables and synchronizers of ``report_sender``,
``async_fifo``, ``report_store``, ``pulse_sync``, ``reset_sync`` and ``mac_tx`` as they are
built. Both let the DSP reset and the host reset assert at any step, also while the other one
is asserted, and release them at any later step.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Contents
   * - ``report_messages.m``
     - The sender with its report slots and its oldest unacknowledged report, the word FIFO,
       the store with its commit rule and its partial frame, the MAC, the acknowledges in
       flight, and both resets. Each step moves one report or one word.
   * - ``report_cycles.m``
     - One rule per DSP clock edge and one per host clock edge. The sender memory, issue and
       read pipeline, the Gray pointers, their two-stage synchronizers and the flags that
       compare each pointer with the second stage a cycle later, the FIFO output
       register, the store memory, its acknowledge table and its two-cycle read, the MAC's
       registered start and frame counter, the output registers up to TX_CTL, the acknowledge
       toggle and the three-stage reset synchronizers. Every reset clears its registers at once and is released on the
       synchronizer edges.

The first run of each model uses the smallest sizes at which requests collide, and the
second one size up.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Words per report
     - Sender slots
     - FIFO words
     - Store frames
   * - ``messages``
     - 3
     - 2
     - 2
     - 2
   * - ``messages_large``
     - 3
     - 3
     - 3
     - 3
   * - ``cycles``
     - 2
     - 2
     - 2
     - 2
   * - ``cycles_three_words``
     - 3
     - 2
     - 2
     - 2

The message runs offer 4 and 6 reports in all, the cycle runs 3 and 4.

Running the check
-----------------

You run both models with ``make model``, which calls ``model/murphi/run.sh``. The check is not
part of CI. It needs the Debian package ``rumur`` and a C compiler, and fails if either is
missing. Each model is translated by Rumur and compiled with ``cc -O2 -mcx16``. Generated files
and logs go to ``build/model/murphi``. A run that takes more than 300 s fails, and the script
ends with the line ``N passed, N failed``. ``MODEL_THREADS`` sets the threads of each run
(default 4).

.. list-table::
   :header-rows: 1
   :widths: 30 25 20

   * - Run
     - States
     - Time
   * - ``messages``
     - 6,296
     - under 0.1 s
   * - ``messages_large``
     - 71,622
     - 1.1 s
   * - ``cycles``
     - 88,412
     - 2.7 s
   * - ``cycles_three_words``
     - 362,308
     - 16.3 s

The figures are from one run with ``MODEL_THREADS=1`` and Rumur 2025.02.02 on the models of
commit 5f41bee. The whole script takes
about 100 s, most of it in the C compiler.

What the models check
---------------------

A message that a state does not expect stops the run with an error. The store may take a word
that is not the start of a report only while it writes a frame, and a first word may cut a
partial frame only after a DSP reset has emptied the FIFO behind it. An acknowledge must find
a report in the sender that has been sent whole.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Rule
   * - ``fragment on the wire``
     - Every frame whose end reaches the pins holds the words of one report in order.
   * - ``report overtaken on the wire``, ``report out of order on the wire``
     - Reports leave in the order the sender accepted them.
   * - ``duplicate without a host reset``
     - A report leaves a second time only if a host reset came after its first frame left.
   * - ``report lost``
     - Every report accepted by the sender is sent, still held, or was lost to a DSP reset
       that came before its frame left the pins.
   * - ``MAC starts with no frame``
     - The store still offers a frame when the MAC's registered start arrives (cycle model).
   * - ``report freed before its frame left the pins``
     - The sender frees a report only after TX_CTL has fallen at the end of its frame
       (cycle model).
   * - ``every report leaves once resets stop``
     - From every state, once no further reset comes, a state is reached in which every
       report has left and every buffer is empty. The message model also fails on any state
       in which no step is possible.

Four cover points must each be reached, or the run fails: a duplicate after a host reset, a
partial frame cut by a first word, a frame of an earlier DSP run sent without an acknowledge,
and a report that had crossed and is lost to a DSP reset followed by a host reset.

The script also runs the models with planted faults, and each must stop at the error given.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Run
     - Fault
     - Expected error
   * - ``messages_loss_rule``, ``cycles_loss_rule``
     - The loss rule as *Host port report path*, section Resets, states it
     - ``report lost``
   * - ``messages_no_rewind``, ``cycles_no_rewind``
     - The sender does not rewind on a host reset
     - ``report overtaken on the wire``
   * - ``messages_stale_acknowledge``, ``cycles_stale_acknowledge``
     - The acknowledge table is not cleared by a DSP reset
     - ``acknowledge with no report held``
   * - ``cycles_long_output``
     - Two more register stages between the MAC and the pins
     - ``report freed before its frame left the pins``
   * - ``cycles_no_acknowledge``
     - The store never toggles the acknowledge
     - ``every report leaves once resets stop``

Modelling decisions
-------------------

A report has crossed once the store has committed it. Words in the FIFO and a partial frame
in the store do not count. A report enters the sender whole in one step, one per DSP edge at
most, which is faster than the ``rep_*`` bus can deliver it.

The frame has left the pins on the host edge at which TX_CTL falls, the third edge after the
MAC selects the last FCS byte. The cycle model keeps this delay, the read latency of 2 and the
order of ``frame_done``, ``sent`` and the toggle. It shortens the frame to a header of 2
cycles, one cycle per word, one FCS cycle and a gap of 2, so acknowledges follow each other
every 9 host cycles instead of every 105.

The clock edges come in any order with one or two host edges between two DSP edges (the real
ratio is 1.36). A synchronizer samples the value of the other domain at its edge. Metastable
outcomes are represented only through the order of edges, which is enough because every bus
that crosses is Gray-coded or one bit wide.

Idle fields (free sender slots, FIFO entries already read, frames already sent, the partial
frame after a reset) are undefined, so the states stay few and a read of stale data stops the
run.

What the models leave out
-------------------------

The models leave out the ``rep_*`` bus word by word, malformed reports and every counter
(``malformed_count``, ``refused_count``, ``discarded_count``, ``frame_count``). Frame contents
other than the report and the order of its words are not modelled, so the header, the FCS and
the byte order are left to the host port testbench. The real sizes (16 words, 8 slots, 32 FIFO
words, 8 frames), the full 102-byte frame period and the exact clock ratio are not run. The
flagged reports of HST-FN-05 are not built and not modelled. The register DSP reset of
HST-FN-06, which waits until the sender holds no report, is built but not modelled. It only
removes DSP resets from some states, and a DSP reset from a loss of the PLL lock can still come
at any step. Metastability is represented only as stated above.

Findings
--------

The loss rule in *Host port report path*, section Resets, says that a report can be lost only
by a DSP reset before it has crossed. Both models find a counterexample. The shortest one at
message level runs as follows:

#. Report 0 enters the sender.
#. Its three words cross, and the store commits the frame.
#. A DSP reset clears the sender. The frame stays in the store without an acknowledge.
#. A host reset clears the store before the MAC has sent the frame.

Report 0 is never sent, and no copy of it is left anywhere. The same happens when the host
reset cuts such a frame on the pins, which contradicts TOP-ER-01 (a frame cut by a host reset
is sent again whole). HST-FN-05 does not replace the report, because the DSP reset did not
prevent it. The RTL does what its design says, so this is a gap in the specification rather
than an RTL bug. *PRACH receiver specification* settles it both ways. A DSP reset requested by
register waits until the sender holds no report (HST-FN-06), which closes the case for register
resets. A DSP reset caused by a loss of the PLL lock can still be followed by a host reset
within about 6.5 µs, the time the store takes to send 8 frames, and that loss is stated as the
one exception to TOP-ER-01. The models use the rule in the table above, which allows this
loss.

The term ``!dsp_in_reset`` in the store's ``sent`` changes no result when it is removed,
because the same DSP reset clears the acknowledge toggle at once. The clear of the acknowledge
table, on the other hand, is needed.

The acknowledge reaches the sender at least one host edge after TX_CTL falls in the model, and
at least 13.7 ns after it at the real clocks (two DSP periods less one host period). One more
register stage before the pins keeps that order in the model, and two more break it.

Directed tests for the host port testbench
------------------------------------------

The host port testbench is written as one fixed sequence and takes no case files, so the
tests below are listed for it rather than written as cases. Both sequences were run once in
a Verilator bench outside the repository and gave the results stated. The host port has changed
since, and no record of a run against it as it is now exists.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Sequence and expected result
   * - DSP reset, then host reset
     - Send four reports. Once the store has committed the second one (``write_frame`` two
       ahead of ``read_frame`` in ``report_store``), assert the DSP reset for 4 DSP cycles.
       While the second frame is on the pins, assert the host reset for 5 host cycles. Then
       send one report. The first report must leave whole, the second must never appear
       whole, and the third and fourth must not appear at all. The new report must leave
       whole, ``reports_held`` must return to 0 and the only bad frame is the one cut on the
       pins. This is the exception of TOP-ER-01, so the expected result stands. The bench
       does not contain this test yet.
   * - Host reset after a frame ends
     - Send one report. Assert the host reset for 3 host cycles from the first host clock
       edge after TX_CTL falls at the end of its frame, before the acknowledge reaches the
       sender. The report must appear exactly twice, both times whole, and no other report
       may repeat. Throughout the testbench, every decrement of ``reports_held`` must come
       after TX_CTL has fallen at the end of the frame of the report it frees. The bench does
       not contain this test yet.
