Swath deskew block specification
================================

The swath deskew block sits between the focal-plane readout and the
compressor of a whiskbroom imager. It takes one column of eight detector
rows at a time, works out where the scan mirror pointed when the column was
sampled, resamples every row onto a fixed angular pixel grid of 1,024 pixels,
and stores the eight resampled lines of a sweep in a ping-pong swath buffer.
The line reader then sends each line to the compressor in ground order,
whichever way the mirror swept. The block is one flat level on IHP SG13G2,
clocked at 115 MHz (8.695 ns).

What you see at the ports and registers is specified in the interface
document. This document gives the units, their arithmetic and their timing.
Every formula here is bit-exact: the reference model and the RTL follow it to
the bit and to the cycle, and the testbench compares them word for word.

Conventions
-----------

Cycle numbers count rising edges of ``core_clk``. "Cycle t" is the clock
period that ends with edge t+1. A value "registered in cycle t" is the output
of a flop during cycle t. ``>>>`` is an arithmetic right shift (rounding
towards minus infinity), ``clamp(x, lo, hi)`` limits x to the range, and all
other arithmetic is on unbounded integers unless a width is stated.

``LANES`` is 2, set from the first synthesis (see the plan's sizing
section). The column period is ``T_MIN = 8 / LANES = 4`` cycles. The RTL also
builds with ``LANES = 4`` (``T_MIN = 2``).

Angle units
-----------

Angles are encoder counts with 16 fraction bits (one count is 65,536 angle
units). The tracker's angle ``A`` is a 40-bit register, read as an unsigned
number modulo 2^40, and its velocity ``V`` a 32-bit two's-complement register
in angle units per cycle. Angle arithmetic is modulo 2^40, so the encoder
count may wrap. A difference of two counts is taken modulo 2^24 as a signed
24-bit value, and the tick numerator, ``u`` and ``u_r`` are taken modulo 2^40
as signed 40-bit values. The grid's pitch ``P`` (register PITCH) is a 24-bit unsigned value in
angle units, so a pixel is at most 256 counts wide. The grid's near edge is
``G = ANCHOR * 65536``, where ANCHOR is a 24-bit count.

Pipeline of a column
--------------------

A column is at the west pins in cycle 0 when ``sample_valid`` is high there.

====== ==========================================================
cycle  stage
====== ==========================================================
0      column at the west pins
1      capture registers hold the column; its angle is ``A`` of cycle 1
2      normalized angle ``u`` registered
3      row angles ``u_r`` registered (eight rows)
4      address loops compare and step (the loop cycle)
5      column in the sample history; pixels stepped at the previous
       column are launched into the lanes
5..15  fraction multiply, Farrow filter, rounding, SRAM write
16     bank swap, when this column completed a swath (``F = 16``)
====== ==========================================================

A column with ``sample_sweep_start`` high is accepted when ``sample_valid``
is high at the pins, the core is out of reset and at least ``T_MIN`` cycles
have passed since the previous accepted column. Any other column also needs
an active sweep (see the sweep sequencer). A column
that comes sooner is ignored and counted as a speed error. Columns before the
first accepted ``sample_sweep_start`` after reset are ignored without count.
An ignored column has no effect at all: it does not enter the history, does
not update the row angles and does not restart the spacing. A sweep start
column that meets the spacing rule is accepted even when its sweep is then
dropped or has ENABLE clear; it enters the history and launches the pixels
that the previous sweep stepped at its last column.

Encoder tracker
---------------

The tick strobe and count are registered at the south pins, so a tick that is
at the pins in cycle t0-1 is seen in cycle t0, the tick's cycle, with its
count ``C``. ``E`` is 1 in the cycle after an accepted tick and counts up by
one a cycle, saturating at 65,535, so the interval of a tick is ``I = E`` in
the tick's cycle.

Per cycle the angle advances by the velocity:
``A(t+1) = A(t) + V(t)``, wrapping at 40 bits. The tracker keeps the count of
the last accepted tick ``C_last`` and a tick index ``n`` (0, 1, 2 or more).

Tick rules, in the tick's cycle t0:

* ``n = 0`` (first tick after reset or after a stall): ``A(t0+1) = C * 65536``,
  ``V = 0``, ``C_last = C``, ``n = 1``.
* ``I < 128`` (with ``n`` at least 1): the tick is ignored and counted as a
  tick error. E keeps counting.
