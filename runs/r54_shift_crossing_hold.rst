r54: hold between the clocks in shift mode, both products
=========================================================

The shared constraints dropped hold on every path between ``core_clk`` and
``ring_clk`` registers in every mode, with the reason that the clocks have
no phase relation. In shift mode both clocks come from one tester waveform
at 25 MHz, and a capture clocks both ends of every crossing on the same
edge, so the reason does not hold there and the dropped check hid real
paths. The shift constraints now time that hold, and the routed ECO of each
product meets it.

Before
------

Timed on the routed release layouts (eight-macro release 1.3.1 and the
derivative of r52, rebuilt in this working tree with identical DEF and
front-end layers) with the shift constraints and the hold check between the
clocks in place, one corner a session on the flow's extraction:

=================== ======= ============================ ===================
product             corner  ``ring_clk`` into core       worst path
=================== ======= ============================ ===================
eight-macro         fast    50 of 179 endpoints miss     -0.068 ns
eight-macro         slow    none miss                    +0.055 ns
derivative          fast    136 of 179 endpoints miss    -0.095 ns
derivative          slow    21 of 179 endpoints miss     -0.081 ns
=================== ======= ============================ ===================

The worst paths are flop to flop::

    -0.068 u_config.committed[34]$_DFF_P_/Q -> u_front.u_control.waiting_anchor[9]$_DFFE_PP0P_/D   (eight-macro, fast)
    -0.066 u_status.acknowledge$_DFF_PP0_/Q -> u_status.u_acknowledge_sync.first_stage$_DFF_PP0_/D (eight-macro, fast)
    -0.095 u_config.committed[40]$_DFF_P_/Q -> u_front.u_control.waiting_anchor[15]$_DFFE_PP0P_/D  (derivative, fast)

``ring_clk`` reaches its registers about 0.2 ns before ``core_clk`` at
fast, so only the paths into the core miss. The 50 paths from the core into
the ring side hold by +0.332 ns or more at fast on both products.

Fix
---

``swath_deskew_common.sdc`` drops the hold check between the clocks only
where ``clocks_in_phase`` is 0: the func mode, and the layout stages ahead
of the routed ECO. The shift mode sets it to 1. The 40 ns bound on the
crossings stays in every mode. The flow's constraints set it in the routed
ECO (``12_eco``), whose hold repair then mends the crossings with the rest,
so every stage up to ``11_final`` is unchanged: ``7_scan``, ``8_cts``,
``10_route`` and ``11_final`` DEF equal the releases' byte for byte on both
products.

The ECO's first round on the eight-macro block found 155 endpoints under the
hold margin (0.1 ns) and the derivative's 199. The eight-macro netlist has
304 more cells than release 1.3.1's (52,540 placed, 121 more delay cells),
and the derivative's 272 more than r52's (47,977, 177 more delay cells).
Both routed with 0 violations, and the second round found nothing to mend.
The front-end records of both products were written again from the new
streams (``make front-end-record``), and a second rebuild in the same
working tree gave the same ``12_eco`` DEF on both.

A new own check, ``flow/check_crossing_hold.tcl`` (``make
pnr-crossing-hold``, inside ``signoff-own``), needs a hold check from the
other clock at every synchronizer first stage that it feeds, and hold met on
every path between the clocks. Its failing case,
``tests/cases/crossing_hold_dropped.tcl``, puts the old exception back and
misses at all four such first stages on both products::

    MISS: u_config.u_acknowledge_sync.first_stage$_DFF_PP0_: no hold check from core_clk into ring_clk
    MISS: u_config.u_request_sync.first_stage$_DFF_PP0_: no hold check from ring_clk into core_clk
    MISS: u_status.u_acknowledge_sync.first_stage$_DFF_PP0_: no hold check from ring_clk into core_clk
    MISS: u_status.u_request_sync.first_stage$_DFF_PP0_: no hold check from core_clk into ring_clk

After
-----

The own check on the new layouts (shift constraints, flow extraction):

