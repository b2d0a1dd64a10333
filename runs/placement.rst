Placement of the real netlist
=============================

Three runs took the full netlist (``NUM_SAT`` = 1, scan flops, 8 threads) through detailed
placement with ``make detail``. Timing is the placement stage's own report at the slow corner in
``func``, with ideal clocks, 5% OCV and 220 ps setup uncertainty. The die is 2,474 um and the core
1,774 um, at 55% utilization after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Global placement WNS / TNS (ns)
     - After repair
     - After detailed placement
   * - 1
     - c36ae8b
     - -1.61 / -44.0
     - -0.59 / -9.2
     - -0.68 / -11.5
   * - 2
     - 4fd2ffd
     - -1.22 / -34.4
     - -0.36 / -6.2
     - -0.60 / -11.6
   * - 3
     - 89957a1
     - -1.20 / -37.2
     - -0.61 / -7.1
     - -0.65 / -8.7

Run 1 showed -34 ns at first, from ``spi_cs_n`` into the core's frame synchronizer: the host's
40 ns input delay was counted against the one-period crossing bound. The pin got its own bound of
40 + 7.405 ns. Synthesis had also merged the request registers of different bank ports, so one
flop drove macros on both sides of the core; they are now kept apart. The bank-port flops are
placed by script under their macro's pins, which the inclusive regions had not achieved.

Between runs 1 and 2 the correlator's slot cycle was pipelined (its paths left the worst list)
and the sample FIFO's words were still in the worst list at -0.60 ns, bounded by one core period::

   -0.600 u_core/u_smp_if/u_fifo/words[0][12] -> u_core/u_smp_if/mark_age[7]

A stored word is read only after the write pointer has passed both synchronizer flops, so its
bound is two core periods, and these paths left the list in run 3.

Every failing path of run 3 is in the estimator's squarer, the 8-to-1 select of a lane score
followed by the 16 x 8 multiplies::

   -0.653 u_core/u_est_update/step[0] -> u_core/u_est_update/square_low[23]
   -0.514 u_core/u_est_update/step[0] -> u_core/u_est_update/square_high[8]

Registering the select from the control delay line (runs 2 and 3) did not move it. Selecting the
next score a cycle ahead failed the estimator's own smoke test, because the lane scores are
written in the same cycle as the first squaring. The fix that remains is a pipeline stage in
front of the squarer, with the energy and the normalization start moved one cycle later. It is
not done, so the placed WNS of -0.65 ns misses the -0.37 ns target of this stage.

Not checked at this stage: hold (needs the clock tree), the fast corner, routing congestion. The
scan enable net (10,914 loads) is not buffered yet and breaks the slew limit, which the placement
stage's electrical report shows.
