r28: hand-off findings: a model arc by hand, flow parasitics, the stall run, a wrong gate
=========================================================================================

This run answers the design review's G4 and G6 and one hand-off item of
release 1.2 on layouts that existed before it: the layout of r26 for the
models and the flow's parasitics, the testbench for the stall run, and the
gated netlists for the equivalence job's failing case.

The models' pixel_ready hold, computed by hand
----------------------------------------------

On main's layout of r26 every hand-off model gives the hold of
``pixel_ready`` 17 to 39 ps below sign-off. The path was timed again
on the layout, SPEF and constraints of r26's sign-off run, in an OpenROAD
session and in a session of the place-and-route tool, and interpolated the
cell's Liberty table with ``flow/liberty_arc.py``.

The model's worst hold path from ``pixel_ready`` ends at
``u_back.u_queue.body_head[0]``. Its last cell is
``u_back.u_queue._4372_`` (``sg13g2_a221oi_1``), timed from A1 rising to Y
falling. B1 of the same cell is A1 inverted (``rebuffer10482``), so the
cell is a multiplexer with A1 as its select. Sign-off reports this at slow::

    0.0760    0.0009    2.0998 ^ u_back.u_queue._4372_/A1 (sg13g2_a221oi_1)
    6.7960    0.0614    0.1406    2.2405 v u_back.u_queue._4372_/Y (sg13g2_a221oi_1)
                                  0.5885   slack (MET)

and the place-and-route tool, on the same slew and load::

    0.0760    0.0009    2.1004 ^ u_back.u_queue._4372_/A1 (sg13g2_a221oi_1)
    0.0068    0.0614    0.0904    2.1908 v u_back.u_queue._4372_/Y (sg13g2_a221oi_1)
                                  0.5378   slack (MET)

Both delays carry the early derate of 0.95. The table has four arcs from A1
to Y, three with a condition on the other inputs and one without. For a hold
path the least of them counts, which is the arc with A2, B2 high and B1, C1
low. Interpolated bilinearly at the input slew and the total load of
sign-off's path, in the standard cell Liberty files that the flow and
sign-off read, and compared without the derate:

========= ============ ======== ================= ================ =============== ==============
corner    slew at A1   load     table, least arc  table, no        sign-off        place-and-route
          (ns)         (fF)     (ns)              condition (ns)   (ns)            tool (ns)
========= ============ ======== ================= ================ =============== ==============
slow      0.0760       6.796    0.1481            0.1518           0.1480          0.0952
typical   0.0502       6.518    0.0887            0.0912           0.0886          0.0556
fast      0.0334       6.271    0.0588            0.0606           0.0587          0.0342
========= ============ ======== ================= ================ =============== ==============

Sign-off's timer follows the table within 0.1 ps at every corner. Its
effective load (6.8 fF at slow) equals the total load within the report's
digits. The place-and-route tool departs from the table. Its delay report
for the arc gives the same table value, and then takes 52.9 ps off at slow,
33.1 ps at typical and 24.5 ps at fast (50, 31 and 23 ps after the derate),
because it counts A1 and B1, which carry one signal, as inputs that switch
together. The Liberty table has no such term, and sign-off applies none.
The path's slack therefore drops from 0.589 to 0.538 ns at slow. Sign-off's
own worst hold path from the port ends at ``u_back.u_queue.body_count[1]``
(0.576 ns), so the model misses the port by 39 ps rather than 50.

The tool has a setting that times such inputs one by one (*Tools*,
Model comparison), which the views now take (9bbe675). With it, the arc took 0.1406, 0.0842 and 0.0558 ns,
as sign-off does, and the five models written with it in a copy of the
views stage followed sign-off within 3 ps at every port path:

============ ======================= =======================
model        pixel_ready hold,       every port path,
             model less sign-off     least / largest (ps)
============ ======================= =======================
func slow    -39 ps, then -1 ps      -3 / +2
func typical -17 ps, then +0 ps      -2 / +1
func fast    -17 ps, then +0 ps      -2 / +1
shift slow   -39 ps, then -1 ps      -3 / +2
shift fast   -17 ps, then +0 ps      -2 / +1
============ ======================= =======================

The model of the slow corner changed in the ``pixel_ready`` hold table
alone. Whether the models of the release 1.2 layout follow sign-off is in
r29.

``flow/liberty_arc.py`` reads the Liberty file given to it at run time.
Its failing case ``tests/cases/liberty_arc_missing.txt`` names a pin that
the cell lacks and two inputs with no arc between them, beside one good
lookup. It failed as it must::

    liberty arc: FAIL: sg13g2_a221oi_1 D1 rise to Y at 0.0760 ns and 6.796 fF: sg13g2_a221oi_1 has no pin D1 (pins A1 A2 B1 B2 C1 Y)
    liberty arc: FAIL: sg13g2_a221oi_1 B1 rise to A1 at 0.0760 ns and 6.796 fF: sg13g2_a221oi_1 has no arc from B1 to A1
    liberty arc: 2 of 3 lookups failed

The kit's own Liberty files in libs.ref (revision 0.1.4) differ from the
open flow platform's copies (0.1.3) that the flow and sign-off read. Timed
with the kit's files, sign-off's session gives the same path 0.506 ns at
slow, with 0.0693 ns and 6.500 fF at the arc, where the table gives 0.1425
ns and the timer 0.1423 ns. These figures are for reference only, since no
view or check reads those files.

Not checked: the other ports' arcs were not interpolated by hand, and the
tool's setting was not tried in the flow's own stages. Whether the speed-up
suits a multiplexer whose two inputs switch in opposite directions was not
simulated.

