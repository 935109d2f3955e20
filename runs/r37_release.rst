r37: release 1.3 from a clean clone
===================================

The release commit 786cb26 (the relief of r35, the floorplan of r36, the
ECOs by query, the front-end record of its base) was cloned beside the
lock into an empty checkout whose build folder starts empty, and ``make
signoff SIGNOFF_OPTIONS=--record`` was run in it from 03:03. It built the
block to GDS (synthesis, layout, own checks with their failing cases,
stream, fill, front-end check against the record) by 03:19 and then
started the runner on five slots of three cores.

Memory, and what was run by hand
--------------------------------

At 04:11 the kernel's out-of-memory killer stopped the ECO revision's
115 MHz sign-off, 34 minutes in. Five whole sign-offs side by side, beside
CI in another clone, had taken all 47 GiB: each sign-off's own process
held 5.5 to 6.2 GiB and its DRC decks 1 to 2.7 GiB each, so a sign-off
peaked at about 12 GiB, where the slot plan had counted 7.5. To keep the
base's two runs safe, ``make signoff``, its runner and the ECO logic's
125 MHz sign-off (six minutes in) were stopped at 04:20, and the four
running sign-offs were left to finish. The rest was run in the same clone
with the commands of ``make signoff``'s job list: the same runner
(``scripts/side_by_side.tcl``) on four slots with a 12 GiB memory gate,
then, once the ``--release`` runs had started, a short script that keeps
at most four whole sign-offs at once. A second runner started at 05:25
began a duplicate ECO enable run beside one already started; the duplicate
was stopped within a minute and run again later. ``make handoff`` and
``make views-compare``, which ``make signoff`` runs at its end, were run by
hand in the clone on cores 12 to 14. Later commits make four slots and a
12 GiB gate the defaults (614f8ba).

The base at both grades
-----------------------

