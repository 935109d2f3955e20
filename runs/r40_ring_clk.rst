r40: why the ring_clk arrival rose between the groundwork base and release 1.3
======================================================================

The mean ``ring_clk`` arrival at slow, without the port's driving cell, is
0.749 ns on the groundwork base (r34) and 1.218 ns on the release 1.3 layout
(r37). This run read both routed layouts (``12_eco``) in the place-and-route
tool with one thread, the functional constraints, the slow libraries and each
sign-off's slow parasitics, as the views do, and walked the ``ring_clk`` tree
from the port through buffers, gate feeds, clock gates and branch buffers to
every register. Both figures were reproduced::

    ring tree: mean arrival of ring_clk without the port's driver 0.749 ns    (r34)
    ring tree: mean arrival of ring_clk without the port's driver 1.218 ns    (r37)

The tree stages (``8_cts``), read the same way with placement estimates,
give 0.741 and 1.189 ns, so the rise is in the tree as built, not in routing.
The clock tree stage was given the same script and the same clock settings in
both layouts: buffers ``sg13g2_buf_2`` to ``sg13g2_buf_16``, leaf clusters of
eight within 150 um, a skew goal of 0.3 ns and a slew goal of 0.25 ns. The
flow puts an entry and a root buffer only on ``core_clk``, so both
``ring_clk`` trees start at the bare port (237.60, 1341.54 um on the north
edge). The layouts differ in the netlist (the relief of r35) and the
floorplan and placement holds (r36).

The two trees
-------------

======================================================= ======================= =======================
figure                                                  groundwork base (r34)   release 1.3 (r37)
======================================================= ======================= =======================
tree buffers of the tree builder                        25                      23
  by size (buf_2, buf_4, buf_8, buf_16)                 10, 7, 6, 2             8, 6, 7, 2
gate feed buffers (buf_4)                               12                      9
clock gates / branch buffers (buf_4)                    31 / 52                 30 / 52
cells from the port to a register                       3 to 5                  6 to 7
builder's buffers above the register ring's gates       1                       4
port net                                                408 um, 3 cells         326 um, one buf_4
wire of the port net and the builder's nets             2,891 um                3,829 um
wire behind the gate feeds                              4,660 um                4,767 um
sinks                                                   442                     444
rows that hold sinks (y)                                996 to 1,333 um         754 to 1,333 um
farthest sink from the port                             549 um                  804 um
mean arrival, slow, without the port's driver           0.749 ns                1.218 ns
the same with the constraints' buf_2 on the port        1.047 ns                1.408 ns
latest arrival (late)                                   0.822 ns                1.324 ns
spread at the sinks, latest late to earliest early      0.148 ns                0.229 ns
own clock check, insertion / skew (routed, with driver) 1.147 / 0.183 ns        1.525 / 0.238 ns
======================================================= ======================= =======================

Wire of the port net and the builder's nets, by level from the port (um):

========== ===== ===== ===== ===== ===== ===== ===== =====
layout     0     1     2     3     4     5     6     7
========== ===== ===== ===== ===== ===== ===== ===== =====
r34        408   591   503   199   481   710
r37        326   294   361   495   494   745   566   547
========== ===== ===== ===== ===== ===== ===== ===== =====

No cell or sink of either tree lies east of x = 262 um, so neither comes
near the column gap (x from 1,006 um beside the middle rows). The upper nets
run on Metal4 and Metal5 in both.

Where the sinks lie
-------------------

=========================== ======== ============== ============== ============ ============
sinks                       count    centre y, r34  centre y, r37  mean, r34    mean, r37
=========================== ======== ============== ============== ============ ============
register ring               196      1,194 um       1,224 um       0.739 ns     1.218 ns
configuration crossing      183      1,144 um       1,186 um       0.757 ns     1.216 ns
status crossing             54       1,189 um       860 um         0.762 ns     1.222 ns
spare flops                 5 / 7    1,147 um       1,055 um       0.755 ns     1.239 ns
reset synchronizers         4        1,315 um       1,290 um       0.749 ns     1.231 ns
=========================== ======== ============== ============== ============ ============

Every group but one stays where it was, in the west strip beside the north
macro row. The status crossing moved about 330 um south, into the west strip
beside the middle rows (x 16 to 91 um, y 754 to 852 um), and took both of its
sides with it: the core side's held counts sit at y 720 to 841 um, next to
the sweep counters that feed them (dropped sweeps at y 690 to 750 um, speed
errors at y 879 to 909 um, which in r34 lay at y 391 to 429 and 977 to
1,238 um). Those counters now settle at the west end of the middle rows,
where r36 holds the front's shared registers. Two spare clusters near the
crossing's new place then put their second flop on ``ring_clk`` (y 777 and
883 um), since a spare flop takes the clock of a ``ring_clk`` register within
its reach.

How the tree answered
---------------------

