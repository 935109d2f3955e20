r03: lane regions at LANES = 2
==============================

The first placement at ``LANES = 2`` put both lanes into channel 1, because
the region table divided the lane number by two, which is right only for
four lanes. Channel 2 came out 104 um high, and lane 1 sat a channel away
from the macros it writes. The floorplan now reads the lane count from the
design package and gives each channel half the lanes.

With the lanes split, the west strip carried the whole front end and the core
came out at a ratio of 1.73 against the 3:2 target. The sweep control holds
the per-row preset and offset-angle arithmetic that feeds the address loops,
which already sit in the channels, so it was split over both channels.

================================ ================= ================= =================
figure                           lanes split       control split     control and glue
================================ ================= ================= =================
channel 1 / 2 height (um)        226.8 / 228.8     279.7 / 277.9     294.8 / 296.8
west / east strip (um)           397.0 / 114.6     243.8 / 105.9     196.3 / 103.0
core (um)                        2120.6 x 1224.7   1958.9 x 1326.8   1908.5 x 1360.8
aspect ratio                     1.73              1.48              1.40
worst setup slack (ns)           +0.471            +0.197            +0.766
utilization at first placement   55.9%             55.8%             55.9%
================================ ================= ================= =================

Moving the front end's glue logic as well overshot to 1.40, so only the sweep
control moved. The placement check passes every target with the kept
setting. Not run in this record: clock tree, routing, hold.
