==========================
PRACH receiver interface
==========================

The receiver (``prach_top``) sits between the radio head, the card's synthesizer, an RGMII
Ethernet PHY, one HyperRAM and the configuration flash. The radio head delivers eight antennas
over 16 LVDS lanes and two forwarded clocks, as *Antenna link* describes. Everything the host
sees travels in Ethernet II frames of EtherType 0x88B5. The host sends register requests, which
the receiver executes on its AXI4-Lite register bus, and capture read-out requests. The receiver
sends one report per enabled occasion and slot, and it answers each request. The behaviour
behind these ports is specified in *PRACH receiver specification*, and this document gives what
you see at the pins, in the frames and in the registers.

Ports
=====

The pin, bank and I/O standard of each port are listed in *PRACH receiver specification*,
section Pins and banks. A differential port is named after its true pin.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Direction
     - Width
     - Function
   * - ``ref_clk``
     - in
     - 1
     - 30.72 MHz reference from the synthesizer (LVDS). The DSP PLL multiplies it by 3.
   * - ``frame_sync``
     - in
     - 1
     - One pulse per 10 ms radio frame, synchronous to ``ref_clk`` and high for at least one
       of its periods. The rising edge marks the start of slot 0 of the frame.
   * - ``left_clk``, ``right_clk``
     - in
     - 1 each
     - Forwarded 240 MHz link clocks of the left and right side (LVDS)
   * - ``left_lane``, ``right_lane``
     - in
     - 8 each
     - Link lanes (LVDS). Lanes ``2a`` and ``2a + 1`` of a side carry antenna ``a`` of the
       side, as *Antenna link*, section Lanes, shows.
   * - ``clk25``
     - in
     - 1
     - 25 MHz crystal clock for the host, RGMII and HyperRAM clocks
   * - ``rgmii_txc``
     - out
     - 1
     - RGMII transmit clock, 125 MHz, delayed by a quarter period against the data. It stops
       low, with ``rgmii_tx_ctl`` and ``rgmii_txd``, while the host domain is in reset.
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 4
     - RGMII transmit control and data, both edges of ``rgmii_txc``
   * - ``rgmii_rxc``
     - in
     - 1
     - RGMII receive clock from the PHY, 125 MHz. Only 1000BASE-T is supported. The clock
       counts as silent after 128 host cycles without an edge and as running again after 256
       host cycles with edges.
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 4
     - RGMII receive control and data, both edges of ``rgmii_rxc``
   * - ``mdc``, ``mdio``
     - out, inout
     - 1, 1
     - PHY management (IEEE 802.3 clause 22), ``mdc`` at 2.5 MHz during a frame and low
       otherwise. ``mdio`` is released to its pull-up outside a frame and during the
       turnaround and data of a read.
   * - ``phy_rst_n``
     - out
     - 1
     - PHY reset, low for 2^20 host cycles (8.39 ms) after the host PLL locks at power-up
       (HST-FN-10) and while ``PHY_CONTROL`` bit 0 is set. Reports are not held back while it
       is low.
   * - ``prog_n``
     - out
     - 1
     - Open-drain output looped to PROGRAMN on the board. Pulling it low reconfigures the
       device.
   * - ``hram_ck``, ``hram_ck_n``
     - out
     - 1, 1
     - HyperRAM clock, 100 MHz, driven in antiphase on two single-ended pins
   * - ``hram_cs_n``, ``hram_rst_n``
     - out
     - 1, 1
     - HyperRAM chip select and reset
   * - ``hram_rwds``, ``hram_dq``
     - inout
     - 1, 8
     - HyperRAM read-write data strobe and data bus
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``, ``flash_wp_n``, ``flash_hold_n``
     - out, out, in, out, out
     - 1 each
     - SPI configuration flash. Its clock comes from the ``USRMCLK`` primitive, which drives
       the dedicated configuration clock pin.

The receiver expects the PHY to add the receive clock delay itself and to add none on the
transmit side, because ``rgmii_txc`` already leaves delayed. The RGMII receive data and control
are sampled on both edges of ``rgmii_rxc`` after an input delay that cancels the clock insertion
delay. *PRACH receiver specification*, section Interface timing, gives the budgets.

The flash runs in SPI mode 0 at 31.25 MHz, a quarter of the host clock. Between operations
``flash_cs_n`` is high and the ``USRMCLK`` clock low. ``flash_wp_n`` and ``flash_hold_n`` stay
high, so the part's own write protection is never used and the fallback region is guarded by the
controller alone. ``prog_n`` is released until the image pulls it (section `Host block`_).

