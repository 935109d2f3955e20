r46: the derivative's testbench groups on the locked testbench
==============================================================

The lock now holds the testbench's ``+revision`` plusarg (default 0x30), so
the patch of r43 and the target that applied it to a copy of ``tb/`` are
retired. Every bench run in the derivative's design description and every
run of its loop gate check now ends in ``+revision=40``. The deep start
bench reads no REVISION and keeps ``+seed=1`` alone.

Power workload
--------------

Sign-off names a run after its plusargs, so with the old workload name the
power check could not find its run::

    ERROR power        0 of 1 items passed, 63 s
            error run: power.workload is plusargs, or one of the bench's runs:
            run=sustained,revision=40, run=stall,seed=2,revision=40, ...

The workload is now ``run=sustained,revision=40``. The power check on r45's
routed layout (``--only power``) then passed::

    PASS  power        4 of 4 items passed, 212 s
    figures: power_mw=42.228

The figure equals r45's in every digit (42.2278 mW), and so does each class
(clock 6.816, sequential 15.392, combinational 7.752, macro 12.267 mW),
because the sustained run reads no REVISION and its activity is unchanged.

Testbench groups
----------------

``signoff run signoff/swath_deskew_1024x64.toml --only
bench,gatesim,mutants,coverage -j 4`` on four cores::

    PASS  bench        16 of 16 items passed, 262 s
    PASS  coverage     4 of 4 items passed, 496 s
    PASS  gatesim      24 of 24 items passed, 1147 s
    PASS  mutants      2 of 2 items passed, 1327 s
            note: survivor 21 (all): rtl/input_capture.sv:77: u_front.u_capture.column_samples[93] inverted
            note: survivor 32 (all): rtl/interpolator_lane.sv:244: u_back.g_lane[0].u_lane.stage5_valid is never reset
    figures: bench_column_cycles=4 bench_lanes=2 bench_line_start_cycles=4

============================= ======== ================== ====================
figure                        limit    all benches        design's bench alone
============================= ======== ================== ====================
line coverage                 90%      100% (810 of 810)  99.8%
branch coverage               90%      99.0% (379 of 383) 98.7%
mutants caught, all modules   26 of 30 28 of 30           26 of 30
mutants caught, control logic 14 of 20 20 of 20           19 of 20
============================= ======== ================== ====================

The figures equal r43's, which ran on a patched copy. Sign-off's own proof
replaced three mutants of the whole draw and one of the control draw. The
loop gate check caught mutants 7 and 15 of the whole draw and 93 of the
control draw, each an enable of a row loop's gate stuck at 1, which the
design's own bench cannot see. The draw put seven mutants into the
derivative's own files, and the bench caught all seven. The
run took 22 min 8 s of wall time, and its largest process held 0.84 GB.
The bench simulations took 10.8 s against the 40 s of the bench check. The
run shared its four cores with the simulator runs below for about seven
minutes, so its time is somewhat long.

The two survivors are those of r43, in units that the derivative shares.
The column samples and lane valid proofs were rerun with the derivative's
package (``make proofs-1024x64``), and both passed by induction. On their
failing cases (``make proofs-1024x64-failing``) both failed as they must::

    [column_samples] DONE (PASS, rc=0)
    [lane_valid] DONE (PASS, rc=0)
    Assert failed in column_samples: samples_taken_equal
    Assert failed in lane_valid: valid_equal

Both organizations in both simulators
-------------------------------------

``make bench-organizations`` ran every run of the locked testbench at
8.695 ns in the simulator and in its Verilator mode. The eight-macro block
ran with the default REVISION. The derivative ran with ``+revision=40``,
together with its loop gate check on all twelve runs and the deep start
bench. All 74 runs passed, with the cycles of r43 (sustained 48,158, reset
244,326, deep start 23,075). The derivative's part took 5 min 0 s and the
eight-macro block's 1 min 19 s.

``make bench-organizations-failing`` ran the derivative's twelve runs
without ``+revision=40``. Ring (26 mismatches) and reset (22) failed on
REVISION alone, and the other ten passed::

    MISMATCH ring cycle 76: ring out 0 40, model 0 30 care ff
    MISMATCH ring cycle 81: REVISION 40 after reset, expected 30

Resets from a random state
--------------------------

The random start bench held REVISION bits 7 to 4 to 3, so on the derivative
its ring and both-reset runs failed on that alone (a probe, seed 1)::

    reset random: FAIL at 3100.6 ns: REVISION reads 40, expected base-layer release 3

The bench now takes the base-layer release from ``+release`` (default 3),
and ``make reset-random-1024x64`` runs its 18 runs on the derivative with
``+release=4``. All passed, with the same check counts as the eight-macro
block (1,193 to 1,196 for a core reset, 32 for a ring reset, 1,818 to 1,822
for both). On the derivative's register file with the row offsets' ring
reset removed (``make reset-random-1024x64-failing``) the ring run failed as
it must::

    reset random: FAIL at 4900.6 ns: OFFSET 10 reads 22, expected 00

``make reset-random`` and its failing case still pass and fail on the
eight-macro block.

Not run
-------

The failing case in the Verilator mode, the loop gate check and deep start
bench at 8.000 ns on the derivative (it has no 125 MHz grade), mutants of
the eight-macro block on the locked testbench, and the scan shift and
reset X benches on the derivative. The whole sign-off of the derivative
was not run.
