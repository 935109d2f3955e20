r22: parasitics of the hand-off views
=====================================

The timing models of release 1.1 followed sign-off's port timing within 64
ps at slow (r21), pessimistic on setup and optimistic on hold at the scan
and pixel outputs. r08 and r17 put this down to the flow's extraction,
which reads 2.8% more wire capacitance than sign-off's. This run found
where that difference comes from and took it out of the views.

Cause
-----

Both extractions start from the routed DEF, use the kit's OpenRCX rules
(model 0) and the same cut resistances, and derive each corner in the same
way. The capacitance unit of the nominal file is scaled to 1.12 at slow,
1.0 at typical and 0.88 at fast, and resistance is left nominal. The two
differ in the extractor alone. Sign-off runs OpenROAD's OpenRCX on a
database that it reads from the DEF. The flow runs the place-and-route
tool's own extraction, which takes the same rules file but is a different
engine. On the release 1.1 layout each nominal file holds the same 55,637
nets:

=================================== ============ ============ =========
figure                              sign-off     flow         flow less
                                                              sign-off
=================================== ============ ============ =========
total capacitance                   497.5 pF     512.8 pF     +3.1%
of it, coupling                     140.1 pF     255.9 pF     +83%
total resistance                    9.895 Mohm   9.846 Mohm   -0.5%
capacitance of nets under 2 fF      29.9 pF      34.3 pF      +14.6%
(25,828 nets)
capacitance of nets over 100 fF     128.7 pF     129.6 pF     +0.7%
(846 nets)
=================================== ============ ============ =========

The flow's extraction adds a nearly fixed amount to each net, about 0.17 fF
on the short ones, so long nets agree within 1% (``_1076_`` 368.3 fF
against 369.3 fF) while short nets read 5 to 15% high. The port nets are
all short, for example 1.45 fF against 1.65 fF on ``scan_out[6]``, the
port with the largest difference in r21, and 2.69 fF against 2.92 fF on
``pixel_data[34]``. The flow also keeps couplings under 0.1 fF that OpenRCX
grounds, which moves capacitance from ground to coupling but not the total
that timing sees.

Three extractions of the same DEF separate the causes:

============================================================= ========================
extraction                                                    total capacitance against
                                                              sign-off's
============================================================= ========================
place-and-route tool, from its own database (the views' file) +3.08%
place-and-route tool, from the DEF with sign-off's LEF files  +3.08%, the same nets
OpenROAD, from the DEF with the kit's LEF files               +0.09%
============================================================= ========================

The database form, the LEF files, the rules and the corner scaling
therefore do not cause the difference. The tool's help names no setting
that would make its extraction follow OpenRCX, and none was tried.

Fix
---

The views now take the parasitics of sign-off's run on the same layout.
``flow/views.tcl`` reads the checksum of the routed DEF in the report of
that run (``VIEW_SIGNOFF``, build/signoff by default) and stops when it
differs from the DEF of the stage that the views are written from. Each
session then reads sign-off's SPEF of its corner, checks that every driver
on a routed net carries parasitics, and writes the models from it. The SPEF
views are copies of the same files. ``make signoff`` must therefore run the
sign-off command before the views, and ``make handoff`` stops with a message
where no sign-off run of the layout exists. The flow's own extraction
(``corner_parasitics``) is unchanged and still serves the routed ECO and
the flow's own checks. ``make views-compare`` now fails above 10 ps, and
takes its sessions from the views' list.

A second sign-off run of the same layout, limited to the parasitics
(``signoff run ... --only parasitics``), wrote SPEF files equal to the
release run's except for the date. The views written from it were
identical to the others, byte for byte, in every model, SDC, LEF and
netlist.

Results
-------

The views were written from a copy of the release 1.1 layout (DEF sha256
80242ecf...) and compared with the release run's sign-off. Least and largest
difference of model slack less sign-off's over every port path, in ps
(positive is optimistic):

============ ================= ================= ================= =================
model        setup, before     hold, before      setup, after      hold, after
============ ================= ================= ================= =================
func slow    -63.6 / +16.6     -19.2 / +50.5     -3.1 / +1.3       -1.0 / +2.6
func typical -36.8 / +11.8     -14.1 / +28.7     -2.0 / +0.6       -0.7 / +1.8
func fast    -20.5 / +7.8      -10.1 / +15.7     -2.1 / +0.6       -0.2 / +1.0
shift slow   -63.6 / +16.5     -19.2 / +50.5     -3.1 / +1.3       -1.0 / +2.6
shift fast   -20.5 / +7.8      -10.1 / +15.7     -2.1 / +0.6       -0.2 / +1.0
============ ================= ================= ================= =================

Before, the largest differences were all on ``scan_out[6]`` (setup -63.6
ps and hold +50.5 ps at slow), with ``pixel_data[34]`` next. After, the
largest is ``scan_out[4]`` setup at slow, 3.1 ps pessimistic, and this
remainder was not traced further. The comparison of the release views
against the 10 ps bound printed, among others::

    FAIL: func slow: scan_out[6] setup: model 2.1738 ns, sign-off 2.2374 ns, -64 ps
    FAIL: func slow: scan_out[6] hold: model 2.1954 ns, sign-off 2.1449 ns, +50 ps
    FAIL: func slow: 239 more port paths beyond 10 ps

and that of the new views::

    views compare: the views' netlist holds the 56223 timed instances of sign-off's layout
    views compare: 5 models follow sign-off within 10 ps at every port

The failing case compares the fast model with sign-off's slow corner, and
still fails on the corner and on every port path::

    FAIL: func fast: the model is characterized at 1.32 V and -40.0 C, sign-off's corner at 1.08 V and 125.0 C

``make views-check`` times the hand-off netlist with the slow SPEF view
and the functional SDC view. It read a worst setup slack of 0.347 ns with
the old SPEF and reads 0.426 ns now, against sign-off's 0.427 ns.

The mean clock arrivals without the port drivers, from which the
chip counts the port budgets, moved by up to 10 ps at ``core_clk``:

============ =================== ===================
clock        before, slow / fast after, slow / fast
============ =================== ===================
core_clk     1.500 / 0.638 ns    1.490 / 0.635 ns
ring_clk     0.581 / 0.252 ns    0.576 / 0.250 ns
============ =================== ===================

Not checked
-----------

The whole ``make signoff`` with the new order was not run, and neither was
the layout of release 1.2. Only the views, their comparison, the failing
case and ``make views-check`` ran, on the copy of the release 1.1 layout.
The routed ECO and the flow's clock and corner checks still time with the
tool's own extraction, 3% above sign-off's on total capacitance, and their
figures were not compared again here.
