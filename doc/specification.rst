Mashamo-MET specification
=========================

Mashamo-MET is a triple-band GPS multipath-estimating tracker in IHP SG13G2. It sits beside a
survey receiver's main baseband, takes 2-bit I and Q samples of the L1, L2 and L5 bands at
45.012 Msps, correlates them for up to three satellites, fits the line of sight and up to two
reflections jointly across the three bands once per millisecond, and sends multipath-corrected
code and carrier measurements to the host as byte records. The host sets the chip up over SPI.

The core runs on ``clk_core`` at 135.036 MHz (7.405 ns), exactly three times the sample rate.
The board derives ``clk_core`` and ``clk_smp`` from one reference, so the two clocks are locked
in frequency but have no fixed phase. The chip is one flat sign-off level, ``mashamo_met``, with
the pad ring, all logic and eight SRAM macros. Ports, registers and the record format are given
in the interface description. This document gives the behaviour, the arithmetic, the floorplan
and the clocking.

``NUM_SAT`` (1 to 3) sets the number of satellite channels. The first synthesis chooses it, and
the value in the RTL is the one that the size and timing figures in the README refer to.

Data flow
---------

Samples enter on the west pads and are registered on ``clk_smp``. An 8-deep asynchronous FIFO
carries each 12-bit sample word and its time-mark bit into the ``clk_core`` domain. Three
correlator banks, one per band, take each popped sample in a frame of three core cycles. Slot
*s* of the frame serves channel *s*, so one datapath serves ``NUM_SAT`` channels. Every
millisecond, at the marked sample, each channel dumps eight complex taps into its band's shape
bank. The estimator then fits each enabled channel in turn through the crossbar, the CORDIC
converts the fitted amplitudes to magnitude and phase, and the formatter sends one record per
epoch on the east pads.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Pad ring
     - ``mashamo_met``
     -
     - 64 pads behind wrappers, each with its pad cell and its 70 um bond pad, the core instance ``u_core``
   * - Clocks and resets
     - ``clk_rst``
     - all
     - Test-mode clock muxes, ``clk_rec`` divider, reset synchronizers, domain reset bits
   * - Sample interface
     - ``smp_if``
     - ``clk_smp``, ``clk_core``
     - Input registers, mark edge, 8-deep Gray-pointer FIFO, overflow and underflow status
   * - Correlator bank (x3)
     - ``corr_bank``
     - ``clk_core``
     - NCOs, code generators, tap history, accumulators, sign decision, holding registers, snapshots, dump
   * - Crossbar
     - ``xbar``, ``bank_port`` (x8)
     - ``clk_core``
     - Five-register path from the lanes to every bank and back, host access
   * - Estimator
     - ``est_seq``, ``est_lane`` (x4), ``est_update``
     - ``clk_core``
     - Fit schedule, four candidate scores per cycle, normalization, model and residual update
   * - CORDIC
     - ``cordic``
     - ``clk_core``
     - Pipelined vectoring CORDIC, one vector per cycle
   * - Formatter
     - ``rec_fmt``
     - ``clk_core``
     - Result buffer, 24,000-cycle epoch timer, byte output with parity and valid
   * - Host interface
     - ``spi_slave``, ``reg_file``
     - ``clk_spi``, ``clk_core``
     - SPI mode 0 slave, register map, posted memory requests, status and latency monitors

Samples and the time mark
-------------------------

Each band's I and Q are 2-bit sign-magnitude values. Bit 1 is the sign (1 is negative) and bit 0
the magnitude (1 is 3, 0 is 1), so a sample takes the values -3, -1, +1 and +3.

``smp_data`` and ``smp_mark`` are registered on the rising edge of ``clk_smp``. The time mark
is taken on its rising edge: the FIFO word written for a sample carries a mark bit that is 1 when
``smp_mark`` was sampled high with that sample and low with the previous one. That sample is the
marked sample, and it is the first sample of the new epoch. After a reset, a mark is taken only
after ``smp_mark`` has been sampled low.

The FIFO is written one ``clk_smp`` cycle after the input registers. Its pointers cross in Gray
code through two-flop synchronizers. The reader pops a word at the first ``clk_core`` edge at
which the FIFO is not empty and the correlator frame is free. A frame occupies the three cycles
after the pop, and the next pop can come at the edge that ends the frame's last slot. Because
``clk_core`` is exactly three times ``clk_smp``, the FIFO normally holds zero to two words. A
sample that arrives while the FIFO is full is lost and sets the sticky overflow flag. The sticky
underflow flag is set when the FIFO stays empty for 8 consecutive core cycles after the first
word popped since reset, discarded words included, which means that ``clk_smp`` has stopped or
runs slow. It is set once each time the FIFO runs empty, so a clear while it stays empty is not
followed by a new set.

