r17: timing models against sign-off's port timing
=================================================

``make views-compare`` compares each hand-off timing model (func at slow,
typical and fast, shift at slow and fast) with sign-off's port timing of the
same layout, and fails when a port path differs by more than 75 ps, when a
model, a port group or a sign-off figure is missing, when a model's corner is
not sign-off's, or when the views' netlist is not the layout that sign-off
timed. ``make views-compare-failing`` compares the fast model with the slow
sign-off corner and must fail. Set ``COMPARE_VIEWS``, ``COMPARE_SIGNOFF`` and
``COMPARE_DIR`` to compare other views or another sign-off run. The five
comparisons take about 8 minutes on two cores.

Sign-off reports each endpoint's worst path only, so an input port's own worst
path is not in its reports. ``flow/signoff_ports.tcl`` therefore times every
port with a budget again, in OpenROAD, on sign-off's layout database, cell and
macro libraries, parasitics and resolved constraints (``effective.sdc``, whose
``-reference_pin`` choice is sign-off's). Its slacks equal sign-off's own
endpoint slacks at every port path that both report (506 in func and 508 in
shift, within the 0.001 ps rounding of the report). The place-and-route tool
was tried first and missed every output by 127 ps at slow (``pixel_data[0]``
setup 3.231 ns against sign-off's 3.357 ns), because it counts an output
budget's setup side from the reference register's early arrival and sign-off
counts it from the late one.

``flow/compare_models.tcl`` places the model in a small top with sign-off's
clocks, uncertainty, derates, drivers and loads. Each budget is counted from
the reference register's arrival without the clock port's driver, late for
setup and early for hold, as the model counts its clock from its own pin. The
driver's delay is given back as each clock's source latency, which only
matters where one port is timed against both clocks (``scan_en`` in shift).

Findings
--------

The views first compared were those of a working build folder, written from
the routed ECO stage before its far clock sinks were moved (72e4789). The
release run wrote its own views in its clone from the signed-off layout, and
those are not kept on this machine. Sign-off timed the layout after that
change (DEF ce7cb27e), so the check fails on the working build's views::

    FAIL: the views were not written from the layout that sign-off timed: 23 instances differ, ...
    FAIL: func slow: pixel_data[11] setup: model 3.9566 ns, sign-off 3.8414 ns, +115 ps

The comparison below uses views written again from the signed-off layout by
the scripts of the release commit, as the release run wrote them.

The models' clock-to-output arcs hold no derate, while their setup and hold
checks hold the block's 5%. Timed without derates, as in r15, the outputs were
up to 237 ps optimistic at slow. The top keeps sign-off's derates, as a chip's
constraints will, and these scale the arcs but not the checks. The r15 top
also counted output budgets from the other reference edge, which offset the
missing derate by about as much, so its table agreed within 34 ps.

The remaining differences come from the views' parasitics. The router's
extraction reads the wire capacitance 2.8% above sign-off's (r08), which puts
``scan_out[3]``, the longest port path, 57 ps late before derate. With
sign-off's parasitics in the view sessions (a trial, not committed) every
port path of every model agrees within 3 ps.

============ ===================== ======================= ======================
model        working build's views views of the signed-off same, with sign-off's
                                   layout                  parasitics
============ ===================== ======================= ======================
func slow    -99 / +115            -61 / +46               -3 / +3
func typical -61 / +70             -29 / +19               -2 / +1
func fast    -40 / +46             -13 / +13               -2 / +1
shift slow   -99 / +115            -61 / +46               -3 / +3
shift fast   -40 / +46             -13 / +13               -2 / +1
============ ===================== ======================= ======================

Each cell gives the least and the largest difference of model slack less sign-
off's slack over every port path, in ps, so a positive one is optimistic. The
bound of 75 ps covers the extraction difference at slow, 61 ps on
``scan_out[3]``, with margin. Every counting fault found here moved some port
by 100 ps or more at slow: a layout other than sign-off's (115 ps), no derates
in the top (237 ps), the clock ports' drivers left out on ``scan_en`` (209
ps), the other reference edge (127 ps) and a corner swapped (2.6 ns).

The failing case compares the fast model with sign-off's slow corner::

    FAIL: func fast: the model is characterized at 1.32 V and -40.0 C, sign-off's corner at 1.08 V and 125.0 C
    FAIL: func fast: scan_out[4] setup: model 5.0334 ns, sign-off 2.3974 ns, +2636 ps
    FAIL: func fast: 506 more port paths beyond 75 ps

Not checked: the reset inputs, which carry a bound and no budget, and the
models of release 1.1.