Host frames
===========

All frames are Ethernet II frames with EtherType 0x88B5. The receiver addresses its frames
with the destination and source addresses of the host block. It accepts only frames addressed to
its own source address and ignores frames to other addresses, the broadcast address included,
without counting them. It also ignores frames of other EtherTypes without counting them. Frames
are sent with the usual preamble, FCS and a gap of at least 12 bytes, and no frame exceeds the
size of HST-FN-04. A frame with less payload than Ethernet's minimum is padded with zero bytes,
which the word count of the frame excludes.

The payload is a sequence of 32-bit words, each sent with its most significant byte first.
Word 0 of all messages has the same layout.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [31:24]
     - Message type
   * - [23:16]
     - Version, 0x01
   * - [15:0]
     - Number of payload words, word 0 included

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Type
     - Direction
     - Message
   * - 0x01
     - host to receiver
     - Register request
   * - 0x02
     - receiver to host
     - Report
   * - 0x03
     - receiver to host
     - Register response
   * - 0x04
     - host to receiver
     - Capture read-out request
   * - 0x05
     - receiver to host
     - Capture read-out data

A request is executed only after the whole frame has arrived with a correct FCS, so a request
is never executed in part. The receiver executes requests one at a time in the order they
arrived and sends the answers in the same order. Reports leave ahead of answers at the next
frame boundary. The receiver drops, without an answer, any request with a bad FCS or with
``rgmii_rx_ctl`` signalling an error inside the frame, an unknown type or version, or a word
count outside the limits below. The payload must hold exactly 4 bytes per word of the word
count, or 46 bytes when that is less than 46. A read-out request (type 0x04) must have word
count 4 and a byte count of 1 to 1,440, and it is dropped as malformed otherwise. The counters
at 0x002C count these frames.

Register request and response
-----------------------------

A register request carries up to 64 accesses. Word 1 is a sequence number of your choice, and
each access takes two words. The response echoes the sequence number and answers the accesses
in the order given. Accesses are executed in that order, and an access starts only after the
previous one has been answered on the bus.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Word
     - Request (type 0x01)
     - Response (type 0x03)
   * - 0
     - [31:16] 0x0101, [15:0] ``2 + 2N`` for ``N`` accesses
     - [31:16] 0x0301, [15:0] ``2 + 2N``
   * - 1
     - Sequence number
     - Sequence number of the request
   * - ``2 + 2i``
     - Access ``i``, [31] write, [15:0] byte address
     - [31] write, [17:16] AXI4-Lite response, [15:0] byte address
   * - ``3 + 2i``
     - Write data, zero for a read
     - Read data, zero for a write or for an access that was not answered OKAY

Each access covers a whole 32-bit word, so address bits 1 and 0 are ignored. The response code
is OKAY (0), SLVERR (2) or DECERR (3). Every address that the register map does not name gets
DECERR, also inside a block's range (0x0024, for example). A write to a read-only register or
field is ignored and answered OKAY. An access to a block whose domain is in reset is answered
SLVERR at once, and one to a block whose clock has stopped is answered SLVERR after 1,024 host
cycles. Neither has an effect (HST-FN-07). A request of word count 2, with no access, is
answered with its sequence number. A register request whose word count is not ``2 + 2N``, for
``N`` from 0 to 64, is dropped as malformed.

Report
------

The receiver sends one report (type 0x02) per enabled occasion and slot, 16 words in all.
*PRACH receiver specification*, section Report fields, defines what each field holds.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0]
     - 0x02010010
   * - 1
     - [31:0]
     - Slot count
   * - 2
     - [31:30]
     - Occasion
   * -
     - [29:14]
     - Table generation
   * -
     - [13:0]
     - Flags, see below
   * - 3
     - [31:24]
     - Antenna mask ``M``
   * -
     - [23:16]
     - Lost mask
   * -
     - [15:12]
     - ``n_used``
   * -
     - [11:0]
     - ECC counts, always zero
   * - 4
     - [31:24], [23:16], [15:8], [7:0]
     - Blanked windows of antennas 0, 1, 2 and 3
   * - 5
     - [31:24], [23:16], [15:8], [7:0]
     - Blanked windows of antennas 4, 5, 6 and 7
   * - 6 to 10
     -
     - Index entry of root slot 0
   * - 11 to 15
     -
     - Index entry of root slot 1

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Flag bit
     - Set when
   * - 0
     - An uncorrectable ECC error touched the occasion
   * - 1
     - A table parity error touched the occasion
   * - 2
     - The slot was lost to a DSP reset (HST-FN-05)
   * - 3
     - A link was lost during the slot
   * - 4
     - A window was lost on a channel of the occasion
   * - 5 to 13
     - Always zero