In the core domain a marked word is accepted as an epoch boundary when it is the first mark
after reset, or when at least ``MARK_SPACING`` core cycles have passed since the last accepted
mark. A mark that comes earlier is ignored (the sample is processed as an ordinary sample) and
sets the ``MARK_EARLY`` flag. When ``MARK_TIMEOUT`` core cycles pass after an accepted mark
without another, the ``MARK_MISSING`` flag is set, once per epoch. The watchdog compares the time
since the mark with the register as it stands, so a timeout written below the time already passed
sets the flag as soon as the write takes effect. Both limits are registers.

The epoch counter (16 bits) counts accepted marks from zero after reset. Epoch *e* runs from
accepted mark *e* to accepted mark *e* + 1, and its record is sent after mark *e* + 1.

Clocks and the synchronized mark
--------------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Relation
   * - ``clk_core``
     - Pad, north
     - 7.405
     - Main clock. 40 ns in scan shift
   * - ``clk_smp``
     - Pad, west
     - 22.216
     - Frequency-locked to ``clk_core`` on the board, timed as asynchronous
   * - ``clk_spi``
     - Pad, north
     - 100 (at least)
     - Asynchronous, runs only inside frames
   * - ``clk_rec``
     - ``clk_core`` divided by 2
     - 14.810
     - Forwarded on the east side with the record bus

``clk_rec`` comes from one divider flop on the ungated ``clk_core`` branch. The flop is reset
only by ``rst_n`` and then toggles on every ``clk_core`` edge. The record output registers run
on ``clk_core`` and load only at the edges at which the divider output falls, so the record bus
changes on the falling edge of ``clk_rec`` and the host samples it on the rising edge. The
cycles that end in such an edge are the launch phase.

The synchronized mark is the first ``clk_core`` edge, at or after the edge that pops an accepted
marked word, at which ``clk_rec`` falls. The first byte of the record of the epoch that ended at
that mark is loaded into the record output registers exactly 24,000 ``clk_core`` cycles after
the synchronized mark. Since 24,000 is even, that edge is also a falling edge of ``clk_rec``.

Seen at the pins, the first record byte appears at the falling edge of ``clk_rec`` that lies
between 24,004 and 24,011 ``clk_core`` periods after the rising edge of ``clk_smp`` that first
samples ``smp_mark`` high. The spread covers the unknown phase between the clocks, the pointer
synchronizer, the frame in progress and the divider phase.

Correlator bank
---------------

Each bank has one datapath and ``NUM_SAT`` channel states. In slot *s* of a frame the datapath
reads channel *s*'s state, processes the frame's sample for it and writes the state back. The
state of a channel is clock-gated outside its slot. A channel that is not enabled keeps its
state and does nothing.

Carrier NCO
   A 32-bit phase accumulator and a 32-bit signed rate (``CAR_RATE``, cycles per sample times
   2\ :sup:`32`). After each sample the phase becomes phase + rate modulo 2\ :sup:`32`. A 32-bit
   whole-cycle count is incremented when a non-negative rate carries out of bit 31, and
   decremented when a negative rate gives no carry out of bit 31.

Carrier wipe-off
   With *p* the top three bits of the phase at the sample, the sample is multiplied by
   cos and -sin of the phase from these tables (index *p* = 0 to 7):
   cos = 2, 1, -1, -2, -2, -1, 1, 2 and sin = 1, 2, 2, 1, -1, -2, -2, -1.
   The mixed values are mI = I cos + Q sin and mQ = Q cos - I sin, each between -12 and 12.

Code NCO
   A 32-bit fraction of a chip and a 32-bit unsigned rate (``CODE_RATE``, chips per sample times
   2\ :sup:`32`, below one chip per sample). After each sample the fraction becomes fraction +
   rate modulo 2\ :sup:`32`, and a carry advances the code generator by one chip.

Code generator
   Two Fibonacci shift registers A and B of *W* bits (*W* is 10 for L1, 27 for L2 and 13 for L5),
   a chip count and a count for register A (14 bits each). The generator's chip is
   A[*W*-1] xor B[*W*-1], where 0 stands for +1 and 1 for -1. On an advance, each register
   shifts up by one bit and takes into bit 0 the parity of its contents ANDed with its tap mask
   (``A_TAPS``, ``B_TAPS``). Then, if the chip count was ``CODE_LEN``, the count becomes 0, both
   counts restart and A and B load ``A_INIT`` and ``B_INIT``. Otherwise the count increments, and
   if the count of register A was ``A_LEN``, that count becomes 0 and A loads ``A_INIT``,
   otherwise it increments. ``CODE_LEN`` and ``A_LEN`` are the code length and register A's
   length, each minus one. With A_LEN at least CODE_LEN, register A restarts only with the code.

Chip history and taps
   The history keeps the generator's last four chips, so that five chips are known: the
   generator's own (position 0) and the four before it (positions 1 to 4). The prompt chip is
   position 2, so the generator leads the prompt by two chips. Tap *k* has a signed offset
   *d*\ :sub:`k` in 1/64 of the band's chip, from -128 to 127, where a positive offset is a late
   tap. With *f* the top six bits of the code fraction, *t* = *f* - *d*\ :sub:`k`, and the tap
   uses the chip at position 2 - floor(*t* / 64).

