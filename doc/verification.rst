Verification
============

The block is verified by one self-checking testbench against a bit-exact
reference model, both written from the specification. The model follows the
core cycle by cycle and the register ring ring cycle by ring cycle. The
testbench drives a scene: a mirror that moves at a chosen speed in pixel
pitches per column, encoder ticks with counts taken from the true angle, and
row samples taken from a smooth ground profile at the true angle plus the
row's offset.

Checks
------

Every run makes these checks:

* Every word taken at the east port is compared with the model's next word:
  data, line number and last flag, in order, each word exactly once. Pixels
  outside a row's written range must be zero; pixels inside it that no write
  reached are masked.
* ``pixel_valid`` and the head word are also compared in every cycle, with
  ``pixel_ready`` high or low, which fixes the swap cycle, the line start, the
  gap-free lines and the cycle in which a word reaches an empty head during a
  stall. A word offered with ``pixel_ready`` low must hold its data, line
  number and last flag until it is taken.
* The ring outputs are compared in every ring cycle, and the counters read
  over the ring at the end of the run must equal the model's.
* Every counter byte read over the ring must be one that the model's counter
  held inside the counter window before byte 2 of the read was taken in. The
  testbench takes the window of the ``core_clk`` period that it runs at, by
  the rule of the interface (Counters), and prints it at the start of the
  run. Zero is also accepted once a core reset has begun inside that window,
  and for 800 ns after a ring reset. From the fourth ``ring_clk`` edge of a
  core reset only zero is accepted.
* Every written pixel is held to the ground profile at the true angle of its
  centre, with a tolerance of 32 output units plus the effect of the
  tracker's own angle error.

Runs
----

========================= ==================================================================
run                       covers
========================= ==================================================================
``run=sustained``         six forward and reverse sweeps at one pitch per column, one column
                          every 8/LANES cycles, ``pixel_ready`` high; prints the throughput
                          and line start figures; power workload
``run=stall +seed=2``     random single-cycle and long ``pixel_ready`` gaps, and the last word
                          of every line held for one, two or 31 cycles in turn; words held
                          at the port and gaps between the reader's reads, of one and of
                          more cycles, are counted in each direction, and each must occur
``run=speeds``            1.0, 0.8, 0.5 and 0.25 pitch per column with row offsets up to 7.7
                          pixels, with a tick every 201 cycles, so the tracker's loads fall
                          in every cycle of the column period; a forward and a reverse sweep
                          with a column every 5 cycles, which must measure a column interval
                          of 5, then both directions at 0.8 pitch per column with a column
                          every 20 cycles, and a forward sweep after the reverse one that
                          starts 3 pixels inside the grid (Row angle reload)
``run=speed_change``      a 0.5% speed change at a tick at 0.8 and at 0.25 pitch per column,
                          over a grid anchored 1,000 counts below 2^24, so the encoder
                          count wraps inside the grid in both sweeps; then 0.9825 pitch
                          per column raised by 0.5% and 0.965 raised by 1%, each just
                          below the accepted speed, with no speed error and no pixel
                          skipped
``run=overspeed``         1.25 pitch per column and columns closer than 8/LANES cycles;
                          speed error count over the ring
``run=ticks``             ticks too close, missed and skipped ticks, a mirror stopped for
                          66,000 cycles; ticks 20 and 127 cycles after a tick while a reverse
                          sweep writes; tick error count over the ring
``run=drop``              a dropped sweep with the compressor stalled, a sweep with ENABLE
                          clear, sweeps of 2,059 and 2,058 cycles; line numbers at the port;
                          the dropped count read back to back across two drops
``run=short``             sweeps starting before lock, inside and past the grid, and the
                          first sweep after a core reset, with every working register
                          rewritten and ENABLE cleared without a commit during the sweep
                          before that reset; with a column every 20 cycles, a sweep
                          starting 0.2 pixel inside the grid after a column of full-scale
                          samples, and ended inside the grid by the next start
``run=alternate``         back-to-back sweeps of alternating direction with a new
                          configuration waiting at each sweep start; a sweep started 4, 8
                          and 12 cycles after a start whose preset would find every row
                          done; a sweep start 14 cycles after byte 2 of a commit, so the
                          new set arrives while the start's row offsets are converted and
                          is used from the next sweep
``run=fr_compare``        a forward and a reverse sweep over one scene compared pixel for
                          pixel; row offsets of +0.5 pixel, 0x7FFF and 0x8000 at 0.5 pitch
                          per column
``run=ring``              every register written and read, frames for other blocks, frame
                          strobes in mid-frame, commits while one is pending; the tick error
                          count read back to back while it rises every cycle, read high,
                          low, high across byte carries, and read through a 2 us core
                          reset and from the end of a ring reset; VERSION and REVISION
                          (see below)
``run=reset``             each reset alone in mid-traffic and during a configuration
                          transfer, both together, all at 80 ns, with an access in the first
                          cycle after each reset ends; a core reset in each of core cycles 8
                          to 24 after a commit, and in each of the 48 core cycles after a
                          tick error is counted; VERSION and REVISION after every ring reset
                          and after the core reset in mid-traffic
========================= ==================================================================

Sign-off's bench check takes at most twelve runs, so the newer cases are
parts of the runs above rather than runs of their own.

Sign-off runs the testbench at the period of the first clock of its design
description, so the 115 MHz configuration runs it at 8.695 ns and the
125 MHz configuration at 8.000 ns. All twelve runs pass on the RTL at both
periods, in the project's simulator and in sign-off's bench check, and the two
simulators print the same progress, ``FIGURE`` and verdict lines in every run
(r33). The counter bytes read were 184 to 302 ns old at 8.695 ns and
187 to 299 ns old at 8.000 ns. All twelve runs take 9 to 11 s of
simulation in sign-off's bench check at either period, against its 40 s.
The speeds run grew from 142,983 to 174,060 cycles with the sweep of Row angle
reload. Every other run keeps its stimulus and length, so the sustained run,
the power workload, is unchanged.

In the project's simulator, ``make bench`` runs the twelve runs at 8.695 ns
and ``make bench-125`` at 8.000 ns, with its logs in the folder that
``BENCH_125_DIR`` names. ``make bench-loop-gates-125`` runs the loop gate
check (Clock gates of the row loops) at 8.000 ns. These targets only rerun the
locked testbench and the loop gate check, whose checks have their own failing
cases, so they have none of their own. All twelve runs and the loop gate check
passed at 8.000 ns on the release 1.2 RTL with REVISION 0x30, and at both
periods on the relief RTL, whose bench failing cases all still fail (this
run).

