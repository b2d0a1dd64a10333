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

Target density of global placement
----------------------------------

Clean run 6 reached -3.94 ns after global placement and -3.30 ns after placement repair, nearly
all on the multiplier of estimator lane 1 (``operand`` and ``lane_word`` into ``high_q``). The
lane's registers lie at x = 1,650 to 2,100 um, but part of the multiplier's logic, and three of
its ``high_q`` registers, had been placed near x = 1,060 to 1,200 um, west of the south reference
banks. Two cells there drove 0.105 and 0.129 pF on single loads::

   1   0.105   1.361   1.175   4.427 ^ _066515_/X (sg13g2_xor2_1)
   1   0.129   1.925   0.795   6.266 ^ _066545_/Y (sg13g2_o21ai_1)

Global placement ran at a target density of 0.60, about the utilization of the standard cells
with their padding, so the placer had to spread every region to the same density and a cluster
that did not fit beside its registers spilled far away. Global placement of the same power grid
database (clean run 6's ``pdn.odb``, 4 threads) was repeated at two higher targets, and each
result was routed globally with the flow's layer adjustments:

.. list-table::
   :header-rows: 1

   * - Target density
     - WNS / TNS (ns), ideal clocks
     - HPWL (um)
     - Global route wire (um)
     - Overflow edges
   * - 0.60 (clean run 6)
     - -3.94 / -200.6
     - 3,288,538
     - 5,294,426
     - 102
   * - 0.70
     - -1.17 / -80.4
     - 3,054,164
     - 4,972,982
     - 42
   * - 0.80
     - -1.04 / -45.5
     - 2,852,417
     - 4,717,166
     - 41

The placer's own routability estimate stayed at about 1.08 to 1.10 in all three. The flow now
places at 0.80 (commit de3d81c). Not measured in this trial: placement repair, the clock tree
and detailed routing of the denser placement, which the next clean run shows.