Accumulation
   Each tap has two pairs of 16-bit saturating accumulators: the part before the code period
   start (B) and the part after it (A). For tap *k* with chip value *v* (+1 or -1), the sample
   adds v mI to the I accumulator and v mQ to the Q accumulator of the current part. Saturation
   is at -32768 and 32767 on every addition. The part switches from B to A after the sample in
   which the generator advances to chip count 2 (the prompt chip starts a new code period). It
   switches at most once in an epoch.

Order in a slot
   The sample's contributions are computed from the state before the slot, and then both NCOs
   are updated.

Dump at an accepted mark
   In the marked sample's slot, before the sample is accumulated, each enabled channel forms its
   dump. The sign applies to the after part: mode 0 adds it, mode 1 subtracts it, and in the
   automatic modes (2 and 3) it is subtracted when
   Bi\ :sub:`p` Ai\ :sub:`p` + Bq\ :sub:`p` Aq\ :sub:`p` < 0, using bits 15 to 6 of each
   accumulator of the prompt tap *p* (``PROMPT``) as signed 10-bit values. This keeps the prompt
   power where a data bit or secondary-code chip flips at the code period start. Each tap's
   dumped I and Q are sat16(B + A) or sat16(B - A), and go into the channel's 16 holding
   registers, with the sign decision. The B accumulators then take the marked sample's
   contributions, A is cleared, and the part returns to B. The code count, code fraction,
   carrier cycle count and carrier phase before the slot's update are kept as the channel's
   snapshot.

Start and stop
   A channel starts at the accepted mark at which its enable bit becomes active. Its generator
   then loads ``A_START``, ``B_START``, ``COUNT_START`` and ``COUNT_A_START``, the code fraction
   loads ``CODE_FRAC_START``, and the carrier phase, cycle count, history and accumulators clear.
   The marked sample is its first sample. Its holding registers clear, because it ran no epoch.
   A channel whose enable becomes inactive at a mark dumps that epoch and then stops.

Shape write
   After the marked frame's last slot, the bank writes the holding registers of every channel
   that was enabled in the ending epoch into its shape bank, one word per cycle, channel 0 first
   and tap 0 first. The word address is 32 x (epoch mod 8) + 8 x channel + tap, and the word
   holds I in bits 31 to 16 and Q in bits 15 to 0. The last write ends the dump, and the
   estimator can start.

Reference grid and interleave
-----------------------------

Delays are searched on one grid of 1/64 of an L1 C/A chip (15.27 ns), shared by the three
bands. Each band's reference correlation function R\ :sub:`b`\ (*n*) is held at 1/64 of its own
chip over plus or minus 2 of its own chips, 257 points, index *n* from 0 to 256 with the peak
at 128. The values are 16-bit signed, and a peak of 16,384 stands for 1.0.

For a tap with offset *d* and a ray at grid delay *t*, the band's index is
*n* = 128 + *d* - *s*\ :sub:`b` *t*, where *s*\ :sub:`b` is 1 for L1 and L2 (1.023 Mcps) and 10 for
L5 (10.23 Mcps). An index outside 0 to 256 is not read, and the value is taken as zero.

.. list-table:: Reference bank interleave
   :header-rows: 1

   * - Band
     - Bank holding index *n*
     - Word address
   * - L1 (b = 0), L2 (b = 1)
     - *n* mod 4
     - 65 b + floor(*n* / 4)
   * - L5 (b = 2)
     - floor(*n* / 2) mod 4
     - 65 b + 2 floor(*n* / 8) + (*n* mod 2)

Four consecutive candidate delays give four indices that lie in four different banks, for every
band. For L1 and L2 the indices are consecutive. For L5 they are 10 apart, and floor(*n* / 2)
moves by 5, which is 1 modulo 4.

The fit
-------

A fit works on one channel's 24 shape words of the ending epoch, y\ :sub:`b,k` for band *b*
and tap *k*, with the tap offsets d\ :sub:`b,k` that were active while that epoch was
correlated. It models the shapes as the sum of three rays. Ray 0 is the line of sight, with its
own delay t\ :sub:`b` in each band, because the bands' replicas can be offset from each other by
the ionosphere and by the receiver. Rays 1 and 2 are reflections, whose excess delay e\ :sub:`r`
is shared by the three bands, so that their delay in band *b* is t\ :sub:`b` + e\ :sub:`r`. Every
ray has its own complex amplitude a\ :sub:`b,r` in each band.

The residual bank holds the total residual T, the ray residual U and the three ray models
M\ :sub:`r`, 24 words each, with I in bits 31 to 16 and Q in bits 15 to 0.

