Mutants
=======

``signoff run signoff/mashamo_met.toml --only lock,design,bench,coverage,mutants`` on the RTL of
commit 0e89692 with the bench of the commit that adds this record. Bench, coverage (99% of lines
and of branches) and the control-logic bar pass. The bar over all modules does not::

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - All modules (85% needed)
     - Control logic (70% needed)
   * - Commit 4fd2ffd
     - 4fd2ffd
     - 20 of 30
     - 16 of 20
   * - Commit 2bba277
     - 89957a1
     - 23 of 30
     - 16 of 20
   * - This commit
     - d649528
     - 24 of 30
     - 16 of 20
   * - This commit
     - 0e89692
     - 24 of 30
     - 16 of 20

Three checks were added.

A new run, ``test_mode``, follows the specification's Test mode section. With ``rst_n`` low it
raises ``test_mode`` and keeps ``scan_en`` low. With ``spi_cs_n`` held high it then shifts a
two-word memory write into ``spi_mosi`` at one bit a ``clk_core`` cycle from the release of
``rst_n``, and cuts the third word with ``rst_n``. During the frame ``spi_miso``, ``rec_valid``
and ``rec_epoch_irq`` must stay low and ``clk_rec`` must toggle at every core edge. After test
mode is left under ``rst_n``, every register must read its reset value, the two words must read
back in functional mode and the cut word must keep its old contents. ``rec_data`` and
``rec_parity`` are never judged in test mode, because the layout netlist puts the scan chain ends
on ``rec_data``. It caught mutant 26 (the SPI clock mux's test input stuck at 1)::

   BENCH FAIL at 221532.175 ns: first word written in test mode:   memory 0x240 reads 0xffff9ab9, expected 0x00006546

The ``host`` run now reads all eight banks twice after ``MONITOR_CLEAR``. The design review makes
the latency probe take the banks round-robin, so at least 8 of the 16 reads must be measured.
On the RTL of commit d649528 this caught mutant 18, which stops the probe at bank 4::

   BENCH FAIL at 959250.000 ns: reads of every bank in turn: 2 reads measured, expected at least 8

Commit 0e89692 gave the bank ports their own clock gates, and the draw no longer holds that
mutant.

The ``resets`` run now resets the core datapath during a fit. After ``CTRL.CORE_RST`` has
cleared, ``STATUS`` must show the estimator, dump and record idle, and ``EPOCH`` must read 0xFFFF
with the settings epoch kept (the specification's Resets table and the interface description's
table of requests that meet). It caught no mutant. Written without the reset bit, it fails as it
should (``STATUS`` 0x1a, ``EPOCH`` 0x00020004).

Survivors, each listed as a miss:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not see it
   * - 6, 97
     - ``est_seq`` fit end and fit start conditions stuck at 1
     - They only shorten the measured fit length. The specification bounds the load and
       normalization phases from above, so no exact fit length follows from it.
   * - 7
     - ``fifo_overflow_set`` loses its reset
     - It runs on the free-running core clock and its inputs reset with it, so it holds 0 from
       the first edge of any reset. It differs only for an overflow found in the very cycle in
       which a reset starts, which the specification leaves open and a test cannot aim at.
   * - 10
     - A reference bank port's ``read_probe`` loses its reset
     - Its clock is gated off in reset, so a stale 1 returns a false probe in the first crossbar
       cycle after the reset. That only moves the probe on by one bank before any measurement
       runs, and no rule says on which bank the probe starts after a reset.
   * - 17
     - A FIFO write-pointer synchronizer's first flop loses its reset
     - It runs on the free-running core clock. Every reset of the read side clears the write
       pointer at once and lasts at least two core cycles, so the flop is 0 before release.
   * - 20
     - ``scan_en`` pad stuck at 0
     - In the RTL ``scan_en`` only reaches the clock gates' test enables. With ``scan_en`` high
       the layout netlist shifts its chains, and the same bench must pass there, so no bench
       run can raise it. Only the scan shift simulation can see it.
   * - 29
     - A record data pad's scan chain end stuck at 0
     - In the RTL that input is a tie-low cell, which the layout replaces with the chain end, so
       the mutant equals the design. The proof cuts out instances and cannot show this.
   * - 90
     - ``reflection`` loses its reset
     - It is written in the set-up cycle of every ray step, before anything reads it.
   * - 102, 110
     - ``clk_rst`` core reset counter loses its reset, core-reset run flag held at 1
     - Both change only how long the core datapath reset lasts. Mutant 110 turns the 8-cycle
       hold into single-cycle pulses over 13 to 15 cycles, and mutant 102 shortens the first
       hold after ``rst_n`` to 1 to 8 cycles. Every flop behind the reset bit is reset
       asynchronously, so the state after the reset is the same and only its end moves, by at
       most 7 cycles. ``CTRL.CORE_RST`` can be read only microseconds after the write, and no
       rule says by which cycle the first mark after the reset is accepted.

The eleven runs simulate 34.8 ms together, 0.3 ms more than before, of which the ``test_mode``
run takes 0.24 ms. Their wall time follows the machine's load. It was 87 to 98 s in these runs,
against 65 s for the ten earlier runs on a quieter machine, and a run of the earlier bench beside
the new one on the same inputs took the same time. Either figure is over the 40 s that
``signoff`` advises, which makes the mutant check take about 32 minutes. Gate-level simulation
was not run, so the ``test_mode`` run is not yet checked on the netlists.
