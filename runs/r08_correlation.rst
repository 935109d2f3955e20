r08: flow and sign-off correlation
==================================

Run r05 found that the flow's slow extraction scaled capacitance by 1.054
where sign-off takes 1.12, and the routed ECO then repaired slew and load
limits with 10% in hand. Reading sign-off's parasitic and timing scripts of
the afea274 run showed two more differences. Sign-off extracts once with the
kit's rules and the technology LEF's cut resistances and scales only the
capacitance of the result (1.12 at slow, 1.0 at typical, 0.88 at fast),
where the flow scaled both resistance and capacitance by the square root of
an 11% spread. Sign-off also times with the standard cell Liberty of the
open flow's platform (release 0.1.3), while the flow read the kit's later
release in libs.ref (0.1.4), whose delay tables differ. The macro Liberty is
the same in both apart from one capacitance limit that the platform's copy
writes as a quoted string.

The flow now extracts as sign-off does and times with the same cell views
(commit 436ecb2). ``flow/report_corners.tcl`` times one corner of a routed
stage in the functional mode, and ``make pnr-corners`` runs it at each
corner. The table compares the layout that sign-off judged in r07 (the same
database, so only the timing set-up differs). Capacitance is the worst load
against its limit, in every case the macro output
``u_back.u_buffer.g_bank[1].g_pair[0].u_sram.u_macro/A_DOUT[11]`` (limit
64 fF).

======== ============================ ============================ ============================
corner   flow before (setup, hold,    flow after                   sign-off (r07)
         load)
======== ============================ ============================ ============================
slow     +0.010, +0.393 ns, 50.1 fF   +0.036, +0.409 ns, 52.2 fF   +0.035, +0.410 ns, 52.9 fF
typical  +1.750, +0.239 ns, 48.6 fF   +1.856, +0.258 ns, 48.1 fF   +1.865, +0.258 ns, 48.6 fF
fast     +2.520, +0.139 ns, 47.2 fF   +2.629, +0.147 ns, 44.0 fF   +2.648, +0.147 ns, 44.5 fF
======== ============================ ============================ ============================

The flow now predicts sign-off's slack within 19 ps and its worst load
within 1.3%. The remaining error comes from the extractors: the router's
extraction reads the total wire capacitance 2.8% above sign-off's
extraction of the same DEF, with resistance within 0.5%. A trial with the
capacitance scaling alone, on the kit's later cell release, read setup
-0.070 ns at slow, so most of the earlier gap came from the cell views.

The 10% margin of the ECO's slew and load repair only covered the
extraction gap and is removed. The setup margins before routing (0.3 ns
after the clock tree, 0.1 ns at global route) cover the estimates' error
before extraction, and the 0.1 ns hold margin is kept for the chip's flat
timing, so these stay.

Not compared: the shift mode (its slack is over 18 ns) and the ring clock's
paths, which have over 20 ns of slack.