.. list-table:: Residual bank layout
   :header-rows: 1

   * - Words
     - Contents
   * - 8 b + k
     - T\ :sub:`b,k`
   * - 32 + 8 b + k
     - U\ :sub:`b,k`
   * - 64 + 32 r + 8 b + k
     - M\ :sub:`r,b,k`

Load
   T takes the shape words, and every model word is cleared.

Ray step for ray *r*
   1. Form the ray residual U = sat16(T + M\ :sub:`r`) for all 24 words, I and Q apart.
   2. Take the other ray's reference from the ray residual (below), then search the window for
      the ray. For a candidate, band *b*'s delay is the candidate itself for ray 0, and
      t\ :sub:`b` + candidate for a reflection. Each band gives

      - c\ :sub:`b` = sum over *k* of W\ :sub:`b,k` R\ :sub:`b`\ (*n*\ :sub:`b,k`), complex,
        exact, and the scaled power p\ :sub:`b` = ci\ :sup:`2` + cq\ :sup:`2`, where ci and cq
        are sat16(c / 2\ :sup:`17`) with the quotient truncated toward zero,
      - the reference energy E\ :sub:`b` = 2\ :sup:`16` x sum over *k* of
        r\ :sub:`k`\ :sup:`2`, where r\ :sub:`k` = R\ :sub:`b`\ (*n*\ :sub:`b,k`) >> 8 is the
        reference value's high byte,
      - the cross sum x\ :sub:`b` = sum over *k* of r\ :sub:`k` h\ :sub:`b,k`,
      - the ratio g = sat16((x\ :sub:`b` v\ :sub:`b`) >> 14) and the divisor
        D\ :sub:`b` = floor(E\ :sub:`b` / 2\ :sup:`10`) - ((g x\ :sub:`b`) >> 6).

      D\ :sub:`b` is the energy of the candidate's reference outside the other ray's, in units of
      2\ :sup:`10`. The band's score is the least-squares measure p\ :sub:`b` / D\ :sub:`b` in
      fixed point,

         q\ :sub:`b` = min(floor(p\ :sub:`b` x 2\ :sup:`11` / D\ :sub:`b`), 2\ :sup:`24` - 1),

      and q\ :sub:`b` = 0 when E\ :sub:`b` is below 2\ :sup:`28` or D\ :sub:`b` is below
      2\ :sup:`14`. For ray 0 each band keeps its own best delay by q\ :sub:`b`. For a reflection
      the score is q\ :sub:`0` + q\ :sub:`1`, and the best excess delay is shared by the three
      bands. L5's q\ :sub:`2` is formed but not added. Candidates are scored from the lowest
      delay up, and a candidate replaces the best only with a strictly greater score, so the lowest
      delay wins a tie.

      The score is the residual energy that the candidate removes when the other ray's amplitude
      is fitted again beside it, so each ray step is a least-squares step of the two rays
      together, on L1 and L2 for the excess delay and on each band alone for the line of sight.
      Scored alone, a reflection's candidates whose reference reaches only the late taps gain from
      the part of the reflection that the line of sight took up, and the search runs to the end
      of its window.

      L5 is left out of the excess delay because its line of sight is placed on the shared grid,
      and one grid step is 10 of L5's index steps. When L5's true delay lies between two steps,
      the line of sight leaves a residual of several percent of L5's amplitude. With L5's line of
      sight near the table's centre, only a reflection candidate within about one L5 chip
      (7 grid steps) reaches L5's taps, so that candidate takes up the misfit, and L1's and L2's
      scores vary too little across the window to outweigh it. L5's reflection amplitude is
      still fitted at the shared delay in step 3. Note that L1's and L2's divisors fall below
      their floor for a candidate within about 6 grid steps of the line of sight, so no band
      scores a reflection that close, and the search places it at or beyond that distance.

      The energy floor is the energy of one tap at the peak of a reference
      table scaled to 16384. A candidate whose taps reach only the table's tails has little
      energy, and its noise would outscore the true peak once divided by it, so such a band adds
      nothing. The second floor, 2\ :sup:`24` in units of E, drops a candidate whose reference
      lies almost along the other ray's, where the divisor is mostly rounding. The energies and
      the cross sum are formed from the reference values' high bytes, so that each lane needs
      only byte multipliers for them. The sums are scaled by
      2\ :sup:`17`, so that ci reaches full scale only for tap words near 32,767 on every tap.
   3. Normalize at the best delay, on U: E\ :sub:`b` = sum over *k* of R\ :sub:`b`\ (*n*)\ :sup:`2`,
      and a\ :sub:`b` = c\ :sub:`b` x 16384 / E\ :sub:`b`, I and Q apart, truncated toward zero
      and saturated to 16 bits. A zero E\ :sub:`b` gives a zero amplitude.
   4. Write the new model M\ :sub:`r,b,k` = sat16((a\ :sub:`b` R\ :sub:`b`\ (*n*)) >> 14), with an
      arithmetic shift, I and Q apart, and the new total residual T = sat16(U - M\ :sub:`r`).

