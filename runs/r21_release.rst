r21: release 1.1
================

Commit 301c605 was cloned into an empty build folder beside the locked
limits. ``make signoff`` synthesized the RTL, ran every layout stage to the
routed ECO, the project's own checks with their failing cases (placement,
grid vias, routed rules, clocks, spare cells, scan shift, reset X, fill and
the front-end checksum), the GDS and fill, and the hand-off views with their
checks, and then the sign-off command, in 36 minutes::

    PASS  slack        39 of 39 items passed, 156 s
    PASS  clocks       16 of 16 items passed, 351 s
    PASS  lvs          10 of 10 items passed, 732 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same clone, ``signoff run signoff/swath_deskew.toml --release`` passed
with nothing open::

    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF has the same checksum as the working tree's build of r18, so
the flow repeats exactly and every figure equals r18's. The own checks of the
clone printed, among others::

    pass: largest wire distance 140.9 um to the nearest cluster (limit 150.0) over 54806 logic cells, 0 beyond, 0 with no path past the macros, 0 unplaced
    spare check: all met
    PASS: the 6 front-end layers equal the release's
    scan shift: every chain passed
    reset x: every control output known in 2878 checks
    rule check: all rules met

The front-end line shows that a rebuild of the base from the committed files
gives the front-end layers recorded in ``runs/front_end.sha256``. ``make
handoff`` wrote every view into build/views, and its checks passed::

    abstract checks passed
    hand-off constraints read cleanly on the netlist and the slow parasitics
    route: 1 wires across the block on the track, 0 other shapes, violations reported: 0

``make views-compare`` then compared the five timing models of the clone
with the clone's sign-off run. Least and largest difference of model slack
less sign-off's over every port path, in ps (positive is optimistic):

============ =========================
model        difference, least / largest
============ =========================
func slow    -64 / +50
func typical -37 / +29
func fast    -21 / +16
shift slow   -64 / +50
shift fast   -21 / +16
============ =========================

Every model follows sign-off within the bound of 75 ps. At slow the
differences run from 64 ps pessimistic to 50 ps optimistic, the largest on
the scan outputs, the longest port paths, for the extraction difference
described in r17.

Release 1.0 (r16) against release 1.1, sign-off figures unless marked:

=================================== ============ ============ ====================================
figure                              1.0 (r16)    1.1 (r21)    cause
=================================== ============ ============ ====================================
setup slack, func, slow             +0.210 ns    +0.427 ns    placement differs; the worst path
                                                              is still the address loop
hold slack, fast                    +0.132 ns    +0.111 ns    input port ``sample_data[57]`` to its
                                                              capture flop, at the port budget
clock skew, slow (own check)        0.41 ns      0.46 ns      new tree with bounded leaf clusters
port register skew, slow            0.128 ns     0.156 ns     same
clock skew (sign-off figure)        0.227 ns     0.305 ns     same
clock slew at typical               127 ps       119 ps       bounded leaf clusters
static IR drop                      0.15%        0.083%       worst point moved from the column gap
                                                              to the clock root; not analysed
                                                              further
synthesized cells                   47,585       47,322       REVISION, and synthesis across units
placed cells                        55,890       56,215       1,356 spares; fewer repair buffers
cell area                           850,313 um2  865,222 um2  spares
utilization after placement (flow)  57.5%        58.9%        spares
power, sustained workload           53.6 mW      53.6 mW      spares idle
die area                            2,649,233    2,649,233    outline frozen
                                    um2          um2
=================================== ============ ============ ====================================

Not run in this release: the kit's extra DRC rules and the density deck.
CI (``.ci/run``) passed on commit 301c605 from a clean clone with an empty
environment, in 7 minutes.
