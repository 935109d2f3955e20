r45: the derivative's first routed layout and its sign-off without the testbench groups
=======================================================================================

The derivative was laid out with the committed flow of r44 (variant 4) at
the flow's own placer seed, eight threads, from synthesis to a filled
stream (``make DESIGN=swath_deskew_1024x64 pnr-fill``, commit 002c43e), and
signed off with ``signoff/swath_deskew_1024x64.toml`` with every group but
those that run the testbench (bench, gatesim, mutants, coverage) and the
record, which has no row for it yet. Its first global route had no edge over
capacity, and the router finished with no violation.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2092 s
    ERROR goals        2 of 4 items passed, 0 s
            error lane_column_cycles: this run measured no figure bench_column_cycles; ...
            error bench_max_line_start_cycles: this run measured no figure bench_max_line_start_cycles; ...
    SIGNOFF FAIL swath_deskew_1024x64 (not signed off): 24 passed; failed: goals; not run: bench, coverage, mutants, gatesim, frozen, rebuilt, levels, faults, record

Every group that ran passed but the goals, two of which take their figures
from the bench group, which was left out, so the run cannot pass until the
lock takes the testbench patch (r43). The kit's whole DRC deck ran, extra
rules included.

================================ ==================== ===========================
figure                           derivative (r45)     eight-macro block, 115 MHz
                                                      (r39)
================================ ==================== ===========================
setup at slow, ``func``          +0.258 ns            +0.819 ns
hold at fast                     +0.121 ns            +0.113 ns
power, sustained workload        42.23 mW (goal 43.0) 41.40 mW
static IR drop, VDD              0.047%               0.129%
clock insertion / skew, slow     1.555 / 0.457 ns     1.744 / 0.323 ns
mean ``ring_clk`` arrival, slow  1.064 ns             1.408 ns
cells after synthesis / placed   39,751 / 47,706      41,662 / 52,236
cell area                        806,078 um2          851,008 um2
core                             1889.76 x 1247.40 um 1958.88 x 1326.78 um
die                              1905.12 x 1262.52 um 1974.24 x 1341.90 um
die area                         2,405,252 um2        2,649,233 um2
DRC, LVS                         clean, whole deck    clean, whole deck
================================ ==================== ===========================

The power comes from sign-off's own power check on the locked testbench's
sustained run, which reads no REVISION and passes on the derivative, so no
activity of the patched copy was needed. The IR drop is sign-off's static
figure with ideal supplies on the TopMetal1 pins. Hold at the macro inputs
at fast is met with the flow's own repair, which put 550 delay cells into the
whole layout (eight-macro block: 994); the worst hold at fast is +0.121 ns.

Own checks
----------

The placement check passes every item on the routed layout (utilization of
the scan netlist 55.9% at first placement, ratio 1.51, west strip 0.490,
channel 0.642 and east strip 0.641 cell density, every chain and pin), and
the rule report meets every rule. The clock check misses at slow by 5 ps::

    MISS: core_clk func slow: 6049 sinks, insertion 1.742 ns (limit 2.7), skew 0.605 ns (limit 0.6)
    pass: ring_clk func slow: 442 sinks, insertion 1.233 ns (limit 2.7), skew 0.277 ns (limit 0.6)

with the place-and-route tool's own extraction and every register and macro
clock pin counted; at typical and fast it passes (0.375 and 0.249 ns). No
early macro clock was given, so the spread is the tree's alone over a
1.9 mm channel; sign-off's own skew figure is 0.457 ns. This miss is open.
The ``ring_clk`` tree, with the status crossing held beside bank 0 (r44),
has a mean arrival of 1.064 ns with the port's driver against 1.408 ns on
the eight-macro block (r39).

Clean clone
-----------

A clean clone of 51e71af, with its build folder empty, rebuilt the
derivative with ``make DESIGN=swath_deskew_1024x64 pnr-fill`` (eight
threads) to the same DEF at every stage from the floorplan to the REVISION
ties and the same routed netlist as this run. In the same clone the
eight-macro block (``make pnr-fill front-end-check``, four threads) gave the
same synthesized and routed netlists as the release 1.3.1 run (r39), and the
front-end layers of its filled stream equal the 1.3 record::

    comparing with 6 layers of runs/front_end.sha256
    PASS: the 6 front-end layers equal the recorded base

RTL freeze proposal
-------------------

The outline that this run sized from the unit areas is proposed for the
derivative's RTL freeze: a core of 1889.76 x 1247.40 um (ratio 1.51) and a
die of 1905.12 x 1262.52 um, 2,405,252 um2 (regions: west strip 191.04 um,
column gap 40.16 um, east strip 89.60 um, channel 574.48 um). The picture
``r45_layout_1024x64.png`` shows the routed layout.

Not run
-------

The bench, gate-level simulation, mutant and coverage groups (until the
lock takes the testbench patch), the record, the scan shift and reset X
benches, the fill check and the spare check on the routed layout, the
hand-off views, and any ECO on the derivative.