* ``n = 1``: the divider computes ``q = trunc((D_C * 65536) / I)``, where
  ``D_C = C - C_last`` as a signed 24-bit value.
  In cycle ``t0 + 40`` the tracker sets ``V = q`` and
  ``A(t0+40) = C * 65536 + 40 * q``, and the tracker is locked from that cycle.
* ``n`` at least 2: with ``A(t0)`` and ``V(t0)`` of the tick's cycle, the
  divider computes
  ``q = trunc((N + D_C * 65536 - 40 * V(t0)) / (I - 40))``, where
  ``N = C * 65536 - A(t0)`` modulo 2^40 as a signed 40-bit value
  and the tracker sets ``V = q`` from cycle ``t0 + 40`` on. ``A`` is never
  loaded, so the angle is continuous across the tick; the velocity is chosen
  so that the angle reaches the predicted count at the next tick.
* An accepted tick with ``I >= I_last + I_last / 2`` (integer division) and
  ``n`` at least 2 is used as usual and also counted as a tick error (a missed
  tick).
* In every accepted tick: ``C_last = C``, ``I_last = I``, ``n`` increments
  (saturating at 2).

``trunc`` rounds towards zero. The quotient is clamped to the 32-bit signed
range. When E reaches 65,535 the mirror is taken as stopped: from the next
cycle the tracker is unlocked with ``V = 0`` and ``n = 0``, and one tick
error is counted. E is 0 after a core reset, so this also happens 65,535
cycles after a reset with no tick. A tick in the cycle in which E reaches
65,535 is taken as a first tick. The column takes the lock flag of its cycle 1
with its angle.
A tick that comes while a division runs (only possible with ``I < 128``) is
the ignored case above, so the divider is never busy at an accepted tick.

Normalized angle
----------------

The sweep direction ``dir`` (0 forward, 1 reverse) is read from
``sample_reverse`` with ``sample_sweep_start``. In cycle 2 of a column:

* forward: ``u = A - G``
* reverse: ``u = G + 1024 * P - A``

``u`` is a signed 40-bit value (modulo 2^40). Pixel (address) q of the row's line has its centre at
``u = q * P + P / 2`` (``P / 2`` is ``P >> 1``), in both directions. On a
reverse sweep address q holds ground pixel ``1023 - q``.

Row deskew
----------

The configuration that is waiting in the core, with its offset angles
computed, in cycle 1 of a sweep start column becomes active for that column
and every later column of the sweep, together with the column's direction.
A set that arrives later waits for the next sweep start.

Row r has a configured offset ``OFFSET_r``, a signed 16-bit number of output
pixels with 12 fraction bits (-8 to +8 pixels). When a configuration is loaded
into the core, each offset is turned into an angle once:
``O_r = (OFFSET_r * P) >>> 12``. Row r's detector looks at the ground angle
``A + O_r``, so in cycle 3:

* forward: ``u_r = u + O_r``
* reverse: ``u_r = u - O_r``

``c_r`` and ``u_r`` are compared as signed 40-bit values.

Address loop
------------

Each row has a loop with the address ``q_r`` (0 to 1024), the angle of its
next centre ``c_r`` (41-bit signed), and the states *idle*, *catching up* and
*synced*. In every cycle the loop reads ``u_r`` of the latest column that has
reached cycle 4 and steps at most once:

* step condition: ``u_r >= c_r`` and ``q_r < 1024``. A step sets
  ``q_r = q_r + 1`` and ``c_r = c_r + P``.
* synced, in the loop cycle of a column: a step writes pixel ``q_r`` (the
  old value) with the distance ``d = clamp(u_r - c_r, 0, 2^25 - 1)`` (old
  ``c_r``), and the reciprocal ``R`` of that cycle.
* synced, in any other cycle: a step is a speed error; the pixel is not
  written.
* catching up: a step writes nothing and counts nothing. The loop becomes
  synced in the first cycle in which ``u_r < c_r`` holds.
* idle: no step.

A column whose angle was taken while the tracker was unlocked makes the loops
idle in its loop cycle and cancels a preset in progress. Each row that steps
outside a loop cycle while synced adds one to the speed error count, and so
does each column that comes less than ``T_MIN`` cycles after an accepted one,
so the count can grow by up to nine in a cycle.