Identification registers
------------------------

The ring run reads VERSION (0x00) and REVISION (0x03) after the first reset,
after each of seven writes of other values to both addresses (0xFF, 0x00, the
complement of each expected value, 0x01, 0x11 and 0x03), during a core reset,
and after a core reset, a ring reset and both resets together. VERSION must
read 0x02 and REVISION 0x30 each time. After the writes, STATUS and every writable register
are read back, so a write to 0x00 or 0x03 that lands in another register
fails against the model. The reset run reads both after each of its ring
resets and after the core reset in mid-traffic. All other reads of 0x00 and
0x03, in the sweep of unused addresses and the random reads, are compared
with the model as well.

The testbench hands the expected values to the model from ``MAP_VERSION`` and
``MASK_REVISION`` near its top. For a metal revision, change
``MASK_REVISION`` (0x31 for metal revision 1) and nothing else. The random start check holds REVISION to its base-layer release alone
(bits 7 to 4), so it needs no change for a metal revision.

Expected REVISION of the derivative
-----------------------------------

The four-macro derivative reads REVISION 0x40. The testbench takes its
expected REVISION from the plusarg ``+revision`` in hex, with
``MASK_REVISION`` (0x30) as the default. The value goes to the model's
REVISION and to the complement that the ring run writes to both
identification addresses. Every bench run in the derivative's design
description (``designs/swath_deskew_1024x64.json``) ends in
``+revision=40``, and so does every run of the loop gate check in its
sign-off configuration. The deep start bench reads no REVISION and takes no
plusarg for it. Sign-off names a run after its plusargs, so the
derivative's power workload is ``run=sustained,revision=40``.

``make bench-organizations`` runs every run of the locked testbench at
8.695 ns, in the simulator and in its Verilator mode, on both designs. The
eight-macro block runs with the default, and the derivative
(``designs/swath_deskew_1024x64.f``) with the runs of its design
description. The derivative also runs the loop gate check (Clock gates of
the row loops) on all twelve runs and the deep start bench (Row angle
reload). Each line of the target's output gives a run, its verdict and its
cycles. ``make bench-organizations-512x64`` and ``make
bench-organizations-1024x64`` run one design each, with their logs in the
folder that ``BENCH_ORGANIZATIONS_DIR`` names. All runs passed on the RTL of
release 1.3 and on the derivative's frozen RTL (r46):

=============================== ====================== ====================== ===============
run                             eight-macro block      derivative, bench and  derivative,
                                                       loop gate check        simulators
=============================== ====================== ====================== ===============
``run=sustained``               48,158                 48,158                 both
``run=stall +seed=2``           34,395                 34,395                 both
``run=speeds``                  174,060                174,060                both
``run=speed_change``            50,325                 50,325                 both
``run=overspeed``               24,101                 24,101                 both
``run=ticks``                   93,361                 93,361                 both
``run=drop``                    60,164                 60,164                 both
``run=short``                   122,924                122,924                both
``run=alternate``               75,352                 75,352                 both
``run=fr_compare``              25,950                 25,950                 both
``run=ring``                    25,794                 25,794                 both
``run=reset``                   244,326                244,326                both
deep start bench, ``+seed=1``   not run                23,075                 both
=============================== ====================== ====================== ===============

The figures are cycles, which are the same in both simulators and equal
those of the patched copy of the testbench that ran before the lock took
the plusarg (r43).

A metal revision of either design keeps working in the same way. You pass
``+revision=31`` for the eight-macro block's, or ``+revision=41`` for the
derivative's.

``make bench-organizations-failing`` runs the derivative's twelve runs
without ``+revision=40``. The ring run (26 mismatches) and the reset run
(22) must fail on REVISION alone, and the other ten must pass. The first 20
mismatches of each run are printed, and each must be a REVISION read or the
ring byte that carries it::

    MISMATCH ring cycle 76: ring out 0 40, model 0 30 care ff
    MISMATCH ring cycle 81: REVISION 40 after reset, expected 30

The same runs pass with ``+revision=40``, so no other difference stands
behind the mismatches that are not printed.

Sign-off's bench, gate-level, coverage and mutant checks ran on the
derivative with its own configuration (``signoff run
signoff/swath_deskew_1024x64.toml --only bench,gatesim,mutants,coverage``,
r46). Its extra benches are the loop gate check on the sustained,
speeds, alternate, short and ticks runs, and the deep start bench. Every
run passed on the synthesized and the routed netlist, from three random
starts and from all ones. The eight-macro block's coverage was measured in
r43 with the same runs, and its mutants were not run with them:

============================= ======== ====================== ====================== =======================
figure                        limit    derivative             derivative,            eight-macro block
                                                              design's bench alone
============================= ======== ====================== ====================== =======================
line coverage                 90%      100% (810 of 810)      99.8%                  100% (807 of 807)
branch coverage               90%      99.0% (379 of 383)     98.7%                  99.0% (381 of 385)
mutants caught, all modules   26 of 30 28 of 30               26 of 30               not run
mutants caught, control logic 14 of 20 20 of 20               19 of 20               not run
============================= ======== ====================== ====================== =======================

Both designs leave the same four branches untaken: the saturation of the
launch distance and of the speed error count, the test mode arm of the
reset synchronizer, and the arm of the swath buffer's written range in
which a write lands at or below the last address already written.

The draw put seven mutants into the derivative's own swath buffer, reader,
macro wrapper and register file, and the bench caught all seven. Two
mutants survived, and neither is new:

====== ============================================== ==============================================
number mutant                                         answer
====== ============================================== ==============================================
21     captured sample bit 93 inverted at its output  the column samples proof, on the capture and
                                                      sweep control, which the derivative shares
32     lane 0's stage 5 valid never reset             the lane valid proof, on the interpolator
                                                      lane, which the derivative shares
====== ============================================== ==============================================

``make proofs-1024x64`` runs both proofs with the derivative's package in
place of the block's, and fails unless the package that the proof read is
the derivative's. Both passed by induction (r46).
``make proofs-1024x64-failing`` runs each on its failing case
(Proofs of unobservable mutants), and both fail as they must.

