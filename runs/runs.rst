Runs
====

One row per flow run that decided something. Timing is at the slow corner (1.08 V, 125 C) in
``func`` with scan flops, 5% OCV and 220 ps setup uncertainty, from the stage's own report: ideal
clocks up to detailed placement, propagated clocks from the clock tree on. Hold, overflow and DRC
are not measured before the clock tree and routing exist. From the clock tree on, the record bus
outputs are left out of the figures (see ``clock_tree.rst``).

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
   * - Placement 4, stitched scan, squarer and prompt products registered
     - 10155fa
     - detailed placement
     - -0.27
     - -0.65
     - not run
     - not run
     - not run
     - 1,741,822 with SRAMs after repair (55%)
     - ``clock_tree.rst``
   * - Clock tree 3, one gate per bank port
     - 0e89692
     - clock tree
     - -1.25
     - not read
     - -0.81 (record bus only)
     - not run
     - not run
     - 1,860,571 (59%)
     - ``clock_tree.rst``
   * - Clock tree 4 and global route, branches lifted
     - 10155fa
     - global route
     - -0.65 after the tree, -1.58 at global route
     - -174.7 at global route
     - -0.05 at global route
     - 0 (22.8% of resource used)
     - not run
     - 1,855,562 (59%)
     - ``clock_tree.rst``, ``routing.rst``
   * - Full pass 1, routed and judged
     - 10155fa
     - GDS, sign-off run 1
     - -3.87 (sign-off, slow, extracted)
     - not read
     - -0.28 at fast (114 endpoints)
     - 0
     - 0 router violations; 14 antenna nets
     - 1,893,687 (60%)
     - ``routing.rst``, ``signoff.rst``
   * - Clean ``make signoff`` 1, from a fresh clone
     - 065b88a
     - ECO stage (stopped on RSZ-0074)
     - -4.11 (flow, sign-off parasitics of the routed database)
     - not read
     - -1.28 (same)
     - 0
     - not read
     - not read
     - ``signoff.rst``, run 2
   * - Trials with calibrated wire models, copied and centred clock gates
     - fb369f6 in parts
     - clock tree
     - -2.64 at detailed placement, ideal clocks, before the adder and chain fixes
     - -241.3 (same)
     - not run
     - not run
     - not run
     - not read
     - ``wire_models.rst``
   * - Clean ``make signoff`` 2, from a fresh clone
     - fb369f6
     - detailed routing, judged there; ECO stopped on RSZ-0074
     - -0.94 (sign-off, slow, extracted, routed database before ECO), -2.58 at global route
     - -46.1 (sign-off), -601.5 at global route
     - -0.18 at slow, -0.09 at fast (sign-off)
     - 0 (23.7% of resource used)
     - 0 router violations; 194 antenna nets before repair
     - 1,926,519 at global route (61%)
     - ``signoff.rst``, run 3
   * - Clean ``make signoff`` 3, from a fresh clone
     - fe291d3, with 26d0dc3's ECO and 4904571's hand-off and GDS
     - sealed, filled GDS; sign-off run without a verdict when recorded
     - -1.04 (sign-off, slow, extracted, final database)
     - -58.7 (sign-off)
     - met at every corner (sign-off)
     - 0
     - 0 router violations; 1 antenna net
     - not read
     - ``signoff.rst``, run 4; ``eco.rst``
   * - Clean ``make signoff`` 4, from a fresh clone
     - 2aa56e6
     - detailed routing, stopped: the floorplan check on its stitched database found the north,
       west and east pad rows out of order (fixed in 9c2cff2)
     - -4.15 at global route, both corners (slow alone, ideal clocks, after the tree: -0.64)
     - -888.5 at global route
     - -0.25 at global route
     - 0 (24.9% of resource used)
     - not run
     - 1,919,773 at global route (61%)
     - ``clock_tree.rst``, lane sum control; ``signoff.rst``, run 5
   * - Lane sum control trial
     - 2aa56e6 with 1f7f687 and 3d83378
     - detailed routing, stopped with run 4 above
     - -3.31 at global route (slow alone, ideal clocks, after the tree: -0.75)
     - -703.4 at global route
     - -0.72 at global route
     - 0 (24.6%)
     - not run
     - 1,919,572 at global route (61%)
     - ``clock_tree.rst``, lane sum control
   * - Clean ``make signoff`` 5, from a fresh clone
     - 39a5e90
     - sealed, filled GDS and the sign-off run
     - -2.66 (sign-off, slow, extracted, final database); -3.30 after placement repair
     - -73.6 (sign-off)
     - met in ``func``; -0.057 in ``shift`` at slow (sign-off)
     - 0 (23.6% of resource used)
     - 0 router violations, 0 antenna nets; sign-off ``drc`` fails on the fill and the bond pads
     - not read
     - ``signoff.rst``, run 6; ``eco.rst``
   * - Clean ``make signoff`` 6, from a fresh clone
     - d2f3577, continued at 174218f from the ECO stage
     - sealed, filled GDS and the sign-off run
     - -2.01 (sign-off, slow, extracted, final database); -0.35 after placement repair, -1.90 at
       global route with both corners
     - -40.4 (sign-off)
     - met in ``func``; -0.018 in ``shift`` at fast on one scan enable (sign-off)
     - 0 (20.9% of resource used)
     - 0 router violations, 0 antenna nets after three rounds
     - 1,788,732 after placement repair (57%)
     - ``signoff.rst``, run 7; ``placement.rst``; ``eco.rst``
   * - Clean ``make signoff`` 7, from a fresh clone
     - ea343d5, with 512965d pulled before the GDS stage
     - sealed, filled GDS and the sign-off run
     - -0.37 (sign-off, slow, extracted, final database); -0.26 after placement repair, -1.48 at
       global route with both corners
     - -7.5 (sign-off)
     - met in ``func``; -0.035 in ``shift`` at fast from ``smp_data[0]`` (sign-off)
     - 0 (21.1% of resource used)
     - 0 router violations; 1 antenna net left after three rounds; sign-off ``drc`` clean
     - 1,501,420 (sign-off)
     - ``signoff.rst``, run 8
   * - Clean ``make signoff`` 8, from a fresh clone
     - 30ba126
     - sealed, filled GDS and the sign-off run
     - -0.305 (sign-off, slow, extracted, final database); -0.26 after placement repair, -1.48 at
       global route with both corners
     - -3.3 (sign-off)
     - met in every mode and corner, +0.060 (sign-off)
     - 0 (21.1% of resource used)
     - 0 router violations; 0 antenna nets after the second round; sign-off ``drc`` clean
     - 1,502,620 (sign-off)
     - ``signoff.rst``, run 9
   * - Useful skew in the ECO, on the second-round trial's database
     - 279bf00, then 6b2bb8f
     - second ECO round; at 279bf00 also the shift ECO, antenna and final stages
     - -0.091 at 279bf00, -0.090 at 6b2bb8f (sign-off, slow, extracted)
     - -0.97, then -0.44 (sign-off)
     - +0.060 (sign-off)
     - not run
     - 0 router violations; 0 antenna nets at 279bf00
     - not read
     - ``eco.rst``, useful skew
   * - Clean ``make signoff`` 9, from a fresh clone
     - 080bdcc
     - sealed, filled GDS and the sign-off run
     - -0.061 (sign-off, slow, extracted, final database); -0.22 after detailed placement, -1.45
       at global route with both corners
     - -0.11 (sign-off)
     - met in every mode and corner, +0.060 (sign-off)
     - 0 (20.85% of resource used)
     - 0 router violations; 0 antenna nets after the second round; sign-off ``drc`` clean
     - 1,504,770 (sign-off)
     - ``signoff.rst``, run 10
   * - Third ECO round, on a copy of clean run 10's build
     - 562e524, then 3b13164
     - third ECO, shift ECO and antenna rounds, final database, GDS and hand-off views
     - -0.009 at 562e524, +0.017 at 3b13164 (sign-off, slow, extracted)
     - -0.009, then 0 (sign-off)
     - +0.060 (sign-off)
     - not run
     - 0 router violations, 0 antenna nets
     - not read
     - ``eco.rst``, a third round
   * - Clean ``make signoff`` 10, from a fresh clone, on the kit's Liberty
     - c624c45
     - sealed, filled GDS and the sign-off run
     - -0.374 (sign-off, slow, extracted, final database); record outputs -2.073 against their
       budget; -0.45 after detailed placement, -0.62 after the clock tree, -1.43 at global route
       with both corners
     - -2.44 (sign-off, register endpoints)
     - met in every mode and corner (sign-off)
     - 0 (20.90% of resource used)
     - 0 router violations; 0 antenna nets after each round; sign-off ``drc`` clean
     - 1,505,820 (sign-off)
     - ``signoff.rst``, run 11
   * - Partitioned ABC mapping, trial to the clock tree
     - 6fe5549 with a changed ``flow/synth.tcl``
     - placement repair (stopped, RSZ-3006)
     - not reached
     -
     - not run
     - not run
     - not run
     - not reached (70,899 cells after synthesis)
     - ``signoff.rst``, run 11
   * - First ECO round with far resizes undone, on a copy of clean run 11's routed database
     - 6fe5549 (``flow/eco.tcl``)
     - first ECO round
     - -0.667 (sign-off, slow, extracted), against -0.675 for the clean run's own round
     - -39.07, against -39.50 (sign-off)
     - -0.007 at fast, as in the clean run's round before its shift ECO (sign-off)
     - not run
     - 0 router violations
     - not read
     - ``eco.rst``, resizes that legalization moves far
   * - Divider half subtractions kept as mapping boundaries, trial to detailed placement
     - 8d151bf with a changed ``flow/synth.tcl``
     - detailed placement
     - -0.37 (divider -0.15), against -0.28 on clean run 11's database with the same constraints
     - -10.92, against -15.30
     - not run
     - not run
     - not run
     - 2,449,207 chip area after synthesis
     - ``signoff.rst``, attempt 2
   * - Mapping trials on the estimator's loops, synthesis only
     - 829fc9f with changed ``flow/synth.tcl`` and ``flow/abc.script``
     - synthesis
     - divider step -1.005 to +1.770 without wires (see the record)
     -
     - not run
     - not run
     - not run
     - 2,432,865 to 2,644,192 chip area
     - ``signoff.rst``, mapping trials
   * - Mapping without ``dc2``, trial to the first ECO round at 3 threads
     - 754c311 (reverted in 1747c86)
     - first ECO round (stopped)
     - -0.30 detailed placement, -0.38 clock tree, -2.76 global route, -1.59 after the first ECO
       round's session
     - -2.68, -3.78, -309
     - met after the clock tree (+0.05)
     - 0 (19.95% of resource used)
     - not run
     - 1,870,835 after the clock tree
     - ``signoff.rst``, mapping trials
   * - Clean run 12, second attempt on the kit's Liberty
     - 829fc9f
     - sealed, filled GDS and the sign-off run
     - -0.471 (sign-off, slow, extracted, final database); record outputs +1.473 against their
       budget; -0.37 after detailed placement, -0.65 after the clock tree, -1.63 at global route
       with both corners
     - -2.28 (sign-off, register endpoints)
     - met in every mode and corner, worst +0.021 (sign-off)
     - 0 (21.07% of resource used)
     - 0 router violations; 0 antenna nets after each round; sign-off ``drc`` clean
     - 1,506,520 (sign-off)
     - ``signoff.rst``, run 12
   * - Crossbar's lifted clock branch brought back to the median, from clean run 12's detailed
       placement
     - 968090a
     - global route
     - -0.65 after the clock tree (write data into the crossbar +0.16, was -0.05), -1.54 at global
       route with both corners
     - -18.50, -333
     - met after the clock tree (+0.05), 904 hold buffers
     - 0 (21.08% of resource used)
     - not run
     - not measured
     - ``signoff.rst``, attempt 3
   * - Clean run 13, third attempt on the kit's Liberty
     - 968090a
     - sealed, filled GDS and the sign-off run
     - -0.187 (sign-off, slow, extracted, final database); -0.37 after detailed placement, -0.65
       after the clock tree, -1.54 at global route with both corners; ECO sessions -0.37, -0.06
       and -0.18 after each round
     - -0.72 (sign-off, register endpoints)
     - met in every mode and corner, worst +0.032 (sign-off)
     - 0 (21.08% of resource used)
     - 0 router violations; 0 antenna nets after each round; sign-off ``drc`` clean
     - 1,504,805 (sign-off)
     - ``signoff.rst``, run 13
   * - Useful skew with delay cells on short hold paths, a session on clean run 13's final
       database
     - c3c4357
     - ECO session, no reroute
     - -0.19 before, +0.04 after (sign-off's parasitics)
     - 0.00 after
     - +0.05 before and after
     - not run
     - not run
     - not measured
     - ``signoff.rst``, attempt 4
   * - Clean run 14, fourth attempt
     - c3c4357 (sign-off run from 33de6fe)
     - sealed, filled GDS and the sign-off run, SIGNOFF PASS
     - +0.024 (sign-off, slow, extracted, final database); -0.37 after detailed placement, -0.65
       after the clock tree, -1.54 at global route with both corners; ECO sessions -0.37, +0.03
       and +0.04 after each round
     - 0 (sign-off)
     - met in every mode and corner, worst +0.030 (sign-off)
     - 0 (21.08% of resource used)
     - 0 router violations; 0 antenna nets after each round; sign-off ``drc`` clean
     - 1,505,470 (sign-off)
     - ``signoff.rst``, run 14
   * - Repaired RTL, first flow
     - 0b08e3a (own build folder)
     - placement repair, stopped
     - -2.14 after global placement, -2.22 at the start of placement repair
     - -253 after global placement
     - not run
     - not run
     - not run
     - 1,425,726 after synthesis
     - ``signoff.rst``, run 15
   * - Clean run 15, repaired RTL
     - bb309af
     - global route, stopped before detailed routing
     - -0.50 after detailed placement, -0.69 after the clock tree, -2.79 at global route with both
       corners
     - -30.2, -44.9 and -1,225 at those stages
     - -0.75 at global route (fast); +0.05 after the clock tree
     - 43 (27.14% of resource used)
     - not run
     - 1,437,527 after synthesis
     - ``signoff.rst``, run 15
   * - Repaired RTL, trial 3: lanes' flops kept apart
     - bb309af's RTL with commit c227922's synthesis script (own build folder)
     - global route
     - -1.68 after global placement, -1.32 after detailed placement, -1.73 after the clock tree,
       -3.16 at global route with both corners
     - -176, -69.4, -135.8 and -802 at those stages
     - -0.85 at global route (fast); +0.05 after the clock tree
     - 0 (26.54% of resource used)
     - not run
     - 1,447,372 after synthesis
     - ``signoff.rst``, run 15
   * - Clean run 16
     - c447524
     - clock tree, stopped by hand
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - ``signoff.rst``, run 16
   * - Balance trials, clock tree up to the balance step (own build folders)
     - c447524's RTL, trial 3's and run 16's detailed placements, with changed ``flow/balance.tcl``
     - clock tree balance, before setup repair
     - -1.83 with commit c447524's step on trial 3's placement, -1.21 to -1.59 with the trials;
       -0.61 with commit c2a0fb3's on run 16's placement (placement parasitics, slow)
     - -239, -170 to -180; -115
     - not run
     - not run
     - not run
     - not read
     - ``signoff.rst``, attempt 5
   * - Clean run 17, grouped lift of late clock gates
     - c2a0fb3
     - first ECO round, stopped in the first antenna stage
     - -0.32 after detailed placement, -0.42 after the clock tree, -1.47 at global route with
       both corners, -0.93 after the first ECO round (its session, sign-off's parasitics)
     - -20.2, -14.5 and -566 at the first three
     - -0.36 at global route (fast); +0.04 after the clock tree; +0.05 after the first ECO round
     - 0 (26.42% of resource used)
     - 0 router violations
     - 1,450,531 after synthesis
     - ``signoff.rst``, run 17
   * - Clock gates beside their trees, trial from run 17's detailed placement (own build folder)
     - c2a0fb3 with a changed ``flow/cts.tcl`` (not kept) and commit ea4edb4's ``flow/eco.tcl``
     - first ECO round
     - -0.50 after the clock tree, -1.36 at global route with both corners, -1.07 after the first
       ECO round (its session, sign-off's parasitics)
     - -12.5 and -731 at the first two
     - -0.17 at global route (fast); +0.05 after the first ECO round
     - 0 (26.33% of resource used)
     - 0 router violations
     - 1,450,531 after synthesis
     - ``signoff.rst``, attempt 6
   * - Projected search, first version (own build folder)
     - 1ba2036 before its products were split (not kept)
     - detailed placement repair, stopped
     - -4.46 placed, before repair
     - not read
     - not run
     - not run
     - not run
     - 1,523,274 after synthesis (88,188 cells, 62.7% fill)
     - ``signoff.rst``, attempt 7
   * - Projected search, lanes' word copies (own build folder)
     - 20cbdb3
     - global route
     - -1.56 placed before repair, -1.16 after repair, -1.18 after detailed placement, -2.06 after
       the clock tree, -4.02 at global route with both corners
     - -136, -18.8, -64.6, -69.9 and -1,518
     - +0.05 after the clock tree; -1.13 at global route (fast)
     - 0 (29.97% of resource used)
     - not run
     - 1,574,378 after synthesis (91,651 cells, 64.3% fill)
     - ``signoff.rst``, attempt 7
   * - Correlator banks fenced into their slices for global placement (own build folder)
     - 1fb18b8 with a changed ``flow/synth.tcl`` and ``flow/place.tcl`` (this form not kept)
     - global route
     - -4.96 placed before repair, -2.83 after repair, -2.91 after detailed placement, -2.81 after
       the clock tree, -16.51 at global route with both corners
     - -851, -161, -216, -215 and -1,208
     - +0.03 after the clock tree; -0.83 at global route (fast)
     - 0 (29.64% of resource used)
     - not run
     - 1,581,219 after synthesis (92,530 cells)
     - ``signoff.rst``, attempt 8
   * - Fences kept through repair and detailed placement (own build folder)
     - 1fb18b8 with a changed ``flow/synth.tcl``, ``flow/place.tcl`` and ``flow/detail.tcl`` (not kept)
     - clock tree, stopped
     - -4.96 placed before repair, -2.83 after repair, -9.05 after detailed placement
     - -851, -161 and -2,036
     - not run
     - not run
     - not run
     - 1,581,219 after synthesis (92,530 cells)
     - ``signoff.rst``, attempt 8
   * - Fences for global placement, rows beside the shape banks blocked (own build folder)
     - 5740c99's flow on the RTL of 1fb18b8
     - detailed routing
     - -3.07 placed before repair, -1.71 after repair, -1.71 after detailed placement, -1.62 after
       the clock tree, -1.81 at global route with both corners; not measured after routing
     - -868, -117, -184, -205 and -981
     - +0.03 after the clock tree; -0.24 at global route (fast)
     - 0 (28.40% of resource used)
     - 0 router violations; 207 nets over the antenna ratio before repair
     - 1,581,219 after synthesis (92,530 cells, 64.5% fill)
     - ``signoff.rst``, attempt 8
   * - Clock tree repair on wires 1.3 times heavier, from attempt 7's detailed placement (own build
       folder)
     - 20cbdb3 with a changed ``flow/cts.tcl`` (not kept)
     - global route
     - -1.55 after the clock tree (heavier wires), -3.65 at global route with both corners
     - -367 and -1,730
     - +0.05 after the clock tree; -2.05 at global route (fast)
     - 0 (29.95% of resource used)
     - not run
     - 1,574,378 after synthesis (91,651 cells)
     - ``signoff.rst``, attempt 8
   * - The excess delay on L1 and L2 (own build folder)
     - 66a4094
     - global route
     - -5.72 placed before repair, -2.27 after repair, -2.46 after detailed placement, -2.99 after
       the clock tree, -3.34 at global route with both corners
     - -811, -144, -220, -253 and -1,055
     - +0.05 after the clock tree; -0.25 at global route (fast)
     - 0 (29.48% of resource used)
     - not run
     - 1,581,729 after synthesis (92,509 cells, 64.5% fill)
     - ``signoff.rst``, attempt 9
   * - Band-selected operands registered, ``dch -f`` in the mapping script (own build folder)
     - 4b07cda with a changed ``flow/abc.script`` (not kept)
     - global route
     - -3.60 placed before repair, -2.25 after repair, -2.57 after detailed placement, -2.48 after
       the clock tree, -2.71 at global route with both corners
     - -1,109, -142, -252, -312 and -1,138
     - +0.05 after the clock tree; -0.07 at global route (fast)
     - 0 (29.15% of resource used)
     - not run
     - 93,074 cells after synthesis, over the size bar
     - ``signoff.rst``, attempt 9
   * - Band-selected operands registered (own build folder)
     - 4b07cda
     - first ECO round, antenna repair stopped
     - -4.23 placed before repair, -1.62 after repair, -1.80 after detailed placement, -1.72 after
       the clock tree, -2.54 at global route with both corners, -1.74 routed on sign-off's
       parasitics, -1.40 after the first ECO round (flow's estimate)
     - -546, -41, -113, -111, -881 and -93 (routed, 1,237 endpoints)
     - +0.05 after the clock tree; -0.97 at global route, -0.61 routed, +0.05 after the ECO (fast)
     - 0 (28.16% of resource used)
     - 0 router violations; 214 nets over the antenna ratio before repair
     - 92,791 cells after synthesis
     - ``signoff.rst``, attempt 9
   * - Clean run 18, ``make signoff`` from a fresh clone
     - 2092004 (RTL of 4b07cda)
     - sign-off (running when the record was written)
     - -1.62 after repair, -1.80 after detailed placement, -2.54 at global route, -1.74, -1.19 and
       -1.09 on sign-off's parasitics before the three ECO rounds, -1.084 at sign-off
     - -41, -113, -881, -93, then -27.3 at sign-off (100 endpoints)
     - -0.97 at global route, +0.05 after each ECO round (fast); -0.83 (slow) and -0.33 (fast) at
       sign-off, ``next_model`` into ``ray_residual`` behind twelve skew buffers
     - 0 (28.16% of resource used)
     - 0 router violations; antennas pass
     - 92,791 cells after synthesis
     - ``signoff.rst``, run 18
   * - Clean run 19, ``make gds handoff check-final`` from a fresh clone, the third ECO round run
       again at 8 threads after a stop
     - 660870b, with be0ffce's ``flow/gds.py`` before the GDS stage
     - final GDS, ``check-final`` passed; sign-off in two parts (``drc`` alone, the other layout
       checks with ``--record``)
     - as run 18: -1.09 before and -1.087 after the third round, -1.084 at sign-off
     - as run 18: -27.3 at sign-off (100 endpoints)
     - as run 18: -0.826 (slow), -0.509 (typical), -0.327 (fast) at sign-off
     - as run 18
     - density deck on a GDS of the routed database: Metal2 34.82% (``M2.j``) with the earlier
       fill, 42.09% and clean with be0ffce's; LVS 25 of 25 on the final layout
     - 92,689 cells as sign-off counts them (``size``)
     - ``signoff.rst``, runs 19 and "Run 19 to the final GDS"