An index entry has five words. Its power and noise floor are 64-bit unsigned numbers, high word
first, and they are present whether or not the index was detected.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Entry word
     - Bits
     - Field
   * - 0
     - [31]
     - Detected
   * -
     - [30]
     - Uncertain delay
   * -
     - [29]
     - Parity error in the entry's root or in a threshold
   * -
     - [26:24]
     - Preamble index ``2o + r``
   * -
     - [22:16]
     - Root
   * -
     - [7:0]
     - Delay in channel samples
   * - 1, 2
     - [31:0]
     - Power ``D[tp]``, high and low word
   * - 3, 4
     - [31:0]
     - Noise floor, high and low word

Bits not named in the two tables above are always zero. A root slot holding root 0 gives an
entry with its index and parity bit and every other field zero, as CMB-FN-08 states.

Capture read-out
----------------

A capture fills the HyperRAM from address 0 as CAP-FN-01 describes. Channel sample ``j`` of
antenna ``a`` in the ``s``-th captured slot therefore starts at byte address
``24 (1920 s + j) + 3a``. You read the part back with read-out requests, each of which asks for
one address range and gets one data frame.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Word
     - Request (type 0x04)
     - Data (type 0x05)
   * - 0
     - 0x04010004
     - [31:16] 0x0501, [15:0] ``4 + ceil(B/4)``
   * - 1
     - Sequence number
     - Sequence number of the request
   * - 2
     - First byte address
     - First byte address
   * - 3
     - Byte count, 1 to 1,440
     - [31:24] status, [15:0] byte count ``B`` carried
   * - 4 onwards
     -
     - Data, the first byte in bits [31:24] of word 4, the last word padded with zero bytes

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Done, ``B`` equals the byte count asked for. Words that a HyperRAM read missed are
       zero, and ``HRAM_STATUS[1]`` is set.
   * - 1
     - Busy, because a capture is armed or running, and ``B`` is 0
   * - 2
     - The range runs past the end of the 8,388,608-byte part, and ``B`` is 0
   * - 3
     - The HyperRAM is in reset or not yet initialized, or it was reset during the read, and
       ``B`` is 0

The receiver checks a request for status 3 first, then for status 1 and then for status 2. A
read-out request counts in ``REQUESTS`` like a register request, and its data frame leaves
before the answer to any later request. Reports go ahead of a data frame at the next frame
boundary, as they go ahead of answers.

Register map
============

The register bus has 32-bit data and 16-bit byte addresses. The host block answers directly,
while the other blocks lie in other clock domains and are reached through register bridges.
Counters saturate at their largest value and are cleared only by a reset of their domain.
The reset value is the value after a reset of the register's own domain.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Block
     - Addresses
     - Domain
     - Contents
   * - Host
     - 0x0000 to 0x01FC
     - host
     - Identity, resets, MAC addresses, host port counters, flash access
   * - Occasion table
     - 0x1000 to 0x104C
     - DSP
     - Shadow table, commit, table injection, scheduler status
   * - DSP status
     - 0x1100 to 0x1184
     - DSP
     - ECC counters and injection, report path, window engine, link counters of the DSP side
   * - Capture
     - 0x1200 to 0x1208
     - DSP
     - Capture control and status
   * - Link left, link right
     - 0x2000 to 0x20B4, 0x3000 to 0x30B4
     - link left, link right
     - Lane training and per-antenna link counters
   * - HyperRAM
     - 0x4000 to 0x4004
     - HyperRAM
     - Controller status

Access types are RW (read and write), RO (read only) and W (write only, reads as zero).