Other ray
   A reflection's search takes out the line of sight, at t\ :sub:`b`. From the second iteration
   on, and only when ``REFL_COUNT`` is 1 or more, ray 0's search takes out ray 1, at
   t\ :sub:`b` + e\ :sub:`1`. Ray 0's search in the first iteration, and every ray 0 search
   when ``REFL_COUNT`` is 0, takes out nothing, and its score is p\ :sub:`b` over
   floor(E\ :sub:`b` / 2\ :sup:`10`). For the other ray's delay, with *n* its index in tap *k*:

   - c0 = sum over *k* of U\ :sub:`b,k` R\ :sub:`b`\ (*n*), complex,
   - the reference bytes h\ :sub:`b,k` = R\ :sub:`b`\ (*n*) >> 8, and E0 = 2\ :sup:`16` x sum
     over *k* of h\ :sub:`b,k`\ :sup:`2`,
   - the reciprocal v\ :sub:`b` = floor(min(floor(2\ :sup:`40` / floor(E0 / 2\ :sup:`10`)),
     2\ :sup:`24` - 1) / 2\ :sup:`8`),
   - the amplitude a0 = sat16((c0i v\ :sub:`b`) >> 11), with c0i = sat16(c0 / 2\ :sup:`17`)
     truncated toward zero, I and Q apart,
   - the search words W\ :sub:`b,k` = sat16(U\ :sub:`b,k` - ((a0 h\ :sub:`b,k`) >> 6)), I and Q
     apart.

   v\ :sub:`b` and a0 are 0 when E0 is below 2\ :sup:`28` and when nothing is taken out. Every
   shift is arithmetic, so it rounds toward minus infinity.

Iterations
   A fit is four iterations of ray 0, ray 1 and ray 2 in that order. Rays beyond the channel's
   ``REFL_COUNT`` are skipped and report zero.

.. list-table:: Search windows (grid steps)
   :header-rows: 1

   * - Step
     - Candidates
   * - Ray 0, iteration 1
     - ``LOS_START`` to ``LOS_START`` + ``W1_LOS`` - 1, the same for every band
   * - Reflection, iteration 1
     - ``REFL_START`` to ``REFL_START`` + ``W1_REFL`` - 1
   * - Ray 0, iterations 2 to 4
     - t\ :sub:`b` - ``WN``/2 + s to t\ :sub:`b` + ``WN``/2 - 1 + s, around each band's own last
       estimate
   * - Reflection, iterations 2 to 4
     - max(1, e\ :sub:`r` - m - ``WN``/2 + s) for ``WN`` candidates

The shift s is ``WN``/2 when the same ray's search in the previous iteration ended on the highest
candidate of its window, -``WN``/2 when it ended on the lowest, and 0 otherwise. For ray 0 each
band takes s from its own search. s is 0 in iteration 2, whose previous search covered the first
window. A search that ends on its window's edge has not found the peak, so the next window moves
on past it. With every score 0 the lowest candidate wins, so such a search ends on the lowest
edge. The centre move m is floor((u\ :sub:`0` + u\ :sub:`1`) / 2), where u\ :sub:`b` is how far
ray 0's search of the same iteration moved t\ :sub:`b` in L1 and L2. Ray 0's search takes the
reflection out at its last absolute delay, t\ :sub:`b` + e\ :sub:`1` before the move, so the
reflection's window is centred on that delay again.

The window registers are rounded down to a multiple of 4 and clamped in hardware to at least 4
and at most 96 (``W1_LOS``), 96 (``W1_REFL``) and 16 (``WN``). ``REFL_START`` is at least 1.
The phases of a ray step are: form the ray residual (24 words, two reads and one write each),
take the other ray's reference (24 cycles of reads and 9 in which its reciprocal and amplitude
settle), search (24 cycles for each group of four candidates), normalize the three amplitudes,
and write the model and the total residual (24 words, one read and two writes each). Each fit
also loads the channel's 24 shape words and clears its 72 model words once.

A fit takes a fixed number of ``clk_core`` cycles. It depends only on the channel's windows after
rounding and clamping and on R, the number of reflections searched (``REFL_COUNT``, where a stored
3 counts as 2). The shapes, the reference table, ``LOS_START``, ``REFL_START`` and host requests do
not change it. A reflection beyond ``REFL_COUNT`` is skipped without taking any cycles, so a fit
has 4 (1 + R) ray steps. ``FIT_CYCLES`` counts

   152 + 229 x 4 (1 + R) + 6 x (``W1_LOS`` + 3 ``WN``) + 6 x R (``W1_REFL`` + 3 ``WN``)

cycles for every fit.

.. list-table:: Cycles of a fit
   :header-rows: 1

   * - Part
     - Cycles
   * - Each fit, besides its ray steps
     - 152
   * - Each ray step, besides its candidates
     - 229
   * - Each candidate searched
     - 6

