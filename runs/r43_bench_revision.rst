r43: the testbench's expected REVISION from a plusarg, on both designs
======================================================================

The locked testbench expects REVISION 0x30, which the derivative's 0x40
fails in the ring and reset runs, and a change to the testbench itself would
fail the lock check for every configuration. The change is therefore a patch,
``tests/cases/bench_revision_plusarg.patch``, applied to a copy of ``tb/`` by
``make bench-revision-plusarg``. It reads ``+revision`` in hex, with the
testbench's ``MASK_REVISION`` (0x30) as the default, and uses the value for
the model's REVISION and for the complement that the ring run writes. Four
lines change and nothing else. The patch is ready for the lock.

Results
-------

Every run of the bench at 8.695 ns passed on both designs, in the simulator
and in a Verilator build, with the same cycle counts on both designs and in
both simulators (sustained 48,158, stall 34,395, speeds 174,060, speed change
50,325, overspeed 24,101, ticks 93,361, drop 60,164, short 122,924,
alternate 75,352, fr_compare 25,950, ring 25,794, reset 244,326). On the
derivative the loop gate check passed all twelve runs and the deep start
bench passed (23,075 cycles). On the eight-macro block every line that the
patched copy prints equals the locked testbench's, apart from the simulators'
closing lines.

The failing form fails on REVISION alone: the patched copy on the
eight-macro block with ``+revision=40`` fails the ring run at its first
identity read (``MISMATCH ring cycle 81: REVISION 30 after reset, expected
40``), and the locked testbench on the derivative fails ring (26 mismatches)
and reset (22) and passes the other ten, every printed mismatch a REVISION
read or its ring byte.

Coverage and mutants of the derivative were measured by sign-off's coverage
and mutant checks alone, on a scratch configuration in the build folder with
the patched copy as the bench and ``+revision=40`` on each run:

============================= ======== ================ ================== ==================
figure                        limit    derivative       derivative, bench  eight-macro block
                                                        alone              (patched copy)
============================= ======== ================ ================== ==================
line coverage                 90%      100% (810/810)   99.8%              100% (807/807)
branch coverage               90%      99.0% (379/383)  98.7%              99.0% (381/385)
mutants caught, all modules   26 of 30 28 of 30         26 of 30           not run
mutants caught, control       14 of 20 20 of 20         19 of 20           not run
============================= ======== ================ ================== ==================

The draw put seven mutants into the derivative's own files and the bench
caught all seven. The two survivors, 21 (captured sample bit 93 inverted)
and 32 (lane 0's stage 5 valid never reset), are faults of units that the
derivative shares with the block, answered by the column samples and lane
valid proofs, which were not rerun for the derivative.

The Verilator builds first ran with the open tool directly and were then
moved to the simulator's own Verilator mode, which the tool notes name for
that step; the runs were repeated that way (``make bench-revision-plusarg``
and its failing form, build folder of this run).

Not run
-------

The 8.000 ns period, gate-level runs, the failing form in the Verilator
build, the loop gate check and the deep start bench on the eight-macro block
with the patched copy (they run unchanged in its configurations), and
mutants of the eight-macro block with the patched copy.