Host block
----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``IDENT``
     - RO
     - 0x50520100
     - [31:16] 0x5052, [15:8] release 1, [0] 1 in the fallback image
   * - 0x0004
     - ``RESET``
     - RW
     - 0
     - A 1 written to a bit starts a reset of that domain lasting 256 host cycles. A bit reads
       1 while its domain is in reset, from any source. [0] DSP, [1] link left, [2] link right,
       [3] HyperRAM, [4] RGMII receive, [8] host. A DSP reset starts as HST-FN-06 states, and a
       host reset after the response has left. A link side leaves its reset only after the
       bring-up of *Antenna link*, section Training and alignment, which adds 2,117 host cycles
       (16.9 µs).
   * - 0x0008
     - ``CLOCKS``
     - RO
     -
     - [0] DSP PLL locked, [2] left forwarded clock running, [3] right forwarded clock
       running, [4] RGMII receive clock running. A forwarded clock is running from its first
       edge until it falls silent, and a register reset of its side leaves the bit set.
   * - 0x000C
     - ``CLOCK_DROPS``
     - RO
     - 0
     - [15:0] left and [31:16] right forwarded clock drops, as LNK-ER-03 counts them
   * - 0x0010
     - ``DEST_MAC_HIGH``
     - RW
     - 0x00000200
     - [15:0] bytes 0 and 1 of the destination address
   * - 0x0014
     - ``DEST_MAC_LOW``
     - RW
     - 0x00000001
     - [31:0] bytes 2 to 5 of the destination address
   * - 0x0018
     - ``SOURCE_MAC_HIGH``
     - RW
     - 0x00000200
     - [15:0] bytes 0 and 1 of the source address
   * - 0x001C
     - ``SOURCE_MAC_LOW``
     - RW
     - 0x00000002
     - [31:0] bytes 2 to 5 of the source address
   * - 0x0020
     - ``REPORT_FRAMES``
     - RO
     - 0
     - [15:0] report frames sent, [23:16] partial reports dropped by the frame store,
       [31:24] flagged reports for slots lost to a DSP reset (HST-FN-05), counted as the
       frame store commits them
   * - 0x0028
     - ``REQUESTS``
     - RO
     - 0
     - [15:0] requests executed, counted when the last access of a request is answered, so a
       read does not count its own request
   * - 0x002C
     - ``REQUEST_ERRORS``
     - RO
     - 0
     - [7:0] frames with a bad FCS or a receive error, [15:8] requests dropped as malformed,
       [23:16] requests dropped because the receive frame FIFO was full, whatever their FCS
   * - 0x0030
     - ``BRIDGE_TIMEOUTS``
     - RO
     - 0
     - [15:0] accesses answered SLVERR by a bridge
   * - 0x0040
     - ``RECONFIGURE``
     - W
     -
     - Writing 0x0000A5A5 pulls ``prog_n`` low once the response of the request has left. In
       the fallback image the first such write after power-up starts the flash check again
       instead, which pulls ``prog_n`` only on a valid record. Later checks are started by a
       host reset.
   * - 0x0048
     - ``MDIO_COMMAND``
     - RW
     - 0
     - Writing starts one management frame, [26] 1 for a write and 0 for a read, [25:21] PHY
       address, [20:16] register address, [15:0] data of a write. Reads return the last
       command started.
   * - 0x004C
     - ``MDIO_STATUS``
     - RO
     - 0
     - [15:0] data of the last read, [16] busy, [17] the last command written was refused,
       [31:24] refused commands
   * - 0x0050
     - ``PHY_CONTROL``
     - RW
     - 0
     - [0] 1 holds ``phy_rst_n`` low, [8] the level of ``phy_rst_n`` (read only)
   * - 0x0080
     - ``FLASH_COMMAND``
     - RW
     - 0
     - Writing [1:0] starts an operation at ``FLASH_ADDRESS``. Operation 1 reads a 256-byte
       page into the buffer, 2 programs the buffer into a page and 3 erases a 4 KB sector.
       Reads return the last operation.
   * - 0x0084
     - ``FLASH_ADDRESS``
     - RW
     - 0
     - [23:0] byte address. The low 8 bits are ignored for pages and the low 12 bits for
       sectors.
   * - 0x0088
     - ``FLASH_STATUS``
     - RO
     - 0
     - [0] busy, [1] last operation refused, [2] status poll timed out, [31:16] refused
       writes
   * - 0x008C
     - ``FLASH_WORKING``
     - RO
     - layout
     - [23:0] first byte of the working region
   * - 0x0090
     - ``FLASH_RECORD``
     - RO
     - layout
     - [23:0] first byte of the validity record sector
   * - 0x0094
     - ``FLASH_BOOT``
     - RO
     - 0 or 1
     - [2:0] state of the start-up check: 0 none (working image), 1 reading the record, 2
       reading the working region, 3 record invalid, 4 CRC mismatch, 5 working image started
   * - 0x0098
     - ``FLASH_CRC``
     - RO
     - 0
     - [31:0] CRC-32 of the working region as the last check computed it
   * - 0x0100 to 0x01FC
     - ``FLASH_BUFFER``
     - RW
     - 0 at power-up
     - Page buffer of 64 words, byte 0 of the page in bits [31:24] of word 0. A host reset
       leaves it unchanged.

A new MAC address takes effect when its low word is written, so you write the high word first.
A frame that is already on the pins keeps the address it started with.