The tree builder put its root buffer (a ``sg13g2_buf_4``) at the centre of
the wider sink area, (129, 1125) um, 326 um from the port, and split below it
into a north and a south half. The south branch reaches the status gates'
feed through four buffers, one of them a ``sg13g2_buf_2`` driving 118 um into
a ``sg13g2_buf_16``, and reaches five spare flops through a ``sg13g2_buf_2``
that drives four leaf buffers over 564 um of wire. Those spare flops are the
latest sinks (1.28 to 1.32 ns, ``spare_11_flop1`` last), and the builder then
delayed every other branch to within its skew goal of them. The register
ring's 23 clock gates, whose centre moved by about 50 um, now get their clock
at 0.93 to 0.95 ns through four builder's buffers instead of one (0.42 to
0.46 ns in r34). The configuration gates moved from 0.12 to 0.28 ns to 0.59
to 0.75 ns, and the status gates from 0.40 to 0.42 ns to 0.87 ns. Since 388
of the 444 sinks lie where they were, most of the 0.469 ns is the balancing
delay that the far branch passes to them.

The far branch's buffer choice was tried in memory, without placing or
rebuilding anything: the root and four buffers of the south branch were
resized (root and last buffer to ``sg13g2_buf_16``, the other three to
``sg13g2_buf_8``) and the tree timed again on sign-off's parasitics:

======================== ============ ============ ============
sinks                    as built     resized      r34
======================== ============ ============ ============
all, mean                1.218 ns     1.105 ns     0.749 ns
spare flops, mean        1.239 ns     0.875 ns     0.755 ns
status crossing, mean    1.222 ns     1.043 ns     0.762 ns
register ring, mean      1.218 ns     1.121 ns     0.739 ns
======================== ============ ============ ============

With those sizes the spare flops come 0.36 ns earlier and the status words
0.18 ns earlier, and the near branches, still delayed for balance, become the
latest. A tree built again with such buffers would therefore balance to the
gated status words, latest near 1.1 ns, and give a mean near 1.0 ns. That is an
estimate, since the tree builder was not run.

Cause
-----

The rise follows from the placement of the status crossing and, through the
spare rule, of two spare flops, 250 to 450 um further from the port than any
sink of r34. The tree builder answered that spread with two or three more levels and
built the far branch from ``sg13g2_buf_2`` cells, and balancing passed that
branch's delay to all 444 sinks. The tree build is not at fault in the ways
that were looked for: no part of the tree runs in or across the column gap,
no clock net is left unbuffered, and the root stands at the sinks' centre.
The buffer choice on the far branch is a weakness of the build, worth about
0.2 ns of the 0.469 ns by the estimate above. The rest is the longer reach to
the status crossing, which the balancing passes to every sink.

The rise costs nothing in release 1.3. ``ring_clk`` runs at 40 ns, its port
budgets count from the mean arrival and are met at both grades, the
crossings are bounded without clock latency, and the own clock check
passes::

    pass: ring_clk func slow: 442 sinks, insertion 1.147 ns (limit 2.7), skew 0.183 ns (limit 0.6)   (r34)
    pass: ring_clk func slow: 444 sinks, insertion 1.525 ns (limit 2.7), skew 0.238 ns (limit 0.6)   (r37)

Release 1.3.1 changes no layer, so nothing is mended there.

For a later base
----------------

Hold the status crossing's ``ring_clk`` registers beside the register ring
through the timing-driven placement, in the west strip beside the north macro
row, as the front's shared registers are held. Their data comes from the
crossing's held counts on a path bounded at one ring period, so the longer
wire there costs no timing. The 54 registers are found by the clock that
reaches their clock pins, and the spare rule then keeps the two southern
spare flops on ``core_clk``. With every sink back in rows 996 to 1,333 um, the
tree should return to about the r34 figure. The change is a short addition to
the placement stage (``status_ring_hold.patch``), checked only to apply and, by
the same query on the release layout's scan stage, to find exactly the 54
registers. It changes the
eight-macro base's layers, so it belongs to a new base only, and it needs the
five-seed congestion trial of r36 before it is taken.

Independently, the ``ring_clk`` tree could be built without ``sg13g2_buf_2``.
The flow builds both trees in one call with one buffer list, and the
``core_clk`` tree uses 325 ``sg13g2_buf_2`` leaves, so the list must not
change for both. A separate build of ``ring_clk`` needs a trial that shows
that the second build leaves the ``core_clk`` tree as it was.

Not run or not checked
----------------------

No placement, clock tree or routing was run, so neither fix was measured, and
the figure of about 1.0 ns after a rebuild with larger buffers is an estimate
from an in-memory resize without rebalancing. Only the slow corner in the
functional mode was read; the fast corner and the shift mode were not. The
why of the sweep counters' new place was traced only as far as the hold of
the front's shared registers beside the middle rows, and no placement without
that hold was made. The derivative's floorplan was not examined, but its
west strip also holds the register ring, so its clock check should be read
for the same spread.

The picture ``r40_ring_clk_tree.png`` shows the release layout's ``ring_clk``
tree over the whole block, and both trees over the north of the west strip,
each net drawn from its driver to its loads and coloured by its level from
the port.

The figures come from ``flow/report_ring_tree.tcl``, run in the
place-and-route tool with one thread on each layout's ``12_eco`` and
``8_cts`` databases (the environment of the flow's other stages, with
``RING_OUT``, ``RING_STAGE`` and ``RING_SPEF`` naming the output folder,
the stage and the slow parasitics). The picture was drawn from its
geometry files by ``scripts/draw_ring_tree.py``. The in-memory resize was a
few commands typed into such a session and is not kept.
