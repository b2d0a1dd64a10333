Mashamo-MET integration notes
=============================

Mashamo-MET is a triple-band GPS multipath-estimating tracker in IHP SG13G2. It takes the L1, L2
and L5 samples of a survey receiver's front end on its west pads, is set up by the host over SPI
on its north pads, and sends one byte record per millisecond epoch on its east pads. The chip is
one flat block on a square die of 2,475 um with 64 pads, 16 on each side, and eight SRAM macros.
Its behaviour is given in the specification, and its pins, registers and records in the
interface description.

Hand-off views
--------------

``make gds`` writes the sealed, filled layout. ``make handoff`` writes the other views from the
final database into ``build/flow/handoff/``, each corner in an OpenROAD session of its own, and
copies the layout and the constraints beside them. The last column gives the figures of the
named build, in MB of 10\ :sup:`6` bytes, here clean run 14's own ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - View
     - File
     - Written by
     - Size or count
   * - Layout with seal ring and fill
     - ``mashamo_met.gds``, a copy of ``build/flow/final.gds``
     - ``make gds``, in which ``flow/gds.tcl`` writes the final DEF and ``flow/gds.py`` merges the
       cell layouts and draws the seal ring and the fill
     - 221.79 MB (clean run 14)
   * - Abstract
     - ``mashamo_met.lef``
     - ``flow/handoff.tcl``, slow session (``write_abstract_lef``)
     - 0.02 MB, 38 pins (34 signal, 4 supply), 2,475 x 2,475 um (clean run 14)
   * - Netlist
     - ``mashamo_met.v``
     - ``flow/handoff.tcl``, slow session (``write_verilog``)
     - 22.52 MB, 376,615 instances: 93,469 standard cells (361 of them antenna diodes),
       282,798 filler cells, 8 SRAMs, 276 pad ring cells (64 pads, 4 corners, 208 pad fillers)
       and 64 bond pads (clean run 14)
   * - Timing model, slow (1.08 V, 125 C)
     - ``mashamo_met_slow.lib``
     - ``flow/handoff.tcl`` (``write_timing_model`` on the slow SPEF)
     - 0.03 MB, 38 pins (clean run 14)
   * - Timing model, fast (1.32 V, -40 C)
     - ``mashamo_met_fast.lib``
     - ``flow/handoff.tcl`` (``write_timing_model`` on the fast SPEF)
     - 0.03 MB, 38 pins (clean run 14)
   * - Parasitics, slow
     - ``mashamo_met_slow.spef``
     - sign-off's extraction of the final database (``signoff run --only parasitics``), copied by
       ``flow/handoff.tcl``
     - 96.33 MB, 91,974 nets (clean run 14)
   * - Parasitics, fast
     - ``mashamo_met_fast.spef``
     - sign-off's extraction of the final database (``signoff run --only parasitics``), copied by
       ``flow/handoff.tcl``
     - 96.33 MB, 91,974 nets (clean run 14)
   * - Constraints, functional mode
     - ``mashamo_met_func.sdc``
     - ``make handoff``, a copy of ``constraints/func.sdc``
     - 6,234 bytes
   * - Constraints, scan shift mode
     - ``mashamo_met_shift.sdc``
     - ``make handoff``, a copy of ``constraints/shift.sdc``
     - 1,868 bytes
   * - Scan chain order
     - ``build/flow/scan_chains.json``, outside the hand-off folder
     - stitch stage (``flow/stitch.tcl``)
     - 8 chains, 10,921 flops, 259 lockup latches (clean run 14)

Each signal pin of the abstract is its 70 x 70 um bond pad on TopMetal2. The bond pads appear in
the netlist as instances of ``bondpad_70x70``, a cell without function whose Verilog model, LEF
and Liberty are kept in ``flow/``, and you need them beside the kit's views. The chain order
changes with every stitch, so take it from the same build as the netlist.

The SPEF files are sign-off's own extraction of the final database. Resistance is the same in
both, and the capacitance unit is scaled by 1.12 at slow and 0.88 at fast.

