r39: release 1.3.1, all ten configurations in one make signoff run
==================================================================

Release 1.3.1 is commit d2fde72: the release 1.3 design and layers, the loop
gate check extended to the row angle and reciprocal gates (da772c1,
021bfc8), and the sign-off runner's memory reservation (d2fde72). It was
cloned beside the locked limits, testbench and model into an empty checkout
whose build folder started empty, and ``make signoff
SIGNOFF_OPTIONS=--record`` was run in it once, from 07:29:39 to 10:58:13
(3 h 28.5 min), with the runner's committed defaults (three slots of five
cores, planned peaks of 12.5 GiB a sign-off and 3 GiB a build, a 4 GiB
margin) and nothing else heavy on the machine. It ended with its own
summary and exit status 0. No step was taken by hand.

The runner
----------

The previous runner read free memory only when it started a run, and five
sign-offs side by side ran the 47 GiB machine out of memory in r37. It now
keeps each running job's planned peak reserved, less what the job already
holds, until the job ends, and starts a job only while free memory less those
reserves leaves the job's own planned peak and the margin. A job that waits
is named once with the figures, and the summary gives the lowest free memory
seen and every job that passed its planned peak. A job kind with no planned
peak is refused before anything starts, and a trial with short jobs of
18 GiB planned peak held the third until the first two ended.

The build
---------

Synthesis, layout, the project's own checks with their failing cases, the
stream, fill and fill check took 14 minutes. The front-end layers of the
filled stream equal the release 1.3 record::

    comparing with 6 layers of runs/front_end.sha256
    PASS: the 6 front-end layers equal the recorded base

and the moved-cell stream fails that check in four layers, as it must.

The ten sign-offs
-----------------

The runner's summary, with each job's time and peak resident memory of its
whole process tree::

    side by side: 10:57:16 summary, at most 39.3 GiB for all jobs together, at least 8.9 GiB free
      base                   SIGNOFF PASS                         47 min   16.6 GiB  build/signoff.log
      base_125               SIGNOFF PASS                         48 min   14.0 GiB  build/signoff_125.log
      variant_revision       pass                                 14 min    2.3 GiB  build/eco_revision/variant.log
      variant_logic          pass                                 13 min    2.1 GiB  build/eco_logic/variant.log
      variant_enable         pass                                 13 min    2.1 GiB  build/eco_enable/variant.log
      variant_hold           pass                                 14 min    2.3 GiB  build/eco_hold/variant.log
      eco_revision           SIGNOFF PASS                         48 min   13.8 GiB  build/eco_revision/signoff.log
      eco_revision_125       SIGNOFF PASS                         48 min   14.3 GiB  build/eco_revision/signoff_125.log
      eco_logic              SIGNOFF PASS                         50 min   14.1 GiB  build/eco_logic/signoff.log
      eco_logic_125          SIGNOFF PASS                         49 min   13.3 GiB  build/eco_logic/signoff_125.log
      eco_enable             SIGNOFF PASS                         46 min   15.2 GiB  build/eco_enable/signoff.log
      eco_enable_125         SIGNOFF PASS                         46 min   13.8 GiB  build/eco_enable/signoff_125.log
      eco_hold               SIGNOFF PASS                         48 min   13.5 GiB  build/eco_hold/signoff.log
      eco_hold_125           SIGNOFF PASS                         48 min   14.2 GiB  build/eco_hold/signoff_125.log
    side by side: 10:57:16 all 14 jobs passed

The verdict lines of the ten logs::

    SIGNOFF PASS swath_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_revision: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_revision_125: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_logic: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_logic_125: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_enable: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_enable_125: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_hold: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS swath_deskew_eco_hold_125: 30 passed; not applicable: rebuilt, levels, faults, record

Every configuration ran the kit's whole DRC deck. The base configurations
passed 29 checks each (frozen, rebuilt, levels, faults and record not
applicable, the record written instead of compared) and every ECO
configuration 30, its frozen table included:

========== ======= ============ ========== ========== ======= ====== ============== ================
design     grade   verdict      setup      hold       power   IR     mutants        own bench
                                (slow)     (fast)     (mW)    drop   (all, control) (all, control)
