r52: the derivative's release layout, its own checks and its sign-off alone
===========================================================================

The derivative's release layout was built in the main checkout with the
committed files of 4746231 (frozen outline, the routed ECO's far-sink rule of
r48), by ``make DESIGN=swath_deskew_1024x64 signoff-own pnr-gds pnr-fill
pnr-fill-check pnr-fill-check-failing`` at the flow's own thread counts (four
for placement, eight for routing). Its tree stage and routed DEF equal r48's
chosen layout, and its synthesized netlist is r45's (39,751 cells). The
front-end record ``runs/front_end_1024x64.sha256`` was written from its filled
stream (six layers, 2 min 38 s). Its sign-off ran alone through the runner on
five cores to measure its time and memory; the revision ECO was built beside
it on five other cores, which changes neither measure of the sign-off's own
process tree.

Own checks
----------

Every own check passed and every failing case missed as it must. The grid's
failing case of the eight-macro block did not carry over: its strap slot
ends over the 512x64 pins, while on the derivative every strap of that slot
still crosses a 1024x64 pin whole (a full array of seven vias at each of
3,604 to 3,672 crossings a macro), so the check found nothing to fail. Of
the ten slots, the third, the ninth and the tenth leave straps ending over
the 1024x64 pins, and the derivative's own case takes the third::

    strap offset set to 3.5700000000000003 um
    FAIL: 136 macro supply pin crossings have fewer vias than a full crossing

================================== =========================================
check                              result
================================== =========================================
placement check                    all met; failing case (a turned macro) misses as it must
grid                               every crossing a full array; failing case 136 short
routed rules                       all met; failing case misses
clocks, every corner and mode      ``core_clk`` skew 0.385 / 0.239 / 0.170 ns (slow, typical, fast), insertion 1.742 ns at slow; ``ring_clk`` skew 0.277 ns; the tree-stage case misses at 2.222 ns and the routed late leaf at 2.179 ns
spares                             all met, largest reach 134.1 um of 150; failing cases miss
scan shift                         8 chains, 6,491 flops; failing case misses
reset X                            RTL and routed netlist; failing case misses
fill                               171,396 shapes, none on a reserved track, macro, top metal or cell; failing case misses
front-end                          record written from this stream
================================== =========================================

Sign-off
--------

``signoff run signoff/swath_deskew_1024x64.toml`` with every group and the
kit's whole DRC deck passed 29 checks and failed one, ``record``, because
``runs/signoff.csv`` has no row for the derivative yet; the row is written by
the ``--record`` run of release 1.4::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for swath_deskew_1024x64: run once with --record, and commit it
    SIGNOFF FAIL swath_deskew_1024x64 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

============================== ===================== ===================
figure                         r52                   r45
============================== ===================== ===================
setup at slow                  +0.258 ns             +0.258 ns
read into the capture register +0.282 ns             +0.282 ns
hold at fast                   +0.121 ns             +0.121 ns
power, sustained workload      42.227 mW             42.228 mW
IR drop                        0.047%                0.047%
clock skew (sign-off)          0.223 ns              0.457 ns
own clock check at slow        0.385 ns              0.605 ns (miss)
mutants, all and control       28 of 30, 20 of 20    not run
by the design's own bench      26 of 30, 19 of 20    not run
lines, branches                100%, 99.0%           not run
placed cells                   47,705                47,706
die                            2,405,252 um2         2,405,252 um2
DRC, LVS                       clean                 clean
============================== ===================== ===================

The worst setup path is a lane's, and the worst read is macro (1, 1)'s
``A_DOUT[11]`` into ``capture[203]``. The survivors are mutants 21 and 32,
which the project's proofs on the derivative answer (r46).

Time and memory
---------------

The sign-off took 32 minutes on five cores and peaked at 13.4 GiB. Its DRC
decks ran beside its other checks, so it held most of its memory from its
tenth to its 26th minute rather than at its end. The largest resident size of
its process tree in each minute, from the runner's samples:

======== ========== ========== ========== ========== ========== ========== ========== ==========
minute   1-2        3-7        8-9        10-17      18-19      20-26      27-28      29-32
======== ========== ========== ========== ========== ========== ========== ========== ==========
GiB      3.2-4.3    5.2-7.2    9.2-9.4    10.9-11.8  13.0-13.4  7.7-12.6   6.9-9.0    5.3-5.6
======== ========== ========== ========== ========== ========== ========== ========== ==========