Supplies and pads
-----------------

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. Sign-off times the core
supply at 1.08, 1.20 and 1.32 V with the I/O supply at 3.0, 3.3 and 3.6 V, at 125 C, 25 C and
-40 C in that order. The supply pads come in pairs and are placed by side as follows.

=====  ====================================================  ===============  =================
Side   Signals                                               Core pairs       I/O pairs
                                                             (VDD, VSS)       (IOVDD, IOVSS)
=====  ====================================================  ===============  =================
West   ``smp_data[11:0]``, ``clk_smp``, ``smp_mark``          1                0
North  ``clk_spi``, ``spi_cs_n``, ``spi_mosi``,                3                2
       ``spi_miso``, ``clk_core``, ``rst_n``
East   ``rec_data[7:0]``, ``rec_parity``, ``rec_valid``,       1                1
       ``clk_rec``, ``rec_epoch_irq``
South  ``scan_en``, ``test_mode``                             3                4
=====  ====================================================  ===============  =================

Every output is timed into a board load of 10 pF, and every input as driven by an
``sg13g2_buf_4`` cell. The output pads' Liberty allows only 2.1 pF at the slow corner, so
sign-off holds them to their delay tables, which reach 15 pF. A load above 10 pF is not timed.
``spi_miso`` is driven at all times, so the chip must be the only device on its SPI bus. Pin
numbers, the board budgets of each bus and their slacks are in "Mashamo-MET pads and board
timing".

.. list-table:: Power and static IR drop in the sustained workload
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Value
     - Source
   * - Power, whole chip
     - 35.38 mW (estimate), of which 13.34 mW in the clock network, 8.41 mW in the pad cells
       and 0.22 mW in the SRAMs
     - sign-off ``power`` check of clean run 14, typical corner, over the 6.45 ms workload run
   * - Power by supply
     - not measured
     -
   * - Static IR drop, VDD and VSS
     - 0.18% (2.1 mV) and 0.15% (1.8 mV), estimates
     - sign-off ``ir`` check of clean run 14, from the power above
   * - Static IR drop, IOVDD and IOVSS
     - not measured
     -
   * - DC current density, core grid
     - worst segment, on Metal4 of VSS, at 35.2% of its limit (estimate)
     - ``scripts/check_current_density.py`` on the ``ir`` files of clean run 14

The IR drop is held to the specification's limit of 3% per rail. It covers the grid from the
supply pads inward, and the drop in your package and board adds to it.

Clocks
------

============  ==========  =======================  ============================================
Clock         Pad         Frequency                Source and use
============  ==========  =======================  ============================================
``clk_core``  north, in   135.036 MHz (7.405 ns)   Core clock from the board's reference
``clk_smp``   west, in    45.012 MHz               Forwarded sample clock, a third of
                                                   ``clk_core`` and locked to it in frequency
                                                   from the same reference, with any phase
``clk_spi``   north, in   up to 10 MHz             SPI mode 0, clocked only while ``spi_cs_n``
                                                   is low
``clk_rec``   east, out   67.518 MHz               ``clk_core`` / 2, forwarded. The record bus
                                                   changes on its falling edge, and the host
                                                   samples on its rising edge
============  ==========  =======================  ============================================

The chip processes each sample in a frame of three core cycles, so ``clk_smp`` must come from the
same reference as ``clk_core``. The design review works out that a core clock 20 ppm slow would
overflow the sample FIFO in about 9 ms, which sets ``FLAGS.FIFO_OVERFLOW``. The timing of a record
against the time mark is given in the specification's section "Clocks and the synchronized mark".

Power-up and resets
-------------------

The project specifies no order between the core and I/O supplies and has not analysed one. Once
both are up, bring the chip out of reset as follows:

1. Hold ``rst_n``, ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high.
2. Start ``clk_core`` and ``clk_smp``, and keep ``rst_n`` low for at least 100 ns with both
   running.