A row is done in a column's loop cycle when its loop is catching up or synced
and ``q_r = 1024`` at the start of that cycle. An idle row is never done, so a
sweep whose tracker never locks is completed only by the next sweep start. Its last pixel, stepped at an earlier column, is launched by this
column at the latest.

Preset
~~~~~~

In the loop cycle of a sweep start column the loops do not step: they become
idle. The loops are preset at each accepted sweep start while the tracker is
locked, and otherwise at the first column of the sweep after the tracker
locks (each time it locks). A sweep start cancels a preset in progress. The
preset
takes the column's ``u`` (cycle 2 value, available in its loop cycle) and
divides it by P:

* ``u < 0``: ``k = 0``, ``c = P / 2``.
* otherwise, with ``k0 = floor(u / P)`` (clamped to 2048) and the remainder
  ``m = u - k0 * P``: if ``k0 >= 16``, ``k = k0 - 16`` and
  ``c = u - m - 16 * P + P / 2``; else ``k = 0`` and ``c = P / 2``.
* when ``k > 1024``, ``k = 1024`` (the row is done at once). A PITCH of zero
  gives ``k = 1024``.

All eight loops are set to ``q_r = k``, ``c_r = c``, catching up, in the
cycle 16 cycles after the column's loop cycle, and compare in that cycle.
Until then the loops are idle. Rows
with an offset start up to 24 pixels behind their angle and catch up at one
pixel a cycle, faster than any accepted speed, without writing.

Reciprocal
~~~~~~~~~~

``T_col`` is the number of cycles between a sweep's first two accepted
columns, saturating at 255; after reset it is ``T_MIN``. The column step is
``S = |V| * T_col`` and the reciprocal is
``R = min(2^28 - 1, floor(2^40 / S))``, or ``2^28 - 1`` when ``S = 0``.
A computation starts in the cycle in which V takes a new value, and in the
loop cycle of a sweep's second accepted column, where ``T_col`` is measured.
It takes 32 cycles, from the cycle in which it starts (taking V and ``T_col``
of that cycle) to the cycle in which the new R is first used. A request while
one runs starts one more computation in the cycle in which the running one's
R is first used. R is
``2^28 - 1`` after reset.

Fraction
~~~~~~~~

The fraction is the position of the pixel centre in the column interval
before the column that stepped, in units of 1/4096 of a column:
``f = 4095 - min(4095, (d * R) >> 28)``.

Sample history
--------------

Each row holds its last four accepted samples ``s[k-3] .. s[k]`` in flops.
A pixel stepped at column j is launched when column j+1 enters the history,
with the samples of columns j-2, j-1, j and j+1. The history is not cleared
at a sweep start.

Interpolator lane
-----------------

Lane i serves rows ``i * 8 / LANES`` onward, one row a cycle in row order,
starting in the launch cycle. With samples ``a = s[j-2]``, ``b = s[j-1]``,
``c = s[j]``, ``e = s[j+1]`` (14-bit unsigned) and fraction f:

::

    g3 = -a + 3*b - 3*c + e
    g2 = 3*a - 6*b + 3*c
    g1 = -2*a - 3*b + 6*c - e
    h2 = g2 + ((g3 * f) >>> 12)
    h1 = g1 + ((h2 * f) >>> 12)
    h0 = (h1 * f) >>> 12
    y6 = 6*b + h0
    pixel = clamp((y6 * 10923 + 8192) >>> 14, 0, 65535)

This is the cubic Lagrange interpolator through the four samples, evaluated
at ``b + f / 4096`` sample intervals, scaled by four to 16 bits.

Swath buffer
------------

Two banks of four macros. Macro (b, m) holds row ``2m`` at addresses 0 to 255
and row ``2m + 1`` at 256 to 511. Pixel q of row r is in macro
``(b, r / 2)``, word ``(r % 2) * 256 + q / 4``, bits
``16 * (q % 4) + 15 .. 16 * (q % 4)``, written alone under the bit mask.
A bank records for each row the lowest and highest address written in the
sweep, and whether any was written. The sample history and every other core
register are zero after a core reset.

Sweep sequencer
---------------

A sweep start is accepted when the column is accepted (with the spacing rule)
and has ``sample_sweep_start`` high. At an accepted sweep start:

1. The swath being written (if any) is complete (see below).
2. The configuration activated in cycle 1 of the column (see row deskew)
   applies.
