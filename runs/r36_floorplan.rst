r36: the middle rows apart and the shared front held, five seeds
================================================================

The third attempt at the bound of r32 (at most 37 edges over capacity in
the first global route at each of five placer seeds, and setup met at
8.000 ns after the global route's repair), on the relief netlist of r35.
The earlier attempts were the floorplan alone and sweep control in one
channel (r32). Every variant ran floorplan to global route with the placer
seed on the three global placements, three threads, two runs side by side;
figures are the place-and-route tool's estimates. Commit e394d38 holds the
chosen floorplan.

The floorplan
-------------

The west macros of the middle rows (bank 1 pair 0, bank 0 pair 2) move
30.24 um west, so the column gap beside rows 2 and 3 is 70.40 um. The east
macros, the outer rows, the outline, the pins and the east strip
(105.92 um) stay. Through the timing-driven placement three groups are held
in inclusive regions, each sized from its cells' area at the placement
density of 0.62, and released before the clock tree:

================ ======= ============================================================
group            cells   where, and how it is found
================ ======= ============================================================
capture_1, _2    112     beside their channel at the west pins; the input capture's
                 each    sample words of that channel's rows, by name
front_shared     84      in the west strip beside the middle rows; front registers
                         whose outputs reach address loops of both channels through
                         at most three buffers (pitch, preset centre, column valid,
                         normalized angle)
================ ======= ============================================================

The east strip beside the middle rows is held to 30% cell density during
that placement. The read capture registers stay fixed under their pins.

Five seeds
----------

=====  ==========  =============  =========  ====================  =====================================
seed   r32 base    base           chosen     setup after repair    where the chosen floorplan overflows
       (r34's      floorplan,     (v19)      (chosen)
       netlist)    relief
=====  ==========  =============  =========  ====================  =====================================
1      405         8              27         +0.088 ns             channel 1's west end
2      39          49             19         +0.214 ns             channel 1's west end
3      20          1,187          551        +0.182 ns             east strip beside the middle rows
4      709         969            32         +0.155 ns             channel 1's west end
5      524         9              35         +0.172 ns             channel 1's west end, column gap
=====  ==========  =============  =========  ====================  =====================================

Four seeds of five keep the bound and all five meet setup after repair
(the base floorplan on the relief netlist missed setup at seeds 3 and 4,
-0.222 and -0.057 ns). Seed 3 misses it, so the bound is missed on this
third attempt, and the release goes on from this floorplan.

Cause at seed 3: the swath buffer's shared logic (the written ranges and
their compares), the line reader and the output queue settle at channel
1's east end and in the north of the east strip, while half of their loads
sit in channel 2, so their vertical routes cross the east strip beside the
middle rows (``r36_seed3.png``: buffer control yellow, reader orange,
queue red, gcells over capacity outlined red). Of 400 nets named on the
strip's congested edges in the 45% variant, 183 were the buffer's, 109 the
queue's and 41 the reader's. The density cap keeps cells out of the strip
but not their routes: no cap 1,186 edges, 45% 881, 30% 551. At the other
seeds the 19 to 35 edges left are horizontal, at channel 1's west end,
where the address loops, sweep control's traffic and the configuration
words cross.

What was tried
--------------

Twenty variants, the telling ones:

=========================================================== ====================== ===================================
variant                                                      edges, seeds 1 to 5    what the map showed
=========================================================== ====================== ===================================
sweep control held at a channel's west end, whole or split   3,700 to 9,900         the mouth it is held at jams
queue's first level and reader's select held in the east     17 to 690 in the        the queue's own wiring fills the
strip (the plan)                                             strip                   narrow strip
row offsets held per channel                                 680, 153, 177, 2,214    channel 1's west end
no east strip cap                                            5, 27, 1,186, 20, 302   east strip at seed 3
45% cap                                                      13, 35, 881, 11, 39     east strip at seed 3
30% cap (chosen)                                             27, 19, 551, 32, 35     east strip at seed 3
30% cap, 80.40 um gap                                        -, -, 1,026, -, -       worse at seed 3
written ranges held at each channel's east end               -, -, 1,619, -, 1,596   worse
=========================================================== ====================== ===================================

Sweep control (about 83,000 um2 of cells) does not fit at a channel's
mouth, as the plan's review foresaw beside the middle rows, and is left to
the placement; it settles in channel 1 beside the gap at every seed. The
plan's hold of the queue's first level and the reader's select in the east
strip was dropped for the density cap.

At the flow's seed
------------------

The whole layout with the committed flow reproduces seed 1 (27 edges,
+0.088 ns). Routed: setup +0.119 ns at slow and hold +0.133 ns at fast
(the place-and-route tool's extraction), no violation in the last detailed
route pass, ``core_clk`` insertion 1.990 ns and skew 0.505 ns at slow (own
clock check; limits 2.7 and 0.6 ns). The placement check gives 0.624 cell
density in the west strip beside the middle rows and 0.618 over the whole
strip (at most 0.68, the 0.62 target with the placer's stopping overflow).
The spare check passes with 134.9 um at most (150 um); spares are 2.95% of
the cells. The 40 um Metal4 strap pitch puts three straps into the wider
gap, so the grid is unchanged, and the clock root and trunk stay in the gap.
Placement check, spare check, rule report, clock check and grid check pass,
and their failing cases fail.

Not run: detailed routing at seeds other than the flow's; sign-off on this
layout (r37); power and IR at both grades (r37). The stage files of the
seed runs were deleted after their pictures and reports were taken.