Resets from a random state
--------------------------

Sign-off runs the testbench in a simulator that cannot start from a random
state, so ``make reset-random`` runs a testbench of its own
(``tests/reset_random_tb.sv``) with every flop and macro word of the block
drawn at random. The block runs from that state for 300 ns before the reset,
and its own assertions are left out, because they hold only from a reset on.
Each reset (core, ring, both) is run with six seeds, at a drawn phase of both
clocks, and held to the outcomes of the interface's table (Reset from any
state): ``pixel_valid`` low from the fall of the core reset, ring outputs low
and the first two bytes dropped, every register at its reset value, counters
at zero, a commit that arrives, and a first swath with line base 0 in which
every pixel is zero, since none was written.

``make reset-random-1024x64`` runs the same 18 runs on the derivative with
``+release=4``, because the check holds REVISION to its base-layer release
(bits 7 to 4), which is 3 by default. All 18 passed with the same check
counts as the eight-macro block (r46). Each form has a failing case, in
which the row offsets lose their ring reset and the ring run must find them
(``make reset-random-failing`` and ``make reset-random-1024x64-failing``)::

    reset random: FAIL at 4900.6 ns: OFFSET 10 reads 22, expected 00

Registers held under low enables
--------------------------------

Clock gating replaces the hold of each register group below by a clock gate on
its load enable. A register that then reloads while its enable is low, or
loads a cycle early or late, shows only where a run reads its effect in those
cycles. Each group was checked with copies of the RTL in which its registers
load in that way, each run through all twelve runs. The table names the run
and check that fail on such a copy, and the patch of ``tests/cases`` where the
case is kept (see Failing cases of the bench). Where no patch is named, the
copy described failed the runs listed.

================ ============================== ================================== ====================================
group            registers and enable           run and check                      failing case
================ ============================== ================================== ====================================
ring registers   working registers, on a write  ``run=ring``: every register read  ANCHOR byte 0 loaded at every write:
                 of their own address           back after writes to every other   all twelve runs
                                                address
committed copy   the carry of a commit          ``run=short``: every working       config_committed_reload
                 (``ring_clk``)                 register rewritten without a
                                                commit during a sweep, then a core
                                                reset, and the resent set must be
                                                the committed one
waiting set      the cycle after the load       ``run=reset``: starts 6 cycles     loaded in every cycle:
                 strobe                         after a core reset must find       ``run=reset``, ``run=alternate``
                                                ENABLE clear
active set and   the accepted sweep start       ``run=alternate``: a set committed offset_staged_on_column; pitch and
staged offsets                                  during each sweep, and one         anchor loaded at every column:
                                                arriving while the start's offsets ``run=alternate``, ``run=reset``
                                                are converted
sweep state      line base at an enabled start, ``run=drop``: a sweep with ENABLE  line base at every start:
                 interval at the second column, clear; every run                   ``run=drop``, ``run=reset``;
                 launch reciprocal in the loop                                     interval at every column: nine runs;
                 cycle, preset centre at its                                       launch reciprocal in every cycle:
                 start and cycle 12                                                seven runs
output queue     head on ``take``, body         every run: a held word must not    output_queue_take_ready_only,
                 pointers on ``take_body`` and  change, and the port is compared   output_queue_head_in_stall; head
                 ``push_body``, entries on a    with the model in every cycle;     data reloaded in a stall:
                 push at the tail               ``run=stall``: last words held 1,  ``run=stall``, ``run=drop``
                                                2 and 31 cycles
address loops    address and centre on a step   ``run=speeds``: a column every 4,  launch registers loaded on every
                 or preset, pending in the loop 5 and 20 cycles in both            step: ``run=overspeed``,
                 cycle, launch address and      directions; ``run=short``: every   ``run=alternate``; pending loaded in
                 distance on a write            20 cycles                          every cycle: all twelve runs
line reader      index on ``read_request``,     ``run=stall``: reader gaps of one  a stage, a capture or its pair
                 each stage on the valid of the and of more cycles in both         select a cycle late: all twelve
                 stage before, capture on       directions, counted; every run     runs; index moving in a stall:
                 ``stage2_valid`` and its own                                      ``run=stall``, ``run=drop``
                 pair
swath buffer     written ranges, on a claim or  ``run=drop``, ``run=short``,       ranges also loaded by the other
                 a write to their own bank and  ``run=alternate``: one bank read   bank's writes: those three runs
                 row                            while the other is written
encoder tracker  last count and interval,       ``run=ticks``: ticks 20 and 127    tracker_numerator_on_rejected_tick;
                 dividend and divisor on an     cycles after a tick while a sweep  last count loaded at every tick:
                 accepted tick; velocity at the writes                             ``run=ticks``
                 division's end
angle normalizer column angle, normalized angle every run                          each loaded a cycle late, or the
                 and loop angle in cycles 1 and                                    loop angle for a rejected column:
                 2 and at acceptance                                               all twelve runs
reciprocal and   reciprocal in cycle 31,        ``run=speeds``: a tick every 201   reciprocal_loaded_early; a divider
dividers         dividers on load or advance    cycles, so the loads fall in every step too many: all twelve runs
                                                cycle of the column period
bank sequencer   direction and line base, on a  the six runs in which a sweep      loaded at a claim of the other bank:
                 claim of their own bank        starts while the last swath is     ``run=stall``, ``run=speed_change``,
                                                still read                         ``run=drop``, ``run=short``,
                                                                                   ``run=alternate``, ``run=reset``
status crossing  held words on capture, ring    ``run=ring``, ``run=drop``:        status_load_stuck; held words loaded
                 copy on load                   counters read back to back, held   in every cycle: ``run=ring``,
                                                to the refresh window              ``run=reset``
================ ============================== ================================== ====================================

A copy of the line reader gated on exactly the enables above passed all twelve
runs. The sample history is gated already, and every run compares its result.

Some registers are read only in the cycle after they load, so a reload in the
other cycles changes no output, and no run can fail on it. These are the
column angle and the normalized angle, the macro address of the swath buffer,
the reciprocal unit's step while it is idle, the launch bank, and the active
ENABLE bit, which is read only in the sweep start's loop cycle. A waiting set
loaded on the strobe itself, a cycle early, takes the same words, because they
hold until the acknowledge returns.

Clock gates of the row loops
----------------------------

