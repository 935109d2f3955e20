r53: the first jobs of make signoff, rehearsed in a clean clone
===============================================================

The runner's plan for release 1.4's one run rested on the derivative's
sign-off measured alone (r52) and on the eight-macro sign-offs' peaks of
r39, with no profile of the latter. In the clean clone of a9feeef of r52,
after its builds, the runner ran the first four jobs of ``make signoff``
(``build/signoff_jobs.txt``): both grades of the eight-macro block, the
derivative's ``signoff-build`` and its sign-off, on three slots of five
cores with the committed plan, sampling every job's memory every 20
seconds. Nothing else ran on the machine. No ``--record`` was given.

The runner's summary::

    side by side: 15:58:03 derivative: held, the running jobs and it would reach 48.0 GiB by plan, above the 42.8 GiB that free memory and what they hold leave beside the margin
    side by side: 16:23:29 base: SIGNOFF PASS after 30 min, at most 14.8 GiB, log build/signoff.log
    side by side: 16:23:29 derivative: started on cores 10-14, 40.6 GiB free, 31.0 GiB planned at most, log build/signoff_1024x64.log
    side by side: 16:55:46 summary, at most 26.6 GiB for all jobs together, at least 21.0 GiB free
      base                   SIGNOFF PASS                         30 min   14.8 GiB  build/signoff.log
      base_125               SIGNOFF PASS                         31 min   14.0 GiB  build/signoff_125.log
      derivative_build       pass                                  5 min    2.3 GiB  build/signoff_1024x64_build.log
      derivative             SIGNOFF FAIL                         32 min   11.3 GiB  build/signoff_1024x64.log

Both eight-macro configurations passed with the record compared (30 checks
each): setup +0.819 and +0.124 ns, hold +0.113 ns, 41.398 and 44.95 mW, as
r39. The derivative failed only its record check, as in r52, since it has
no row until the ``--record`` run (setup +0.258 ns, hold +0.121 ns,
42.227 mW). The plan held the derivative's sign-off for 25 minutes, while
both eight-macro sign-offs were planned at their peak.

Memory profiles
---------------

The largest resident size of each job's process tree in each minute, in GiB:

============ ========== ========== ========== ========== ========== ========== ==========
minute       0-3        4-7        8-15       16-20      21-27      28         29-end
============ ========== ========== ========== ========== ========== ========== ==========
base         2.5-8.1    4.9-10     8.6-14.7   10.4-11.6  9.5-12.0   7.4        5.7-7.4
base_125     1.7-6.5    4.9-9.5    10.2-13.7  9.3-12.1   9.4-11.3   8.5        5.6-5.8
derivative   2.8-6.4    6.9-10.9   8.0-11.3   10.1-11.2  8.4-10.5   8.7        4.5-7.8
============ ========== ========== ========== ========== ========== ========== ==========

An eight-macro sign-off holds most of its memory from its 8th to its 27th
minute and little in its last minutes, where r39's text had placed the peak
in its DRC at the end. Each took 30 minutes here against 46 to 50 in r39,
where they ran beside the ECOs' layout builds on the third slot; the cause
of that difference was not looked into. The derivative's peak was 11.3 GiB
here and 13.4 GiB in r52.

The plan
--------

The committed profiles now take the measured shapes, with the eight-macro
peak of r39 (16.6 GiB) and r39's length of 50 minutes kept, so that the plan
holds if the sign-offs run as slowly as in r39: eight-macro
``{50 0 6 3 10 8 17 16 13 28 8}`` and derivative
``{36 0 7 7 10 9 14 27 9}`` (length, then GiB from each minute on). ``make
signoff-plan SIGNOFF_PLAN_FREE_GIB=46.3`` gives::

    plan: 17 jobs end after 240 min, at most 42.0 GiB planned, 46.3 GiB free now

after the eight-macro block's build (10 minutes in r52's clean clone). With
the lengths measured here (32 and 34 minutes, builds of 15) the same plan
gives 159 minutes. The one run therefore takes between about three and four
and a half hours.