A management frame takes 64 periods of ``mdc`` (25.6 µs). You write ``MDIO_COMMAND`` and poll
``MDIO_STATUS`` until bit 16 clears, and a read then leaves the PHY's register in bits [15:0].
A PHY that does not answer leaves the pull-up's 0xFFFF there. Bit 0 of ``PHY_CONTROL``
releases the PHY only after the power-up time of HST-FN-10 has passed.

The flash controller refuses, and counts, a program or erase below ``FLASH_WORKING`` and any
write to ``FLASH_COMMAND``, ``FLASH_ADDRESS`` or ``FLASH_BUFFER`` while it is busy. A refused
write is answered OKAY. The region below ``FLASH_WORKING`` holds the fallback image, and the
layout has no jump table. Reads are allowed everywhere. Writing 0 to ``FLASH_COMMAND`` starts
nothing. A program or erase first reads the part's status until it shows the part idle, then
sends the write enable and the command, and ends when the status shows the part idle again,
which ``FLASH_STATUS[0]`` follows.
The operation times are those of the part (*PRACH receiver specification*, section Status
poll). A host reset ends an operation at once and leaves the page or sector in an unknown
state.

Each status poll is limited. A poll after a page program gives up once the part has shown busy
for 2^19 host cycles (4.19 ms), and a poll after a sector erase or ahead of the write enable
after 2^26 host cycles (536.9 ms). The controller then abandons the operation, goes idle and
sets ``FLASH_STATUS[2]``, and the part may still be busy. An operation abandoned ahead of its
write enable has sent the part no command. While bit 2 is set, a program at the validity
record's sector is refused and counted like a program in the fallback region, so no record is
written after a failed step. An erase of the record sector that ends with the part idle clears
bit 2, and so does a host reset.
The values that ``FLASH_WORKING`` and ``FLASH_RECORD`` read are fixed by the flash layout, which
the build generates from committed files. The validity record is the first page of its sector.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Record word
     - Content
   * - 0
     - 0x50524543
   * - 1
     - Length of the working image in bytes
   * - 2
     - CRC-32 of the working image over that length, with the polynomial and bit order of the
       Ethernet FCS
   * - 3
     - Word 2 inverted

The fallback image starts the working image only when all four words agree with the working
region (HST-FN-09). Word 1 must lie between 1 and the size of the working region. An erased
record reads as all ones and never agrees.

In the fallback image the check starts when the host domain leaves reset, so a host reset
written to ``RESET`` runs it again. While it runs the controller is busy and refuses writes.
After a failed check ``FLASH_BOOT`` shows the cause and the image stays up with its host port.
After a passed check the controller stays busy and ``prog_n`` stays low.

Updating the working image
^^^^^^^^^^^^^^^^^^^^^^^^^^

You update the working image through the working image itself or through the fallback image,
with the same register sequence. Every step polls ``FLASH_STATUS`` until bit 0 is clear and
checks that bits 1 and 2 are clear.

1. Erase the record sector (operation 3 at ``FLASH_RECORD``), so that any later interruption
   leaves a region that the fallback image will not start.
2. Erase every 4 KB sector of the working region that the new image covers.
3. Program the new image page by page. You write the 64 words of ``FLASH_BUFFER`` and then
   operation 2 at the page address. Bytes past the end of the image are written as 0xFF.
4. Read every page back (operation 1) and compare it with the new image.
5. Write the record (words 0 to 3 in the first four buffer words, the others 0xFFFFFFFF) with
   operation 2 at ``FLASH_RECORD``.
6. Write ``RECONFIGURE``. The working image restarts from the fallback image, which checks the
   record and starts the new working image.

An update interrupted after any step before 5, or during step 5, leaves no valid record, so
the fallback image stays up and you repeat the update from step 1. A step that ends with bit 2
set has failed in the same way, and its step 5 would be refused, so you repeat the update from
step 1 as well.

Occasion table block
--------------------

