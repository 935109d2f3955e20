r35: timing relief that keeps every cycle
=========================================

The base of r34 closes at 8.000 ns at the flow's placer seed only, and the
front's tightest paths (row angle, pitch, offset angle, launch slot) pull
the shared units about in placement. Three register changes take those
paths out of their cycles without moving any cycle at the ports or
registers (48a2213). Unit synthesis, the whole synthesis and a layout at
8.000 ns with release 1.2's floorplan were run at three threads on cores 0
to 2; the locked bench, the loop gate check, the proofs and sign-off's
mutant check were run on the result (9aa09b5 adds the tests).

The changes
-----------

.. list-table::
   :header-rows: 1

   * - change
     - flops
     - why every cycle is kept
   * - each row's row angle (loop angle plus row offset) registered in
       cycle 3 with its gate, loaded again in the cycle after an offset
       write
     - 321
     - it differs from the old sum only in the cycle after an offset
       write, and offsets are written only while the loops are idle
   * - each lane registers the next launch slot's samples and distance
       ahead of stage 1
     - 162
     - the register holds in cycle t what the old select gave in cycle t
   * - each lane keeps its own gated reciprocal copy
     - 28
     - same load, same value
   * - offset angle multiply takes a registered operand and pitch;
       offsets are written a cycle later
     - 40
     - the last offset is written in cycle 13 of the start column, and
       the preset lands in cycle 20
   * - history storage that nothing reads any more
     - -78
     - dropped by synthesis

Registers go from 5,960 to 6,433 and cells from 43,992 to 42,011 (the
history loses 648 next-state multiplexers). Each loop's own pitch copy was
tried and dropped: the active pitch into the loops had +0.301 ns without
the copies and +0.285 ns with them at placement, so it was never the loops'
limit. The tick interval compares were not moved, since no path gains.

Timing by class
---------------

125 MHz functional constraints, slow corner, the place-and-route tool's
extraction. "Placed" is the placed database before any repair, with ideal
clocks; "routed" is after the flow's repair, at the flow's seed.

================================ ========= ========= ========= =========
class (ns)                       placed,   placed,   routed,   routed,
                                 r34 base  relief    r34 base  relief
================================ ========= ========= ========= =========
address loop, launch words       -1.601    -0.084    +0.312    +1.006
address loop, address            -1.540    +0.638    +0.493    +0.685
address loop, centre             -1.499    +0.301    +0.568    +0.407
row angle (new)                  n/a       -0.385    n/a       +0.265
speed event count                -2.247    +0.383    +0.330    +0.427
offset angle                     -0.589    +0.599    +0.373    +0.606
lanes, stage 1 products          -1.168    +0.090    +0.158    +0.545
swath buffer read (unchanged)    +0.204    +0.373    +0.192    +0.173
================================ ========= ========= ========= =========

Routed at the flow's seed with release 1.2's floorplan the block has
+0.173 ns setup at slow (worst: the swath buffer read into the capture)
and +0.132 ns hold at fast. The relief's own worst path is the normalized
angle into row 1's row angle register, a 40-bit add broadcast to eight
rows. Global routing over capacity before repair with that floorplan is 8,
49, 1,187, 969 and 9 edges at seeds 1 to 5 (r32: 405, 39, 20, 709, 524),
so the relief alone does not make the placement seed-stable (r36).

Power
-----

Counted before the changes were kept, with release 1.2's per-flop figures
(ungated 6.67 uW a flop with its leaf tree, gated flops 1.06 to 1.51 uW,
7.33 uW a gate): +1.89 mW at 115 MHz and +2.06 mW at 125 MHz. Measured by
sign-off's power check on the relief's layout (``--only power``): 41.17 mW
at 115 MHz and 44.70 mW at 125 MHz, +1.70 and +1.84 mW over r34, against
goals of 43.0 and 46.7 mW. The lanes' slot registers cost +1.30 mW at
125 MHz as counted; the row angles cost 0.74 mW against 0.60 mW counted,
because each row's gate and its branch buffers switch with every column.

Tests
-----

================================================ =============================================
check                                            result
================================================ =============================================
locked bench, twelve runs, 8.695 and 8.000 ns    24 of 24 pass, in both simulators
loop gate check, twelve runs, both periods       24 of 24 pass
bench failing cases (19, the row angle one too)  all fail as they must
deep start bench (new, extra bench)              passes at both periods; the relief less its
                                                 reload fails every line of three swaths
row angle gate proof (new)                       settles in 3 s; fails without the reload
proofs and their failing cases                   pass, fail as they must
equivalence, reset X, random resets, scan shift  pass
coverage, own bench (``--only coverage``)        99.8% lines, 98.7% branches
mutants, own bench (``--only mutants``)          27 of 30 (26 in two earlier runs), control
                                                 19 of 20; with the loop gate bench 29 of 30
================================================ =============================================

The survivors are 21 (a column sample flop that no port can see), 92 (row
0's row angle gate held open, the same kind as mutant 15) and, in two of
three runs, 20 (sign-off's own proof runs out of time). None changes a
port, so no test at the ports can catch them; the project's proofs answer
20, 21 and 92. The own bench stays at the release bar of 26 with one to
spare at best. The loop gate check does not know the row angle and
reciprocal gates; a reciprocal gate held open fails 7 of 12 bench runs.

Not run: mutants at the 125 MHz grade, the row angle proof for rows other
than row 0 or in scan mode, and any sign-off check of the relief's layout
other than power, bench and coverage.
