r42: the derivative's floorplan, at the floorplan stage
=======================================================

The derivative's flow files (``flow/four_macro/``, the constraints in
``constraints/four_macro/``) lay out two macro rows around one channel, as
the specification's section on the derivative gives it. The derivative was
synthesized against its own constraints at 8.695 ns (40,088 cells, 644,664
um2, 479 inferred clock gates, met by 0.08 ns on synthesis's own estimate)
and taken through the floorplan, scan swap, rules, pins and grid stages with
one thread, beside the release 1.3.1 run, in a work copy of the flow with the
four changes to shared files that the derivative needs (a macro count and
name pattern in the flow settings, a settings file of its own, the stage
scripts as make variables, synthesis reading the shared constraints' folder).
Placement and every later stage were not run.

Outline
-------

The regions were sized from the units' areas at the scan flop's size, every
region at one density for 56% of the area that the macros leave free:

=========== ============== ============== ================ ===================
region      cell area      size (um)      density          plan's estimate
            (um2)
=========== ============== ============== ================ ===================
west strip  153,955        219.36 wide    0.571            263 wide
channel     509,476        555.58 high    0.570            562 high
east strip  63,675         91.04 wide     0.569            114 wide
column gap  none           40.16 wide     none             40 wide
=========== ============== ============== ================ ===================

The core is 1919.52 x 1228.50 um (ratio 1.56, inside the placement check's
1.35 to 1.65) and the die 1934.88 x 1243.62 um, 2,406,255 um2, against the
plan's estimate of about 1,990 x 1,235 um and 2.50 mm2 and release 1.3's
2,649,000 um2. The plan's estimate took release 1.0's frozen region areas;
release 1.3's relief netlist, sized by the same rules, gives 1927.20 x
1239.84 um. The scan netlist fills 55.8% of the free core at this stage.

The macros stand at x 227.04 and 1051.68 um, bank 0 at y 899.60 um (R0,
pins south) and bank 1 at 7.56 um (MX, pins north), and ``core_clk`` enters
at x 1031.52 um over the column gap. The picture is
``r42_floorplan_1024x64.png``.

Checks at the grid stage
------------------------

* Grid: 75 TopMetal1 straps and 50,925 TopVia1, a full via array at every
  macro supply crossing, 70,779 Metal5 shapes clear of all 987 reserved
  tracks, nothing on TopMetal2. The grid's own failing case fails on the
  derivative (136 short crossings).
* Placement check: every item that needs no placed cell passes (ratio,
  rows, orientations, the 555.6 um channel, keep-outs, the 40.16 um gap
  beside both rows, the 91.04 um east strip, 263 pins on their edges,
  layers, clock rule, padding masters, reserved tracks, top layers); the
  utilization at first placement, the densities, the chains and the padding
  between neighbours wait for placement. The failing case
  (``tests/cases/placement_1024x64_turned_macro.tcl``) misses on the turned
  macro, the keep-out, the gap, the east strip and the moved pin; its
  density and chain misses need placement and were not seen.
* Rule report: the reserved tracks and Metal5 shapes pass; the clock wire
  and padding items miss because nothing is placed or routed yet, which is
  expected at this stage and is not a pass.
* A dry run of the placement script, with the placer, the legalizer and the
  REVISION ties stubbed, fixed the 256 capture registers in the two rows
  outside each macro's pin-side keep-out, under their own read pins, and
  laid 47 spare clusters. With ideal clocks and unplaced cells the read
  path reads +0.464 ns, which shows only that the trial's report works.

The eight-macro build with the four shared-file changes gave the same
synthesized netlist, clock gate groups and floorplan to grid stages, byte
for byte. Placement and later stages of that comparison were not run, so
the shared changes have not landed; the derivative's own files have.

Open
----

The trial (placement with scan, timing before the tree, the tree with no
skew at the macros, the read path after it, five placer seeds, routing and
the derivative's sign-off), the spare check on two rows, the derivative's
sign-off configuration and views, and the status crossing's ``ring_clk``
hold of r40 in the derivative's placement.
