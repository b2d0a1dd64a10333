Design review
=============

The architecture was reviewed before RTL work against concrete cases: ordinary operation, limits and
errors, mode changes, and the budgets across boundaries and corners. A second review added rows
23 to 28, and row 29 comes from the first clock tree run, which changed the clock structure.
Each row gives the failing case, its severity (S is serious), the fix that the specification now
carries, and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 36 26

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - 1
     - Marks are 135,036 cycles apart, so against a free-running divide-by-2 the mark's parity is
       random, and in half the power-ups the first byte would leave at 24,001
     - S
     - One divider flop reset only by ``rst_n``. The synchronized mark is the first launch-phase
       edge at or after the pop
     - ``workload`` (epoch latency 24,000 at every mark, random clock phase, every byte on a falling
       edge of ``clk_rec``)
   * - 2
     - No code or carrier phase was captured at the mark, so the records could not be corrected
     - S
     - Snapshot of code count, fraction, carrier cycles and phase at the marked sample
     - ``workload`` (record bytes against the model)
   * - 3
     - One delay index for all bands places an L5 reflection ten times too close
     - S
     - Grid of 1/64 L1 chip, L5 index moves 10 per step, L5 interleaved by pairs
     - ``workload`` (a reflection outside the L5 table), ``host`` (grid edges of every band)
   * - 4
     - A sign flip at the code period start inside an epoch cancels the dumped shape
     - S
     - Before and after parts per tap, combined with a host or automatic sign at the mark
     - ``workload`` (an L5 channel whose sign flips at mid-epoch)
   * - 5
     - A 702.83 um shape bank with halos does not fit half of a 1,360 um core
     - S
     - Columns set by the macros, west about 780 um, east at least 620 um with a corridor
     - Flow floorplan check (``scripts/check_floorplan.py``)
   * - 6
     - 10 pF board loads exceed the output pads' Liberty limit, and the record bus allows only
       about 1.7 ns of data-to-clock skew
     - S
     - Pad outside pins listed as macro pins. Record data and ``clk_rec`` launched from one
       ``clk_core`` branch, ``rec_epoch_irq`` retimed to the same edges
     - Sign-off timing at slow and fast with 10 pF (not yet run; see the README)
   * - 7
     - Resetting one side of the FIFO replays old samples and marks
     - S
     - FIFO reset as a unit, writer held, reader discards words to the next mark, first epoch
       flagged, reset bits cleared on acknowledgement
     - ``resets``, ``reset_sweep``
   * - 8
     - A core clock 20 ppm slow overflows the FIFO in about 9 ms
     - S
     - Samples processed when popped, sticky overflow and underflow flags
     - ``ppm`` (50 ppm fast: no loss, 50 ppm slow: overflow flagged)
   * - 9
     - The first SPI bits after power-up are lost, and an ``rst_n`` pulse mid-frame decodes the rest
       as a new command
     - S
     - SPI reset by ``rst_n`` or ``spi_cs_n`` high, frame ignored after ``rst_n`` until
       ``spi_cs_n`` has been high
     - ``spi``, ``resets``
   * - 10
     - In scan shift a chain that sets a reset bit clears the datapath, and ``spi_cs_n`` resets the
       SPI flops
     - S
     - In test mode every asynchronous reset comes from the ``rst_n`` pad, reset bits and framing
       gated off
     - Scan shift simulation (not yet written; chains are not stitched)
   * - 11
     - Host table writes overlap fits, and a window write mid-search breaks the loop bound
     - S
     - Posted requests granted while the estimator is idle, busy bit, shadowed and clamped windows
     - ``host``
   * - 12
     - Rates in separate frames mix at a mark, and a tap offset change reaches shapes measured
       with the old one
     - 
     - Shadow set with a commit bit. The fit and record of an epoch use the settings active during it
     - ``settings`` (commit at mark -1, 0, +1), ``workload`` (offset change in epoch 1)
   * - 13
     - A fit's first shape read can meet the dump write on the same word
     - 
     - First shape read after the last dump write, wrapper assertion on the two-port macro
     - ``workload``, ``host`` (shape read posted at the mark)
   * - 14
     - An SPI memory read needs 9 to 10 core cycles, but the first data bit is due 50 ns after the
       address
     - 
     - Dummy byte in read frames
     - ``host`` (memory reads at 10 MHz)
   * - 15
     - A glitch, held or missing mark drops records or dumps twice
     - 
     - Rising edge, least spacing, watchdog, saturating accumulators
     - ``marks``
   * - 16
     - An index outside the table wraps into another band, and a zero residual gives 0/0
     - 
     - Out-of-table reads give zero, address 65 x band, lowest delay wins ties, zero denominator
       gives zero
     - ``fit``, ``workload``
   * - 17
     - Eight dump writes cannot finish before the accumulators restart three cycles later
     - 
     - Holding registers, counted in the size
     - First synthesis (``runs/``)
   * - 18
     - The fit budget left out loading shapes and clearing models
     - 
     - 130 cycles added, budget 4,762 at planned windows, at most 5,338 at the clamps
     - ``fit`` (largest windows), ``workload`` (``fit_cycles``)
   * - 19
     - CORDIC pre-rotation of -32,768 and the 1.6468 gain overflow 16 bits
     - 
     - Two guard bits
     - ``workload`` (records against the model's CORDIC)
   * - 20
     - An interrupt clear in the same cycle as a set loses the set, and a reset between a mark
       and its first byte leaves a monitor running
     - 
     - Set wins, a reset aborts the measurement
     - ``spi``, ``settings``
   * - 21
     - Negative-edge flops mid-chain and clock mux glitches on ``test_mode`` changes break shift
     - 
     - Negative-edge flops at chain heads, ``test_mode`` changes only under reset
     - Scan shift simulation (not yet written)
   * - 22
     - If lanes read only the reference banks, the latency figures never cover the farthest bank
     - 
     - The latency probe moves round-robin over all eight banks
     - ``workload`` (``xbar_latency_min`` and ``xbar_latency_max``)
   * - 23
     - One line-of-sight delay for all bands leaves a band whose replica is offset by 3 steps
       wrong by up to 14 m
     - S
     - Each band keeps its own line-of-sight delay. Reflections add the shared excess delay to it
     - ``workload`` (true delays differ by band in every channel)
   * - 24
     - The fit used the next epoch's tap offsets on the shapes of the epoch just ended
     - S
     - The offsets active during the epoch are kept at the mark for its fit
     - ``workload`` (offset change committed in epoch 1)
   * - 25
     - The host cannot know the sign of a navigation bit before it is received, so one epoch in
       about 40 dumps near zero
     - S
     - Automatic sign mode chooses the sign that keeps the prompt power
     - ``workload`` (automatic sign on a flipping channel)
   * - 26
     - Scan capture paths between clock branches were timed in neither mode
     - S
     - The ``shift`` mode holds only ``test_mode``, so shift and capture paths are both timed
     - ``constraints/shift.sdc``, sign-off timing in ``shift`` (not yet run)
   * - 27
     - A host read of a shape bank can meet the dump write to the same word
     - 
     - Host shape access held off from the mark to the end of the dump
     - ``host`` (shape read posted at the mark returns the new word)
   * - 28
     - A core datapath reset can change the record bus on the host's sampling edge
     - 
     - The record output registers clear only at a launch-phase edge
     - ``resets`` (every record bus change on a falling edge of ``clk_rec``)
   * - 29
     - One clock gate for the hub, all eight bank ports and the SRAM clocks spreads its tree over
       the core, so the ports were clocked about 2 ns after the ungated flops in the first clock
       tree, and setup and hold failed at every crossbar hop
     - S
     - The hub and each bank port with its SRAM have a gate of their own on the same enable, so
       each gated tree stays beside its macro
     - ``runs/clock_tree.rst``, and sign-off timing of the crossbar hops

Least-squares score and later repairs
-------------------------------------

After release 1.1 the search score changed from the power at each candidate to the power over
the reference energy there (rows E1 to E4, from a review of that change), and four faults found
against the requirements were repaired in the same layout (rows 30 to 33). The search then
projected the other ray out (row 34).

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 36 26

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - E1
     - With a window that reaches the table's edge, a candidate with one small tap on the table
       has a tiny energy, and its noise outscores the true peak once divided by it
     - S
     - The sums are shifted toward zero before squaring, and a band whose energy is below 2\ :sup:`28`
       scores 0
     - ``workload`` (taps at both table edges, bit for bit against the model). No bench case at a
       low signal level yet
   * - E2
     - A quotient fine enough for weak reflections at one bit a cycle adds about 216 cycles to the
       largest fit, past 5,500
     - S
     - A 24-bit quotient from seven radix-4 dividers in turn, 15 cycles a ray step. The normalize
       pass stays. Largest fit 5,480 cycles
     - ``fit`` (largest windows, exact length). No model case of neighbouring candidates one
       quotient step apart yet
   * - E3
     - The energy path loads the lane registers whose fanout held release 1.1's worst setup path
     - M
     - Each lane takes its own copy of the reference operand and of the sum control for the energy
     - Sign-off timing of the new layout
   * - E4
     - New dividers under the synthesis script's fixed count of the amplitude divider's halves, or
       mapped as one long ripple with no exception
     - M
     - The score dividers step once a cycle and need no exception. They are laid out by a new run
       of the flow rather than as an ECO on release 1.1's database
     - Synthesis log and the sign-off ``exceptions`` check of the new layout
   * - 30
     - The search score pulled the line of sight onto tap positions: a clean L1 signal at -1.0
       grid step came out at +8, and the corrected code 0.14 chip off
     - S
     - Least-squares score (rows E1 to E4)
     - ``los`` (clean signal between taps, delays within 1 step of the truth)
   * - 31
     - The first accepted mark after ``CTRL.CORE_RST`` dumped cleared holding registers into the
       shape banks and fitted every enabled channel, delaying host memory requests
     - S
     - That mark starts an epoch but ends none, so the channel enables handed to the dump and the
       fits are 0
     - ``resets`` (no dump, no fit, ``EST_BUSY`` low, host request done at once)
   * - 32
     - ``MARK_TIMEOUT`` written below the time already passed never set ``MARK_MISSING``
     - 
     - The watchdog fires once per epoch when the age reaches or passes the limit
     - ``marks`` (timeout lowered mid-epoch, flag and header bit 2)
   * - 33
     - ``CTRL.SMP_RST`` cleared the FIFO reader's flops at a ``clk_smp`` edge, at any point of the
       ``clk_core`` cycle, so on some clock phases a mark was taken by the epoch counter and the
       fits but its record was never sent
     - S
     - The sample-domain reset is taken from its ``clk_core`` synchronizer, so the reader's reset
       asserts at a ``clk_core`` edge
     - ``scripts/sim_smp_reset.py`` (unit bench with a delayed clear path, swept over the clock
       phase)
   * - 34
     - One clean reflection 12 to 22 grid steps out, with taps 8 steps apart, was reported 4 to 44
       steps out, and the line of sight up to 9 steps off. Scored alone on its residual, the
       reflection's p / E rose to the end of its window, because the line of sight had taken up
       part of the reflection
     - S
     - Each search projects one other ray's reference out, so each step is a least-squares step
       of both rays: a reflection beside the line of sight, and from the second iteration the line
       of sight beside the first reflection. A 33-cycle group before the search reads the other
       ray's reference. A tracking window moves on past the edge on which the last search ended,
       and a reflection's tracking window follows its absolute delay. The largest ``W1_LOS`` and
       ``W1_REFL`` are 96, and the largest fit takes 5,492 cycles
     - ``refl`` (one reflection, eight signals, delays against the truth and records against
       the model), ``fit`` (largest windows, exact length), the update unit's assertions that
       the other ray's amplitude is renewed before the search uses it, and
       ``model/fit_accuracy.py``
   * - 35
     - With L5's line of sight between grid steps (at -2.5), one clean reflection 12 to 22 steps
       out came back 6 or 7 steps out, and the L1 and L2 line of sight up to 31 steps off (40% of
       noise-free cases beyond 3 steps on the excess delay). L5's candidate within one L5 chip of
       the line of sight took up the line of sight's misfit, and L1's and L2's scores vary too
       little across the window to outweigh it
     - S
     - The shared excess delay is chosen by q\ :sub:`0` + q\ :sub:`1`. L5's reflection amplitude
       is still fitted at that delay. The fit's length and schedule do not change
     - ``refl_l5`` (eight signals with L5's line of sight between grid steps, records against the
       model, delays against the truth wherever a two-ray least-squares fit meets the bounds),
       ``refl``, ``model/fit_accuracy.py``
   * - 36
     - One clean reflection on noisy records of the ``refl_l5`` kind (24 draws of noise and of the
       L2 register's start state, eight signals each): where a two-ray least-squares fit of the
       shape words puts the L1 and L2 line of sight within 1.5 steps and the excess delay within
       2, the fit misses 2 and 3 steps in 9 of 101 records, for instance L1 and L2 at 4 and 7
       against a true 4.5 and 2.5
     - S
     - None. A reflection near in phase or in antiphase pulls the first line-of-sight search,
       and each step holds the other ray. A joint tracking search of both rays meets all 101 in
       floating point but 93 on the chip's scores, whose 16-bit correlation sums, byte references
       and 12-bit reciprocal cannot rank pairs whose residuals are this close. Such a search takes
       about 2,300 cycles an iteration at ``WN`` 16, twice the fit's limit in all, and the
       precision costs more cells than the size bar leaves. The integration notes state the
       figures, and both misses stand in ``signoff/pending``
     - ``make fit-census`` and ``make refl-pull`` (``refl_pull`` test, four records of a
       reflection 13 degrees short of in phase), both failing

Review of the projected search
------------------------------

The change in row 34 was read against the requirements, the specification and the reference
model, with cases worked through the model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 36 26

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - P1
     - A legal strong shape (tap words near 28,000) clips ci at 32,767 once c passes 2\ :sup:`31`,
       so p stops rising and the tracking windows walk to their ends
     - S
     - The sums are scaled by 2\ :sup:`17` before squaring, and the other ray's amplitude shift
       is 11
     - ``workload`` and ``refl`` records against the model. No bench case at that level yet
   * - P2
     - A reflection in phase or in antiphase with the line of sight pulls the first line-of-sight
       search off, and the reflection search then ends on its window's edge (32 of 264 such
       cases missed by more than 3 steps)
     - S
     - A tracking window moves on past the edge on which the last search ended, and a
       reflection's window follows its absolute delay. 92% of such cases within 3 steps; the rest
       is listed in the integration notes
     - ``model/fit_accuracy.py``
   * - P3
     - With two reflections, ray 2's search can land on ray 1's delay (101 of 120 cases missed)
     - S
     - None in this change: each search takes out one other ray. Listed in the integration notes
       (24% within 3 steps)
     - ``model/fit_accuracy.py``
   * - P4
     - The model clamped ``W1_LOS`` at 100 against the specification's 96, and 100 would give a
       5,504-cycle fit
     - M
     - The model clamps at 96
     - ``fit`` (largest windows, exact length)

Review of the excess delay on L1 and L2
---------------------------------------

The change in row 35 was read against the requirements, the specification, the reference model
and the update unit's band sum, with cases worked through the model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 4 36 26

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - X1
     - A reflection within about 6 grid steps of the line of sight is no longer found. L1's and
       L2's divisors are below their floor there for every signal, and only L5 scored such a
       candidate. A reflection of 0.5 at 5 steps, in phase, taps 8 apart, ``REFL_START`` 1, came
       out at 10. With reflections 2 to 8 steps out, 53% of excess delays come within 3 steps,
       against 61% before, while the L1 and L2 line of sight within 2 steps rose from 25% to 50%
     - S
     - None in this change. Scoring L5 there again lets its line-of-sight misfit decide wherever
       the reflection is weak. A mend would place L5's line of sight on its own index step, which
       changes the reference interleave and the crossbar's addressing. The specification and the
       integration notes state the limit and its figures
     - ``model/fit_accuracy.py`` (reflections 2 to 8 steps out)
   * - X2
     - L5's reflection amplitude, normalized where L5's reference touches only the tail of one
       tap, comes out far too large and can saturate. This was possible before the change and
       is now more frequent, because L5 no longer takes part in choosing the delay
     - M
     - None in this change. Listed in the integration notes
     - Not covered by a test
   * - X3
     - The figure of row 35 was not the one of the run record, and the draw with L5's line of
       sight at -2.5 could not be rerun from the repository
     - M
     - ``model/fit_accuracy.py`` draws that case, and both documents give its figures
     - ``model/fit_accuracy.py``