Flow timing on sign-off's parasitics
------------------------------------

The routed ECO stage, the clock check and the corner report time with the
place-and-route tool's own extraction, which reads 3.1% more capacitance
than sign-off's (r22). They were run on r26's routed layout at slow and
fast, once as they are and once in a copy that reads sign-off's SPEF of the
corner in place of the extraction. The ECO stage ran up to its timing of the
base, before a patch, because the trial patches name nets of release 1.1.

=================================== ============== ============== =========
figure                              own extraction sign-off SPEF  sign-off
=================================== ============== ============== =========
corner report, setup at slow        0.434 ns       0.506 ns       0.506 ns
corner report, hold at slow         0.308 ns       0.302 ns       0.302 ns
corner report, setup at fast        2.859 ns       2.871 ns       2.858 ns
corner report, hold at fast         0.098 ns       0.099 ns       0.110 ns
ECO stage, setup at slow            0.434 ns       0.506 ns
ECO stage, hold at slow             0.308 ns       0.302 ns
ECO stage, setup at fast            2.536 ns       2.539 ns
ECO stage, hold at fast             0.123 ns       0.121 ns
core_clk insertion, skew at slow    1.836, 0.310   1.824, 0.308
core_clk insertion, skew at fast    0.764, 0.146   0.760, 0.144
ring_clk insertion, skew at slow    0.869, 0.172   0.867, 0.173
ring_clk insertion, skew at fast    0.355, 0.066   0.354, 0.066
=================================== ============== ============== =========

The clock check gave the same figures in the functional and shift modes.
The ECO stage times with the flow constraints and both corners in one
session, so its fast setup differs from the corner report's. With
sign-off's SPEF the corner report equals sign-off at slow. At fast it
stays 13 ps above sign-off on setup and 10 ps below on hold. The hold path
(``sample_data[8]``) starts from its port budget's reference register,
which the flow's session reaches 11 ps earlier than sign-off (0.646
against 0.657 ns). This remainder does not come from the parasitics and
was not traced further.

The scripts were not changed. The copy reads sign-off's files through an
environment variable in the procedure that extracts the corners, about ten
lines, which is more than a one-line switch.

The stall run in the two simulators
-----------------------------------

The stall run (``+run=stall +seed=2``) lasts 34,087 cycles in the
project's simulator and 34,395 in sign-off's Verilator run, and passes in
both. The cause is a line of the locked testbench: the clocks are declared
without a value (``logic core_clk;``, ``logic ring_clk;``) and set low by
their clock processes at 0 ns. In a four-state simulator that step from X
to 0 is a falling edge, so the stimulus process and the ring byte driver,
both on the falling edge, run once at 0 ns and take seven numbers from the
testbench's one random generator. Verilator starts the clocks at 0 and
takes none. The two simulators then draw the same sequence seven numbers
apart, the random ``pixel_ready`` first differs in cycle 39, and the stall
gaps and the run's length differ from there on.

================================================== ==============
run of ``run=stall +seed=2``                        cycles
================================================== ==============
project's simulator                                 34,087
Verilator, variables starting at 0 (sign-off)       34,395
Verilator, variables starting at 1                  34,087
project's simulator, clocks declared low            34,395
Verilator, clocks declared low, either start value  34,395
================================================== ==============

``make bench-clock-start`` binds ``tests/cases/bench_clock_start_edge.sv``
into the unchanged testbench and fails in the project's simulator::

    PROGRESS clock start: core_clk fell 1 and ring_clk 1 times at 0 ns, generator 33860560c65efd68, seeded 9e3779b97f4a7c17
    ERROR: tests/cases/bench_clock_start_edge.sv:28: clock start: the stimulus drew random numbers at 0 ns, before the first clock cycle

It passes with the clocks declared low (``logic core_clk = 1'b0;`` and
``logic ring_clk = 1'b0;``), the change proposed for the testbench. The
testbench is locked, so the change is not made and the check stays a listed
miss. Until it is made, every run draws different random values in the two
simulators, of which only the stall run's length shows it. Sign-off's
gate-level simulation starts its variables at 1 and so draws as the
project's simulator does.

A wrong clock gate enable
-------------------------

``make equiv-failing`` copies the netlist of one gate a word, moves the
enable of ``u_front.u_control.row_offset_gate_0`` (row 0's 28-bit offset)
to that of row 1's offset, or inverts it, and runs the equivalence job on
each copy. On the gating trial's netlist, and on the base netlist before
the RTL stated the ring and loop gates, both copies failed and the correct
netlist passed. The job fails with no answer rather than a difference: it
finds the 28 offset bits that differ and names the changed gate as the one
change that mends them, but finds no run in which the outputs part (*Tools*,
Clock gating under the layout constraints). A run that parts them needs a
ring write, its commit across the clocks and a sweep's offset step, which
is the likely reason. The same case with both resets named to the checker
used up its time budget with no answer too. So the case fails as it must,
but a failure alone does not tell a wrong gate from a proof that ran out of
time: read its diagnosis. On release 1.2's netlist (cc44088, with the ring
and loop gates stated in the RTL) ``make equiv-failing`` passed too: each
wrong copy ended with::

    Verdict: INCONCLUSIVE (exit 2)
    equiv case moved: the job failed and named u_front.u_control.row_offset_gate_0

after about nine minutes each, and the correct groups netlist proved equal
to the RTL (``make equiv``).

A pass leaves the gate's latch timing to the clock gating checks of
sign-off's timing, its test enable (held at 0 by the job) to the scan shift
check, and glitches on gated clocks (the glitch rule is off with two clocks)
to sign-off's gate-level simulation.
