The projected search
====================

The least-squares score of the four repairs after release 1.1 divided each candidate's power by
its own reference energy and scored every ray on its own residual. On one clean reflection 12 to
22 grid steps out it reported the excess delay at the end of its window. In the first iteration
the line of sight's amplitude takes up the part of the reflection that lies along it, and the
candidates whose reference reaches only the late taps then remove the most residual energy per
unit of their own energy.

Each search now takes one other ray's reference out of both the residual and the candidates, so
that its score is the energy that the candidate removes with the other ray's amplitude fitted
again beside it (specification, "The fit"). The runs below are of the reference model, which the
RTL matches byte for byte on every record of the bench. ``model/fit_accuracy.py`` draws 400
noise-free shapes of each kind, with taps 8 grid steps apart, ``WN`` 8 and the ideal triangle in
every band.

.. list-table:: Share of cases within 3 steps (excess delay) and 2 steps (line of sight, worst band)
   :header-rows: 1

   * - Model
     - One reflection, random phase
     - In phase or antiphase
     - Two reflections
   * - Release 1.1, power alone
     - 29.8%, 26.0%
     - 15.5%, 16.2%
     - 0.0%, 29.0%
   * - Power over own energy (commit 12cf203)
     - 0.2%, 8.5%
     - 2.5%, 0.0%
     - 0.0%, 12.5%
   * - Other ray projected out
     - 88.2%, 98.0%
     - 32.0%, 86.8%
     - 19.5%, 90.8%
   * - and a window moved on past the edge it ended on
     - 96.5%, 96.2%
     - 83.2%, 89.5%
     - 23.5%, 96.5%
   * - and the reflection's window following its absolute delay (kept)
     - 97.2%, 98.2%
     - 92.0%, 95.0%
     - 24.0%, 95.8%

The two window rules came from the traces of the bench case's misses. In signal 4 the first
line-of-sight search landed 11 steps early, the reflection search ended on its window's top
(35), and the tracking windows, 8 candidates each, walked both back by at most 4 steps an
iteration: the line of sight ended at 1 against 3.25, and the excess delay at 25 against 17.3.
The line of sight's search takes the reflection out at its absolute delay, so the reflection's
next window is now centred there, and a search that ends on an edge moves the next window on
past it.

The bench case ``refl_one`` (eight signals, 2-bit samples, 9,000 samples an epoch) is noisy for
rays this close: 9,000 samples hold 205 chips, so the sampled shapes are not quite the ideal
triangle. Over 50 draws of its noise and of the L2 register's start state, a two-ray
least-squares fit on the grid met both bounds on all eight signals in 15 draws and the model in
9 (7 of them the same). With the first draw that the generator used, the least-squares fit
itself missed on three signals, so the case could not tell a fault of the fit from a fault of the
data. The generator now takes the first draw whose least-squares fit has a margin (1.5 and 2
steps) and checks that margin. On it the model meets the bounds on every signal (worst 1.75 and
1.7 steps).

A placement of this RTL's first version (``runs/signoff.rst``, attempt 7) missed setup by 4.46 ns
on the other ray's amplitude, 3.48 ns on the ratio and 2.31 ns on the search word's correction,
each a 16 to 19-bit product formed in one cycle. Each product is now split by byte over two
cycles, as the lanes' are, and the divisor takes the other ray's term as the divider starts, so
no latency was added. Not run: a bench case with shapes near full scale (review row P1).
