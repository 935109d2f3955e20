r44: the derivative's placement, tree and first global route at five seeds
==========================================================================

The derivative was synthesized against its own constraints at 8.695 ns and
placed with scan at placer seeds 1 to 5 (``make DESIGN=swath_deskew_1024x64
-j5 trial``, three threads a seed), each then given the clock tree with no
skew at the macros and its first global route. Setup is read at slow with
the scan flops, the clock gates, the 5% derate and 0.26 ns of uncertainty,
before the tree with ideal clocks and unrepaired wires (the bound is 5% of
the period, -0.435 ns), and after it with propagated clocks. The first
global route is counted before any repair, by the edges over capacity that
it reports at its end (at most 37). Four floorplan variants were run; the
fourth is the committed one. A whole trial takes under four minutes.

Variants
--------

1. The placement as first written: sweep control and the front's own glue
   left to the channel and the west strip, the bank sequencer held in the
   west strip, the column gaps open.
2. Placement blockages over both column gaps while the cells are placed
   (each gap ends at the core's edge, so every cell in it routes out through
   the channel's mouth), the bank sequencer left to settle in the channel,
   and the status crossing's ``ring_clk`` registers held beside bank 0 in
   the west strip (the cure of r40).
3. As 2, with sweep control held in a band at the channel's centre, 16% of
   the channel's width, between both lanes' loops.
4. As 3, with the front's own glue (the ``u_front`` cells outside its units,
   which the first match had sent to the west strip) held in the same band.

What the maps and paths showed
------------------------------

In variant 1 every seed's worst path before the tree started at the bank
sequencer's state, which the west strip held 1,500 um from the reader in
the east strip and far from sweep control, through gates of drive 1 on
0.19 to 0.27 pF of wire (seed 4: ``state[0]`` to ``preset_centre[12]``,
-1.68 ns). The overflow of seeds 3 and 5 lay in the column gap beside the
south row, at x 1,008 to 1,051 um and y 250 to 345 um, where cells placed in
the dead-end gap routed out through the channel's mouth. Variant 2 cleared
the overflow (0 to 5 edges) and the sequencer's paths, and the worst paths
became sweep control's column strobe into the far lane's loops (seed 4,
``column_valid`` to row 6's ``address[10]``, -1.45 ns): sweep control spread
over 860 um of one half. Variant 3 mended that at seeds 1 and 5, but seed 3
then failed through front glue cells (``u_front._3882_``, a drive 1 gate on
0.12 pF) that the unit table had sent to the west strip. Variant 4 holds
them beside sweep control.

Edges over capacity at the first global route (r36, eight macros: 27, 19, 551, 32, 35):

=========== ============== ============== ============== ===============
seed        variant 1      variant 2      variant 3      variant 4
=========== ============== ============== ============== ===============
1           7              2              9              0
2           2              0              26             0
3           81             2              1              0
4           12             5              22             0
5           170            4              11             0
=========== ============== ============== ============== ===============

Setup at slow before the tree (ns, bound -0.435):

=========== ============== ============== ============== ===============
seed        variant 1      variant 2      variant 3      variant 4
=========== ============== ============== ============== ===============
1           -0.411         -0.721         -0.030         -0.096
2           -0.453         -0.959         -0.660         -0.057
3           -0.619         -0.172         -1.317         +0.082
4           -1.675         -1.445         -0.825         -0.348
5           -0.782         -0.087         -0.011         +0.115
=========== ============== ============== ============== ===============

Setup at slow after the tree (ns):

=========== ============== ============== ============== ===============
seed        variant 1      variant 2      variant 3      variant 4
=========== ============== ============== ============== ===============
1           +0.043         +0.031         +0.022         +0.016
2           +0.017         +0.019         -0.031         +0.054
3           -0.004         -0.029         -0.054         +0.096
4           +0.051         +0.064         +0.059         +0.060
5           -0.006         -0.011         -0.025         +0.009
=========== ============== ============== ============== ===============

With variant 4 every seed meets both bounds: no edge over capacity at the
first global route, and setup before the tree within -0.348 ns. After the
global route's repair, setup at slow is +0.259 to +0.298 ns and hold
+0.100 ns at every seed. The placement check, the spare check and the clock
check pass at every seed (``core_clk`` skew 0.329 to 0.379 ns, ``ring_clk``
0.170 to 0.243 ns, against the check's 0.5 ns).

The read path
-------------

After the tree, with no skew given to the macros, each macro's read into its
capture register at slow (placement's wire estimates), variant 4:

====== ============== ============== ============== ==============
seed   bank 0 lane 0  bank 0 lane 1  bank 1 lane 0  bank 1 lane 1
====== ============== ============== ============== ==============
1      +0.317         +0.380         +0.321         +0.317
2      +0.359         +0.346         +0.271         +0.293
3      +0.396         +0.388         +0.300         +0.313
4      +0.266         +0.289         +0.366         +0.316
5      +0.264         +0.311         +0.262         +0.351
====== ============== ============== ============== ==============

The macros' clock arrives 1.43 to 1.54 ns after the root and the capture
registers' 1.28 to 1.41 ns, so each read has 0.1 to 0.2 ns less than an ideal
tree would give and still meets; the read takes 7.70 ns from the macro's
clock pin (seed 1, bank 0 lane 0: data at 9.49 ns against 9.85 ns
required). No early macro clock is needed, so none is given, and the clock
check's skew is that of the tree alone. The picture
``r44_place_1024x64_seed4.png`` shows seed 4's placement with variant 4:
sweep control and the front glue in the band at the channel's centre, each
lane's loops and lanes in its half, the column gaps empty but for their
spare clusters and the tree's cells.

Not run
-------

Hold at the macro inputs at fast was not read in this trial; detailed
routing is r45's. The trial's report printed the macros' clock latency as
0.000 ns (the path's source latency holds only the clock source's) until it
was made to read the arrival at the macro's clock pin; the figures above are
from the corrected report.