=================== ======= ======================= =======================
product             corner  ``ring_clk`` into core  core into ``ring_clk``
=================== ======= ======================= =======================
eight-macro         fast    +0.136 ns               +0.332 ns
eight-macro         slow    +0.707 ns               +0.736 ns
derivative          fast    +0.207 ns               +0.378 ns
derivative          slow    +0.625 ns               +0.963 ns
=================== ======= ======================= =======================

Sign-off of all three configurations with every group, side by side on
three slots of five cores, ``--record`` given (signoff 1.6d)::

    SIGNOFF PASS swath_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_1024x64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    hold/shift/fast_1p32V_m40C  pass  0.13347 ns, u_back.g_lane[1].u_lane.write_data[11]$_DFF_P_/Q to ...u_macro/A_DIN[11]   (eight-macro)
    hold/shift/fast_1p32V_m40C  pass  0.13454 ns, scan_in[7] to spare_10_flop1/SCD                                          (derivative)

================================ ===================== ===================== ===================== =====================
figure                           eight-macro, r39      eight-macro, r54      derivative, r52       derivative, r54
================================ ===================== ===================== ===================== =====================
setup at slow, 115 / 125 MHz     +0.819 / +0.124 ns    +0.819 / +0.124 ns    +0.258 ns             +0.258 ns
hold at fast, every mode         +0.113 ns             +0.133 ns             +0.121 ns             +0.135 ns
excepted endpoints               9,056                 8,827                 not recorded          8,771
power, 115 / 125 MHz             41.40 / 44.95 mW      41.41 / 44.96 mW      42.23 mW              42.23 mW
IR drop (VDD), 115 / 125 MHz     0.129 / 0.140%        0.129 / 0.140%        0.047%                0.047%
cell area                        851,008 um2           854,229 um2           806,064 um2           809,593 um2
wire length                      3,196,900 um          3,200,550 um          not recorded          2,515,050 um
mutants caught                   28 or 29 of 30        29 of 30              28 of 30              28 of 30
================================ ===================== ===================== ===================== =====================

The three runs took 29 to 31 minutes each, started together at 23:58 and
ended between 00:27 and 00:29; the machine's used memory peaked at 36.1 GB
for the three together (sampled every 30 s). The record check was not
compared, since ``--record`` writes the rows: the eight-macro rows are now
this run's, and the derivative's rows are its first. The locked testbench,
with the lock's reference model, passed 16 of 16 in each.

Views
-----

``make handoff`` and ``make DESIGN=swath_deskew_1024x64 handoff`` wrote
both products' views from these sign-off folders, one session a mode and
corner, and passed their checks and failing cases. ``make views-compare``
held every port path of the eight-macro block's five models to both grades'
sign-off within 7 ps on setup and 6 ps on hold, and the derivative's within
5 ps and 3 ps.

ECOs
----

The four metal-only ECOs of the eight-macro block and the derivative's
revision ECO were built on the new bases (``make eco-variant``, five cores
each) and passed their own checks and failing cases, front-end checks
against the new records included, in 8 to 16 minutes. Their patches found
their nets by query and needed no edit. The eight ECO configurations were
then signed off with ``--record``, three at a time on five cores each, in
28 to 30 minutes each::

    SIGNOFF PASS swath_deskew_eco_revision: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_revision_125: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_logic: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_logic_125: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_enable: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_enable_125: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_hold: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_hold_125: 30 passed; not applicable: rebuilt, levels, faults, record

Each has the base's setup (+0.819 and +0.124 ns), hold (+0.133 ns) and
power (41.41 and 44.96 mW, 44.97 mW for the hold ECO at 125 MHz).

Not run
-------

These were separate runs in the working tree, not the one ``make signoff``
from a clean clone that a release needs, and no ``--release`` run was
made. The derivative's revision ECO has no sign-off configuration yet. The
eight-macro block's base layers now differ from release 1.3.1's while
REVISION still reads 0x30.