Both configurations gave ``SIGNOFF PASS`` (29 passed; not applicable:
frozen, rebuilt, levels, faults, and record, which ``--record`` writes
instead of comparing), the kit's whole DRC deck run in each::

    PASS  drc          3 of 3 items passed, 4321 s
    PASS  gatesim      24 of 24 items passed, 4836 s
    PASS  mutants      2 of 2 items passed, 5053 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 21 (all): rtl/input_capture.sv:77: u_front.u_capture.column_samples[93] inverted
            note: survivor 92 (control): rtl/address_loop.sv:58: u_front.g_row[0].u_loop.angle_load stuck at 1 ...
    SIGNOFF PASS swath_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths at slow (sign-off's parasitics):

============== ========== ===========================================================
check          slack      path
============== ========== ===========================================================
setup, 115 MHz +0.819 ns  bank 1 pair 0 ``A_DOUT[48]`` into ``u_back.u_reader.capture[48]``
setup, 125 MHz +0.124 ns  the same
hold, fast     +0.113 ns  in shift; +0.133 ns in func, lane 1 ``write_data[11]`` into
                          bank 1 pair 3 ``A_DIN[11]``
============== ========== ===========================================================

The read path from the macro into the capture register, which is fixed
under its read pin, is the release's worst at both grades, as it was on the
groundwork base (+0.201 ns at 8.000 ns, r34). No useful skew is used (T4).

Release 1.2 against 1.3
-----------------------

============================================= =================== =================== ===================
figure                                        1.2 (r29)           1.3, 115 MHz        1.3, 125 MHz
============================================= =================== =================== ===================
setup slack, func, slow                       +0.359 ns           +0.819 ns           +0.124 ns
hold slack, fast                              +0.124 ns           +0.113 ns           +0.113 ns
power, sustained workload (goal)              39.07 mW (43.0)     41.40 mW (43.0)     44.95 mW (46.7)
static IR drop, VDD                           0.141%              0.129%              0.140%
worst IR point                                filler in the gap   clock root buffer   clock root buffer
clock insertion / skew, sign-off, slow        1.79 / 0.236 ns     1.744 / 0.323 ns    the same tree
clock insertion / skew, own check, slow       1.79 / 0.40 ns      1.990 / 0.505 ns    the same tree
clock slew at typical                         112 ps              106 ps              106 ps
cells after synthesis / placed                42,813 / 52,837     41,662 / 52,236     the same layout
registers                                     5,960               6,433               6,433
cell area                                     831,813 um2         851,008 um2         the same layout
global route over capacity, flow's seed       13 edges            27 edges            the same layout
the same, five seeds                          8 to 836            19, 27, 32, 35, 551 the same layout
mutants, all (own bench)                      27 of 30 (27)       29 of 30 (27)       29 of 30 (27)
mutants, control (own bench)                  20 of 20            19 of 20 (19)       19 of 20 (19)
coverage, own bench, lines / branches         99.7% / 98.7%       99.8% / 98.7%       99.8% / 98.7%
DRC (whole deck), LVS                         clean               clean               clean
============================================= =================== =================== ===================

The own clock check's skew (0.505 ns) counts every clock pin with derates;
sign-off's figure counts the port registers. The power at 125 MHz leaves
1.75 mW to its goal. It is 2.09 mW over the groundwork base (r34): the
relief drew 1.84 mW more on release 1.2's floorplan (r35), and the
remaining 0.25 mW on the new floorplan was not broken down.

The runner's record check, run alone over ``make signoff``'s job list once
these runs had ended, found each finished run's 17 figures in
``runs/signoff.csv`` (base at both grades, ECO revision at 125 MHz, ECO
logic at 115 MHz), and missed the six ECO runs that had not ended. The
table is committed with those rows.

Release runs
------------

``signoff run signoff/swath_deskew.toml --release`` and the same for
``swath_deskew_125.toml`` ran in the clone after the base's recording runs
(04:44 to 05:43), with the record compared against the rows those runs
wrote::

    PASS  drc          3 of 3 items passed, 1427 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 3122 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swath_deskew_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release counts the design's own bench alone: 27 of 30 mutants at both
grades (bar 26) and 19 of 20 control mutants. The survivors were 16 (row
5's address gate enable held at 1 on its centre gate, which the loop gate
bench catches in the full run), 20 (the divider's quotient without reset,
whose proof ran out of time at 115 MHz), 21 (an inverted column sample
flop), 34 (lane 0's stage 5 valid without reset, at 125 MHz) and 92 (row
0's row angle gate held open); the project's proofs show that 20, 21, 34
and 92 change no output. Which unobservable mutant survives depends on the
draw and on sign-off's own proof time.

Hand-off
--------

``make handoff`` wrote every view from the release layout and sign-off's
parasitics, the 125 MHz functional constraints among them, and each of the
three 125 MHz sessions gave a model equal to the delivered one. ``make
views-compare`` found every port path of all five models within 7 ps of
sign-off at both grades (``ring_data_in[0]`` setup +7 ps, ``scan_in[3]``
setup -7 ps, the largest)::

    views compare: 5 models follow the 115 MHz sign-off within 10 ps at every port
    views compare: 5 models follow the 125 MHz sign-off within 10 ps at every port

The models' minimum period of ``core_clk`` at slow is 7.885 ns, which
leaves 0.115 ns at 8.000 ns against sign-off's 0.124 ns. The mean
``ring_clk`` arrival at slow without the port's driver rose from 0.749 ns
(r34) to 1.218 ns; the cause was not analysed. It is a 40 ns clock, and
its port budgets are met at both grades.

CI
--

CI on a clean clone of 786cb26 failed: the equivalence of the placed
netlist with the RTL left 290 of the lanes' multiplier compare points
undecided at its half hour (``Verdict: INCONCLUSIVE (exit 2):
budget-exhausted``). The proof is now made in two steps, synthesis against
the RTL and the placed netlist against synthesis, each under two minutes,
with a failing case in which one gate enable is inverted (8273b2a,
6db5d08). CI (``.ci/run`` with an empty home) passed on a clean clone of
6db5d08 in 46 minutes, beside the release run.