3. Release ``rst_n``, which is released through a synchronizer in each of the two domains.
4. Keep ``spi_cs_n`` high for at least 50 ns after the release, because a frame that starts
   earlier is ignored to its end.
5. Read ``ID`` (0x4D455431) and ``STATUS.NUM_SAT``, write the channel settings and
   ``CH_ENABLE``, then write ``CTRL`` with ``FIT_EN`` and ``COMMIT`` set. The settings become
   active at the next accepted time mark, and the record of the first epoch that ends after the
   reset carries the first-epoch flag.

The specification gives each reset's minimum length:

==================  =====================================  ==================================
Reset               Minimum length                         Clears
==================  =====================================  ==================================
``rst_n`` pad       100 ns with ``clk_core`` and            Everything, the ``clk_rec``
                    ``clk_smp`` running                     divider and the SPI logic included
``CTRL.CORE_RST``   held by the chip for 8 ``clk_core``     Correlators, crossbar, estimator,
                    cycles                                  CORDIC, formatter, epoch counter,
                                                            sample FIFO
``CTRL.SMP_RST``    until the ``clk_smp`` domain            Sample input registers and the
                    acknowledges, at least 3 ``clk_smp``    sample FIFO
                    cycles
SPI frame           ``spi_cs_n`` high for 50 ns between     SPI shift register and bit counter
                    frames
==================  =====================================  ==================================

A reset bit reads 1 until its domain has acknowledged it, so you can poll it.

Test mode
---------

In test mode every flop runs on ``clk_core``, every asynchronous reset comes straight from the
``rst_n`` pad, and the reset bits and the ``spi_cs_n`` framing reset are gated off. The clock
gates take their test enable from ``scan_en``. To shift:

1. With ``rst_n`` low, set ``test_mode`` high. Change ``test_mode`` only while ``rst_n`` is low,
   because the clock muxes can glitch otherwise.
2. Release ``rst_n`` and keep ``spi_cs_n`` high.
3. Set ``scan_en`` high and clock ``clk_core`` at 40 ns (25 MHz).
4. Drive the scan inputs ``smp_data[7:0]`` shortly after each falling edge of ``clk_core`` and
   strobe the scan outputs ``rec_data[7:0]`` before the next rising edge. The scan shift
   simulation drives 5 ns and strobes 15 ns after the falling edge. A bit takes as many cycles
   as its chain has flops to pass from input to output.

=====  ================  ================  ======  ==============  ===========
Chain  Scan in           Scan out          Flops   Lockup latches  Run
=====  ================  ================  ======  ==============  ===========
0      ``smp_data[0]``   ``rec_data[0]``   1,365   15              clean run 14
1      ``smp_data[1]``   ``rec_data[1]``   1,365   44              clean run 14
2      ``smp_data[2]``   ``rec_data[2]``   1,365   45              clean run 14
3      ``smp_data[3]``   ``rec_data[3]``   1,365   39              clean run 14
4      ``smp_data[4]``   ``rec_data[4]``   1,366   32              clean run 14
5      ``smp_data[5]``   ``rec_data[5]``   1,365   28              clean run 14
6      ``smp_data[6]``   ``rec_data[6]``   1,365   37              clean run 14
7      ``smp_data[7]``   ``rec_data[7]``   1,365   19              clean run 14
=====  ================  ================  ======  ==============  ===========

A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain moves to another clock branch and is
clocked by the branch that the chain leaves. No chain links a ``clk_smp`` flop to a ``clk_spi``
flop, since those clocks have no relation in any mode. The only falling-edge flop (``spi_miso``) heads
chain 4. The shift constraints give the tester 10 ns of input and output delay against
``clk_core``. They leave ``scan_en`` free, so capture is timed at 40 ns as well, and no at-speed
capture is constrained. The project writes no test patterns and has no fault coverage figure.

What sign-off covers
--------------------

Sign-off is the installed ``signoff`` command on ``signoff/mashamo_met.toml``. ``make signoff``
runs it after building the layout and the hand-off views, and then runs the project's own checks.

