Runs
====

One row per flow run that decided something. Timing is at the slow corner (1.08 V, 125 C) in
``func`` with scan flops, 5% OCV, 220 ps setup uncertainty and ideal clocks, from the stage's own
report. Hold, overflow and DRC are not measured before the clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis, ``NUM_SAT`` = 1 and 2
     - 98bc9d9
     - synthesis
     -
     -
     -
     -
     -
     - 1,932,137 and 2,306,427 (pads included, SRAMs excluded)
     - ``first_synthesis.rst``
   * - Placement 1, real netlist
     - c36ae8b
     - detailed placement
     - -0.68
     - -11.5
     - not run
     - not run
     - not run
     - 1,215,497 before repair
     - ``placement.rst``
   * - Placement 2, correlator pipelined, squarer selects from flops
     - 4fd2ffd
     - detailed placement
     - -0.60
     - -11.6
     - not run
     - not run
     - not run
     - 1,216,336 before repair, 1,739,063 with SRAMs after repair (55%)
     - ``placement.rst``
   * - Placement 3, FIFO word bound, squarer step register
     - 89957a1
     - detailed placement
     - -0.65
     - -8.65
     - not run
     - not run
     - not run
     - 1,738,841 with SRAMs after repair (55%)
     - ``placement.rst``