The runner's plan for ``make signoff`` took this profile for the
derivative (36 min; 7, 10 and 14 GiB from minutes 0, 7 and 9; 9 GiB from
minute 27) and first stretched it to the eight-macro sign-offs' length and
peak of r39 (52 min; 17 GiB from minute 12 to 40), which planned the eleven
configurations and five builds in 249 minutes after the base's build. r53
then measured the eight-macro profiles, and the committed plan takes them.

The revision ECO on the release layout
--------------------------------------

``make DESIGN=swath_deskew_1024x64 eco-variant ECO_NAME=revision_1024x64``
with the runner's slot settings (five threads) passed in 8 min 50 s at
2.86 GB. Its query found REVISION bit 0 read by ``u_ring._377_/B2`` from the
low tie and moved the pin to the high tie; every slack stayed as in the base
(setup +0.159 ns and hold +0.357 ns at slow, +2.524 and +0.129 ns at fast, by
the place-and-route tool's extraction). The twelve bench runs pass with
``+revision=41``, and the ring run of the derivative's own RTL with it fails
on "REVISION 40 after reset, expected 41". The stream's front-end layers
equal the derivative's record, and the GatPoly case misses. Its clock check
passes at every corner (0.385 ns at slow).

Power by enable state
---------------------

``make DESIGN=swath_deskew_1024x64 macro-state-power`` on this sign-off
weighs the macros' clock energy by the states that occur (r51) and misses::

    macro state power: 42.227 mW signed off +6.466 mW by state = 48.693 mW, goal 43.0 mW
    macro state power: FAIL: 48.693 mW is over the goal of 43.0 mW

The miss stands in ``signoff/pending`` with a ``tool:`` reason. The power
breakdown adds up to sign-off's 42.227 mW.

Not run here: the ``--record`` and ``--release`` runs, and the derivative's
ECO sign-off, which waits for its first ECO job.

A clean clone
-------------

A clean clone of a9feeef with an empty build folder ran the jobs of ``make
signoff`` that build: ``make signoff-build`` for the eight-macro block (10
minutes on eight cores), and then side by side, as the runner's slots run
them, the derivative's ``signoff-build`` (8 minutes on five cores at the
flow's thread counts) and the eight-macro revision ECO's ``eco-variant`` (9
minutes at five threads). All three passed with their failing cases. The
eight-macro block's synthesized netlist and its ``7_scan``, ``8_cts`` and
``12_eco`` DEF equal r39's, and its stream's front-end layers equal the 1.3
record; the derivative's ``8_cts`` and ``12_eco`` DEF equal this run's, and
its stream's front-end layers equal its new record; the eight-macro revision
ECO's routed DEF equals r39's. CI (``.ci/run`` with an empty HOME) passed on
a clean clone of cc91b0b in 14 minutes.

The eight-macro block's unit table
----------------------------------

In r44 the derivative's first-match unit table had sent the front's glue
(the ``u_front`` cells outside its units) to the west strip. The eight-macro
block's table in ``flow/settings.tcl`` was read for the same effect, and the
cells of release 1.3.1's layout (r39's build) were counted by where each
pattern sends them and where they stand after the free timing-driven
placement (``6_place``) and after routing (``12_eco``). Its last pattern
also sends every cell that no other pattern names to the west strip, and
its row pattern names ``g_row[N]`` while 40 front cells are named
``g_row_N_``:

========================================= =============== ===============
cells that the last pattern sends west    placed, west    routed, west
                                          / channels      / channels
========================================= =============== ===============
front glue (``u_front._N_``)              218 / 1,356     218 / 1,275
front row cells named ``g_row_N_``        4 / 36          27 / 203
========================================= =============== ===============

The region-held first placement puts all of them in the west strip; the
timing-driven placement that follows frees the regions and moves 86% of the
glue into the channels. Whether that start costs the eight-macro block
anything (its seed 3 misses the overflow bound, r36) was not tried, since
that block changes no layer in release 1.4. It is on the open list.
