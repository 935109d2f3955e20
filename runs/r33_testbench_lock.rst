r33: the testbench and model before their lock for release 1.3
===============================================================

The testbench and the model are locked once more for release 1.3, so every
change that the 125 MHz grade needs in them had to land first: the clock
start values proposed in r28, better answers to the surviving mutants, a
run that the planned row angle register needs, and the counter window at
8.000 ns. No change of cycle behaviour was needed (r31), so none of these
moves a port. Commits 7d1e8f4 to 5e3a1ef.

Clock start values
------------------

Both clocks are declared low (7d1e8f4). ``make bench-clock-start`` passes,
and a copy of the bench without the start values fails it as it must. In
Verilator, which sign-off runs, every line of all twelve runs is unchanged.
In the four-state simulator the stall run goes from 34,087 to 34,395
cycles (the Verilator figure) and the ring run holds 280 counter reads to
the window against 270; the sustained run, the power workload, keeps its
48,158 cycles. The two simulators now print the same progress, figure and
verdict lines. Two stall-run failing cases named a word and a line kind
that moved with the stimulus; each still plants its fault and fails, and
only its expected message changed (d8c6fa5).

Surviving mutants
-----------------

Release 1.2's sign-off left 15, 20 and 21; a run of this step's base also
left 34. Sign-off's own proof of each ends at its time limit under load,
so which of them survives varies from run to run.

=========== ================================================ ===================================================
mutant      change                                           answer
=========== ================================================ ===================================================
15          a row loop's centre gate held open               the loop gate check (``tests/loop_gates.sv``), in
                                                             sign-off's extra bench, fails it from cycle 10
20          the divider's quotient never reset               proof, k-induction on the tracker, 6 s
21          captured sample bit 93 inverted at its output    proof on the capture and sweep control, 1 s
34          the lane's stage 5 valid never reset             proof on the lane's write request, under 1 s
=========== ================================================ ===================================================

The loop gate check holds every gated clock of the row loops and the sample
history, 40 gates, to the model's gate conditions in every cycle. The
design's bench may not reach inside the block, so it runs as an extra bench
that sign-off counts for mutants and coverage (but not at a release), on
the sustained, speeds, alternate, short and ticks runs. Its failing case is
exactly mutant 15.

The check found one difference between the specification and the RTL. In
the ticks run, after the mirror restarts, a preset lands more than 2,048
pitches into the grid. The specification clamped the quotient at 2,048 and
put the centre at 2,032.5 pitches; the RTL flags the overflow and leaves
the centre as the divider's steps give it. The row is done at once either
way, so no port differs, but the RTL's loops stop catching up sooner and
their gates open 384 to 432 cycles fewer a row. The specification now
states the RTL's behaviour (8276a22), the model leaves those rows' address
and centre gates unjudged until the loops are next idle (480 cycles of the
ticks run, none in the others), and the check passes every run.

Each proof compares the unit with its mutant copy from a reset in the
first cycle, with every input free after it, the resets included; the
column and lane proofs hold in the functional mode only (``scan_en`` low).
Each has a case in which its claim is false and that the proof must fail
on. The proofs show the unit's outputs equal; that the sample history reads
the column register only through its column strobe, and that the swath
buffer takes the lane's data only with its request, is read from the RTL.

Row angle reload
----------------

The planned row angle register (review finding T1) must reload after a row
offset write while its loop is idle. A trial of the change passed every
run, and so did the same trial without the reload. A start deep inside the
grid cannot show it, because both forms step in every cycle before the next
column. The speeds run now turns and starts a forward sweep 3 pixels inside
the grid, where each row's first compare depends on its offset's sign
(6b14432)::

    MISMATCH speeds cycle 171591: head 897b8cf28fb28341 line 64 last 0, model line 64 word 0 last 0 data 0000000000000000 care ffffffffffffffff

The trial without the reload fails it (47 mismatches, 27 speed errors;
``make bench-row-angle-failing`` plants that RTL), and the current RTL and
the trial with the reload pass all twelve runs. The speeds run grows from
142,983 to 174,060 cycles. A missing reload with a start 16 or more pixels
inside the grid is still not caught.

Counter window at 8.000 ns
--------------------------

The counter window follows from the status handshake: a read returns a
value that the counter held between 2T + 160 ns and 5T + 360 ns before byte
2 is taken in, T being the ``core_clk`` period. Rounded out to 10 ns this is
170 to 410 ns at 8.695 ns, the figures the interface gave, and 170 to 400 ns
at 8.000 ns. The interface gives both, and the bench takes the window of the
period it runs at. Counter reads were 184 to 302 ns old at 8.695 ns and 187
to 299 ns at 8.000 ns, and the refresh failing case still fails.

Figures
-------

All twelve runs pass at 8.695 and 8.000 ns in the simulator and in
Verilator (9 to 11 s together in sign-off's check), the loop gate check
passes all twelve at both periods, the 17 bench failing cases and the three
proof failing cases fail as they must. With the extra bench on the five
runs, ``--only design,bench,coverage,mutants`` gave:

============================= ======== ===================== =====================
figure                        limit    release 1.2 (r29)     this step
============================= ======== ===================== =====================
line coverage                 90%      99.7%                 99.7% (777 of 779)
branch coverage               90%      98.7%                 98.7% (368 of 373)
mutants caught, all modules   26 of 30 27 of 30              28 of 30
mutants caught, control logic 14 of 20 20 of 20              20 of 20
============================= ======== ===================== =====================

The extra bench caught 15 and also 7, which sign-off otherwise replaces by
proof. 20 and 21 were drawn and survived on sign-off's time limit; the
project's proofs answer both. The issue's target of 29 of 30 is not met in
sign-off's count. The whole sign-off of the final base is in r34.

Not run or not checked
----------------------

The extra bench was not run inside sign-off at 8.000 ns; the loop gate
check ran at 8.000 ns in the simulator only. A missing reload with a deep
start is not caught. The proofs do not cover scan shift.