========== ======= ============ ========== ========== ======= ====== ============== ================
base       115 MHz SIGNOFF PASS +0.819 ns  +0.113 ns  41.40   0.129% 28/30, 20/20   26/30, 19/20
base       125 MHz SIGNOFF PASS +0.124 ns  +0.113 ns  44.95   0.140% 28/30, 20/20   26/30, 19/20
revision   115 MHz SIGNOFF PASS +0.819 ns  +0.113 ns  41.40   0.129% 29/30, 20/20   27/30, 19/20
revision   125 MHz SIGNOFF PASS +0.124 ns  +0.113 ns  44.95   0.140% 29/30, 20/20   27/30, 19/20
logic      115 MHz SIGNOFF PASS +0.819 ns  +0.113 ns  41.40   0.129% 28/30, 20/20   26/30, 19/20
logic      125 MHz SIGNOFF PASS +0.124 ns  +0.113 ns  44.95   0.140% 29/30, 20/20   27/30, 19/20
enable     115 MHz SIGNOFF PASS +0.819 ns  +0.113 ns  41.40   0.129% 29/30, 20/20   27/30, 19/20
enable     125 MHz SIGNOFF PASS +0.124 ns  +0.113 ns  44.95   0.140% 28/30, 20/20   26/30, 19/20
hold       115 MHz SIGNOFF PASS +0.819 ns  +0.113 ns  41.40   0.129% 29/30, 20/20   27/30, 19/20
hold       125 MHz SIGNOFF PASS +0.124 ns  +0.113 ns  44.96   0.140% 29/30, 20/20   27/30, 19/20
========== ======= ============ ========== ========== ======= ====== ============== ================

Line and branch coverage are 100% and 99.0% everywhere (99.8% and 98.7% by
the design's own bench alone), DRC and LVS are clean, the clock skew at slow
is 0.323 ns and the mean ``ring_clk`` arrival with the port's driver
1.408 ns in every configuration. Mutant 21 (an inverted captured sample bit)
survives everywhere and mutant 20 (the divider's quotient never reset) in
four runs, where sign-off's own proof of it ran out of time; the project's
proofs answer both. Mutant 92 of r37, row 0's row angle gate held open, is no
longer among the survivors with the extra benches: the extended loop gate
check finds such a gate.

After the run
-------------

In the same clone, ``signoff run signoff/swath_deskew.toml --release`` and
the same for ``signoff/swath_deskew_125.toml`` gave ``SIGNOFF PASS`` (30
passed each, the record compared against the rows that the run wrote; a
release run leaves out the kit's extra DRC rules). By the design's own bench
alone, which is what binds at a release, 27 of 30 mutants were caught at
both grades (bar 26) and 19 of 20 control mutants; the survivors are 16 and
92, the gates that the loop gate check finds, and 20 and 21, which the
project's proofs answer. ``make handoff`` had written every view at the end
of the run, and ``make views-compare`` then held all five models within
10 ps of each grade's sign-off at every port. CI (``.ci/run`` with an empty
HOME, ``make ci``) passed on a clean clone of d2fde72 in 21 minutes, beside
the two release runs.

The record
----------

``--record`` wrote each configuration's 17 figures into ``runs/signoff.csv``,
and the runner found every row there afterwards; the record's failing case
(one run's rows lost) missed as it must. The base's rows and those of the
revision ECO at 125 MHz and the logic ECO at 115 MHz came out equal to r37's
and r38's. The 115 MHz rows of the revision, enable and hold ECOs, which
still held the 1.2 base's figures (39.07 mW, +0.359 ns, 831,813 um2), now
hold the 1.3 base's, and the 125 MHz logic, enable and hold ECOs have rows
for the first time.

Memory
------

Every sign-off passed the planned 12.5 GiB: the base's reached 16.6 GiB,
the others 13.3 to 15.2 GiB. With five cores a sign-off runs more of the
kit's extra DRC decks at once than with three (r37's 12 GiB), each 1 to
2.7 GiB beside the sign-off's own process of 6.6 to 7.4 GiB. Three slots
held the run to at most 39.3 GiB for all jobs together and at least 8.9 GiB
free, and a fourth sign-off would have been held by the reservation. The
three highest peaks, had they come together, add up to 46.1 GiB, about what
the machine had free when the run began, so it was the staggered starts and
not the reservation that kept the three apart. Later commits plan 17 GiB a
sign-off (the measured 16.6 rounded up), which admits two sign-offs
and a build at once; by this run's times the whole run should then take
about 4.5 hours, which was not measured. A separate watch of free memory, set to
stop the newest sign-off below 1.5 GiB, sampled every two seconds and never
acted (lowest 8.6 GiB at 09:06:50).

Time
----

The whole run took 3 h 28.5 min: 14 minutes of build, 3 h 13 min of the
runner and about a minute of record check and hand-off. The four ECO builds
took 13 to 14 minutes each on the third slot while the base's two
sign-offs ran, and each sign-off 46 to 50 minutes on five cores (r37: about
85 minutes on three, under heavier load). The ten sign-offs came in four
waves, and the third slot stood idle for the last 41 minutes.
