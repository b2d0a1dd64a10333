Mashamo-MET interface
=====================

This is what you see at the pins and in the registers. It is complete enough to verify the chip
from, together with the arithmetic in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Timing
     - Function
   * - ``smp_data[11:0]``
     - in
     - west
     - ``clk_smp``
     - Samples. [1:0] L1 I, [3:2] L1 Q, [5:4] L2 I, [7:6] L2 Q, [9:8] L5 I, [11:10] L5 Q. Scan inputs [7:0] in test mode
   * - ``clk_smp``
     - in
     - west
     -
     - Forwarded sample clock, 45.012 MHz
   * - ``smp_mark``
     - in
     - west
     - ``clk_smp``
     - Time mark, taken on its rising edge
   * - ``rec_data[7:0]``
     - out
     - east
     - ``clk_rec``
     - Record byte. Scan outputs in test mode
   * - ``rec_parity``
     - out
     - east
     - ``clk_rec``
     - XOR of ``rec_data``
   * - ``rec_valid``
     - out
     - east
     - ``clk_rec``
     - A record byte is on the bus
   * - ``clk_rec``
     - out
     - east
     -
     - ``clk_core`` divided by 2. Data changes on its falling edge
   * - ``rec_epoch_irq``
     - out
     - east
     - ``clk_rec``
     - Interrupt, high while a flag enabled in ``IRQ_EN`` is set. Changes on the falling edge of ``clk_rec``, with the record bus
   * - ``clk_spi``
     - in
     - north
     -
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - in
     - north
     - ``clk_spi``
     - SPI chip select, low during a frame
   * - ``spi_mosi``
     - in
     - north
     - ``clk_spi``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - north
     - ``clk_spi``
     - SPI data out, changes on the falling edge. Driven at all times, 0 outside read data
   * - ``clk_core``
     - in
     - north
     -
     - Core clock, 135.036 MHz
   * - ``rst_n``
     - in
     - north
     -
     - Reset, low active, asynchronous assertion
   * - ``scan_en``
     - in
     - south
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - south
     -
     - Test mode. Changes only while ``rst_n`` is low

Because ``spi_miso`` is always driven, the chip must be the only device on its SPI bus.

SPI frames
----------

A frame starts when ``spi_cs_n`` falls and ends when it rises. Bits are sent most significant
first. The first byte is the command, the next two bytes are the address.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Frame after the address
   * - 0x02 register write
     - One or more 32-bit words. The address increments after each word
   * - 0x03 register read
     - One dummy byte, then one 32-bit word from ``spi_miso``. Later bits read as 0
   * - 0x12 memory write
     - One or more 32-bit words, each posted as a memory write. The address increments after each word
   * - 0x13 memory read
     - One dummy byte, then one 32-bit word from ``spi_miso`` (below)

Any other command byte makes the rest of the frame be ignored. A write word that is cut short by
``spi_cs_n`` rising is discarded. A register write takes effect in the core within 10
``clk_core`` cycles of the last bit. ``spi_cs_n`` must stay high for at least 50 ns between
frames.

A memory address holds the bank in bits 10 to 8 and the word in bits 7 to 0. Bits 15 to 11 are
0. The address increments across banks, so word 255 of a bank is followed by word 0 of the next,
and word 255 of bank 7 by word 0 of bank 0.

.. list-table:: Memory banks
   :header-rows: 1

   * - Bank
     - Contents
     - Access
   * - 0 to 3
     - Reference banks 0 to 3, data in bits 15 to 0 (bits 31 to 16 read as the sign extension)
     - read and write
   * - 4, 5, 6
     - Shape banks L1, L2, L5
     - read; writes are discarded
   * - 7
     - Residual bank
     - read; writes are discarded

A memory write is posted when its last data bit arrives, and ``STATUS.MEM_BUSY`` is set until the
write has been done. A memory read is posted when the last address bit arrives. If it is done
before the rising ``clk_spi`` edge that samples the fourth bit of the dummy byte, the frame
returns the memory word. If it is done more than 3 ``clk_core`` cycles after that edge, the frame
returns the previous contents of ``MEM_RDATA``, ``FLAGS.MEM_LATE`` is set, and the word reaches
``MEM_RDATA`` when the read is done. A request posted while another is still waiting is
discarded and sets ``FLAGS.MEM_OVERRUN``. The frame of a discarded read returns ``MEM_RDATA`` as
it stands between that edge and 3 ``clk_core`` cycles after it. Requests are granted only while
the estimator is idle, and requests to the shape banks also only outside the dump, so a request
waits at most 16,650 ``clk_core`` cycles. While the estimator is idle a request is done within 12
``clk_core`` cycles, well before the edge that samples the fourth bit of the dummy byte.

Registers
---------

