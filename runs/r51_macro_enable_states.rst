r51: the SRAM clock energy by enable state
==========================================

Sign-off's power check weighs each internal power group of a cell by the
probability of its ``when`` condition, and it takes that probability as the
product of each pin's own probability of being high. The SRAM macros' clock
pin ``A_CLK`` has one group for each state of ``A_MEN``, ``A_WEN`` and
``A_REN``: 110.92 pJ for a write and 91.83 pJ for a read on the 1024x64
macro, 80.02 and 68.90 pJ on the 512x64 one, and nothing when the macro is
idle. In this block the wrapper drives ``A_MEN`` with ``A_WEN | A_REN``, and
a macro never reads and writes in one cycle (the swath buffer's assertion,
and the enable duty counters: 0 cycles with both). A write cycle is then the
state ``A_MEN & A_WEN & !A_REN`` with the probability of ``A_WEN`` itself.
Taken as independent pins, the same cycle counts as
``P(MEN) x P(WEN) x (1 - P(REN))``, which is 0.284 instead of 0.510 on a
derivative macro of bank 0, so sign-off counts a little over half of the
macros' clock energy.

The own check ``flow/macro_state_power.py`` (``make macro-state-power``)
reads a sign-off folder's instance table, activity and report and the
macro's Liberty at sign-off's power corner (``typ_1p20V_25C``, from the
report). It first recomputes the internal power of every pin of every macro
as sign-off weighs it and holds each macro to sign-off's table. Every macro
agreed within 0.7 nW, so the weighting above is the one that sign-off used.
It then requires ``P(MEN) = P(WEN) + P(REN)`` within 1e-4 for every macro,
weighs ``A_CLK`` by the three states that occur (idle, write alone, read
alone), adds the difference to sign-off's total and holds the result to the
grade's power goal in the limits. From the derivative's run::

    macro                                               P(MEN)  P(WEN)  P(REN)  internal mW  reproduced  A_CLK signed off  A_CLK by state  difference
    u_back.u_buffer.g_bank[0].g_lane[0].u_sram.u_macro  0.6379  0.5103  0.1276        5.349       5.349             4.623           7.856      +3.233
    u_back.u_buffer.g_bank[1].g_lane[0].u_sram.u_macro  0.0000  0.0000  0.0000        0.718       0.718             0.000           0.000      +0.000
    macro state power: internal power of every macro reproduced within 0.310 nW (tolerance 1 uW)
    macro state power: 42.228 mW signed off +6.466 mW by state = 48.694 mW, goal 43.0 mW
    macro state power: FAIL: 48.694 mW is over the goal of 43.0 mW

Results
-------

The sign-off folders are the derivative's power run on r45's layout and the
release 1.3.1 sign-offs of the eight-macro block (r39) at both grades.

============================ ============= =============== =============== ===============
figure                       derivative    eight-macro     eight-macro
                             115 MHz (r45) 115 MHz (r39)   125 MHz (r39)
============================ ============= =============== =============== ===============
sign-off's power             42.228 mW     41.398 mW       44.950 mW
macros' ``A_CLK``, signed    9.247 mW      3.560 mW        3.865 mW
off
macros' ``A_CLK``, by state  15.713 mW     11.413 mW       12.397 mW
power with the difference    48.694 mW     49.251 mW       53.482 mW
goal                         43.0 mW       43.0 mW         46.7 mW
verdict                      miss          miss            miss
============================ ============= =============== =============== ===============

All three miss, so ``make macro-state-power`` fails on each, and the goal
stays open with these figures. The idle bank's macros have no ``A_CLK``
energy in either weighting. Weighed by state, the derivative is 0.56 mW
below the eight-macro block at 115 MHz instead of 0.83 mW above it, because
its two active macros write twice as often as the eight-macro block's four
but each write costs 1.39 times as much.

``make macro-state-power-failing`` runs the check with
``tests/cases/macro_state_read_with_write.py``, which adds reads in 5% of
the cycles of the first active macro, all in its write cycles. The check
refused it on all three folders, for example::

    macro state power: FAIL: u_back.u_buffer.g_bank[0].g_lane[0].u_sram.u_macro: P(MEN) 0.6379 is below P(WEN) + P(REN) 0.6879, so it reads and writes in one cycle

It also refused a macro enabled without a read or a write, the other
macro's Liberty, the slow Liberty and a missing folder. With a goal of
50 mW it passed.

Flops and clock gates
---------------------

The scan flop ``sg13g2_sdfrbpq_1`` states its ``CLK`` energy for the states
``D & RESET_B & !SCE & Q`` and ``!D & RESET_B & !SCE & !Q`` (and the scan
and reset states), and adds one group without ``when`` whose values repeat
those of the listed states. The clock gate's ``CLK`` has one group only, and
its ``GATE`` pin one group for ``!CLK`` and one without ``when``. A small
OpenROAD session with one flop, the engine that sign-off's power check
runs, showed how it counts them: the group without ``when`` counts in every state,
on top of the listed state that matches (4.37 uW with ``D`` and ``Q`` low,
2.20 uW with ``D`` high and ``Q`` low, at 100 MHz). In the derivative's
sign-off, the 37 ungated flops that never change are counted at 4.88 uW
each, 1.01 times this reading at a 0.097 ns clock slew.

Independence matters for the flops too, but less. A flop's ``D`` equals its
``Q`` at every clock edge but those in which ``Q`` changes, while
independent pins give ``P(D)P(Q) + (1 - P(D))(1 - P(Q))``, which is 0.5 for
a flop that holds a random value. Weighed with the joint ``D`` and ``Q``
states, the flops' clock pins draw about 0.69 mW more than sign-off counts
on both designs (derivative 0.65 mW in flops clocked in every cycle and
0.04 mW in gated flops). If the group without ``when`` is read instead as the
energy of the states that no other group covers, the flops' clock pins draw
about 3.5 mW less than sign-off counts (derivative 3.48 mW, eight-macro
block 3.55 mW), and the clock gates' ``GATE`` pins 0.07 to 0.09 mW less.
These figures take every clock pin at a 0.097 ns slew and are estimates.
The same kind of group on the flops' ``D`` and ``Q`` pins was not weighed.

Not checked
-----------

The check confirms from the activity only that the enable probabilities
add up. That ``A_MEN`` is exactly ``A_WEN | A_REN`` in every cycle rests on
the wrapper's RTL and the duty counters, not on the activity. No other power
engine was run, and sign-off's own figure is unchanged. The pins other than
``A_CLK`` keep sign-off's weighting. They depend on ``A_MEN`` alone, whose
probability is exact, but each is weighed by the time average of ``A_MEN``,
not by its value when the pin switches.
