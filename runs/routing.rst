Routing
=======

The first full pass took the database of clock tree run 4 (RTL commit 10155fa, ``flow/balance.tcl``
lifting three gates) through global routing, the shift-mode stage, detailed routing and the
antenna stage, with ``make final`` at 8 threads.

Global routing
--------------

Global routing used 22.8% of the routing resource with no overflow on any layer::

   Metal2          330445        147403           44.61%             0 /  0 /  0
   Metal3          606686        243192           40.09%             0 /  0 /  0
   Metal4          806112        155469           19.29%             0 /  0 /  0
   Metal5         1034137         88382            8.55%             0 /  0 /  0

Setup slack on global-route parasitics was -1.58 ns (TNS -174.7 ns, 484 endpoints) with the
record outputs left out, and hold slack -0.05 ns. Three attempts to repair at this stage were
stopped: ``repair_design`` ran for over 25 minutes on 82,787 nets without a result, setup repair
spent its passes on ``rec_data`` (whose nets the flow keeps from repair) and then took over
7 minutes for its first pass over 484 endpoints, and ``repair_antennas`` ran for over 15 minutes
in its first iteration. The stage now only routes and reports. Setup and hold are repaired in the
clock tree stage on placement parasitics, and antennas on the routed database.

Shift mode
----------

The stage with the shift constraints found one tie cell driving 1,964 reset pins, another 924, and
``scan_en`` at 10,950 loads, because the functional stages hold ``scan_en`` and ``test_mode``
constant and repair skips constant nets. It split the ties (2,216 high, 923 low), inserted 1,944
buffers on the two straps, and 68 hold buffers. Shift-mode setup went from -82.2 ns (the
unbuffered ``scan_en``) to -0.10 ns on placement parasitics, and hold from -2.25 to +0.03 ns.

Detailed routing
----------------

Detailed routing took 36 minutes and 6.1 GB, and ended with no violation after 22,803 at the
first iteration. It laid 4,772,814 um of wire and 605,423 vias. The router's own antenna check then
found 239 nets over the ratio (271 pins). The antenna stage added 363 diodes and routed the
changed nets again.

After the antenna stage 14 nets were still over the ratio. The final stage wrote the database,
the DEF and the netlist, and its own report on the flow's nominal extraction gave a setup slack
of -2.48 ns with the record outputs included, a hold slack of -0.24 ns, and a cell area of
1,893,687 um2 with the SRAMs (60% of the core). Sign-off's figures on its own extraction are in
``signoff.rst``.

The GDS stage streamed the layout, drew the seal ring and the fill in 221 s, and then the kit's
density deck (1,307 s, 2.0 GB) failed it::

   gds: density Metal2      23.87%  [Min = 35.00%,  Max = 60.00%]
   gds: density marker M2.j: 1
   gds: density marker M2Fil.h: 29
   gds: ERROR 38 density markers

Every other layer is inside its limits (Activ 40.0%, GatPoly 17.0%, Metal1 41.4%, Metal3 39.7%,
Metal4 42.2%, Metal5 45.7%). The placed trial had Metal2 at 43.4%, so the routed Metal2 wires
leave gaps narrower than the fill squares with their spacing.

Not done in this pass: a second round of antenna repair, and repair on the routed parasitics.
Both are left to the ECO on the routed database.
