r02: first placement
====================

The first full placement ran on the ``LANES = 4`` netlist of 61,165 cells
with the floorplan sized from the units' synthesized areas.

::

    utilization of the scan netlist at first placement 55.8%
    core 2053.44 x 1421.28 um, ratio 1.44
    worst setup slack -0.244 ns, TNS -3.14 ns
    cells after placement repair 64,460

The worst paths were in lane 0's first stage, where the row select of the
launch slot feeds the distance-times-reciprocal multiplier in the same cycle.
The cell count after placement repair was already over the planned size of
64,000 cells, and the core was 13% over the planned area. This run decided
the lane count in favour of ``LANES = 2`` (see r01). Not run: clock tree,
routing, hold.
