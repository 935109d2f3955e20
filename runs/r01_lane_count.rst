r01: lane count from the first synthesis
========================================

The full RTL of commit 2fddeba was synthesized at the functional period
(8.695 ns) against the slow corner, once with ``LANES = 4`` and once with
``LANES = 2``, to set the
lane count as near as the accepted range allows to the 32,000-cell estimate.

=========== ======== ========= ==============
LANES       cells    registers cell area (um2)
=========== ======== ========= ==============
4           61,157   6,838     859,908
2           47,585   5,971     693,890
=========== ======== ========= ==============

``LANES = 2`` comes nearer, so it was kept. The count is still about 15,000
cells over the estimate. The lanes account for about 9,600 cells each (the
25 x 14 distance-times-reciprocal multiplier pair, three Horner multipliers
and the scaling multiplier), the eight 40-bit address loops for 4,200, the
sweep control with its preset and offset-angle arithmetic for 5,000, the
tracker and reciprocal dividers for 4,400 and the eight-word output queue
for 2,800. Nothing was padded or cut. ``LANES = 8`` was not tried, since it
needs the revised write port that the plan describes.

Synthesis timing: the layout estimate met the period with 0.12 ns to spare;
the fan-out wire model, which is pessimistic, showed -0.85 ns in lane stage 4
to 5 and -0.74 ns at the preset centre in the sweep control.
