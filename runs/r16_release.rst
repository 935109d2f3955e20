r16: release 1.0
================

Commit 53ebd47 was cloned into an empty build folder beside the locked
limits. ``make signoff`` synthesized the RTL, ran every layout stage to the
routed ECO, the project's own checks with their failing cases (placement,
grid vias, routed rules, clocks with slew, scan shift, reset X, fill), the
GDS and fill, and the hand-off views with their checks, and then the
sign-off command, in 33 minutes::

    PASS  clocks       16 of 16 items passed, 302 s
    PASS  lvs          10 of 10 items passed, 653 s
    PASS  drc          3 of 3 items passed, 709 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the same clone, ``signoff run signoff/swath_deskew.toml --release``
passed with nothing open::

    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

As a release of over 10,000 cells it left out the kit's extra DRC rules,
which passed on the same stream in r13, and density, which r13 also reports.
Every recorded figure equals r14's: the routed DEF has the same checksum as
the working tree's build of 72e4789, so the flow repeats exactly.

``make handoff``, run by ``make signoff``, wrote every view into
build/views: the filled GDS, the abstract LEF, the netlist, Liberty for func
at slow, typical and fast and for shift at slow and fast, SPEF at each
corner, the func and shift SDC and the rule report. Its checks gave::

    abstract checks passed
    hand-off constraints read cleanly on the netlist and the slow parasitics
    route: 1 wires across the block on the track, 0 other shapes, violations reported: 0

=================================== ============
figure                              r16
=================================== ============
setup slack, func, slow             +0.210 ns
hold slack, fast                    +0.132 ns
clock slew at typical               127 ps
clock skew, port skew               0.227, 0.128 ns
static IR drop                      0.15%
power, sustained workload           53.6 mW
placed cells, cell area             55,890, 850,313 um2
die area                            2,649,233 um2
=================================== ============

The integration tables were generated from this run's DEF, scan log and
sign-off report (``make integration-tables RUN=r16``). CI (``.ci/run``) passed
on commit f54db3f from a clean clone with an empty environment, in about
five minutes. The slow model's comparison with sign-off's port timing was
made on the layout of r07 (r15) and was not repeated on this layout.