==========  ===================================================================================
Area        Checks of the ``signoff`` command
==========  ===================================================================================
Function    ``bench`` (eleven runs on the RTL, the sustained workload among them), ``coverage``,
            ``mutants``, ``gatesim`` (the bench on the netlists), ``rtl`` (the RTL against the
            final netlist), ``equiv``
Timing      ``corners``, ``constrained``, ``sdc``, ``exceptions``, ``crossings``, ``clocks``,
            ``parasitics``, ``slack`` (setup and hold in both modes at slow, typical and fast,
            with 5% OCV), ``electrical`` (slew, capacitance, fanout)
Layout      ``design``, ``size``, ``structure``, ``placement``, ``macros``, ``routing``,
            ``antenna``, ``grid``, ``power``, ``ir``
Decks       ``drc`` (every rule and the density deck), ``lvs``
Targets     ``goals`` (fit cycles, epoch and crossbar latencies, workload length, die area)
==========  ===================================================================================

=======================================  ==========================================================
Own check                                What it holds
=======================================  ==========================================================
``scripts/check_current_density.py``     DC current of every VDD and VSS grid segment against the
                                         technology LEF's limits
``scripts/sim_four_state.py``            No control output unknown for 10,000 core cycles after
                                         reset (Icarus, final netlist)
``scripts/sim_scan_shift.py``            Every chain shifts exactly its length (final netlist)
``make check-final``                     Floorplan (pad sides and order, square die, frozen core,
                                         macros, halos, corridor, bank ports), scan chains, and
                                         signal wires on Metal1 to Metal5 only
``make proof``                           The dividers never step on the edge after the divisor
                                         changes, which the two-cycle divisor paths of the
                                         ``func`` constraints rest on (SymbiYosys, k-induction)
=======================================  ==========================================================

The following figures are estimates. Power rests on the typical corner alone, with the SRAMs'
typical Liberty, and the IR drop and current density rest on that power. Fast-corner timing
through the SRAMs, hold included, uses their fast view, which is characterized at -55 C, the
nearest to the fast corner at -40 C. The clock pin slew is judged at the typical corner only.
The timing models are written by the flow's own session on sign-off's parasitics, and sign-off
does not judge them.

Sign-off does not cover the I/O rails' IR drop, dynamic IR drop, the package and the board
(outputs see a lumped 10 pF), or ESD and latch-up beyond what the kit's pad cells provide.
Nothing has been measured on silicon.

Known weaknesses
----------------

Each search scores a candidate by the residual energy that it removes with one other ray's amplitude
fitted again beside it: a reflection beside the line of sight, and the line of sight beside the
first reflection. With one reflection this is a least-squares step of both rays. With two, the
second reflection stays fixed while the others are searched, so the rays are not always separable.
The first iteration places the line of sight before any reflection is known, so a strong reflection
within a chip can pull it several grid steps off. Each later step holds the other ray where it is,
so it moves only part of the way toward the best pair of both rays, and four iterations can end 2 to
4 steps from it even though the last searches end inside their windows. On noisy signals the
precision of the scores limits the fit more than this does (see below).

The shared excess delay is chosen on L1 and L2 alone. L5's line of sight is placed on the shared
grid, a tenth of an L5 chip per step, so its shapes cannot tell a reflection within an L5 chip
(about 7 grid steps) from the line of sight's own misfit between two steps. L1 and L2 cannot
score a reflection within about 6 grid steps either, because their candidates there lie almost
along the line of sight and their divisors fall below the floor. Such a reflection is placed 6
steps out or beyond, and the line of sight takes up the rest. L5's amplitude for a reflection
whose reference touches only the tail of one tap can also come out far too large, up to
saturation, because step 3 has no energy floor. With the reflection beyond 8 steps, L5's line
of sight comes out at most 0.7 grid steps from the truth on the shapes below.

On noise-free shapes, with every band's line of sight and every reflection drawn anywhere
between grid steps (``model/fit_accuracy.py``, 1,000 cases each), the fit reaches the following.