Each row loop has four clock gates. The address and centre gates open on a
preset, while the loop catches up, in every column cycle and in the cycle
after every step. The launch address and launch distance gates open in the
column cycles of a writing sweep. The rows of the sample history are gated on
the column accept, in the same column cycles. Every load stays exact inside
its gate, so a gate that opens too often changes no port, and the bench cannot
see it.

The model states these conditions for every core cycle (``loop_gate``,
``launch_gate`` and ``history_gate`` of its core model), from the loop states
that the cycle starts with. ``tests/loop_gates.sv`` binds a probe into every
clock gate cell, finds the 40 gates of the loops and the history by their
instance path, and counts the pulses of each gated clock. At each falling edge
of ``core_clk`` it compares the pulses of the cycle before with the model's
gates. A cycle passes when one of the model's candidate outcomes matches all
40 gates. A cycle in which the core reset changes is skipped, because the
model then already holds the reset state. The instance paths keep the loops'
names in the RTL and in a flattened netlist alike, so the same file serves in
both.

The relief for the 125 MHz grade added two kinds of gate, which the check
holds as well (release 1.3.1). Each lane's copy of the column's reciprocal
in the sample history has a gate of its own on the column accept, so each
must pulse exactly when the model's ``history_gate`` is open. Each row loop's
row angle gate opens on the column's angle load, a cycle ahead of the
history's gate, and in the eight cycles of the row offset reload that every
sweep start sets off in sweep control. The check therefore compares each row
angle gate's pulses of the cycle before with the model's ``history_gate`` of
the current cycle, or'd with the reload: the model counts a sweep start in
the start column's loop cycle (its sweep number rises), and the reload takes
the second to ninth check after it. A core reset sets the model's sweep
number back to zero, which starts no reload. The probe finds the eight row
angle gates and the two reciprocal gates by instance path as well (one of
each, or the check fails), so the check now holds 50 gates a cycle.

``make bench-loop-gates`` runs all twelve runs with the check, and
``make bench-loop-gates-failing`` holds the GATE pin of row 5's centre gate
at 1 (``tests/cases/loop_centre_gate_row_open.patch``), which the check finds
from cycle 10 of the sustained run. Four more failing cases, run by ``make
bench-failing``, hold the new gates' enables: every row angle gate open
(``loop_row_angle_gate_open.patch``) and shut
(``loop_row_angle_gate_shut.patch``), and both reciprocal gates open
(``reciprocal_gate_open.patch``) and shut (``reciprocal_gate_shut.patch``);
the check finds each in the sustained run. With the extended check, all
twelve runs pass at 8.695 ns and at 8.000 ns on the release 1.3 RTL, and
the sustained run at 8.695 ns counts 9,693 row angle cycles in its first
40,000 checked cycles, 30 of them reload cycles (r39). The check is not part of the testbench
that sign-off runs, because sign-off's design check forbids that testbench to
reach inside the design. Sign-off takes it only as an extra bench of its
configuration, which counts for the mutant and coverage checks but not at a
release.

A preset beyond the grid (the column 2,048 pitches or more into it, or a
PITCH of zero) makes every row done at once and leaves the centre as the
preset divider gives it (specification, Preset). The loops may then catch up
or be synced until they are next idle, which no port shows. From the cycle
after such a preset lands until the loops are next made idle, by a sweep
start or by a column taken while the tracker is unlocked, the model states
the address and centre gates only in the cycles in which a column or a
coming preset opens them, and the check judges those gates only there. The
launch and history gates are judged in every cycle. The check reports each
such stretch with the cycles and gate cycles left unjudged so far, and the
testbench prints at the end of every run the number of cycles in which the
model states no address and centre gate.

Only the ticks run has such a preset. After the mirror restarts, the first
locked column of the sweep lies beyond the grid, and the preset lands in
cycle 79,921 at 8.695 ns. Until the next sweep start 640 cycles later, 480
cycles are left unjudged, 7,680 gate cycles of the 16 address and centre
gates (r33). Before this rule the check failed there, because the RTL's
loops leave catching up at cycle 79,985, where a centre clamped to 2,032.5
pitches kept the model's loops catching up. All twelve runs pass the check
at 8.695 ns and at 8.000 ns, and the failing case still fails (r33).

Row angle reload
----------------

The relief for the 125 MHz grade registers each row's angle (the loop angle
plus the row offset) and loads it again in every cycle that follows a row
offset write, so that the loop cycle holds only the compare and the centre's
add (specification, Pipeline of a column). The row offsets of a sweep are
written after the start column's row angles have been taken, the last in
cycle 13 of the start column.
Without the reload, a preset that lands before the sweep's second column
compares with the start column's angle and the previous sweep's offsets. That
shows at a port only when the second column comes more than 16 cycles after
the first, the offsets have changed (a change of direction is enough,
because the row offset angle changes sign), and the loops' first compares
differ with the two sets of offsets.

The speeds run therefore ends with a forward sweep that starts 3 pixels
inside the grid after a reverse one, with a column every 20 cycles. The
preset puts every row at address 0 with its centre half a pitch in, and the
row offsets place the row angles between 4 pixels before and 11 pixels past
pixel 0, so each row's first compare depends on the sign of its offset. A
copy of the RTL with the row angle register, a pitch copy in each loop and the
reload passes all twelve runs. The same copy without the reload fails the
speeds run (r33)::

    MISMATCH speeds cycle 171591: head 897b8cf28fb28341 line 64 last 0, model line 64 word 0 last 0 data 0000000000000000 care ffffffffffffffff
    PROGRESS speeds: counters dropped 0 speed 27 tick 0, model 0 0 0

The patch ``tests/cases/row_angle_no_reload.patch`` makes that copy from the
current RTL, and ``make bench-row-angle-failing`` requires the failure (see
Failing cases of the bench). A sweep that starts 16 or more pixels inside the
grid with a column every 20 cycles would not show a missing reload, because
its rows step in every cycle before the next column with either set of
offsets.