You write the shadow table here and commit it whole. The registers from 0x1000 to 0x1030 read
back the shadow, not the table in use. *PRACH receiver specification*, section Occasion
scheduler and tables, describes the committed table and the active copies.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000, 0x1004, 0x1008, 0x100C
     - ``OCCASION0`` to ``OCCASION3``
     - RW
     - 0x83400001, 0x83C0001E, 0x8040003B, 0x80C00058
     - [31] enable, [25:16] ``kf`` (signed), [14:8] root 1, [6:0] root 0
   * - 0x1010
     - ``GLOBAL``
     - RW
     - 0x000040FF
     - [15:8] blanking factor ``Bq``, [7:0] antenna mask
   * - 0x1014 to 0x1030
     - ``THRESHOLD1`` to ``THRESHOLD8``
     - RW
     - *PRACH receiver specification*, section Thresholds
     - [15:0] ``Th[n]`` for ``n`` = 1 to 8 at address ``0x1010 + 4n``
   * - 0x1034
     - ``COMMIT``
     - RW
     - 0
     - Writing 1 to [0] commits the shadow. [15:0] reads the committed generation.
   * - 0x1038
     - ``TABLE_INJECT``
     - RW
     - 0
     - [4:0] field, [8] armed. Writing [8] = 1 arms an injection into the selected field.
   * - 0x103C
     - ``TABLE_STATUS``
     - RO
     - 0
     - [0] locked to frame sync, [7:1] overruns (SCH-FN-07), [15:8] slot starts that loaded a
       parity error, [23:16] missing and [31:24] misplaced frame sync pulses (SCH-ER-03)
   * - 0x1040
     - ``SLOT_COUNT``
     - RO
     - 0
     - [31:0] count of the current slot
   * - 0x1044
     - ``ACTIVE_GENERATION``
     - RO
     - 0
     - [15:0] generation of the active copy of buffer 0, [31:16] of buffer 1
   * - 0x1048
     - ``JOINED``
     - RO
     - 0
     - [7:0] antennas joined at the start of the current slot
   * - 0x104C
     - ``TABLE_FIELD_ERRORS``
     - RO
     - 0
     - [21:0] parity error flag of each field in the active copy of the current slot

Each field of the table carries a parity bit (SCH-ER-01), and the field numbers below
select it for injection and show it in ``TABLE_FIELD_ERRORS``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Contents
   * - ``3o``
     - Enable and ``kf`` of occasion ``o``
   * - ``3o + 1``
     - Root 0 of occasion ``o``
   * - ``3o + 2``
     - Root 1 of occasion ``o``
   * - 12
     - Antenna mask
   * - 13
     - Blanking factor ``Bq``
   * - ``13 + n``
     - ``Th[n]``, ``n`` = 1 to 8

An armed injection acts at the next slot start. The selected field is loaded into that slot's
active copy with its value unchanged and its parity bit inverted, and only that slot sees the
error. The armed bit then clears itself. Field numbers above 21 arm nothing.

DSP status block
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1100 to 0x110C
     - ``ACC_CORRECTED0`` to ``3``
     - RO
     - 0
     - [15:0] corrected errors of accumulator unit ``u`` at ``0x1100 + 4u``
   * - 0x1110 to 0x111C
     - ``ACC_UNCORRECTABLE0`` to ``3``
     - RO
     - 0
     - [15:0] uncorrectable errors of accumulator unit ``u`` at ``0x1110 + 4u``
   * - 0x1120
     - ``PROFILE_ERRORS``
     - RO
     - 0
     - [15:0] corrected and [31:16] uncorrectable errors of the profile sums
   * - 0x1124
     - ``REPORT_PATH``
     - RO
     - 0
     - [7:0] malformed reports dropped, [15:8] report words refused during a host reset,
       [19:16] reports held
   * - 0x1128
     - ``WINDOW_STATUS``
     - RO
     - 0
     - [0] window overrun, sticky (WIN-ER-01), [1] correlation scheduler overrun, lane
       misalignment or read conflict, sticky
   * - 0x1140 to 0x115C
     - ``LINK_UNDERFLOW0`` to ``7``
     - RO
     - 0
     - [15:0] elastic FIFO underflows of antenna ``a`` at ``0x1140 + 4a``
   * - 0x1160 to 0x117C
     - ``LINK_MARKER0`` to ``7``
     - RO
     - 0
     - [15:0] slot markers of antenna ``a`` outside the admitted window, at ``0x1160 + 4a``
   * - 0x1180
     - ``ACC_INJECT``
     - W
     -
     - [3:0] arm unit 0 to 3, [8] double error. An armed unit flips the next word it writes.
   * - 0x1184
     - ``PROFILE_INJECT``
     - RW
     - 0
     - [0] arm, which reads as zero, [5:4] occasion, [8] double error. The armed occasion's
       store flips the next sum it writes.

*PRACH receiver specification*, section Error injection, states which bits an injection flips.

Capture block
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1200
     - ``CAPTURE_CONTROL``
     - RW
     - 0
     - [31] start (reads 0), [17:16] occasion, [7:0] slots to capture
   * - 0x1204
     - ``CAPTURE_STATUS``
     - RO
     - 0
     - [0] armed, [1] running, [2] done, [3] ended by a FIFO overflow, [4] ended by a
       HyperRAM reset, [5] last start refused, [15:8] slots written
   * - 0x1208
     - ``CAPTURE_SLOT``
     - RO
     - 0
     - [31:0] slot count of the first captured slot