3. If the active configuration has ENABLE clear, no sweep is active until the
   next sweep start, and nothing else happens.
4. The line base advances: the first sweep after reset gets 0, every later
   accepted sweep start adds 8 (16 bits, wrapping), dropped sweeps included.
5. If a bank is free, the lower-numbered free bank becomes the write bank of the sweep, its written
   ranges are cleared, and it stores the direction and the line base. If no
   bank is free, the sweep is dropped whole: it is counted, and its columns
   are ignored until the next sweep start.

The decision is taken in the sweep start column's loop cycle; a bank freed in
that cycle counts as free, and a bank whose swath is complete but not yet
swapped is not free. A swath is complete at its next accepted sweep
start, or at the first column
whose loop cycle finds every row done, whichever comes first. The bank swap
follows in cycle ``F = 16`` of the completing column. At the swap the bank
becomes the read bank at once if the reader is idle, else it waits full. When
the reader issues the last read of its bank, that bank is free, and a waiting
bank becomes the read bank in the next cycle.

With ``sample_valid`` high every ``T_MIN`` cycles and a mirror at the accepted
speed limit, a line takes 1,024 columns (4,096 cycles at ``LANES = 2``) and
the reader needs 2,048 cycles for a swath. A sweep that covers only part of
the grid can be shorter, and a sweep must last at least
``2048 + F + 5 = 2069`` cycles from its sweep start to the next to avoid a
dropped sweep. The exact threshold, with every swath completed by the next
sweep start, is 2,059 cycles; the stated figure keeps 10 cycles of margin.

Line reader
-----------

The reader sends lines 0 to 7 of the read bank, 256 words each, line l from
macro ``l / 2`` at addresses ``(l % 2) * 256 + w``. On a forward bank word w
of the line is read at address offset w and sent as is. On a reverse bank it
is read at offset ``255 - w`` and its four pixels are reversed. Pixel k of
the sent word is ground pixel ``p = 4 * w + k``; it is sent as zero when its
address (p forward, ``1023 - p`` reverse) is outside the row's written range,
or when the row was not written in the sweep.

A pixel is always written to the bank of the sweep whose column stepped it,
also when it is launched by the next sweep's start column.

Reads are issued one a cycle while the output queue has room for every read
in flight. The first read of a bank is issued in the swap cycle, and its word
is at the east port (``pixel_valid`` high) 4 cycles after the swap.

Output queue
------------

Eight words deep, at the east pins. ``pixel_valid``, ``pixel_data``,
``pixel_line`` and ``pixel_last`` are flops of the queue's head; a word leaves
in a cycle with ``pixel_valid`` and ``pixel_ready`` both high.

Configuration and status crossing
---------------------------------

The configuration set is ENABLE, PITCH, ANCHOR and the eight offsets. A commit
in the ring domain copies the working registers into a committed copy, which
has no reset, sets its valid flag, and toggles a request that a two-flop
synchronizer carries into the core. The core copies the committed words into
its waiting set, computes the offset angles ``O_r`` and acknowledges. The
committed copy is not written again until the acknowledgement has come back
through the ring side's synchronizer. A commit written while one is in flight
is held and sent when the first ends.

The core registers the words in the cycle after the load strobe, and the set
counts as waiting from that cycle. The waiting set becomes active at the next
accepted sweep start.

When the core leaves reset, it has no configuration (ENABLE clear). The ring
side sees the core's reset through its own synchronizer and, if its committed
copy is valid, sends it again once the core is out of reset.

The core's three status counters are sent to the ring side by a second
request and acknowledge handshake, which runs continuously. The ring side
holds the last set received.

Each side's handshake flops are reset by its own reset and by its copy of the
other side's reset. ``ring_rst_n`` clears the ring side's handshake and the
committed copy's valid flag, never the committed words, so a ring reset in
mid-transfer leaves the core with either its old set or the complete new one.

Resets and clocks
-----------------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. In test mode the
synchronizers are bypassed. Each reset must be held low for at least two
``ring_clk`` cycles (80 ns). The core is out of reset from the second rising
edge of ``core_clk`` after ``core_rst_n`` rises (the third if the first edge
misses it), so a column, tick or ready in an earlier cycle is ignored. The
ring side likewise drops the bytes of the first two ``ring_clk`` edges after
``ring_rst_n`` rises.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. The sample history of each row is gated by the
column accept.