The deep start bench (``tests/deep_starts_tb.sv``) closes that gap. It drives
the block and the locked model with a stimulus of its own: row offsets of
-7.5 to +7.75 pixels, committed before any sweep, and four sweeps of 60
pixels that start 190 to 804 pixels inside the grid, forward and reverse in
turn, at 0.8 pitch per column with a column every 48 cycles. The first sweep
takes the offsets from their reset value of zero, and each later one changes
their sign. The preset lands 16 cycles after the loop cycle, and every loop
has caught up within 24 cycles more, so each loop compares with the start
column's row angles for several cycles before the second column's angles are
registered. The bench compares ``pixel_valid`` and the head word with the
model in every cycle, and the counters read over the ring at the end. It
requires three complete swaths (6,144 words) and no error counted by the
model. ``make bench-deep-starts`` runs it at 8.695 ns and at 8.000 ns, 23,075
and 23,108 cycles, each in under a second of simulation. It also runs in
Verilator, so sign-off can take it as an extra bench.

``make bench-deep-starts-failing`` runs the bench on the RTL of
``make bench-row-angle-failing``, which lacks the reload, and requires the
failure. Every line of the three swaths differs from the model, and the block
counts 127 speed errors where the model counts none (this run)::

    MISMATCH deep_starts cycle 8555: head xxxxxxxxxxxx09f4 line 0 last 0, model line 0 word 50 last 0 data 0000000000000000 care ffffffffffffffff
    PROGRESS deep_starts: counters dropped 0 speed 127 tick 0, model 0 0 0

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks were run on the release 1.0 RTL with
the reset and refresh tests (run r12), again on the release 1.1 RTL with
REVISION and the identification checks above, by
``signoff run signoff/swath_deskew.toml --only bench,mutants,coverage``, on
the release 1.2 RTL with the hold checks above, on the release 1.3 RTL with
REVISION 0x30 and the clocks declared low, and on the testbench as it is
locked for release 1.3 (r33), the last three with
``--only design,bench,coverage,mutants``. The last run used a copy of the
115 MHz configuration whose extra bench adds the ticks run to the loop gate
check (sustained, speeds, alternate, short and ticks). All twelve runs passed
in each bench check:

============================= ======== ============================ ================== ================== ================== ==================
figure                        limit    release 1.0                  release 1.1        hold checks        1.3, clocks low    1.3, bench locked
============================= ======== ============================ ================== ================== ================== ==================
line coverage                 90%      99.7%                        99.7% (755 of 757) 99.7% (755 of 757) 99.7% (777 of 779) 99.7% (777 of 779)
branch coverage               90%      98.6%                        98.6% (348 of 353) 98.6% (348 of 353) 98.7% (368 of 373) 98.7% (368 of 373)
mutants caught, all modules   26 of 30 29 of 30 (28 in r14 and r16) 28 of 30           29 of 30           27 of 30           28 of 30
mutants caught, control logic 14 of 20 20 of 20                     20 of 20           20 of 20           20 of 20           20 of 20
============================= ======== ============================ ================== ================== ================== ==================

The release 1.1 draw puts no mutant into the REVISION logic or its read
select. Copies of the RTL with REVISION read at another address, a tie pair
swapped, bit 3 or bit 7 inverted, REVISION read as zero during a core reset,
VERSION at 0x00, and a write to 0x03 that reaches ENABLE or COMMIT each fail
the ring run.

One coverage exclusion stands: the default arm of the bank sequencer's state
case, because the state register holds only its five encoded states from
reset on.

Four mutants of the release 1.3 draw have survived the design's own bench in
one run or another, and none changes a port:

====== ============================================ ==============================================
number mutant                                       answer
====== ============================================ ==============================================
15     GATE pin of row 5's centre gate held at 1    caught by the loop gate check (Clock gates of
                                                    the row loops), sign-off's extra bench
20     quotient of the tracker's divider without    proved to change no output of the tracker
       its reset                                    (Proofs of unobservable mutants)
21     bit 93 of the column register inverted at    proved to change nothing that the sample
       its output                                   history takes (Proofs of unobservable mutants)
34     last valid stage of lane 0 without its reset proved to change no output of the lane out of
                                                    reset (Proofs of unobservable mutants)
====== ============================================ ==============================================

