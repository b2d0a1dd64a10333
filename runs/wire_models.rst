Wire models
===========

Sign-off run 1 found setup at -3.87 ns where the flow's global route had reported -1.58 ns, and
161 slew misses that no repair stage had seen. The ECO of run 1 then removed only half of them.
Both came from the flow's wire estimates.

Cause
-----

Every stage estimated wires with ``set_wire_rc -layers``, which takes each layer's resistance and
capacitance from the technology LEF. For Metal2 that is 0.093 fF/um, against 0.169 fF/um in
the flow platform's correlated values, and Metal3 is short by about the same factor. Placement,
clock tree and repair therefore sized every long net for half its real load.

The ECO of run 1 had a second fault. With sign-off's SPEF loaded, the resizer keeps no estimate of
a net that it changes, and printed::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

so every net that it repaired looked as if it had no wire, and the repair stopped early.

Test
----

The routed database of run 1 (``route.odb``) was opened with sign-off's parasitics of it
(``signoff run --only parasitics``), then with the estimates of its incremental global route
under each wire model. The figures are the slow corner in ``func``, counted by OpenSTA in the
flow's own session (so the counts include the output pads, which sign-off lists as board pins).

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup slack (ns)
     - Slew pins over
     - Capacitance pins over
   * - Sign-off's extraction, slow corner
     - -4.11
     - 195
     - 35
   * - Global route, technology LEF values
     - -3.02
     - 19
     - 17
   * - Global route, platform's correlated values
     - -3.58
     - 72
     - 22
   * - Global route, correlated values raised 10% (sign-off's maximum RC)
     - -3.91
     - 107
     - 26

Fix
---

``flow/views.tcl`` now sets each layer's resistance and capacitance from the platform's
correlated values, raised by 10% at the slow corner and lowered by 10% at the fast one, as
sign-off's maximum and minimum RC are, with sign-off's 20 ohm a via cut. Every stage uses them.
The ECO reads sign-off's parasitics only to report where it starts, and repairs on the estimates
of the routed nets' global routes, which follow each change.

What remains is the difference between the last row and sign-off (0.2 ns and about half of the
slew pins), which the ECO's repair margins of 10% are to cover. These changes had not been
through a routed run when this record was written; the first full run with them is the next
record in ``runs.rst``.
