r50: the derivative's hand-off views
====================================

The view targets wrote one set of files, build/views/swath_deskew_*, from
the sign-off folders of both grades, and held every functional model to its
125 MHz copy. The derivative has one grade and no 125 MHz sign-off, so its
hand-off stopped at the missing 125 MHz report or would have overwritten the
eight-macro block's views (review D10). This run gives the derivative views
of its own and writes them from r45's layout and r45's partial sign-off
(build/so1024, whose timing and power groups ran).

Fix
---

The view targets now take the product from ``DESIGN``. A derivative's files
are named after it (``swath_deskew_1024x64_slow.lib`` and so on) and lie in
build/views_1024x64, taken from its own sign-off folder
(build/signoff_1024x64 by default). Only the eight-macro block has the
125 MHz grade, so the derivative has no ``func_125`` sessions, no
``_func_125.sdc``, no grade failing case and no 125 MHz comparison. The cell
inside every view keeps the name ``swath_deskew``. The views check reads the
modes that the product has, and the model comparison takes the file names
from the make include. ``make handoff`` now writes the rule report into the
views' work folder rather than the layout folder, so that views can be
rebuilt from a layout that is read only. The integration tables take the
product's name into their header, write doc/integration_pins_1024x64.rst and
doc/integration_clocks_1024x64.rst for the derivative, and state the drop at
one grade's power where there is one report. With one grade there is no
second report to hold to the same clock tree, so the derivative's failing
case (``tests/cases/integration_report_other_layout.py``) gives the tables a
report whose DEF checksum is another layout's, which they refuse::

    integration tables: error: .../report_115.json was made on another layout: the checksum of its build/pnr_1024x64/12_eco.def is not that of build/pnr_1024x64/12_eco.def

The integration notes have a section for the derivative.

Derivative
----------

``make DESIGN=swath_deskew_1024x64 handoff`` wrote the 18 views and passed
every check, each failing case missing as it must (1 min 15 s on one core,
0.64 GB). Each model and SPEF came from a session with one mode and one
corner loaded. The views check read both constraints files on the netlist
with no warning (``func``: setup +0.257 ns, hold +0.331 ns; ``shift``: setup
+19.383 ns), a chip net routed straight along reserved track 501 of 1,002
over the abstract, the abstract check passed on 1,003 Metal5 shapes, and the
rule report met every rule::

    abstract: 1003 slots closed on Metal5, 1002 reserved tracks open with 0.210 um to each side
    route: 1 wires across the block on the track, 0 other shapes, violations reported: 0
    views compare: 5 models follow the 115 MHz sign-off within 10 ps at every port

Model slack less sign-off's over every port path, in ps (negative is
pessimistic):

============ ============ ============= ============
model        port paths   setup         hold
============ ============ ============= ============
func slow    514          -4.9 / +1.1   -0.4 / +2.6
func typical 514          -5.3 / +0.4   -0.5 / +2.0
func fast    514          -4.0 / +0.6   -0.7 / +1.2
shift slow   516          -4.9 / +1.1   -0.5 / +2.6
shift fast   516          -4.0 / +0.6   -0.7 / +1.2
============ ============ ============= ============

The largest is ``ring_frame_in`` setup (-5 ps at slow and typical), the
largest optimistic ``scan_in[7]`` hold (+3 ps at slow). The compare failing
case (the fast model against sign-off at slow) failed as it must.

The minimum period of ``core_clk`` at slow is 8.438 ns in the slow model and
8.437 ns from sign-off's worst setup slack (+0.258 ns at 8.695 ns, a lane
path, ``stage5_scaled_sum`` to ``write_data``). The macro read into its
capture register has +0.282 ns. The models' minimum periods:

======== ======================== ========================
corner   ``core_clk`` (ns)        ``ring_clk`` (ns)
======== ======================== ========================
slow     8.438 (block: 7.885)     6.834 (block: 6.046)
typical  5.312 (block: 4.918)     4.147 (block: 3.660)
fast     3.498 (block: 3.313)     2.640 (block: 2.334)
======== ======================== ========================

Mean arrivals without the clock ports' driver, from which the chip counts
the port budgets: ``core_clk`` 1.470, 0.937 and 0.635 ns, ``ring_clk``
0.979, 0.623 and 0.422 ns at slow, typical and fast.

Eight-macro block unchanged
---------------------------

The eight-macro views were rebuilt with the changed scripts by ``make
handoff`` from the release 1.3.1 build (its pnr, signoff and signoff_125
folders, read only) into a folder of this run, and compared file by file with
that build's views. All 17 view files are byte for byte equal (GDS, LEF,
netlist, five models, three SPEF, three SDC); the rule report differs only in
the line that gives the thread count. The logs differ in folder names, the
thread count (one core), times and memory. The three 125 MHz models equal the
115 MHz ones, and the grade failing case still fails::

    FAIL: the 125 MHz model at slow differs from .../grade_failing/swath_deskew_slow.lib in 2 lines, first at line 2156

``make views-compare`` on the rebuilt views, against both grades' sign-off
of that build, gave every per-port comparison table byte for byte equal to
the build's own (ten tables), and the compare failing case still fails at
both grades::

    views compare: 5 models follow the 115 MHz sign-off within 10 ps at every port
    views compare: 5 models follow the 125 MHz sign-off within 10 ps at every port

The integration tables of the release 1.3.1 layout came out byte for byte
equal from the old and the new script, and the skew failing case still
fails.

Not checked
-----------

The derivative's views rest on r45's layout and its partial sign-off, which
did not run the testbench groups; the release layout of the closure must be
signed off and its views written again, with the integration tables of that
run. The derivative's whole ``make signoff`` was not run, and
build/signoff_1024x64 does not exist yet. The abstract was routed only by the
project's own router, and the SPEF files were not compared net by net with
another extraction.