A start with a slot count of 0 or above the limit of CAP-FN-02 is refused. An accepted start
arms the capture, which begins at the first slot start after any read-out in progress has
finished, and it clears the status bits [2] to [4]. The capture is done once its last word is in the part. A capture
that starts before the HyperRAM is initialized fills the FIFO and ends with bit 3. A write of
``CAPTURE_CONTROL`` without bit 31 only stores the fields, and a capture in progress keeps the
fields it started with.

Link blocks
-----------

The left block serves antennas 0 to 3 and the right block antennas 4 to 7. Within a block,
lane ``l`` and antenna ``a'`` (0 to 3) are numbered as on the side's ``left_lane`` or
``right_lane`` port. A reset of the link side, which a stopped forwarded clock also causes,
clears all registers of its block.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 8 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x2000 + 4l``
     - ``LANE_STATUS``
     - RO
     - 0
     - [0] trained, [1] locked, [14:8] delay tap, [23:16] passing taps around it, [27:24]
       sweeps of the side repeated for a narrow eye since it left reset (0 when every lane
       trained in the first sweep, saturating at 15), the same in each lane of the side
   * - ``0x2040 + 32a'``
     - ``CODE_ERRORS``
     - RO
     - 0
     - [15:0] code errors
   * - ``0x2044 + 32a'``
     - ``DISPARITY_ERRORS``
     - RO
     - 0
     - [15:0] disparity errors
   * - ``0x2048 + 32a'``
     - ``CRC_ERRORS``
     - RO
     - 0
     - [15:0] CRC errors
   * - ``0x204C + 32a'``
     - ``FRAME_ERRORS``
     - RO
     - 0
     - [15:0] framing, sequence and lane mismatch faults
   * - ``0x2050 + 32a'``
     - ``FIFO_OVERFLOWS``
     - RO
     - 0
     - [15:0] elastic FIFO overflows
   * - ``0x2054 + 32a'``
     - ``ANTENNA_STATUS``
     - RO
     - 0
     - [0] running, [24:16] elastic FIFO level

The right block has the same layout at 0x3000.

HyperRAM block
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x4000
     - ``HRAM_STATUS``
     - RO
     - 0
     - [0] initialized, [1] a read burst missed words since the last HyperRAM reset, [2] a
       read calibration failed since the last HyperRAM reset, [14:8] delay tap and [15] capture
       on the 90° copy as the last calibration set them
   * - 0x4004
     - ``HRAM_ID``
     - RO
     - 0
     - [15:0] identification register 0 of the part, read at initialization

``HRAM_STATUS`` [0] rises at most 172 µs after the HyperRAM reset ends, once the part's power-up
time, the write of its configuration and the read calibration are done. Until then a capture
start and a read-out find the HyperRAM not ready. When the calibration at start-up fails, [2]
rises instead and [0] stays low until the next HyperRAM reset. A failure in a later
calibration sets [2] and leaves [0] high.

Where requests meet
===================