Sign-off replaces a mutant that its own proof shows to change no output. Its
proof of 20, 21 and 34 ends at its time limit without an answer, more often
on a loaded machine, so they count as survivors, and the project's proofs do
not enter the figure. The draw takes mutants in order until 30 are counted,
so a mutant that one run replaces as proved brings in the next one, and the
set of survivors varies between runs. In a whole sign-off made before the
loop gate check joined the configuration, sign-off's proof replaced mutant 7
(row 0's launch gates open in every column cycle), the draw reached 34, and
15, 21 and 34 survived.

In the run of the locked testbench the loop gate check caught mutant 15 in
sign-off's flattened mutant netlist, and mutant 7 as well, so the draw ended
before 34, and 20 and 21 survived. The design's own bench alone gave 26 of
30 and 20 of 20, the figures that bind at a release, because an extra bench
does not count there.

The status crossing's ring-side load stuck on used to survive too, because
the interface gave no refresh latency. The ring copy then takes the core's
held words at once, about 40 to 90 ns after the core captured them. The
interface now gives the counter window, and the drop run reads the dropped
count back to back across a drop, so the change fails it.

Sign-off's own proof decided the quotient mutant in the run of the source
checks alone (r12) and in the run with the hold checks, which therefore give
29 of 30. It ran out of time on it in r14, r16, the release 1.1 source checks
and both release 1.3 runs above.

The relief RTL (the row angle register with its reload, the offset
operand register with the offset multiply's own pitch, and the lanes' slot
registers with each lane's copy of the reciprocal) entered the draw as soon
as it passed the bench. Sign-off's mutant check on it, with the 115 MHz
configuration and the loop gate check as its extra bench, gave these figures
(this run):

============================= ======== ================ ==================
figure                        limit    own bench alone  with the loop gate
                                                        check
============================= ======== ================ ==================
mutants caught, all modules   26 of 30 27 of 30         29 of 30
mutants caught, control logic 14 of 20 19 of 20         19 of 20
============================= ======== ================ ==================

The loop gate check caught mutants 7 and 16, row 0's launch gates and row
5's centre gate held open. Sign-off's own proof decided mutant 20 this time
and replaced it. Two runs on earlier forms of the relief, with the same
front end, left 20 as a survivor and gave 26 of 30 by the own bench and 28
of 30 with the loop gate check. Mutant 21 survived as before, and one mutant
of the relief survived in the control draw:

====== ============================================ ==============================================
number mutant                                       answer
====== ============================================ ==============================================
92     column load stuck at 1 in the enable of row  proved to change no output of the loop
       0's row angle gate, so the register loads    (Proofs of unobservable mutants)
       in every cycle
====== ============================================ ==============================================

No port shows any of the mutants that the design's own bench leaves in the
first draw (7, 16, 21, and 20 where sign-off's proof runs out of time), so no
addition to the locked testbench can raise its count for this draw. The count
rests on the release bar when 20 survives. The loop gate check holds the
address, centre, launch and history gates only, so the row angle gates and
the lanes' reciprocal gates that the relief adds are held to no gate
condition. A copy of the RTL with both lanes' reciprocal gates held open
fails seven of the twelve runs and the deep start bench, because a pixel
then takes the reciprocal of a later cycle. A held row angle gate changes no port
and is answered by the proof alone.

Five branches stay uncovered, each reachable: the distance clamp of the
address loop (a mirror far above the speed limit), the upper pixel clamp of
the lane (samples near both ends of their range), the reset synchronizer's
test-mode bypass, a second write inside a row's range after a stall and
relock, and the saturation of the speed error count.

Proofs of unobservable mutants
------------------------------

Four registers hold values that no output can show, so no test can catch a
mutant in them, and each claim is proved instead. ``make proofs`` runs each
proof with SymbiYosys, by k-induction with the smtbmc engine and Z3, on the
smallest unit that holds the claim. The unit is read twice, once as it stands
and once with the mutant, which a patch of ``tests/proofs`` puts in, and a
miter asserts that the two copies agree:

================== ============================ ================================= ======
proof              unit                         asserted in every cycle           time
================== ============================ ================================= ======
divider_quotient   encoder tracker and its      every output of the tracker       8 s
                   divider                      equal
column_samples     input capture and sweep      every capture output equal, and   < 1 s
                   control                      the column register equal in each
                                                cycle with ``column_valid``
lane_valid         interpolator lane            the write request equal in each   < 1 s
                                                cycle out of reset
row_angle          sweep control, angle         every output of row 0's address   3 s
                   normalizer and row 0's       loop equal
                   address loop
================== ============================ ================================= ======

The first three times are from r33, the last from this run, and all four
proofs passed on the relief RTL (this run). The divider's mutant
clocks its quotient without a reset, so the quotient starts from any value and
keeps it through a core reset. The column register's mutant inverts bit 93
for every reader of the register, its own hold included. The lane's mutant
(mutant 34 of the release 1.3 draw) clocks the last valid stage of lane 0
without a reset, so the stage starts from any value and keeps it into a reset
until the next clock edge. The divider proof also asserts that every other
register of the tracker is equal in both copies, and that the quotients are
equal from the cycle after the divider loads to the cycle in which the
velocity takes them. The lane proof asserts that the four valid stages ahead
of the mutant's are equal from the second cycle on. These make each claim
inductive in one step and are proved with it.

The row angle proof answers mutant 92 of the relief's draw, which holds the
column load at 1 in the enable of row 0's row angle gate. The gate then opens
in every cycle and the register takes the loop's angle plus its row offset
at every edge. The gate of the design opens in the cycle after every change
of either: the angle changes when a column is accepted, and the row angle
loads with that column in cycle 3, and a row offset changes only at an edge
after which the reload follows. The held value therefore equals the angle
plus the offset in every cycle in which the gate is closed, and a register
that loads in every cycle holds the same values. The proof asserts exactly
that for the reference, and that every register and gate latch of the two
loops is equal. The gate
cell is read as a latch that takes the enable while the clock is low and an
AND gate on the clock, and the clock is a free input, so every edge of every
gated clock is covered. The loop's two concurrent properties on its gates are
left out of both copies (``tests/proofs/address_loop_properties.patch``),
because the proof's reader takes no concurrent property. The testbench checks
them in every run. The proof covers row 0, the row of the drawn mutant. The
other rows are the same module with another row offset.

Each proof assumes the following:

* Both copies are in reset in the first cycle. From then on every input is
  free in every cycle, the reset included, so a reset can fall in any cycle of
  a division or of a column. The asynchronous reset is taken once a cycle.
* In the column proof the inputs that the tracker, the register ring, the
  address loops and the swath buffer give the sweep control are free as well.
  So are they in the row angle proof, with the tracker's angle and the
  capture's strobes, and ``scan_en`` is held low there.
* The sample history takes the column register only through the gates of its
  rows, which open on ``column_valid`` while ``scan_en`` is low. This is read
  from the sample history's RTL and is not part of the proof. In scan shift
  the gates open in every cycle, where the inverted bit would show, so the
  claim holds in the functional mode only.
* The lane's reset is the core reset as the reset synchronizer gives it. In
  the functional mode the synchronizer releases it two ``core_clk`` edges
  after the pin, so every reset spans at least two edges, and taking the
  reset once a cycle covers it. In test mode the pin reaches the lane
  directly, and a pulse between two edges would leave the mutant's stage as
  it was, so this claim too holds in the functional mode only.
* The last valid stage drives the write request alone, and no other output of
  the lane reads it, so the proof asserts the request only. The swath buffer
  takes the request into its write enables and written ranges, which the
  same reset holds, and into the load of each macro's address register. A
  macro reads that register only in a cycle with an enable, whose condition
  loads the register too, so a request in a reset cycle changes no macro
  access. This is read from the swath buffer's RTL and is not part of the
  proof.

``make proofs-failing`` runs each proof on a copy in which its claim is false:

================================ =============================================== ===============================
case                             change                                          result (r33)
================================ =============================================== ===============================
tracker_velocity_before_load     the velocity also taken in the first cycle of a the proof fails its induction
                                 division, before the divider loads              step, and a search of 136
                                                                                 cycles from the reset finds the
                                                                                 angle and velocity parting in
                                                                                 cycle 131, in about 5 minutes
column_load_early                the column register loaded by an early column   the column register differs in
                                 too, in the cycle before the history takes the  a ``column_valid`` cycle, 5
                                 column ahead of it                              cycles after the reset
lane_request_unreset             the write request taken through one more        the requests differ in the
                                 register, without a reset                       cycle after a reset of one
                                                                                 cycle
row_angle_no_reload              the row angle never loaded again after a row    the proof fails its induction
                                 offset write                                    step, and a search of 40 steps
                                                                                 from the reset finds the held
                                                                                 row angle apart from the loop
                                                                                 angle plus the new offset at
                                                                                 step 13, in 47 s (this run)
================================ =============================================== ===============================

The divider's counterexample needs an accepted tick 128 cycles after the
first, because no division starts sooner, so its search runs deeper than the
proof and uses ABC's bounded model check.

Review cases
------------

Each of the second review's cases has a directed check that fails when the
case's fault is put into a copy of the RTL, also with the model compare
switched off. The D cases below were added later, and were seen to fail on
the bad inputs listed under Failing cases of the bench:

==== ===================== ==========================================================
case run                   check
==== ===================== ==========================================================
S1   ``run=fr_compare``    a +0.5 pixel offset at 0.5 pitch per column, all 2,048
                           pixels of the row held to the ground at their centres
S2   ``run=speed_change``  no speed error, no skipped pixel and every pixel held to
                           the ground across a 0.5% speed change at a tick
S3   ``run=short``         the first written pixel after a preset inside the grid
                           lies 0 to 45 pixels past the row's angle and matches
                           the ground
S4   ``run=reset``         a ring reset 0 to 7 ring cycles after a commit leaves the
                           old or the complete new configuration
S5   ``run=drop``          line numbers at the port advance by eight per sweep
                           start, the dropped sweep included
D1   ``run=speed_change``  no speed error and every pixel written at 0.98741 and
                           0.97465 pitch per column after 0.5% and 1% changes at a
                           tick; at 0.99997 a pixel is skipped, as the review found
D6   ``run=short``         pixel 0 of every row carries the full-scale sample of
                           the column before its sweep start (at least 200 units
                           below the ground), and exactly two pixels a row take a
                           sample of another sweep, one at each end
D8   ``run=alternate``     a start 4, 8 or 12 cycles after another is preset from
                           its own column, and its sweep writes all 1,024 pixels
D13  ``run=ring``          the counters read zero from the fourth ring edge of a
                           core reset, and high, low, high reads across carries
                           give a value the counter held
==== ===================== ==========================================================

Scan and reset checks
---------------------

Two checks of the project's own run on the stitched netlist:

* ``make scan-shift`` traces each chain in the netlist from ``scan_out`` back
  to ``scan_in`` and shifts patterns through all eight chains at once in
  test mode, at 25 MHz on both clocks. Each measured length must equal the
  traced one: 790 or 791 flops on chains 0 to 6 and 437 on chain 7.
* ``make reset-x`` runs the RTL and the netlist from all X through both
  resets at their 80 ns minimum, and fails if ``pixel_valid``,
  ``pixel_last``, ``ring_frame_out``, ``ring_data_out`` or ``scan_out`` is
  unknown in any cycle of the 2,400 that follow.

Each fails on its bad input in ``tests/cases``: a cut chain, and an output
queue counter without its reset.

Failing cases of the bench
--------------------------

Each newer check of the bench was seen to fail on a patched copy of the
sources. ``make bench-failing`` applies each patch of ``tests/cases`` (named
below without its ``.patch``) to a copy, runs the bench, and requires the failure:

================================== ====================== ==========================================
case                               run                    failure
================================== ====================== ==========================================
status_load_stuck                  ``run=drop``           a dropped count read too soon after the
                                                          drop (the surviving mutant)
status_copy_kept_in_core_reset     ``run=ring``           counters not zero in a core reset
config_no_resend                   ``run=reset``          no set after a core reset in a transfer
preset_not_cancelled               ``run=alternate``      a preset landing in the next sweep
history_cleared_model              ``run=short``          the model, clearing the history at a sweep
                                                          start, differs from the RTL
``+limit_speed=0.995``             ``run=speed_change``   a pixel skipped and four speed errors at
                                                          0.99997 pitch per column
revision_metal_one                 ``run=ring``           REVISION reads 0x31 where 0x30 is expected
config_committed_reload            ``run=short``          no swath after the core reset, because the
                                                          resent set is the uncommitted one
offset_staged_on_column            ``run=alternate``      rows 4 to 7 of the sweep converted with
                                                          the offsets of the arriving set
reciprocal_loaded_early            ``run=speeds``         a pixel launched with the new reciprocal
                                                          one cycle too soon
tracker_numerator_on_rejected_tick ``run=ticks``          a velocity computed from a rejected tick
output_queue_take_ready_only       ``run=stall``          ``pixel_valid`` low while a word waits for
                                                          an empty head in a stall
output_queue_head_in_stall         ``run=stall``          a head word lost behind a held one
stall_last_words_off               ``run=stall``          no last word of a forward line held for
                                                          more than one cycle
bench_clocks_unset                 ``run=stall``, with    the stimulus draws random numbers at 0 ns
                                   the clock start check
loop_centre_gate_row_open          ``run=sustained``,     row 5's centre gate pulses in a cycle in
                                   with the loop gate     which the model's gate is closed
                                   check
row_angle_no_reload                ``run=speeds``         pixels written ahead of the model's first
                                                          pixel, and speed errors, after a preset
                                                          that compares with the offsets of the
                                                          sweep before
row_angle_no_reload                the deep start bench   every row of every sweep written from
                                                          another pixel than the model's, and
                                                          speed errors
================================== ====================== ==========================================

``make reset-random-failing`` removes the ring reset of the row offsets, and
the random start check finds them.

Clock start values
------------------

The testbench declares both clocks low (``logic core_clk = 1'b0;`` and
``logic ring_clk = 1'b0;``), so that no clock edge falls at 0 ns in either
simulator. Declared without a value, as up to release 1.2, the clocks stepped
from X to 0 at 0 ns in the project's simulator, which is a falling edge. The
stimulus process (``always @(negedge core_clk)``) and the ring byte driver
(``always @(negedge ring_clk)``) then ran once before the first cycle and took
seven numbers from the testbench's one random generator: the encoder count,
the direction and four data words, and one ring byte. Verilator starts the
clocks at 0, sees no edge and takes none, so the two simulators drew the same
sequence seven numbers apart and ran different stimulus in every run.

``make bench-clock-start`` binds ``tests/cases/bench_clock_start_edge.sv``
into the testbench and fails if the generator no longer holds its seed at
1 ns, ahead of the first clock fall. The failing case
``bench_clocks_unset`` takes the start values out again (see Failing cases of
the bench).

All twelve runs were run in both simulators before and after the change
(r33). In Verilator, which sign-off's bench check runs, every line of
every run stays as it was, so no sign-off figure moves. In the project's
simulator two runs change, and the two simulators now print the same
progress, ``FIGURE`` and verdict lines in all twelve runs:

====================================== ================ ================ ==================
figure                                 project's        project's        Verilator, before
                                       simulator,       simulator,       and after
                                       before           after
====================================== ================ ================ ==================
stall run, cycles                      34,087           34,395           34,395
stall run, forward words held 1 and    426 and 67       450 and 74       450 and 74
more cycles
stall run, reverse words held 1 and    444 and 80       437 and 82       437 and 82
more cycles
ring run, counter reads held to the    270              280              280
refresh window
sustained run, cycles                  48,158           48,158           48,158
sustained run, ``FIGURE`` lines        4, 2, 4          4, 2, 4          4, 2, 4
====================================== ================ ================ ==================

The ``FIGURE`` lines are ``column_cycles``, ``lanes`` and
``line_start_cycles``. The other ten runs keep their lengths in both
simulators. The sustained run, the power workload, keeps its stimulus in both
simulators, so its cycles and activity do not change.

Two failing cases of the stall run matched a line and word number of the
project's simulator's old stimulus. Each still plants its fault, and the run
still fails on it, with the same message at another place, so only the
expected text changed: ``output_queue_head_in_stall`` now loses word 13 of
line 0 where it lost word 1, and ``stall_last_words_off`` now misses the held
last word of a forward line where it missed that of a reverse line, because a
random stall now holds the last word of one reverse line.

Equivalence of the gated netlist
--------------------------------

``make equiv`` proves the netlist of one clock gate a word equal to the RTL.
Synthesis asks the equivalence checker, through its hints, to read each
library clock gate as the enable of the flops behind it, so the gated
flops are compared as enabled registers on their clock. Registers are
matched by behaviour, not one to one by name.

A pass leaves three things to other checks:

=============================== ======================================== ==========================================
left unproved                   why                                      covered by
=============================== ======================================== ==========================================
the gate's latch timing         a gate is read as an ideal enable        the clock gating setup and hold checks
                                                                         of sign-off's timing
the gate's test enable          ``scan_en`` is held at 0                 the scan shift check, which clocks every
                                                                         gated flop with ``scan_en`` high
glitches on gated clocks        the glitch rule is off, because the      sign-off's gate-level simulation of the
                                block has two clocks                     netlist with the testbench
=============================== ======================================== ==========================================

``make equiv-failing`` shows the job failing on a wrong gate. The script
``tests/cases/clock_gate_enable_wrong.py`` copies the gate groups netlist
and changes the enable of ``u_front.u_control.row_offset_gate_0`` (the
28-bit offset of row 0) in one of two ways:

* ``moved``: the gate takes the enable of row 1's offset
  (``row_offset_gate_1``)
* ``inverted``: the gate takes the input of the inverter that drives its
  enable, or an added inverter where there is none

The job fails on each, on the trial's netlist and on the base netlist
alike, but without a trace (r33). The checker finds the 28 offset bits
that differ and names the changed gate as the one change that mends them
all, but it finds no run from a shared state in which the outputs part.
Such a run needs a ring write, its commit across the clocks and a sweep's
offset step, which is the likely reason. The checker therefore ends with no
answer, which the job counts as a failure. The target requires that failure
and the gate's name in the diagnosis. The same case with both resets named
to the checker used up its time budget with no answer too. Neither wrong
enable passed, but a failure on its own does not tell a wrong gate from a
proof that ran out of time, so read the diagnosis of any failure.

Power by enable state
---------------------

Sign-off weighs each internal power group of a cell by the probability of
its condition, taken as the product of each pin's own probability of being
high. The macros' clock pin has a group for each state of ``A_MEN``,
``A_WEN`` and ``A_REN`` (110.92 pJ for a write and 91.83 pJ for a read on
the 1024x64 at the typical corner), while the block enables a macro only to
read or to write, never both and never for neither. The enable-duty counters
confirm it in the sustained run: each active derivative macro writes in
24,576 cycles and reads in 6,144 of 48,158, and never does both.
``make macro-state-power`` reproduces sign-off's internal power of every
macro to within 1 uW, checks from the activity that ``P(A_MEN)`` equals
``P(A_WEN) + P(A_REN)``, weighs the clock energy by the states that occur
and holds the total to the grade's power goal. It misses on both products
(r51, r52):

=================================== ========== ============ ========= ======
design and grade                    sign-off   by state     goal      run
=================================== ========== ============ ========= ======
eight-macro block, 115 MHz          41.40 mW   49.25 mW     43.0 mW   r51
eight-macro block, 125 MHz          44.95 mW   53.48 mW     46.7 mW   r51
derivative, 115 MHz                 42.23 mW   48.69 mW     43.0 mW   r52
=================================== ========== ============ ========= ======

``make macro-state-power-failing`` gives the check an activity in which one
macro reads in some of its write cycles, which it must refuse. The misses
stand in ``signoff/pending`` with a ``tool:`` reason. The flops' clock pins
were looked at too (r51). Weighed by their states they draw about 0.7 mW
more than sign-off counts. Their clock pin also has a group without a
condition, which sign-off adds in every state; read instead as the energy of
the states that no other group covers, it would take about 3.5 mW off. Which
reading the kit intends was not settled, so neither figure is taken.

What is not checked
-------------------

* Scan in the testbench: ``scan_en`` and ``test_mode`` are held low there.
  The scan check shifts but runs no capture cycle and no fault grading.
* Drop decisions are kept away from their boundary except for the 2,058- and
  2,059-cycle sweeps.
* The exact cycle in which a configuration arrives, and STATUS while it
  changes. The counters are held to the refresh window, not to a cycle.
* Column intervals other than 4, 5, 20 and 48 cycles, so the column
  interval's saturation is untested.
* Counter saturation and a PITCH of zero.
* The address and centre gates of the loops after a preset beyond the grid,
  until the loops are next idle (see Clock gates of the row loops).
* The accepted speed is run at two points just below it (0.5% and 1%
  changes), not searched for its exact edge.
* The reset X check covers both resets together only, with idle inputs. The
  random start check covers each reset with idle inputs and no sweep in
  progress, so it checks the ring alone without the core's imaging.
* A ring reset in each ring cycle of the core side's acknowledge, and the
  status refresh with a ring reset in flight, beyond the one ring reset of the
  ring run.
