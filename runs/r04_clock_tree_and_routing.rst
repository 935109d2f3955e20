r04: clock tree, routing and ECO
================================

The stitched placement of r03 was taken through the clock tree, global and
detailed routing and a routed ECO in ten runs. Timing is at the slow corner on
the flow's own extraction; hold is the worse of the slow and fast corners.

.. csv-table::
   :header-rows: 1

   "run", "change", "GR WNS before/after (ns)", "overflow", "routed WNS/hold (ns)", "own rule misses"
   "1", "timing-driven tree", "n/a", "n/a", "n/a", "macros 0.9 ns early"
   "2", "tree without timing, root in the column gap", "+0.06 (ideal clocks)", "589", "n/a", "709 low clock shapes"
   "3", "new outline, a feed buffer for each clock gate", "-2.67 / +0.227", "1441", "-1.420 / n/a", "n/a"
   "4", "estimates from the extraction rules", "-3.44 / -0.044", "1450", "+0.188 / +0.046", "1360 low, 6 near reserved"
   "5", "test_mode out of timing after the tree", "-4.72 / +0.001", "1410", "-0.796 / +0.072", "979 low, 10 near reserved"
   "6", "clocks routed first, reserved tracks drawn", "as 5", "1410", "-0.715 / +0.053", "86 low, 644 crowded"
   "7", "units held to their regions in placement", "-2.31 / +0.016", "668", "-0.035 / +0.071", "3 low, 8 crowded"
   "8", "clock rule vias, low clock nets routed again", "-2.31 / +0.016", "668", "-0.036 / +0.071", "none"
   "9", "scan_en hold from ring_clk in the ECO", "-2.31 / +0.016", "668", "-0.036 / -0.327", "none"
   "10", "ECO on each corner's RC, limits with margin", "-2.31 / +0.016", "668", "-0.092 / -0.327", "none"

The overflow counts tracks over the adjusted capacity; every run reported
free tracks on those edges, so none overflowed physically. Detailed routing
ended with no violation in every run.

Causes and fixes, in order:

* The timing-driven tree hung each SRAM on its own buffer beside the root,
  0.9 ns ahead of its capture registers. The tree is now built without
  timing, from a root buffer at the core's centre in the column gap and an
  entry buffer under the ``core_clk`` pin.
* A net that reaches a clock gate counts as a leaf for the router, so the
  root net was routed on Metal2 and Metal3. Each gate now gets a feed buffer.
* The layers' own RC read long wires a third low, so the repairs left long
  nets on weak drivers (an estimate of 0.159 pF against 0.239 pF extracted).
  Every estimate now uses the extraction rules.
* Hold repair padded the reset tree behind the test-mode mux, because the
  layout constraints time ``test_mode``; both sign-off modes hold it
  constant, so it is taken out of timing after the tree.
* The reserved tracks are drawn as wires while the clock nets above the
  leaves are routed first on Metal4 and Metal5, so the clock rule keeps its
  double spacing to them.
* Placement spread the front end over both channels and through the column
  gap. Each cell is now held to its floorplan region for a first pass; the
  detailed route fell from 361 s to 84 s and crowded clock shapes from 644
  to 41.
* Shift mode launches ``scan_en`` from the ring clock's arrival into core
  flops, a hold check that the layout constraints drop between the clocks.
  The ECO bounds it.

Final figures (run 10, ECO stage):

======================================= ==========================
figure                                  value
======================================= ==========================
cells without fill                      57,044
utilization of the free core            61.6% (55.8% at first placement)
setup / hold after the ECO              +0.003 / +0.139 ns
core_clk insertion / skew, slow         1.770 / 0.322 ns
core_clk insertion / skew, fast         0.795 / 0.167 ns
ring_clk insertion / skew, slow         0.773 / 0.110 ns
detailed route and antenna violations   0, 0
own rule report                         all six rules met
======================================= ==========================

Not judged here: DRC, LVS, IR drop and the rest of sign-off (record r05).