Registers are 32 bits wide at 12-bit word addresses. Unused bits read as 0, and writes to them
are ignored. An address that holds no register reads as 0. Registers of channels at or above
``NUM_SAT`` read as 0, and writes to them are ignored. A write burst wraps from address 0xFFF to
0x000. Shadowed fields become active at the first accepted mark after a commit.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D455431
   * - 0x001
     - ``CTRL``
     - RW
     - [0] ``COMMIT``: write 1 to commit the shadow settings, reads 1 until they are active. [1] ``CORE_RST``: write 1 to reset the core datapath, reads 1 until done. [2] ``SMP_RST``: write 1 to reset the sample domain, reads 1 until done. [3] ``FIT_EN``: fits run after each dump. Taken when the dump ends, so it applies to the fits that start then
   * - 0x002
     - ``STATUS``
     - RO
     - [0] ``MEM_BUSY``. [1] ``EST_BUSY``. [2] ``DUMP_BUSY``. [3] ``REC_BUSY``. [5:4] ``NUM_SAT``
   * - 0x003
     - ``FLAGS``
     - W1C
     - [0] ``FIFO_OVERFLOW``. [1] ``FIFO_UNDERFLOW``. [2] ``MARK_EARLY``. [3] ``MARK_MISSING``. [4] ``RECORD_DONE``. [5] ``MEM_LATE``. [6] ``MEM_OVERRUN``
   * - 0x004
     - ``IRQ_EN``
     - RW
     - Enables for the ``FLAGS`` bits
   * - 0x005
     - ``CH_ENABLE``
     - RW, shadowed
     - [2:0] channel enables. Bits at or above ``NUM_SAT`` read as 0
   * - 0x006
     - ``EPOCH``
     - RO
     - [15:0] number of the running epoch, 0xFFFF from reset to the first accepted mark. [31:16] epoch at which the active settings became active, 0 until settings first become active
   * - 0x007
     - ``MARK_SPACING``
     - RW
     - [19:0] least spacing of accepted marks in ``clk_core`` cycles, at least 24,500. Closer accepted marks are outside use, because each record (at most 448 cycles, from 24,000 cycles after its mark) must end before the next accepted mark. Reset 134,000
   * - 0x008
     - ``MARK_TIMEOUT``
     - RW
     - [19:0] watchdog for a missing mark in ``clk_core`` cycles. 0 turns the watchdog off. Reset 136,000
   * - 0x009
     - ``MEM_RDATA``
     - RO
     - Data of the last memory read done
   * - 0x010
     - ``XBAR_LATENCY``
     - RO
     - [7:0] least, [15:8] most crossbar latency seen, [31:16] reads measured
   * - 0x011
     - ``EPOCH_LATENCY_MIN``
     - RO
     - [19:0] least cycles from the synchronized mark to the first record byte
   * - 0x012
     - ``EPOCH_LATENCY_MAX``
     - RO
     - [19:0] most cycles, and [31:24] records measured
   * - 0x013
     - ``FIT_CYCLES``
     - RO
     - [15:0] longest channel fit in cycles, [31:16] fits measured
   * - 0x014
     - ``MONITOR_CLEAR``
     - WO
     - Write 1 to bit 0 to clear the four monitor registers. With nothing measured, a least field reads all ones and a most field 0

The reset value of every other read-write field is 0.

.. list-table:: Correlator registers, band b (L1 0x100, L2 0x200, L5 0x300), channel c at base + 0x20 c, all shadowed
   :header-rows: 1

   * - Offset
     - Name
     - Fields
   * - 0x00
     - ``CH_CTRL``
     - [1:0] ``SIGN_MODE`` (0 add, 1 subtract, 2 and 3 automatic). [6:4] ``PROMPT`` tap
   * - 0x01
     - ``CAR_RATE``
     - Signed carrier rate, cycles per sample times 2\ :sup:`32`
   * - 0x02
     - ``CODE_RATE``
     - Code rate, chips per sample times 2\ :sup:`32`
   * - 0x03
     - ``TAP_OFFSET_LO``
     - Signed 8-bit offsets of taps 0 to 3, tap 0 in [7:0]
   * - 0x04
     - ``TAP_OFFSET_HI``
     - Taps 4 to 7, tap 4 in [7:0]
   * - 0x05, 0x06
     - ``A_INIT``, ``B_INIT``
     - Chip-0 states of registers A and B, *W* bits
   * - 0x07, 0x08
     - ``A_TAPS``, ``B_TAPS``
     - Feedback tap masks, *W* bits
   * - 0x09
     - ``CODE_LEN``
     - [13:0] ``CODE_LEN``, [29:16] ``A_LEN``
   * - 0x0A, 0x0B
     - ``A_START``, ``B_START``
     - Register states at the start chip
   * - 0x0C
     - ``COUNT_START``
     - [13:0] chip count at start, [29:16] register A count at start
   * - 0x0D
     - ``CODE_FRAC_START``
     - Code fraction at start

