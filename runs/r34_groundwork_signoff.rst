r34: sign-off of the 8.000 ns base at both grades, from a clean clone
=====================================================================

The base of release 1.3's groundwork, built against 8.000 ns with the
floorplan of release 1.2 (r31, r32), was signed off at both grades from a
clean clone of 5e3a1ef beside the locked limits, with the testbench and
model as they are locked for release 1.3 (r33).

The figures were first recorded by partial sign-offs with ``--record`` of
both configurations (design, bench, size, timing, layout and project) on
the layout of 41d0f70 (1ebad3e); the layout and the RTL have not changed
since. The layout was built once with four routing threads and once with
eight, and the clean clone built it again: all three gave the same
``12_eco.def`` to the byte.

make signoff on the clean clone
-------------------------------

``make signoff`` synthesized and laid out the block, passed the project's
own checks with their failing cases (placement at 52.8% of the free area,
rule report, clocks at every corner and mode, spares at 134.3 um, scan
shift of all eight chains, reset X, fill, front-end checksum), then ran the
two configurations side by side::

    PASS: the 6 front-end layers equal the recorded base
    rule check: all rules met
    pass: largest wire distance 134.3 um to the nearest cluster (limit 150.0) over 52062 logic cells
    scan shift: chain 0: measured 804 cycles, netlist 804 flops, match
    ...
    PASS  drc          3 of 3 items passed, 2823 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2838 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both configurations pass with the lock and the recorded figures compared and
the kit's whole DRC deck run, extra rules included (47 minutes each, side by
side). The 125 MHz grade has no miss, so the pending list stays empty. The
whole ``make signoff`` took 63 minutes, and ``make handoff`` wrote every
view after it. CI (``.ci/run`` in an empty environment) passed on a clean
clone of 5e3a1ef in 17 minutes.

=================================== =============== =============== ===============
figure                              1.2 (r29)       115 MHz         125 MHz
=================================== =============== =============== ===============
setup slack, slow                   +0.359 ns       +0.896 ns       +0.201 ns
hold slack, fast                    +0.124 ns       +0.107 ns       +0.107 ns
power, sustained workload           39.07 mW        39.47 mW        42.86 mW
power goal                          43.0 mW         43.0 mW         46.7 mW
static IR drop                      0.141%          0.136%          0.147%
clock skew (sign-off figure)        0.236 ns        0.318 ns        0.318 ns
placed cells                        52,837          53,542          53,542
cells from synthesis                42,813          43,645          43,645
mutants, all / control              27 / 20 of 30   28 / 20 of 30   28 / 20 of 30
  (with the extra bench)
coverage, lines / branches          99.7 / 98.7%    99.7 / 98.7%    99.7 / 98.7%
=================================== =============== =============== ===============

Both mutant checks left survivors 20 (the divider's quotient without reset)
and 21 (the inverted column bit), each on sign-off's time limit; the
project's proofs answer both (r33). The design's own bench alone catches
26 of 30 (86.7%), which is what binds at a release; the extra bench adds
the row loop's centre gate held open.

The worst setup path at 8.000 ns is the swath buffer read into the line
reader's capture register, and at 8.695 ns the same. Hold at fast is the
same in both modes. Clock insertion and skew of the project's own check, and
the failing classes at 8.000 ns, are in r31.

IR drop
-------

The worst point of both nets is the rail row under the clock root, a
``sg13g2_buf_16`` at the core's centre in the column gap, which draws
0.10 mW, the most of any standard cell. Its neighbours on the same rail
(fillers between x 1054 and 1070 um) read 1.63 mV of drop on VDD and
1.37 mV on VSS. In release 1.2 the worst point was the rail of the first
clock buffer below the root, 160 um further south in the gap (its fillers
read 1.37 mV on VDD and 1.69 mV on VSS). The cause is the same as found in
r24: a large clock buffer's current on its rail between two of the gap's
straps. The grid is unchanged, and every figure is far within the 2% limit.

Not run or not checked
----------------------

The 125 MHz configuration gives no hand-off views of its own yet; ``make
handoff`` writes the 115 MHz functional and the shift views, one session a
mode and corner. ``make views-compare`` on the clean clone then gave::

    views compare: 5 models follow sign-off within 10 ps at every port

The ``--release`` run was not made, since this is not a release.
