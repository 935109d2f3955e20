r12: counter refresh rule, review findings D1, D6, D8 and D13
=============================================================

Sign-off's mutant check left one control mutant alive::

    note: survivor 111 (control): rtl/status_crossing.sv:106: u_status.load stuck at 1
          as the condition of 'end else if (load) begin', in the logic of u_status.ring_dropped_sweeps

With the load stuck on, the ring copy takes the core's held words at once,
about 40 to 90 ns after the core captured them, where the handshake takes
them at least 128 ns later. The interface said only that the copy was
refreshed continuously, so no check could tell. It now gives the window: a
read returns a value that the counter held 170 to 410 ns before byte 2 is
taken in. The bench holds every counter read of every run to it, and the drop
run reads the dropped count back to back across two drops. Measured over the
ring run, the values read were 183 to 302 ns old. The mutant, applied to a
copy of the RTL, fails the drop run::

    MISMATCH drop cycle 17215: counter byte 20 reads 01, which the counter did not hold 170 to 410 ns before

The review findings that had no run each got one, inside an existing run,
because sign-off's bench check takes at most twelve. D1 runs 0.9825 pitch
per column raised by 0.5% and 0.965 raised by 1% at a tick, with no speed
error. From 0.995 the same run skips a pixel in four rows, as the review
found. D6 starts a sweep 0.2 pixel inside the grid with a column every 20
cycles, after a column of full-scale samples. Pixel 0 of each row then shows
that sample, 1,070 to 2,740 units below the ground. D8 starts a sweep 4, 8
and 12 cycles after a start that presets every row as done. D13 reads the
counters through a 2 us core reset and with high, low, high reads across
carries.

The D6 case found a fault in the reference model. When a preset landed
before the next column, the model compared with the previous column's row
angles, where the RTL uses the sweep start column's as the specification
says. The model skipped pixels 0 to 3 of a sweep that the RTL wrote. The
model now sets the row angles at the sweep start. Neither the specification
nor the RTL changed, and all twelve runs pass with the corrected model.

``signoff run signoff/swath_deskew.toml --only design,bench,coverage,mutants``::

    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     4 of 4 items passed, 21 s
    PASS  bench        16 of 16 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 93 s
            note: survivor 21 (all): rtl/input_capture.sv:77: u_front.u_capture.column_samples[93] inverted

=============================== ============ ============
figure                          before       after
=============================== ============ ============
line coverage                   99.7%        99.7%
branch coverage                 98.6%        98.6%
mutants caught, all modules     29 of 30     29 of 30
mutants caught, control logic   19 of 20     20 of 20
bench simulation in sign-off    2.9 s        3.7 s
=============================== ============ ============

Each new check was seen to fail on a patched copy of the sources
(``make bench-failing``). The safe read check was seen to fail once on a copy
of the bench that skips the repeat, which is not kept as a case. Not checked:
the cycle in which STATUS bit 0 changes around a core reset, and the refresh
with a ring reset in flight.