Reads return the shadow value. *W* is 10 for L1, 27 for L2 and 13 for L5.

.. list-table:: Estimator registers, channel c at 0x400 + 0x10 c, all shadowed
   :header-rows: 1

   * - Offset
     - Name
     - Fields
   * - 0x0
     - ``WIN_LOS``
     - [7:0] ``LOS_START`` (signed), [23:16] ``W1_LOS``
   * - 0x1
     - ``WIN_REFL``
     - [7:0] ``REFL_START``, [23:16] ``W1_REFL``
   * - 0x2
     - ``WIN_TRACK``
     - [7:0] ``WN``, [9:8] ``REFL_COUNT`` (0 to 2; a written 3 is stored and read as 2)

Reads return the shadow value as written, apart from ``REFL_COUNT``. The clamps of the
specification apply when the value is used, so a ``REFL_START`` of 0 searches from 1.

Records
-------

Multi-byte fields are sent least significant byte first. Every record starts with an 8-byte
header, followed by a 72-byte block for each channel that was enabled in the epoch, in channel
order. With ``CTRL.FIT_EN`` low, or for a channel whose fit did not finish, the delays, magnitudes
and phases are zero, and the corrected code and carrier are the snapshot's with a zero delay and
phase.

.. list-table:: Header
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - 0xA5
   * - 1
     - Flags: [0] first epoch after a reset, [1] ``MARK_EARLY`` seen in the epoch, [2] ``MARK_MISSING`` seen, [3] FIFO overflow seen, [4] FIFO underflow seen, [5] a fit did not finish before the record
   * - 2, 3
     - Epoch number
   * - 4, 5
     - Settings epoch
   * - 6
     - Channel mask of the epoch
   * - 7
     - ``NUM_SAT``

.. list-table:: Channel block
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Channel number
   * - 1
     - [2:0] sign decisions, bit *b* for band *b* (1 is subtracted)
   * - 2 + 22 b to 5 + 22 b
     - Corrected code of band *b*
   * - 6 + 22 b to 9 + 22 b
     - Corrected carrier of band *b*
   * - 10 + 22 b, 11 + 22 b
     - Line-of-sight delay t\ :sub:`b` (signed grid steps)
   * - 12 + 22 b to 15 + 22 b
     - Line-of-sight magnitude, then phase
   * - 16 + 22 b to 19 + 22 b
     - Reflection 1 magnitude, then phase
   * - 20 + 22 b to 23 + 22 b
     - Reflection 2 magnitude, then phase
   * - 68, 69
     - Excess delay e\ :sub:`1`
   * - 70, 71
     - Excess delay e\ :sub:`2`

``FLAGS.RECORD_DONE`` is set once an epoch's record has been sent. With ``IRQ_EN`` bit 4 set and
the flag clear before, ``rec_epoch_irq`` rises at the falling edge of ``clk_rec`` at which
``rec_valid`` falls after the last byte, two ``clk_core`` periods after that byte went out. It
does not rise while any byte of the record is still to come.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host memory request during a fit
     - Waits until the estimator is idle, with ``MEM_BUSY`` set. A read returns in its own frame only if granted in time, else it sets ``MEM_LATE``
   * - Host request to a shape bank during the dump
     - Waits until the dump has ended, so a read of the slot being dumped returns the new word
   * - Dump write against the fit's first shape read
     - The fit starts after the last dump write
   * - Dump write against a host read of the same word
     - Cannot meet, since host shape access is held off during the dump
   * - ``COMMIT`` in the cycle before, of, or after an accepted mark
     - Before: active at this mark. In the same cycle or after: active at the next mark
   * - Register write to a shadow field while a commit is pending
     - The new value is committed with the pending commit
   * - ``FLAGS`` clear in the same cycle as a set of the same bit
     - The set wins, and the bit stays 1
   * - Two memory requests without a wait between
     - The second is discarded and ``MEM_OVERRUN`` is set
   * - ``rst_n`` or ``CTRL.CORE_RST`` between an accepted mark and its first record byte
     - That record is not sent
   * - ``rst_n`` during an SPI frame
     - No register or memory changes. The rest of the frame is ignored
   * - ``CTRL.SMP_RST`` between an accepted mark and its first record byte
     - The record is sent. The next record carries the first-epoch flag, and the FIFO underflow flag may be set while the sample domain is held
   * - ``CTRL.CORE_RST`` without a new commit
     - The active settings stay, and the settings epoch field keeps the number they were given before the reset
   * - Memory request waiting or in progress at ``CTRL.CORE_RST``
     - Done after the reset
   * - ``CTRL.CORE_RST`` and ``CTRL.SMP_RST`` written together
     - Both domains reset, and each bit clears when its own domain acknowledges
   * - Two crossbar reads of one single-port bank in one cycle
     - Never issued by the sequencer
