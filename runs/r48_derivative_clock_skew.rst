r48: the derivative's core_clk skew at slow, from one register that the routed ECO moved
========================================================================================

The derivative's routed layout of r45 missed the project's own clock check at
slow by 5 ps (``core_clk`` skew 0.605 ns against the specification's 0.6 ns),
while the tree stage had passed the same tree at 0.351 ns. This run traced the
miss to its sinks, fixed it in the routed ECO stage, and judged four layouts on
the routed database by the clock check at slow and by sign-off's timing and
power together. Every layout was built with ``make DESIGN=swath_deskew_1024x64
pnr-route`` (placement on four threads, routing on eight), and r45's layout was
first rebuilt to the same DEF at every stage.

Cause
-----

The clock check counts the late-derated latest arrival against the
early-derated earliest one. On r45 the latest sink was one of the normalizer's
gated ``loop_angle`` registers at 1.742 ns, which is within the spread of the
rest of the tree. The earliest was a single register, ``u_front.u_tracker.angle[4]``,
at 1.137 ns. The next earliest sink arrives at 1.357 ns, so this one register
alone made 0.22 ns of the skew::

    MISS: core_clk func slow: 6049 sinks, insertion 1.742 ns (limit 2.7), skew 0.605 ns (limit 0.6)
      latest 1.742 ns at u_front.u_normalizer.loop_angle[21]$_DFFE_PP0P_/CLK
      earliest 1.137 ns at u_front.u_tracker.angle[4]$_DFF_PP0_/CLK

The tree builder had left the register on a leaf net whose buffer stood 166 um
away, beyond the leaf reach of 150 um. The routed ECO stage moves such far
sinks to the nearest leaf of the same clock source with a load to spare, and it
chose a net that feeds clock gates::

    leaf clknet_leaf_51_clock_root7341: u_front.u_tracker.angle[4]$_DFF_PP0_/CLK moved to clock_gate_feed6998, 37.6 um from its driver

That net sits one clock gate and one branch buffer above the leaves, so the
register was clocked about 0.22 ns ahead of every other sink. The tree stage
cannot see the move, because it happens after routing. The trunk down the
column gap and the tree's top levels were not the cause: every other sink of
r45 arrives between 1.357 ns (earliest, early derate) and 1.742 ns (latest,
late derate).

Fix
---

The ECO stage now leaves out, where the design's settings ask for it, every
net that feeds a clock gate when it looks for a place for a far sink. The
derivative's settings ask for it, and the eight-macro block's do not, so its
layout is unchanged: rebuilt with the change, its DEF at the placement, tree,
global route, detailed route and ECO stages and its routed netlist equal those
of release 1.3.1. On the derivative the register now joins
``clknet_leaf_47``, a leaf 38.6 um away, and the clock check passes at every
corner in both modes:

=========================== ============ ============ ============
core_clk, own clock check   slow         typical      fast
=========================== ============ ============ ============
r45, skew (ns)              0.605 (miss) 0.375        0.249
this run, skew (ns)         0.385        0.239        0.170
this run, insertion (ns)    1.742        1.103        0.743
=========================== ============ ============ ============

Variants
--------

Each variant was judged on its routed layout, at the flow's placer seed.

1. r45 as committed, rebuilt.
2. The ECO fix alone (the chosen one).
3. The fix with the tree builder's skew bound cut from 0.3 to 0.2 ns. The
   tree builder built the same tree (358 buffers, its own skew 199 ps, already
   under both bounds); only the later repairs changed.
4. The fix with drive-2 branch buffers under the clock gates in place of
   drive 4, to lower clock power.

========== ========== =========== ========== ======== ======== ========== =========
variant    tree stage routed, own sign-off   setup    hold     power      overflow
           skew (ns)  check (ns)  skew (ns)  (ns)     (ns)     (mW)
========== ========== =========== ========== ======== ======== ========== =========
1 (r45)    0.351      0.605       0.457      +0.258   +0.121   42.228     0
2 (chosen) 0.351      0.385       0.223      +0.258   +0.121   42.227     0
3          0.351      0.381       0.219      +0.283   +0.122   42.220     0
4          0.363      0.409       0.255      +0.193   +0.116   42.154     0
========== ========== =========== ========== ======== ======== ========== =========

Setup is the worst at slow and hold the worst at fast, over both modes, from
sign-off's timing group; power is sign-off's figure on the sustained workload
(goal at most 43.0 mW), whose clock share is 6.82 mW. The overflow is the count
of edges over capacity at the first global route. The fix costs no power and
keeps r45's slacks, so it is taken. Variant 3 changes no cell of the tree, so
it is not a tree fix. Variant 4 saves 0.073 mW (clock power 6.74 mW) but adds
24 ps of skew and costs 65 ps of setup and 5 ps of hold, so it is not taken
either; it stays the one tree change at hand should the power goal tighten.

Tree stage limit
----------------

With the fix, the same layout was built at placer seeds 1 to 5, and the tree
stage's own check compared with the routed layout's at slow:

============ ========= ========= ========= ========= =========
seed         1         2         3         4         5
============ ========= ========= ========= ========= =========
tree stage   0.351     0.379     0.375     0.329     0.366
routed       0.385     0.435     0.413     0.373     0.397
growth       0.034     0.056     0.038     0.044     0.031
============ ========= ========= ========= ========= =========

Routing added 0.031 to 0.056 ns to the skew, while single sinks moved by
-0.08 to +0.16 ns (sinks that the ECO moves, and the gated branches, whose
weak clock gate drives a longer routed net than the tree stage estimates). The
tree stage keeps its limit of 0.5 ns, now set in the derivative's settings with
this reason: 0.1 ns of the budget covers the largest growth seen about twice
over, and a case where the sinks that grow most are also the latest.

Own checks and sign-off
-----------------------

On the chosen layout the placement check, the rule report, the spare check and
the clock check at every corner and mode pass, the router reports no
violation, and sign-off's timing and power groups pass (``signoff run
signoff/swath_deskew_1024x64.toml --only power,timing``)::

    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=42.227 period_ns=8.695 setup_slack_ns=0.25771 hold_slack_ns=0.12101

The picture ``r48_core_clk_tree.png`` shows the routed ``core_clk`` tree of r45
and of this run, with the earliest and latest 2% of the sinks and the two
extreme sinks.

Not run
-------

The floorplan and placement did not change, so the five-seed trial was not
repeated; the seed table above is of routed layouts with the fix. IR drop, DRC,
LVS and the other sign-off groups were not run on the new layout (only timing
and power), nor the scan shift and reset X benches. The seeds' sign-off power
and timing were not run.
