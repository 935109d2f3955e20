r11: resets from a random state and in each cycle of a transfer
================================================================

The reset run covered each reset alone and both together at 80 ns, from the
defined state that the bench itself reaches, and a core reset at one point of
a configuration transfer. The interface now gives the outcome of each reset
from any state, and of a core reset in any cycle of a configuration or
counter transfer, and two sets of tests hold the block to it.

``make reset-random`` runs ``tests/reset_random_tb.sv`` with every flop and
macro word drawn at random. Each reset was run with seeds 1 to 6 at a drawn
phase of the ring clock::

    reset random: core reset, 1193 checks, 0 failures
    reset random: ring reset, 31 checks, 0 failures
    reset random: both reset, 1797 checks, 0 failures

All 18 passed. The first try of a core reset placed before the first core
edge failed on ``pixel_valid``. The reset synchronizer had started low, so its
output never fell, and the simulator cleared the queue only at the next clock
edge, where silicon clears it at once. The test now runs the random state for
300 ns before the reset, so that both synchronizers have released. The
block's own assertions are left out, because they hold only from a reset on.
With the ring reset of the row offsets removed from a copy of the RTL, the
check fails (``make reset-random-failing``).

The reset run now also resets the core in each of core cycles 8 to 24 after
byte 2 of a commit, from before the request reaches the core until after the
acknowledge has left. It also resets the core in each of the 48 core cycles
after a tick error is counted, which spans two refreshes of the counters. In
every case the next sweep used the set committed before the reset, STATUS
read 0x04, and the counters read zero after the reset::

    PROGRESS reset: cycle 244326 core reset in 48 cycles after a tick error
    PROGRESS reset: 774 counter reads held to the refresh window, 0 in a core reset
    BENCH PASS

======================================== ============ ============
case                                     before       after
======================================== ============ ============
resets from a random state               none         3 x 6 seeds
core reset points in a configuration     1            17 cycles
transfer
core reset points in a counter refresh   none         48 cycles
reset run length (core cycles)           88,016       244,326
======================================== ============ ============

Not run: a ring reset stepped across the core side's acknowledge, and the
random start with traffic in progress. The random start check drives idle
inputs, so after a ring reset alone it checks the ring and the commit, not
the core's imaging.