With the planned windows (64, 96 and 16, R = 2) a fit takes 5,300 cycles, and with the largest
(96, 96 and 16, R = 2) it takes 5,492, inside the limit of 5,500. With the planned windows and
one reflection it takes 3,520 cycles, and with none 1,740. A ray step's fixed part includes the
15 cycles in which the last candidates' scores pass the score dividers. Three channels take at
most 16,476 cycles after the dump at the largest windows, and a record takes about 450 cycles, inside the
24,000-cycle deadline. The CORDIC converts one channel's nine amplitudes while the next channel
is fitted.

Results of a fit
   Per band the line-of-sight delay t\ :sub:`b`, the excess delays e\ :sub:`1` and e\ :sub:`2`,
   and the nine amplitudes a\ :sub:`b,r`. A skipped reflection reports delay 0 and amplitude 0.

Crossbar
--------

The lanes, the residual broadcast and the host reach the eight banks over a fixed path of five
registers, the same for every bank:

1. Edge 0: the issue register in the hub launches the lane addresses, the lane bank selects,
   the broadcast address and the write data.
2. Edge 1: the request register at the macro's pins captures them.
3. Edge 2: the SRAM samples the address.
4. Edge 3: the capture register at the macro's data pins takes the read data.
5. Edge 4: the return register in the hub takes it.
6. Edge 5: the lane operand register takes it after the lane's bank select.

The crossbar latency is thus 5 cycles from address issue to operand for every bank. Each lane
reads one reference bank a cycle, and the four lanes always read four different banks. The
32-bit broadcast reads one of the residual and shape banks a cycle into the broadcast operand
register that every lane uses. Writes follow edges 0 to 2, so a read issued in the cycle after
a write to the same word returns the new data. A single-port bank takes one access a cycle, and
the sequencer never issues two. A valid bit travels with every read through the five registers,
and an index outside the table gives an invalid read whose operand is zero.

The shape banks are two-port macros without conflict handling. The fit's first shape read comes
after the last dump write, and host access to a shape bank is held off from the accepted mark to
the end of the dump, so that port A never writes the word that port B reads in the same cycle.

Host memory requests
--------------------

The host reads and writes the SRAMs through posted requests (see the interface description).
A request is granted through the crossbar only while the estimator is idle, and a shape-bank
request also only outside the dump. The estimator is busy from the end of the dump until the
last enabled channel's fit has been written, at most 16,550 cycles after an accepted mark, so a
request waits at most 16,650 cycles. ``STATUS.MEM_BUSY`` is set while a request waits. The
crossbar's hub and each bank port, with its SRAM, run on clock branches of their own, all
enabled together by the sequencer, the dump and a granted host request.

CORDIC
------

The CORDIC takes one complex amplitude (x, y), 16 bits each, per cycle, and returns its
magnitude and phase. It works on 18-bit values (two guard bits), so that the pre-rotation of
-32,768 and the gain of 1.6468 cannot overflow.

1. A zero vector gives magnitude 0 and phase 0.
2. Quadrant pre-rotation: if x < 0 and y >= 0, (x, y, z) becomes (y, -x, 16384). If x < 0 and
   y < 0, it becomes (-y, x, -16384). Otherwise z is 0.
3. Sixteen iterations, *i* from 0 to 15: if y >= 0, x becomes x + (y >>> i), y becomes
   y - (x >>> i) and z becomes z + atan\ :sub:`i`; otherwise x becomes x - (y >>> i), y becomes
   y + (x >>> i) and z becomes z - atan\ :sub:`i`. The shifts are arithmetic and use the values
   from before the iteration. atan\ :sub:`i` = round(atan(2\ :sup:`-i`) x 32768 / pi).
4. The magnitude is bits 16 to 1 of x, which still carries the gain of 1.6468. The phase is z
   modulo 2\ :sup:`16`, in units of 2 pi / 65536.

Records
-------

Each epoch's record starts exactly 24,000 cycles after the synchronized mark that ends it. The
record bus sends one byte per ``clk_rec`` cycle with ``rec_valid`` high, and ``rec_parity`` is
the XOR of the eight data bits (even parity over nine bits). Between records ``rec_valid`` is low
and ``rec_data`` and ``rec_parity`` are zero. The interface description gives the byte layout.

The corrected code and carrier measurements of band *b* are

- code: ({count - 2, fraction[31:16]} - 1024 s\ :sub:`b` t\ :sub:`b`) modulo 2\ :sup:`32`, in
  1/65536 of the band's chip, where count and fraction are the snapshot's and count - 2 is the
  prompt chip, taken modulo 2\ :sup:`16`, so counts 0 and 1 give 0xFFFE and 0xFFFF,
- carrier: ({cycles[15:0], phase[31:16]} + the line-of-sight phase, sign-extended) modulo
  2\ :sup:`32`, in 1/65536 of a carrier cycle.

