r32: the column gap at 8.000 ns
===============================

Global routing over capacity before repair varied from 8 to 836 edges with
the placer's seed on release 1.2's netlist (r27). This run measured it on
the base built against 8.000 ns (r31), named the nets that cross the column
gap between the middle macro rows, and tried floorplan and placement
changes within the frozen outline and pin regions. No change kept all five
seeds within the 1.1 base's 37 edges, so the floorplan is unchanged.

How it was run
--------------

Every run started from the synthesized netlist of r31 and the flow
constraints at 8.000 ns, and ran the floorplan through global routing on a
copy of the flow with ``-random_seed N`` added to the three global
placements, three threads a run, two runs side by side. Seed 1 is the
placer's default, so it is the flow's own placement. The figure is the
first global route's count of edges over capacity, before antenna and
timing repair; a copy of the congestion report taken at that point gives
where it lies. A net crossing report listed every net with pins on both
sides of the middle rows and its shortest way across, and a picture of the
placement by unit marked the congested gcells. The harness and its variants
were kept in the build folder and are not committed.

Base floorplan
--------------

==== ================ ============ ============= ================ ===========
seed edges over       in the gap   in the        worst slack      gate copies
     capacity         (report)     channels      after repair
==== ================ ============ ============= ================ ===========
1    405              168          164           +0.108 ns        143
2    39               5            28            +0.201 ns        158
3    20               8            10            -0.182 ns        150
4    709              271          76            -0.527 ns        147
5    524              123          321           +0.004 ns        155
==== ================ ============ ============= ================ ===========

At 8.695 ns the same seeds gave 13, 49, 8, 836 and 209 edges (r27). The
report's columns count only the edges it lists, which is fewer than the
router's total. The overflow lies in two places: the column gap between the
middle rows, over its whole 386 um height (seed 4), and the west end of
channel 1, where sweep control, the address loops of rows 0 to 3 and the
configuration bits meet (seeds 1 and 5). The worst slack after the global
route's repair also varies with the seed, from -0.527 to +0.201 ns; the
flow's seed routes and closes (r31).

What crosses the gap
--------------------

About 300 nets have pins on both sides of the middle rows, and for 70 to 90
of them the gap is the shortest way across:

=============================================== ======= ======= ======= =======
driver                                          seed 1  seed 3  seed 4  seed 5
=============================================== ======= ======= ======= =======
output queue                                    31      33      27      31
back end's shared logic                         19      12      20      17
sample history                                  6       15      7       12
bank 1 pair 0 control (row 2)                   12      0       7       1
lanes, line reader, sweep control, front end    17      6       20      15
repair buffers and ``core_clk``                 3       4       8       5
nets whose shortest way is the gap              88      70      89      81
=============================================== ======= ======= ======= =======

The output queue's first select cells are placed beside one channel's
capture registers, so the other channel's bits cross. The back end's shared
logic and the sample history drive both lanes, one in each channel, and
those crossings belong to the design. Bank 1 pair 0's address and read
enable registers are pulled into channel 2 by lane 1 while their macro's
pins face channel 1. The clock trunk runs down the gap to the root at the
core's centre. The number of crossing nets hardly changes between seeds;
what changes is where the shared units settle. Most of sweep control (about
3,400 of its 3,750 cells) settled in channel 1 at four seeds and in channel
2 at the fifth, and the reader's select and the queue's first level settle
beside one channel's capture line or the other's. A net's length over the
middle rows is the same to the placer wherever it crosses, so nothing keeps
these units from loading one passage.

Attempts
--------

Edges over capacity before repair, seeds 1 to 5:

============================================================ ==== ==== ===== ==== ==== ==========================================
change                                                       1    2    3     4    5    where the overflow lay
============================================================ ==== ==== ===== ==== ==== ==========================================
none (base)                                                  405  39   20    709  524  gap, channel 1's west end
1. middle rows' macros moved apart, 80.48 um between them    58   766  17    297  37   east strip beside the middle rows (seed 2),
   (20 um from each strip), outer rows and pins kept                                   channel 1's west end (seed 4); gap clear
1b. the same with the width taken from the west strip alone  482  621  9     99   330  channel 1's west end, east strip
2. sweep control held to channel 2                           26   42   88    9    66   east strip, gap
2 with change 1                                              31   17   290   15   491  channel 2's west end
2 with change 1b                                             11   418  20    5    182  channel 2's west end
2 with 60.32 um between the middle rows                      20   40   88    762  344  channel 2's west end, east strip
3. density held to 45% over each channel's first 300 um,     27   n/r  n/r   800  6    gap, east strip
   with change 2
4. placement's timing weights capped at 2, with change 2     4    25   38    450  351  east strip beside the middle rows
   and the 60.32 um gap
4 alone                                                      475  128  15    890  251  gap, channel 1's west end
============================================================ ==== ==== ===== ==== ==== ==========================================

(n/r: not run once the first seeds failed.) Holding every cell to its
region through the timing-driven placement was refused by the placer,
because the buffers that placement repair adds belong to no region; with
that repair turned off, global routing could not finish (1,891 nets across
an edge of 1,439 tracks). Splitting the west strip at the middle rows gave
698 edges at seed 5 and was dropped.

What limits them
----------------

Moving the middle rows apart clears the gap: over the 30 runs of those sets
without density caps, the report listed at most 8 congested edges in it,
where the base had up to 271. The total still exceeds 37 edges at some
seeds, because the overflow moves to the next narrow places: the east strip
beside the middle rows, which carries the reader and queue traffic between
the channels and shrinks if the widening takes from it, and the west end of
whichever channel holds sweep control. The best sets kept three of five
seeds within 37 edges.

The cause behind all of them is the timing-driven placement of a netlist
that synthesis builds with little to spare at 8.000 ns (0.966 ns short
before repair by its own estimate). The placement's timing weights follow
the front's and the lanes' paths, and the shared units settle in another
place at every seed. The front's pull comes from the address loop's row
angle and pitch, the offset angle and the tick interval, which the
cycle-keeping changes of the release (r31) move into registers of their
own. The overflow must be judged again on that netlist, with the middle
rows apart (60 to 80 um between them, the east strip kept near its width)
as the candidate fix. That floorplan also needs the spare cluster areas,
the placement check and the spare check to handle the middle rows apart,
since all three assume two aligned macro columns, and the floorplan table
of the specification.

Not run or not checked
----------------------

No variant was routed, so the spare check, the placement check, the rule
report, the IR drop and scan shift were not run on a changed floorplan;
they pass on the unchanged one (r31, r34). The IR drop's worst point is
given in r34. Some runs' locations were read from the report after repair,
before the harness kept a copy of the first one. The runs used three
threads; the flow's own placement at four threads gives the same 405 edges
at seed 1 (r31).