.. list-table:: Delay errors on noise-free shapes, grid steps
   :header-rows: 1

   * - Signal
     - Excess delay, mean and largest
     - Excess delay within 3 steps
     - L1 and L2 line of sight (worse band) within 2 steps
   * - Taps 8 steps apart (-28 to 28), line of sight -4 to 4.5, one reflection of half amplitude
       12 to 22 steps out, random phase, ``WN`` 8
     - 1.0, 13
     - 98%
     - 96%, largest 3.3
   * - The same, in phase or in antiphase with the line of sight
     - 1.4, 33
     - 91%
     - 86%, largest 4.0
   * - The same taps, two reflections of 0.5 and 0.3, 12 to 44 steps out (worse of the two)
     - 7.7, 30
     - 25%
     - 90%, largest 4.8
   * - The same taps, L1 and L2 line of sight -4 to 4.5 in half steps, L5's at -2.5, one
       reflection of 0.5, 12 to 22 steps out
     - 1.0, 20
     - 97%
     - 97%, largest 3.5
   * - The same taps, one reflection of 0.5, 2 to 8 steps out, ``REFL_START`` 1
     - 3.0, 10
     - 53%
     - 50%, largest 13 (L5 largest 2.5)
   * - The workload's taps, 18 steps apart over one chip, line of sight -24 to 24 (L5 -4 to 4.5),
       one reflection of 0.5, 8 to 22 steps out, the planned windows
     - 1.7, 51
     - 90%
     - 79%, largest 9.2
   * - The workload's taps, reflections of 0.5 at 8 to 22 and 0.4 at 40 to 59 steps (worse of the
       two)
     - 11.9, 51
     - 6%
     - 14%, largest 16

With two reflections, allow for reflection delays many grid steps from the truth. On noisy signals
the fit falls further behind a two-ray least-squares fit of the same shape words, and the precision
of its scores sets the limit. Take one clean reflection at half the noise's amplitude, taps 8 steps
apart and L5's line of sight between grid steps, over 24 draws of the noise and of the L2 register's
start state, eight signals each (``make fit-census``). Where the least-squares fit puts the L1 and
L2 line of sight within 1.5 steps and the excess delay within 2, the fit meets 2 and 3 steps in 92
of 101 records. Where it is within 2 and 3, the fit meets them in 120 of 146. Scoring every pair of
line-of-sight and excess delays in the first windows by the chip's own arithmetic meets them in 94
and 117, about what the fit does. The misses have two causes. A reflection close to in phase or in
antiphase pulls the first line-of-sight search, which takes nothing out, and each later step moves
its ray only part of the way while the other ray is held. And the scores cannot rank pairs whose
least-squares residuals differ this little, since the correlation sums are cut to 16 bits before
squaring. A joint search of both rays' delays meets every record in floating point but only 93 on
the chip's scores. Expect records like those of the ``refl_pull`` case, in which the L2 line of
sight ends 4 steps off and one excess delay 25 steps off. The case notes in ``tests/cases/README.rst`` give the errors of the bench's cases, among
them the workload with its filtered references.

The chip carries one satellite channel (``NUM_SAT`` = 1), because the design came out at about twice
its planned size (68,949 cells after synthesis in clean run 14, against a plan of 31,000).
``STATUS.NUM_SAT`` and byte 7 of every record header read 1, and the channel enable bits above bit 0
read 0. The register map and the record format keep their room for three channels.

Status
------

The design is not signed off. Sign-off counts one ``make signoff`` that runs from a clean checkout
to SIGNOFF PASS without a stop, with the project's own checks passing. On the current RTL, clean run
18 built the sealed, filled GDS, and its sign-off found setup 1.08 ns short in the update unit's
score dividers, hold, clock slew and port skew misses behind stacked useful skew, and one net over
its capacitance limit. Two crossing entries that it found out of date have since been mended. The
figures in these notes that name clean run 14 come from release 1.1's RTL, before the search that
projects the other ray out and the three reset and watchdog repairs. The README gives the verdict
and the open items.