The record's epoch field is the number of the epoch that ended, and its settings field the
epoch at which the settings it was correlated and fitted with became active.

Settings and the mark
---------------------

Rates, tap offsets, sign modes, code generator settings, windows and the channel enables are
written into shadow registers. Writing 1 to ``CTRL.COMMIT`` makes them pending, and they become
active at the next accepted mark. A commit written in the same cycle as the mark is accepted
applies at the following mark. At the mark the settings that were active during the ending epoch
are kept for its fit and record, so that a change of tap offset never reaches the shapes that
were measured with the old one.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - ``rst_n``
     - Pad, asserts asynchronously, released through a synchronizer in each of ``clk_core`` and
       ``clk_smp``
     - Everything, including the ``clk_rec`` divider and the SPI logic
     - 100 ns with ``clk_core`` and ``clk_smp`` running (three ``clk_smp`` periods and more)
   * - Core datapath (``CTRL.CORE_RST``)
     - Register bit
     - Correlators, crossbar, estimator, CORDIC, formatter, epoch counter, the FIFO as a unit
     - Held by hardware for 8 ``clk_core`` cycles, then the bit clears
   * - Sample domain (``CTRL.SMP_RST``)
     - Register bit
     - Input registers and the FIFO as a unit
     - Held until the ``clk_smp`` domain acknowledges it, at least 3 ``clk_smp`` cycles
   * - SPI frame
     - ``spi_cs_n`` high, or ``rst_n``
     - SPI shift register and bit counter
     - ``spi_cs_n`` high for 50 ns between frames

A reset of one domain alone does the following:

- Either domain's reset clears both FIFO pointers and both pointer synchronizers. The writer is
  held until the reader is out of reset, and the reader then discards words until the next
  marked word, so that no old sample or mark is replayed. The reader's reset asserts and
  releases at ``clk_core`` edges, the sample-domain request taking effect through its
  synchronizer, so that every ``clk_core`` unit takes an accepted mark, or misses it, together.
- The core datapath reset leaves the register file, the shadow and pending settings and the
  SPI logic alone. Enabled channels restart at the first accepted mark after the reset. That
  mark starts an epoch but ends none, so it writes no shapes and starts no fit. The
  record output registers clear only at a launch-phase edge, so that the record bus still
  changes only on a falling edge of ``clk_rec``.
- A monitor measurement in progress while ``CTRL.CORE_RST`` or ``CTRL.SMP_RST`` is set is aborted
  and not counted, so a record whose mark and first byte have ``CTRL.SMP_RST`` between them is not
  counted, and a fit running then is not counted in ``FIT_CYCLES``.
- The record of the first epoch that ends after a reset has its first-epoch flag set.
- Each reset bit clears only when its domain acknowledges it, so that a bit that reads 1 means
  the reset is still in progress.
- No port accepts a transfer while the logic behind it is in reset: marked words are discarded
  until the reader is running, and SPI frames are ignored until ``spi_cs_n`` has been high after
  ``rst_n``.

The SPI logic is reset asynchronously by ``rst_n`` low or ``spi_cs_n`` high, and released when
``spi_cs_n`` falls. After ``rst_n`` the command of a frame is carried out only if ``spi_cs_n``
has been high for at least 50 ns since ``rst_n`` was released, so a frame cut by an ``rst_n``
pulse is ignored to its end.

Test mode
---------

``test_mode`` high puts every flop on ``clk_core`` through the clock muxes, takes every
asynchronous reset straight from the ``rst_n`` pad, and gates off the reset bits and the
``spi_cs_n`` framing reset. Full scan uses eight chains with scan inputs on ``smp_data[7:0]`` and
scan outputs on ``rec_data[7:0]``, negative-edge flops at the chain heads and lockup latches
where a chain changes clock branch. ``scan_en`` selects shift. ``test_mode`` may change only while
``rst_n`` is low. Clock gates are ``sg13g2_slgcp_1`` with their test enable on ``scan_en``.

The chains are stitched after global placement. The core is cut into eight bands from south to
north with equal numbers of flops, and chain k holds band k's flops, ordered west to east by
clock branch and along short strips inside a branch. In each band the ``clk_spi`` branch comes
first and the ``clk_smp`` branch last, so no chain links those two unrelated clocks, and the
stitcher stops if it would. Where the chain moves to another branch a
lockup latch (``sg13g2_dllrq_1``, reset tied high) is clocked by the branch it leaves. The one
falling-edge flop (``spi_miso``) heads the chain of its band, and every synchronizer's first stage
is followed directly by its second, so no chain ends on a first stage. In test mode each record
data pad shows its chain's last flop through a mux (``u_scan_out_k``). To shift, set
``test_mode`` while ``rst_n`` is low, release ``rst_n``, hold ``scan_en`` high and clock
``clk_core`` at 40 ns. A chain's length in cycles is its number of flops (1,353 to 1,357 at the
RTL freeze, given with the chain order in ``scan_chains.json`` of the flow).