The receiver serves one request at a time, but requests still meet the slot timing, the reports
and the resets. The table gives the outcome of each case. Where it says the order is
free, your test must accept both outcomes and check that the result is one of them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - A commit in the last cycle of a slot or in the cycle of a slot start
     - The commit applies from the slot after the one that starts (SCH-FN-03). The generation
       in each report shows which table its slot used.
   * - Two commits before one slot start
     - The slot uses the later one. Its generation is two higher, and the generation in between
       appears in no report.
   * - A shadow write and a commit
     - The bus executes them one after the other, so a commit takes the shadow as the accesses
       answered before it left it. A shadow write never changes the committed table or an
       active copy.
   * - A table injection armed in the last cycle of a slot or in the cycle of a slot start
     - The injection acts at the slot start after (SCH-ER-02).
   * - A table injection written while one is armed
     - The new field replaces the old, and one injection acts.
   * - An error counted in the cycle in which you read the counter
     - The read returns the old value and the next read includes the error. No count is lost.
   * - An accumulator or profile injection and the counter read
     - The order is free. Once the report of the slot that holds the flipped word has been
       sent, the counter has grown by at least one, provided its occasion is enabled.
   * - Two requests in flight
     - They are executed in arrival order, and their answers leave in the same order. A
       request enters the receive frame FIFO only if the FIFO has room for one of the largest
       size when its first payload byte arrives, so three requests of the largest size can wait
       behind the one being executed. A request refused for room is dropped and counted.
   * - A request while reports wait
     - Reports leave first, and the answer follows at the next frame boundary.
   * - A capture start during a read-out
     - The read-out frame in progress is completed with the old data. The capture begins at
       the first slot start after that frame's last HyperRAM read.
   * - A read-out request while a capture is armed or running
     - It is answered with status 1 and no data.
   * - A capture start while a capture is armed or running
     - It is refused and flagged in ``CAPTURE_STATUS``, and the capture in progress goes on.
   * - A capture start and a read-out request within a few cycles of each other
     - The order is free. Either the read-out is answered with status 1, or it is answered with
       the data that was in the part before the capture, and the capture begins at the current
       or the next slot start.
   * - A HyperRAM reset during a read-out
     - The data frame is answered with status 3 and no data.
   * - A host reset during a read-out
     - No data frame is sent for the request, and a frame on the pins is cut. The next read-out
       returns only its own data.
   * - A DSP reset during a capture
     - The capture ends, and the capture block reads its reset values.
   * - A read of ``CAPTURE_STATUS`` in the cycle a capture ends
     - The read returns running, and the next read returns the end and its cause.
   * - A DSP reset during a report
     - The report is not sent in part. Each report of the lost slots is replaced by a
       flagged report (HST-FN-05), and the flagged reports leave in slot and occasion order
       before the first report of the next run.
   * - A DSP reset written while the reports of a slot leave
     - The reports formed before the reset leave whole. The reset can start between two
       reports of the slot, and the order is free. Every later occasion of that slot gets a
       flagged report, so each occasion is reported exactly once.
   * - A commit and a slot start within a few host cycles of each other, followed by a DSP
       reset that loses that slot
     - The order is free. The flagged reports of the slot carry the generation before or
       after the commit.
   * - A host reset during a report frame
     - The frame is cut on the pins and then sent again whole (HST-FN-03). A report whose
       acknowledgement was lost in the reset can be sent twice, and you recognize the copy by
       its slot count and occasion.
   * - A DSP reset written to ``RESET``
     - The access is answered OKAY at once. The reset starts once the DSP side holds no report
       and the frame store receives none (HST-FN-06), so every report formed before it leaves
       whole.
   * - A DSP reset from a loss of the DSP PLL lock, then a host reset before the frame store
       has sent its frames
     - The reports whose frames the store had committed before the DSP reset and not yet sent
       are lost, and a frame of theirs cut on the pins is not sent again (TOP-ER-01). The
       flagged reports that the store held are sent again in slot and occasion order, except
       one whose last byte had left the pins, which is never repeated.
   * - A host reset written to ``RESET``, or a write to ``RECONFIGURE``
     - The later accesses of the same request are answered SLVERR and not executed. The
       response leaves first, and the reset or the pull of ``prog_n`` starts after its gap.
   * - An RGMII receive reset during an incoming request
     - The request is lost without effect, and no answer is sent.
   * - An access to a block whose domain is in reset
     - It is answered SLVERR at once and without effect (HST-FN-07).
   * - An access whose target clock stops without a reset and returns just as the bridge
       times out
     - The access is answered SLVERR, and the order is free. It may still take effect when
       the clock returns within a few cycles of the time-out. A link domain is reset once its
       forwarded clock stops for about 1 µs, so only a shorter stop can cause this there.
   * - An access in the first cycle after a reset of its domain ends
     - The order is free. The access is answered OKAY with its effect, or SLVERR without it.
       Later accesses are answered OKAY.
   * - An MDIO command written while a frame is on the line
     - It is refused and counted in ``MDIO_STATUS``, and the frame in progress goes on.
   * - A host reset during a management frame
     - The frame is cut and ``mdio`` is released. The PHY ignores the part it saw and waits
       for the preamble of the next frame.
   * - A flash operation written while the controller is busy
     - It is refused and counted, and the operation in progress goes on. Writes to
       ``FLASH_ADDRESS`` and ``FLASH_BUFFER`` while busy are refused and counted as well.
   * - A read of ``FLASH_BUFFER`` while a page read fills it
     - The order is free. The word read is its old or its new value.
   * - A host reset during a flash program or erase
     - The operation is cut where it stands, and the page or sector holds unknown data. The
       fallback image then checks the record again.
   * - A flash part that stays busy past the poll limit
     - The operation is abandoned and ``FLASH_STATUS[2]`` is set. The next program or erase
       polls the part before it sends anything and is abandoned in the same way while the part
       stays busy. A program of the record sector is refused until that sector has been
       erased again.
