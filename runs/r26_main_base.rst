r26: main's base from a clean clone
===================================

Main was cloned into an empty build folder beside the locked limits at
commit 16629c2 (REVISION 0x20, the views from sign-off's parasitics, the
whole DRC deck in the configuration), and ``make signoff`` ran with the
layout pinned to six cores. It rebuilt the block to GDS and stopped at the
front-end checksum, as it must for a new base-layer release::

    MISS: NWell.drawing 31/0: 2612 polygons, 2612 recorded, checksums differ
    FAIL: 6 front-end layers differ from the release

The clone was then brought to 4f7b16c, whose flow changes (the reroute of
clock nets near a reserved track, no scan chain ending on a spare flop, the
trial's tree settings) reran the layout from the tree stage by the content
stamps; no clock net of the base came near a reserved track. ``make
front-end-record`` wrote the new checksums, which were committed as
4327e7d, and ``make signoff`` ran again at that commit, in 39 minutes::

    PASS: the 6 front-end layers equal the release's
    rule check: all rules met
    spare check: all met
    PASS  slack        39 of 39 items passed, 234 s
    PASS  lvs          10 of 10 items passed, 825 s
    PASS  ir           2 of 2 items passed, 937 s
    PASS  mutants      2 of 2 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 1900 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC group ran the kit's 862 rules, extra rules included, on the filled
stream and found no marker. The clone was brought once more to bf8393c,
whose later commits change documents, messages, the pending list and a test
that CI runs, and ``make signoff`` passed again in 40 minutes with the same
figures (the layout was up to date by its content stamps). ``make handoff`` then wrote every view from
sign-off's parasitics and passed its checks.

================================== ================ ================
figure                             1.1 (r21)        main (r26)
================================== ================ ================
setup slack, func, slow            +0.427 ns        +0.506 ns
hold slack, fast                   +0.111 ns        +0.110 ns
clock latency, core_clk, slow      1.574 ns         1.675 ns
clock skew (sign-off)              0.305 ns         0.141 ns
clock skew (own check, slow)       0.46 ns          0.310 ns
clock slew at typical              119 ps           123 ps
static IR drop, VDD                0.083%           0.081%
power, sustained workload          53.62 mW         53.61 mW
cells after synthesis              47,322           47,253
placed cells                       56,215           56,210
cell area                          865,222 um2      868,480 um2
DRC rules run                      590              862
================================== ================ ================

The new synthesis of the REVISION ties placed the design afresh, so the
paths and the tree differ from 1.1 in detail. The worst setup path is still
the address loop, and the worst hold path the input port ``sample_data[8]``
at its budget.

Timing models
-------------

``make views-compare`` held the five models of the clone to its sign-off
run at 10 ps and failed on one port::

    FAIL: func slow: pixel_ready hold: model 0.5375 ns, sign-off 0.5762 ns, -39 ps
    FAIL: func typical: pixel_ready hold: model 0.3201 ns, sign-off 0.3374 ns, -17 ps
    FAIL: func fast: pixel_ready hold: model 0.1869 ns, sign-off 0.2037 ns, -17 ps
    views compare: 5 failures over 5 models, bound 10 ps

Every other port path of every model follows sign-off within 2 ps. The
models are written by the place-and-route tool, whose timer finds the worst
hold path from ``pixel_ready`` into ``u_back.u_queue.body_head[0]`` at
0.54 ns, where sign-off's finds 0.59 ns on the same path: the tool times
the last arc, through ``sg13g2_a221oi_1``, at 0.09 ns and sign-off at
0.14 ns, with the same slews and load. The model is therefore pessimistic
on that hold, the safe side for the chip. ``make views-compare-failing``
failed as it must. A model written by OpenROAD from
the same DEF, constraints and parasitics was tried and differed from
sign-off by up to 201 ps on other ports, for a cause not looked into, so
it was not taken. The miss stands in ``signoff/pending`` under
``views_compare``.

What was not run
----------------

``signoff run --release`` was not run, since main is not a release. The
trial ECOs were not run on main, whose nets they do not name.