Floorplan
---------

The die is square. Samples enter on the west side and records leave on the east side, as the
front end and the host sit on the board. The core is sized for 53% utilization of standard
cells and SRAMs at RTL freeze, and its side is the larger of two figures:

.. list-table:: Core size (floorplan stage of the flow)
   :header-rows: 1

   * - Basis
     - Value
   * - Standard cells after scan replacement, ``NUM_SAT`` = 1
     - 1,217,985 um2
   * - SRAMs (three 702.83 x 136.97, four 236.80 x 118.78, one 416.64 x 118.78)
     - 450,797 um2
   * - Side for 53% utilization, sqrt((1,217,985 + 450,797) / 0.53)
     - 1,774.4 um
   * - Side for the macro columns: west 702.83 + 4 x 20 = 782.8, east 2 x 236.80 + 4 x 20 + 60 = 613.6
     - 1,396 um
   * - Core side, on the row grid
     - 1,775 um
   * - Ring margin: 140 um of seal ring and bond pads, 180 um of pad cells, 30 um of core ring
     - 350 um a side
   * - Die side
     - 2,475 um

The RTL is frozen at commit 10155fa, and the table gives the floorplan stage's figures at that
commit: a die of 2,475 x 2,475 um (6,125,625 um2) around a core of 1,775 x 1,775 um. After the
freeze an RTL change needs a reason from a report, a review or a failing test.

Sixteen pads with two corners need about 1,640 um a side, so the core sets the die. The pad order
on each side is in the interface description's port table and in ``rtl/mashamo_met.sv``. Each
clock pad sits in the middle of its bus's pads.

The columns are set by the macros. The west column holds three band slices, L1 in the north, L2
in the middle and L5 in the south, each with its shape bank along its top edge in R0, pins facing
down into the band's correlator logic. The east column holds the crossbar hub in the middle, two
reference banks north of it (R0) and two south of it (MX) with their pins facing the hub, and the
residual bank beside the hub. A north-to-south corridor of at least 60 um in the east column is
kept free of macros for the ``clk_core`` root and the host wiring. The CORDIC and the formatter lie
between the hub and the east pads, and the SPI slave near the north pads.

Global placement holds each correlator bank in its band's slice, west of the reference banks and
clear of the shape banks' port channels, since signals cross an SRAM only on Metal5 (east to west)
and a bank with cells on both sides of a shape bank routes round it. The rows between the core
edge and each shape bank take no cells. Each bank port's request and capture registers are placed
by script in rows under their macro's pins. SRAMs keep a halo of 20 um and a channel of 40 um where pins face logic. Signals route on
Metal1 to Metal5 and cross the SRAMs only on Metal5. A core ring on TopMetal1 and TopMetal2 is fed
from the eight core supply pairs, with straps of both across the core, and Metal5 straps cross
each SRAM to reach its Metal4 supply pins.

Clock tree
   ``clk_core`` enters from its north pad and drives a root buffer placed in the east column's
   corridor at mid height. The tree below it respects the kit's fanout limit of 8, with clusters
   of at most 8 flops. Before the tree is built, each clock gate is moved to the centre of the
   cells that it clocks, because its weak output must not drive a long wire, and a gate of more
   than 400 registers is copied so that each copy clocks about 350. The tree builder hangs each
   gate on a leaf
   like a register, so a gated branch's own tree adds to the full depth. Every
   gate whose branch arrives more than 0.2 ns after the median is therefore lifted onto the root
   buffer's net, latest first, behind shared buffers of at most eight gates placed at each
   group's centre, and buffers beside the gate then bring its branch back to the median of the
   branches left in place. The SRAMs' crossbar-side clocks share
   their bank port's gated branch, and the shape banks' dump-side clocks arrive from the top of
   the tree, ahead of the flops.

   The record data, parity, valid and interrupt flops and the ``clk_rec`` divider share one
   branch of their own, two leaf buffers below one head buffer. The head is fed from a higher
   level of the tree while the branch arrives more than 0.15 ns after the mean arrival of all
   registers, from which the record bus budgets count, and buffers are added ahead of it while
   the branch arrives more than 0.15 ns before that mean. Any clock net left with more than 8 loads, and the divider's
   output, are split behind buffers of 8 loads each.

Timing budget of the crossbar hops
   The long hops are the issue register to the request registers (three 32-bit broadcast buses)
   and the capture registers back to the hub (the 64-bit lane return and the 32-bit word). Each
   has one cycle for up to about 1.7 mm of wire at this die size. The SRAM read itself is the
   tightest internal stage: clock to output at the slow corner is 5.25 to 5.57 ns into at most
   0.064 pF, which leaves about 1.1 ns with OCV and uncertainty, so the capture registers sit
   next to the data pins with no logic between.
