Mutants
=======

``signoff run signoff/mashamo_met.toml --only lock,design,bench,coverage,mutants`` on the RTL of
commit 89957a1 with the bench of the commit that adds this record. Bench, coverage (90% of lines
and branches) and the control-logic bar pass. The bar over all modules does not.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (85% needed)
     - Control logic (70% needed)
   * - Before (commit 4fd2ffd)
     - 20 of 30
     - 16 of 20
   * - After the new checks
     - 23 of 30
     - 16 of 20

Three checks were added, each from a rule of the interface description: a write elsewhere leaves
``FLAGS`` alone (mutant 2), every code register reads back at its band's width with bit 0 clear
and set (mutant 4), and after ``MONITOR_CLEAR`` the crossbar's measured-read count cannot exceed
the host reads made while the estimator is idle (mutant 15). A reset-value check right after
power-up was added to every run and caught nothing.

Survivors, each listed as a miss:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench does not see it
   * - 6, 96
     - ``est_seq`` fit end and fit start conditions stuck at 1
     - They only shorten the measured fit length (by 5 and 120 cycles). The specification bounds
       the load and normalization phases from above, so no exact fit length follows from it. A
       better test needs the specification to state the fit length exactly.
   * - 18
     - ``xbar`` word-bank compare bit 2 stuck at 0
     - It changes only which host reads of banks 4 to 7 the latency probe measures. The probe
       measures one read at a time, in turn, so no rule fixes which ones.
   * - 7, 10, 16, 90, 101
     - ``fifo_overflow_set``, a bank port's ``read_probe``, a FIFO synchronizer's first flop,
       ``reflection`` and the core reset counter lose their reset
     - The clocks run during ``rst_n``, so these flops take their held inputs before any output
       is judged. Not yet shown reachable by a legal test.
   * - 20, 26
     - ``scan_en`` pad stuck at 0, the SPI clock mux's test input stuck at 1
     - Visible only in test mode. No bench run uses test mode yet; a short test-mode run is the
       next test to write.
   * - 109
     - ``clk_rst`` core-reset run flag stuck at 1
     - Not analysed yet.

The ten runs take about 65 s together, over the 40 s that ``signoff`` advises, which makes the
mutant check take about 16 minutes.
