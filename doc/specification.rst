Swath deskew block specification
================================

The swath deskew block sits between the focal-plane readout and the
compressor of a whiskbroom imager. It takes one column of eight detector
rows at a time, works out where the scan mirror pointed when the column was
sampled, resamples every row onto a fixed angular pixel grid of 1,024 pixels,
and stores the eight resampled lines of a sweep in a ping-pong swath buffer.
The line reader then sends each line to the compressor in ground order,
whichever way the mirror swept. The block is one flat level on IHP SG13G2,
clocked at 115 MHz (8.695 ns). From release 1.3 it is built against
8.000 ns, and the one layout is also signed off as a 125 MHz grade with the
same cycles at every port.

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
24-bit value, and the whole tick numerator ``N + D_C * 65536 - 40 * V(t0)``,
``u`` and ``u_r`` are taken modulo 2^40 as signed 40-bit values. The grid's
pitch ``P`` (register PITCH) is a 24-bit unsigned value in angle units, so a
pixel is at most 256 counts wide. The grid's near edge is
``G = ANCHOR * 65536``, where ANCHOR is a 24-bit count.

Pipeline of a column
--------------------

A column is at the west pins in cycle 0 when ``sample_valid`` is high there.

====== ==========================================================
cycle  stage
====== ==========================================================
0      column at the west pins
1      capture registers hold the column; its angle is ``A`` of cycle 1
2      column angle registered; the column is accepted or ignored,
       and ``u`` is formed
3      normalized angle ``u`` registered; row angles ``u_r`` formed
4      row angles ``u_r`` registered (eight rows); address loops
       compare and step (the loop cycle)
5      column in the sample history, and the samples and distance of
       each lane's first row in its slot registers; pixels stepped at
       the previous column are launched into the lanes
5..15  fraction multiply, Farrow filter, rounding, SRAM write
16     bank swap, when this column completed a swath (``F = 16``)
====== ==========================================================

The row angle registers are loaded again in every cycle that follows a row
offset write. Row offsets are written only after an accepted sweep start,
and the last one is registered in cycle 13 of the start column. The loops
are idle from that column's loop cycle until the preset lands, in cycle 20
at the earliest, so no loop compares with a stale offset.

A column with ``sample_sweep_start`` high is accepted when ``sample_valid``
is high at the pins, the core is out of reset and at least ``T_MIN`` cycles
have passed since the previous accepted column. Any other column also needs
an active sweep (see the sweep sequencer). A column that comes sooner is
ignored and counted as a speed error, whether or not a sweep is active.
Columns before the first accepted ``sample_sweep_start`` after reset are
ignored without count. An ignored column has no effect at all: it does not
enter the history, does not update the row angles and does not restart the
spacing. A sweep start column that meets the spacing rule is accepted even
when its sweep is then dropped or has ENABLE clear; it enters the history
and launches the pixels that the previous sweep stepped at its last column.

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
  ``N = C * 65536 - A(t0)`` (Angle units gives the numerator's width), and
  the tracker sets ``V = q`` from cycle ``t0 + 40`` on. ``A`` is never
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
65,535 is taken as a first tick, and the stall's tick error is counted. The
column takes the lock flag of its cycle 1 with its angle.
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
* ``u >= 2048 * P``, or a PITCH of zero: ``k = 1024``, so the row is done at
  once. The centre is then left as the divider's eleven steps give it and
  stands for no pixel, so the loops may be catching up or synced until the
  next preset, which no port shows.
* otherwise, with ``k0 = floor(u / P)`` and the remainder
  ``m = u - k0 * P``: if ``k0 >= 16``, ``k = k0 - 16`` and
  ``c = u - m - 16 * P + P / 2``; else ``k = 0`` and ``c = P / 2``.
* when ``k > 1024``, ``k = 1024`` (the row is done at once).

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
A computation starts in the cycle in which V changes, and in the loop cycle
of a sweep's second accepted column when the ``T_col`` measured there
differs from the one in use. It takes 32 cycles, from the cycle in which it
starts (taking V of that cycle and the ``T_col`` in use, or the one just
measured) to the cycle in which the new R is first used. A request while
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
``ring_rst_n`` rises (three if the first edge misses the release).

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. The sample history of each row, and each
lane's copy of the column's reciprocal, is gated by the column accept.
Synthesis gates the other ``core_clk`` register words from their enables, and
the RTL states a gate of its own for each of these words:

* The ``ring_clk`` words: the committed configuration copy, each byte of
  PITCH, ANCHOR and OFFSET, the ring copies of the three error counters and
  the ring node's register address. Synthesis infers no gate on ``ring_clk``
  under the layout constraints.
* The address, centre, launch address and launch distance of each row
  address loop. Their exact loads come from the loop's compare and add, which
  must close in one cycle and which no gate enable may take. Each gate opens
  on an earlier condition that holds every load, and the exact load stays
  inside the word as its hold.
* The row angle of each row address loop, which opens in cycle 3 of an
  accepted column and in every cycle that follows a row offset write. It
  loads in every cycle that it opens.

The launch words load only on a write, so their gates open in every column
cycle of a writing sweep. A synced loop steps only when a new angle arrives,
which happens in a column cycle, or in the cycle after a step, when the centre
has moved. Row offsets change only while the loop is idle. The address and
centre gates therefore open on a preset, while the loop catches up, in every
column cycle and in the cycle after every step. A step toggles the address's
low bit, which a flop of its own compares with its value one cycle earlier.
Assertions in the loop check that every load falls inside its gate's enable.

Timing modes and scan
---------------------

The block is timed in two modes. Both use the same clocks, a setup
uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns and a 5% derate on
cells and nets (late 1.05, early 0.95). Each mode holds its test pins by case
analysis:

====== ============================ ============================ ==========================
mode   held by case analysis        periods                      port delays
====== ============================ ============================ ==========================
func   ``scan_en`` = 0,             ``core_clk`` 8.695 ns, or    the port budgets
       ``test_mode`` = 0            8.000 ns in the 125 MHz
                                    grade; ``ring_clk`` 40 ns
shift  ``test_mode`` = 1            both clocks 40 ns            16 ns in and out, every port
====== ============================ ============================ ==========================

The port budgets of the func mode are given in the integration notes.

In func, the low ``scan_en`` selects the functional data input of every
flop, leaves each clock gate to its own enable and lets the swath buffer
macros run. The low ``test_mode`` keeps the reset synchronizers in the reset
paths. In shift, ``test_mode`` is high, so the resets reach the flops from
their pins, and ``scan_en`` is left free. Its nets to every scan flop, clock
gate and macro enable are therefore timed, against both clocks, with a 16 ns
input delay.

Layout uses a third set of constraints at the functional periods, in which
both test pins are free with a 4.3 ns input delay against both clocks. This
gives the ``scan_en`` net a buffer tree and lets the shift paths get hold
repair. Because the two pins reach registers of both clocks, this set bounds
every path between the clocks to 40 ns, ports included. The routed ECO also
times hold between the clocks at their common edge, as the shift mode does,
and its hold repair meets it at both corners.

Two exceptions hold in every mode, and a third in func:

* The reset inputs are bounded to one ``core_clk`` period of the mode and
  have no hold check. Every release is retimed by its synchronizer, or by the
  tester in test mode, so a removal check would add nothing.
* Paths from ``ring_clk`` registers to ``core_clk`` registers, and back, are
  bounded to 40 ns. Single bits cross into two-flop synchronizers. The
  configuration words are held for at least 66 ns after they leave before the
  core takes them, and the status words for at least 128 ns, so a 40 ns bound
  leaves every word settled.
* In func, the same paths have no hold check, since the clocks have no phase
  relation. In shift, both clocks come from one tester waveform, and a
  capture clocks both ends of every crossing at the same edge, so each of
  these paths is checked for hold against the skew between the two trees.

Scan chains
~~~~~~~~~~~

Every flop becomes an ``sg13g2_sdfrbpq_1`` scan flop after the floorplan,
with ``scan_en`` on its scan enable. After global placement the flops are
stitched by location into eight chains. The ``core_clk`` flops are ordered
along a Hilbert curve over the core and cut into chains 0 to 6 of equal
length. The ``ring_clk`` flops form chain 7. No chain crosses a clock domain,
so no lockup latch is needed. Each chain starts at the end nearer to its
``scan_in`` pin. Where a chain would end on the first stage of a
synchronizer, the last flop that is not one is moved to the end, so that no
``scan_out`` pin is driven by a stage that can be metastable. The RTL ties
``scan_out`` low, and stitching replaces the ties.

The chains of the placement stage (build/pnr/7_scan) of release 1.1, with
the spare flops, are:

===== =========== ====== ===================
chain clock       flops  wire length (um)
===== =========== ====== ===================
0     core_clk    805    17,603
1     core_clk    806    15,923
2     core_clk    806    16,387
3     core_clk    806    16,330
4     core_clk    806    19,063
5     core_clk    806    21,685
6     core_clk    806    20,180
7     ring_clk    444    9,355
===== =========== ====== ===================

All 6,085 flops are on a chain, 5,641 on ``core_clk`` and 444 on
``ring_clk``, of which 114 are spare flops (107 and 7). Shift runs at
25 MHz on both clocks, so a full load of the longest chain takes 806 cycles
(32.2 us). Release 1.0 had 5,971 flops and a longest chain of 791.

Clock gates, resets and macros in test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock gate, whether stated in the RTL or inferred by synthesis, is an
``sg13g2_slgcp_1`` cell. ``scan_en`` drives its test enable, so every flop is
clocked during shift.

While ``test_mode`` is high, each reset synchronizer passes its pin reset
straight to its domain, so the tester asserts and releases the resets
directly. The synchronizer flops stay on the chains.

Each swath buffer macro is enabled only for a write or a read request and
only while ``scan_en`` is low, so a shift never reads or writes the memory.
The BIST inputs are tied off and ``A_DLY`` is tied high. The macros are not
on any chain, and scan does not test their contents.

Sizing
------

The table gives the cells of each unit from the synthesis of commit d1f4397
at the slow corner, with ``LANES = 2``. Flops are counted as synthesized,
before the scan swap. The eight macros add 1,200,819 um2.

============================ ===== ======== ========== =============
unit                         count cells    registers  area (um2)
============================ ===== ======== ========== =============
input capture                1     497      367        20,243
encoder tracker              1     2,645    244        34,638
reciprocal unit              1     1,918    141        24,083
angle normalizer             1     716      120        11,720
address loop                 8     4,164    672        66,970
sweep control                1     5,064    815        81,826
front end, shared logic      1     3,380    0          32,223
sample history               1     847      769        38,515
interpolator lane            2     19,210   870        217,359
swath buffer control         1     2,723    424        40,320
bank sequencer               1     189      48         3,564
line reader                  1     1,424    344        26,741
output queue                 1     3,056    658        55,382
back end, shared logic       1     181      0          1,615
register ring and file       1     726      196        16,182
configuration crossing       1     411      189        12,922
status crossing              1     304      106        8,112
reset synchronizer           2     4        4          196
bit synchronizer             2     4        4          196
top level                    1     122      0          1,083
**total**                          47,585   5,971      693,890
============================ ===== ======== ========== =============

The lane count was chosen by trial synthesis of the same commit. Four lanes
gave 61,157 cells and two gave 47,585 (47,593 with the macros), against an
estimate of 32,000 and a limit of 64,000. ``LANES = 2`` is used, because it
is nearer the estimate, and the reader still sends a swath in half the time
that the fastest accepted sweep takes to write it (see Budgets).

The excess over the estimate comes from the arithmetic that the function
needs, not from control. Each lane holds the distance-times-reciprocal
product (25 by 28 bits, as two 25 by 14 bit products), three Horner
multipliers and the final scaling, 9,605 cells a lane. The eight address
loops compare and step 40-bit angles every cycle, in 4,164 cells. The three
serial dividers (velocity, reciprocal and preset) take 1,083 cells, and the
output queue holds eight words of 81 bits in 658 flops. Every register of the RTL is kept
under its own name, so none is merged or dropped. The design was neither
padded towards a size nor cut to meet the estimate.

Floorplan
---------

The eight macros (784.48 x 191.34 um each) stand in four rows of two, long
edge horizontal. Their signal pins are on one long edge, and every macro is
turned so that this edge faces a channel of standard cells:

===== ==================== ================ ============== ============= ================
row   macros               x (um)           y (um)         orientation   pins face
===== ==================== ================ ============== ============= ================
1     bank 0, pairs 0, 1   251.52, 1076.16  1143.00        R0            south, channel 1
2     bank 1, pairs 0, 1   221.28, 1076.16  671.94         MX            north, channel 1
3     bank 0, pairs 2, 3   221.28, 1076.16  476.82         R0            south, channel 2
4     bank 1, pairs 2, 3   251.52, 1076.16  7.56           MX            north, channel 2
===== ==================== ================ ============== ============= ================

Pairs 0 and 2 are the west macros of their rows, pairs 1 and 3 the east ones.
Rows 2 and 3 stand back to back, 3.78 um apart. Coordinates are die
coordinates of the floorplan stage.

The column gap between the two macros of a row is 40.16 um beside the outer
rows and 70.40 um beside the middle rows, whose west macros stand 30.24 um
farther west. Beside the middle rows the gap is the only short way between
the channels, and about 300 nets have pins on both sides of those rows, so
the widening is taken from the west strip and the east strip keeps its
width. The outer rows keep the gap under the ``core_clk`` pin and the pin
spans of the strips.

Each channel holds the lane, the sample histories, the address loops and the
written ranges of its four rows and the control and read capture registers
of its two macro pairs, so each lane sits between the macros that it writes.
The west strip holds the input capture, the encoder tracker, the reciprocal
unit, the angle normalizer, the bank sequencer, the resets, the crossings and
the register ring. The east strip holds the line reader and the output
queue. Sweep control serves the address loops of both channels and is placed
in whichever channel its first placement leaves it. The column gap carries
the clock trunk from the ``core_clk`` pin to the root at the core's centre,
and the vertical routes between the channels. Metal1 to Metal4 are blocked
over the macros, so all traffic between channels passes through the strips
and the column gap.

The regions size the outline and guide the first placement. The
timing-driven placement that follows is not fenced to them, but the units
that serve both channels are held in regions of their own, found by
instance name and sized from their cells' area at the placement density
(0.62):

=========================== ================================ ==========================================
held cells                  region                           reason
=========================== ================================ ==========================================
input capture words of      beside the channel's rows, at    the samples of rows 0 to 3 and 4 to 7
rows 0 to 3, and of rows    the west pins (about 44 um wide) enter next to their own channel
4 to 7, with the logic
that feeds only them
front registers that load   west strip against the middle    one copy serves both channels' loops at
the address loops of both   rows (22 um wide)                equal distance
channels through buffers
alone
read capture registers      fixed under their bit's read     the macro's 6.8 ns access at slow leaves
                            pins, midway between the two     their paths little room for wire
                            macro rows of their channel
=========================== ================================ ==========================================

The shared front registers are the pitch, the preset centre, the column valid
flag and the normalized column angle. The regions are released once the
timing-driven placement ends, since the clock tree and the repairs add
cells that belong to no unit. While that placement runs, the cell density
in the east strip beside the middle rows is held to 30%, because the line
reader, the buffer control and the queue otherwise pack the only way between
the channels at their east ends. Sweep control is not held: a region for it
at the west end of one channel, or one for each of its halves, left that
channel's west end several thousand edges over capacity.

Placement weights every clock gate's output net by 8, which keeps each
gated word's flops together, so that one gate reaches them. It keeps the
logic out of the column gap between the middle macro rows while the cells
are placed, because that gap is the only short way between the channels
there and every cell in it takes tracks from that traffic. The blockage is
lifted for the gap's spare clusters and again once the cells are placed,
since the clock root and the repairs belong there and global routing counts
a placement blockage against the tracks above it.

Sizing the regions
~~~~~~~~~~~~~~~~~~

The floorplan stage sums the cell area of every unit into its region,
counting each flop at the size of the scan flop. It then gives every region
the same cell density d, chosen so that the whole core meets 56% once the
column gap beside the macros (40 um by four macro heights) and the
back-to-back gap (3.78 um across both columns) are left empty. Each channel
is its area over d times the width of the two macro columns and the gap, and
each strip is its area over d times the core height. The results are snapped
to the row and site grid. At the floorplan stage (build/pnr/1_floorplan):

=============== ============== ================= ================
region          cell area      size (um)         first estimate
                (um2)                            (um)
=============== ============== ================= ================
west strip      185,762        243.84 wide       230
channel 1       257,838        279.72 high       225
channel 2       256,622        277.92 high       225
east strip      80,454         105.92 wide       45
column gap      none           40.16 wide        40
=============== ============== ================= ================

The common density is 57.5%. The core is 1958.88 x 1326.78 um (ratio 1.48)
and the die 1974.24 x 1341.90 um, with the core 7.68 um inside the die on the
west and east and 7.56 um on the south and north. The core area that the
macros leave free is 1,398,184 um2. The scan netlist fills 53.3% of it at its
first placement, and 56.4% after the placement repairs (this run). The outline
is sized from the unit areas at every run until RTL freeze, when the recorded
outline is frozen.

The widening of the middle rows' gap came after the freeze and takes 30.24 um
from the west strip beside those rows, which leaves 213.60 um there, 208.60 um
of it outside the macros' keep-out. After placement (r36) the cells fill
that part of the strip to a density of 0.624, and the whole west strip to
0.618. The placement check holds both at most 0.68, the placement density of
0.62 with the 10% overflow at which the placer stops.

Keep-outs and pins
~~~~~~~~~~~~~~~~~~

Every macro has a placement blockage of 7.56 um on its pin side, 3.78 um on
its back and 5.0 um at each end, and the rows under it are cut. The pin-side
keep-out leaves room for the routes to the macro's pins.

The pins are placed by edge, next to the logic that they serve. Pins on the
west and east edges are on Metal3, those on the north and south edges on
Metal4:

====== ================================= =================================
edge   pins                              span (um, die coordinates)
====== ================================= =================================
west   ``sample_data`` rows 0 to 3       y 863.28 to 1143.00 (channel 1)
west   ``sample_data`` rows 4 to 7       y 198.90 to 476.82 (channel 2)
west   ``sample_valid``,                 y 476.82 to 863.28
       ``sample_sweep_start``,
       ``sample_reverse``
south  ``encoder_count``,                x 7.68 to 251.52 (west strip)
       ``encoder_tick``
east   ``pixel_*``                       y 476.82 to 863.28
north  ring, scan, ``test_mode``,        x 7.68 to 251.52 (west strip)
       ``core_rst_n``
north  ``core_clk``                      x 1056.00 (column gap)
====== ================================= =================================

The placement check confirms the utilization, the core ratio, the macro rows
and orientations, the keep-outs, the middle rows' gap (60 to 80 um), the east
strip's width beside every row, the west strip's density and the pin edges on
every run.

Manufacturability rules
-----------------------

The chip's manufacturability rules are derived from the installed kit at
build time, after the scan swap. They only restrict the layout, so the kit's
own rules still apply.

================================= ====================================== ==================================
rule                              derived from the kit                   setting
================================= ====================================== ==================================
signals on Metal1 to Metal5       routing layers of the technology       signals on Metal2 to Metal5,
                                                                         nothing routed above Metal5
clock nets above the leaves on    the least spacing of each layer        Metal4 and Metal5 only, with a
Metal4 and Metal5 at double       (0.21 um)                              spacing of 0.42 um on both
spacing
one site of padding on flops,     flops by their clock-to-output arc     1 site (0.48 um) on each side of
clock gates and cells of five or  in the Liberty, clock gates by their   23 masters
more pins                         Liberty flag, pins from the cell LEF
one Metal5 track in three         the Metal5 track grid on the kit's     1,065 blockages of the least
reserved                          0.42 um pitch, the least wire width    width (0.20 um) across the die,
                                                                         1.26 um apart, from y = 0.42 um
TopMetal1 carries only the grid,  layer names of the technology          no signal above Metal5, no shape
TopMetal2 belongs to the chip                                            of the block on TopMetal2
================================= ====================================== ==================================

Metal1 is left to the cells and their rails. The double-spacing rule is given
to every clock net above the leaves once the tree is built. A net is a leaf
when it reaches the clock pin of a register or a macro.

The placement check confirms the layer ranges, the clock rule, the padding of
every flop and clock gate as placed, and the reserved tracks. The rule check
of the routed block confirms that no clock wire above the leaves runs below
Metal4 farther than one Metal4 pitch from a pin of its net, that no cell sits
inside a neighbour's padding, that every shape of the block on Metal5 keeps
the kit's spacing to a least-width wire on each reserved track, and that
every clock wire on Metal5 keeps 0.42 um from the reserved tracks.

Power grid
----------

The grid is built from the rails up to TopMetal1, where its straps form the
block's supply pins:

=========== ========== ======================= ========================================
layer       width      pitch                   role
=========== ========== ======================= ========================================
Metal1      0.44 um    every row (3.78 um)     rails along the rows
Metal4      1.8 um     40 um, VDD and VSS      straps in the channels, strips and column
                       20 um apart             gap, tied to the rails, one pair in the
                                               gap and a close pair at each end of the
                                               rows
Metal5      0.58 um    12.6 um, VDD and VSS    straps centred in the slots between
                       6.3 um apart            reserved tracks, crossing the Metal4
                                               straps and each macro's Metal4 supply pins
TopMetal1   6.88 um    50 um, VDD and VSS      straps over the full core height, the
                       25 um apart             block's supply pins
=========== ========== ======================= ========================================

The rail width is read from the scan flop's supply pin, and the Metal5 strap
width from the kit's spacing table. Two reserved wires of least width, 1.26 um
apart, leave 1.06 um between them. A Metal5 wire 0.39 um or wider that runs
beside another for 1 um or more needs 0.24 um of spacing, so the widest
strap is 1.06 - 2 x 0.24 = 0.58 um. The Metal5 strap pitch is ten slots.
The TopMetal1 straps are 5 um as planned, widened to 1.1 times the kit's
least TopMetal1 density (25%) over the 25 um between straps, which gives
6.88 um.

The TopMetal1 straps and their vias are drawn by the grid stage, because the
kit's TopVia1 needs a Metal5 pad wider than a strap that fits between
reserved tracks. The pads are short enough to need only the kit's least
spacing, and the grid stage checks every grid shape on Metal5 against the
reserved tracks and fails on one that comes too close. It also fails on a
grid that does not hold together, on a supply pin of a cell or macro that is
not joined, and on any shape on TopMetal2. At the placement stage
(build/pnr/5_grid) the grid has 77 TopMetal1 straps (39 VDD, 38 VSS) and
56,868 vias from TopMetal1 to Metal5.

Static drop is at most 2% of the supply on each rail, measured from the
block's TopMetal1 pins. At the placement stage
(build/pnr/7_scan), with the tool's default activity (145 mW), the estimate
is 11.9 mV on VDD (1.11%) and 12.7 mV on VSS (1.17%). Sign-off measures it
with the activity of the sustained workload. In a hierarchy the limit is
shared between the levels, because their drops add. The chip's drop from its
supply to these pins comes on top of the block's own.

Clock tree
----------

``core_clk`` enters at the north edge over the column gap. A buffer at the
pin drives a trunk down the gap to the root buffer at the centre of the core,
in the gap, and the tree spreads from there to both macro columns and all
regions. ``ring_clk`` gets a tree of its own from its pin above the west
strip.

Every clock gate serves one register word. Below it the tree stage splits
the word's flops by place into branches of at most eight flops, each under a
branch buffer (``sg13g2_buf_4``) at its centre, and puts the gate at the
centre of its branches. A gate has one size, so a word that spreads beyond
150 um gets a copy of its gate for each part, on the same enable. Above the
gates, neighbouring gates within 150 um that drive about as many branch
buffers (one, two, up to four, up to eight) share a feed buffer
(``sg13g2_buf_4``), at most eight gates each, and the tree is built above
the feed buffers and the ungated flops alone. The tree builder balances
each feed buffer by the delay behind it, so it hangs the gates at the depth
that their branches need rather than at one depth. The nets at a gate, from
its feed buffer and to its branch buffers, stay within one word's
neighbourhood and count as leaves. The skew with derates at the tree stage
must be at most 0.5 ns at slow, 0.1 ns inside the routed limit.

The tree is built from buffers of drive 2 to 16, with at most eight sinks a
leaf (the kit's fanout limit) and a slew target of 0.25 ns. It is built
without regard to data paths, because a timing-driven tree clocked the
macros up to 0.9 ns ahead of their capture registers. After the tree, the
setup and hold repairs run at the slow and fast corners, and every net above
the leaves gets the double-spacing rule on Metal4 and Metal5. The tree
builder can join registers on both sides of a macro row into one leaf, so
the routed ECO moves every sink more than 150 um from its leaf driver to the
nearest leaf of the same clock source with a load to spare.

The nets above the leaves are routed first, alone, on Metal4 and Metal5.
The signals are then routed with those nets set aside as they are and
covered by blockages one spacing wider than their wires, which keep the
double spacing, because a signal route that may move them pushes some below
the clock layers.

A regular Metal5 track next to a reserved track cannot keep double spacing
(0.22 um between the wires, against 0.42 um). Global routing therefore adds
a Metal5 track at the centre of every slot between reserved tracks, 1.26 um
apart from y = 1.05 um. A clock wire there is 0.43 um from the wires on both
reserved tracks, so horizontal clock wires on Metal5 run at slot centres.

Insertion delay must be at most 2.7 ns and skew at most 0.6 ns, at every
corner and mode, measured on the routed block. The clock tree stage
(build/pnr/8_cts, placement parasitics) gave in run r05:

========== ======== ======= ======= ======== ================= ========
clock      corner   sinks   buffers levels   insertion (ns)    skew (ns)
========== ======== ======= ======= ======== ================= ========
core_clk   slow     5,542   874     7 to 9   1.25 to 1.63      0.33
core_clk   fast                              0.54 to 0.73      0.16
ring_clk   slow     437     65      3        0.57 to 0.72      0.11
ring_clk   fast                              0.24 to 0.31      0.05
========== ======== ======= ======= ======== ================= ========

The figures count register and macro clock pins. The clock gates are reached
about 1 ns before their registers, on purpose, and are left out.

On the released block the project's clock check, with the 5% derates,
gives 1.95 ns of insertion and 0.41 ns of skew for ``core_clk`` at the slow
corner, 0.80 ns and 0.15 ns at the fast corner, and 0.74 ns and 0.08 ns for
``ring_clk`` at slow, the same in both modes (run r16). The clock pins' slew
at the typical corner must stay under 150 ps; the check holds it to 142 ps,
because the flow's timing reads about 5% below sign-off's, and measures
129.8 ps (sign-off 127 ps).

Budgets
-------

The main sizes and margins follow from the targets as below.

============================ ====================================================== ===============
budget                       derivation                                             figure
============================ ====================================================== ===============
register to register         8.695 ns less 0.26 ns uncertainty, divided by the      8.03 ns, less
                             1.05 late derate                                       setup
register to register,        8.000 ns less 0.26 ns uncertainty, divided by the      7.37 ns, less
125 MHz grade                1.05 late derate                                       setup
synthesis target             the 125 MHz grade's period, which synthesis and the    8.000 ns
                             layout work against from release 1.3 (7.65 ns, 5%
                             below 8.03 ns, before it)
SRAM read to capture         access up to 6.73 ns in the slow Liberty, leaving      0.69 ns slack
                             about 1.2 ns for the bank select, setup and skew
SRAM input hold at slow      hold of up to 0.93 ns on data, 0.84 ns on mask and     0.32 ns slack
                             0.81 ns on address pins, the macro clocked 0.16 ns
                             after the writers, mended by delay cells
line start to first word     4 cycles (table below) against a limit of 5            1 cycle spare
throughput                   each lane serves 8 / LANES = 4 rows, one a cycle       1 column in
                                                                                    4 cycles
clock insertion              at most 2.7 ns, against 1.63 ns at slow                1.07 ns spare
clock skew                   at most 0.6 ns, against 0.33 ns at slow                0.27 ns spare
static IR drop               2% of 1.08 V on each rail, against 12.7 mV on VSS      21.6 mV, 8.9 mV
                                                                                    spare
============================ ====================================================== ===============

The slacks, the insertion and the skew are those of the clock tree stage
of run r05 (build/pnr/8_cts, placement parasitics, slow corner), and the drop is the
placement estimate of the power grid section. At the same stage the
worst setup slack of the block is 0.002 ns and the worst hold slack 0.100 ns,
the flow's own hold margin. Hold into the macros has 0.13 ns of slack at the
fast corner. The SRAM read path runs from the macro's clock pin (1.56 ns)
through the 6.82 ns access with derate and two gates of bank select
(0.46 ns) to the capture register beside its pair.

The line start bound holds a full-period SRAM read, the pair select and the
reversal. The first read of a bank is issued in the swap cycle:

===== ============================================================
cycle stage
===== ============================================================
0     the swap, in which the reader issues the first read
1     address and read enable held in the registers beside the macro
2     the macro reads, for the full period
3     the word in the capture register beside its pair, then through
      the pair select, the reversal and the masking into the queue
4     the word at the queue's head, ``pixel_valid`` high
===== ============================================================

With ``LANES = 2`` a column takes 4 cycles, so a line at the accepted speed
limit of one pitch per column takes 4,096 cycles, and the reader sends a
swath in 2,048. The sustained bench run measures a column every 4 cycles and
4 cycles from line start to the first word, in both directions.

Spare cells and metal-only changes
----------------------------------

From release 1.1 the block carries spare cells, so that a fix found after
the chip's base layers are made needs new metal and via masks only. The
spares lie in clusters over every standard-cell area, and each bit of the
REVISION register comes from a tie cell that a metal change can swap.

Cluster mix
~~~~~~~~~~~

Every cluster holds the gates that the gated netlist uses most, an AND and
an OR for a clock gate's enable, two scan flops, delay cells, antenna diodes
and its own ties. Clusters in the two channels hold three more delay cells,
because they face the macros' data and mask pins, whose hold at the slow
corner is up to 0.93 ns. The counts below are of the synthesized netlist
with one clock gate to a register word (r27).

=================== =========================== ===== ==================================
role                cell                        count reason
=================== =========================== ===== ==================================
flop                ``sg13g2_sdfrbpq_1``        2     the design's scan flop, 5,952
                                                      flops in the netlist
inverter            ``sg13g2_inv_1``            2     3,945 in the netlist, and a new
                                                      term of the other polarity
NAND, NOR           ``sg13g2_nand2_1``,         2, 2  4,719 and 3,444
                    ``sg13g2_nor2_1``
AND, OR             ``sg13g2_and2_1``,          1, 1  679 and 643, a gated word's new
                    ``sg13g2_or2_1``                  load condition in one cell
AOI, OAI            ``sg13g2_a22oi_1``,         1, 1, 4,254, 3,768 and 2,838
                    ``sg13g2_o21ai_1``,         1
                    ``sg13g2_a21oi_1``
XNOR, XOR           ``sg13g2_xnor2_1``,         1, 1  3,238 and 1,761
                    ``sg13g2_xor2_1``
multiplexer         ``sg13g2_mux2_1``           1     7, the hold path of a spare flop
                                                      that loads on a condition
buffer              ``sg13g2_buf_2``            1     a longer net
delay               ``sg13g2_dlygate4sd3_1``    3     0.54 to 0.73 ns each at slow
                                                      (light load)
delay, channels     ``sg13g2_dlygate4sd3_1``    3     with the first three, two chains
                                                      of three for macro pins
antenna diode       ``sg13g2_antennanp``        2     left unconnected
tie low, tie high   ``sg13g2_tielo``,           1, 1  inputs tied low through the
                    ``sg13g2_tiehi``                  cluster's own tie
=================== =========================== ===== ==================================

That makes 24 cells in a cluster and 27 in a channel cluster.

A gated register word loads in the cycles in which its clock gate's
``GATE`` pin is high. A change to the word's load condition moves that pin
to the output of a spare AND or OR, whose inputs are the old enable and the
new term. A term of the other polarity passes through a spare inverter
first, so the enable path gains exactly one cell. The enable is timed to the
gate's clock pin, which is earlier than the flops' pins, and a NAND or NOR
would need an inverter behind it on that path. The NAND and NOR with one
inverted input (2,159 and 1,330 in the netlist) are left out, because the
AND, the OR and an inverter make the same functions.

Synthesis keeps only 7 multiplexers, against 1,095 in release 1.1, because
the gated registers lost their hold multiplexers. One multiplexer stays in
the mix, because a spare flop is never gated, and a spare register that
loads on a condition holds its value through a multiplexer on its D pin.
The other gates are enough for a small state change, such as a new status
bit with its set and read logic. Two delay cells give about 1.2 ns at slow,
so a channel cluster can hold two macro pins of 0.93 ns with margin.

The mix holds no clock gate. A spare gate would need a clock wire to its
clock pin and new clock wires to the flops that it clocks, and a metal-only
change never touches the clock nets above the leaves.

Every gate and delay input and the D pin of both flops are tied to the
cluster's ``sg13g2_tielo``, and every output is left open. The flops are
full members of the design's scan: scan enable on ``scan_en``, reset on the
synchronized reset of their domain, clock pin on an ungated leaf of the
domain's tree from the clock tree stage on, and stitched into the domain's
chain like any other flop. No clock gate lies between a spare flop and its
clock port, and no chain ends on a spare flop, because a spare flop is held
from the repairs and the net to ``scan_out`` would get no port buffer. A
change that uses a spare flop then moves only its D and Q wires, and never
a clock wire, a chain's order or a sink count. The first flop of a cluster
is on ``core_clk``. The second is on ``ring_clk`` where a ``ring_clk`` flop
lies within 150 um of the cluster, and on ``core_clk`` elsewhere. Spare
gates, ties, delay cells and diodes are held from every repair from the
moment they are made, and the flops from the clock tree stage on, so no
repair, resize or buffer removal touches them.

Cluster pitch
~~~~~~~~~~~~~

No logic cell may lie more than 150 um of wire from a cluster. A cluster
reaches a diamond of Manhattan radius r = 150 um. In an area S wide the
clusters stand on k lines along the long side, e from the long edges, with
pitch P along each line and the lines staggered by P/2. A point beyond the
outer line is reached if P/2 + e is at most r, and a point between two lines
if P/4 + s/2 is at most r, where s = (S - 2e)/(k - 1) is the line spacing.
Both hold with the largest pitch at e = (S - r(k - 1))/(k + 1), and the
layout takes the line count that needs the fewest clusters.

============= ======== ===== ======= ======== ========== =========
area          S (um)   lines e (um)  P (um)   long side  clusters
                                              (um)
============= ======== ===== ======= ======== ========== =========
west strip    238.8    2     29.6    240.8    1326.8     6 + 7
east strip    100.9    1     50.5    199.1    1326.8     7
channel 1     264.6    2     38.2    223.6    1609.1     8 + 9
channel 2     262.8    2     37.6    224.8    1609.1     8 + 9
column gap    30.2     1     --      --       --         3
============= ======== ===== ======= ======== ========== =========

The column gap beside the macros is 30 um wide once the macros' keep-outs
are left out, and is reached mostly from the channels. The layout samples
every area on a 10 um grid and adds a cluster at the point that reaches most
of the samples still out of reach, which puts one cluster in each of the
three gap segments. The result is 57 clusters, 34 of them in the channels,
and 1,470 spare cells: 2.78% of the 52,837 placed cells of release 1.2
(r29). Release 1.1 had 1,356 spare cells, 2.41% of its routed block (r18).
The largest wire distance from a logic cell to a cluster is 135.2 um. The
gated block has fewer cells than release 1.1 and each cluster two more, so
the share rises above the 1.6 to 2.5% that the plan expected, and the spare
check notes it. One cluster to 1% of the cells, 28 clusters, would leave large parts
of the channels beyond 150 um. The block stays well under its limit of
64,000 cells.

Wire distance is counted as Manhattan distance on an L-shaped path that
crosses no macro, from a cell's centre to the nearest cell of a cluster.
The lattice is laid for the full 150 um, because a cluster's nearest cell
lies up to about 15 um nearer than its centre.

The clusters are placed after the first global placement, on rows around
their sites, padded by the manufacturability rules like any other cell, and
fixed while the timing-driven pass places the logic round them. They are
legalized with the rest and may move by a few sites in later legalization.

REVISION ties
~~~~~~~~~~~~~

Each bit of REVISION is a ``revision_bit`` instance with one
``sg13g2_tiehi`` and one ``sg13g2_tielo``. Synthesis keeps both, and the bit
is driven by the one that its value selects. After placement the idle tie
is put against the driving tie in the same row, and both are fixed, so the
bit changes by moving its wire from one output pin to the other a few
microns away, on Metal1 and Metal2 with their vias.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change starts from the routed database of the release and its
filled stream. It may connect and disconnect the pins of spare cells, ties
and existing cells, and change wires and vias on Metal1 to Metal5 and
Via1 to Via4. It may not add, remove, move or resize any cell, filler cells
included, and it may not touch the supply grid's TopMetal1 and TopVia1, the
clock nets above the leaves or the reserved Metal5 tracks. Every layer
below Metal1, contacts included, must stay exactly as released.

The netlist patch is mapped by hand from the synthesis of the changed RTL
onto spare cells and written as a list of pin connections (``eco/NAME``),
with the RTL and testbench changes as patches beside it. The change is
proved equal to the changed RTL. Hold that a new path misses is met with
spare delay cells in series, never with new buffers, and a rerouted net
that breaks the antenna rule gets a spare diode of the nearest cluster. No
repair command runs in the change, because each adds or resizes cells.

The change is routed with the base flow's own procedure. Only the nets whose
pins changed lose their wires. The clock nets above the leaves are set aside
under their blockages and the reserved tracks are kept. Metal1 to Metal4 are
filled again, and the front-end fill is copied from the released stream. The
variant is signed off with a configuration of its own, with a frozen table
that keeps the base layers, pins, pin order, outline and clock tree, and the
TopMetal1 and TopVia1 wires. It must also pass the routed rule report, the
fill check, scan shift and the reset X check, and the front-end layers of
its stream must have the checksum recorded at the release.

Derivative with four 1024x64 macros
-----------------------------------

The derivative (``swath_deskew_1024x64``, release 1.4) replaces
the eight 512x64 macros with four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
(784.48 x 336.46 um). Its function, ports, cycles, register map, lane count,
clock gating, spare clusters and manufacturability rules are those of the
block above, so the model and every cycle at the ports are unchanged (F 16,
the minimum sweep of 2,069 cycles, the line start of 4 cycles and every
status count). It reads VERSION 0x02 and REVISION 0x40, the first base
layers of the derivative in the block's one numbering, and is offered at
115 MHz only. The design description ``designs/swath_deskew_1024x64.json``
chooses its files: the files of ``rtl/four_macro/`` (package, macro wrapper,
swath buffer, line reader, back end, register file) stand in place of the
base's, and no file of the eight-macro build changes.

Memory map
~~~~~~~~~~

Bank b (0 or 1) has two macros, one for each lane j. Macro (b, j) holds rows
``4j`` to ``4j + 3``. Pixel q of row r is in macro ``(b, r / 4)``, word
``(r % 4) * 256 + q / 4``, bits ``16 * (q % 4) + 15 .. 16 * (q % 4)``,
written alone under the bit mask. Lane j serves rows ``4j`` to ``4j + 3``,
one row a cycle, so it writes only macros (0, j) and (1, j), at most one
write a cycle. The reader reads line l from macro ``(b, l / 4)`` at
addresses ``(l % 4) * 256 + w``. Written ranges, directions and the bank swap
are as above.

Each macro has its own capture register of 64 bits fed straight from its
read pins, with no bank multiplexer ahead of it. The bank and lane select
follows the capture, so it chooses from two macros' registers where the
block above chooses from four pairs' shared registers.

Read budget
~~~~~~~~~~~

The 1024x64's read at slow takes 7.27 to 7.58 ns over the kit's table, about
0.86 ns more than the 512x64's, or 0.90 ns with the 5% derate. With ideal
clocks, no wires and no derate, synthesis at 8.695 ns gives a read of
7.636 ns straight into the capture register against 8.230 ns required
(0.26 ns uncertainty, 0.205 ns setup), +0.594 ns, where the block above has
6.742 ns plus 0.267 ns in the bank multiplexer (+1.224 ns, r41). The read is
judged after the clock tree with no skew at the macros. Only if it misses
do the macros' clock pins get an early arrival, no more than keeps the skew
over every register and macro clock pin within 0.6 ns in the clock check.
With derate the read alone takes 7.6 to 8.0 ns, so the derivative has no
125 MHz grade. On the release layout the read is met with no
skew at the macros: its worst path, macro (1, 1)'s ``A_DOUT[11]`` into the
capture register, has +0.282 ns at slow, and the block's worst setup path
is a lane's at +0.258 ns, so the minimum period at slow is about 8.44 ns
(r52).

Clock plan
~~~~~~~~~~

The clocks, modes and constraints are those of the 115 MHz grade:
``core_clk`` at 8.695 ns in ``func`` and 40 ns in ``shift``, ``ring_clk`` at
40 ns. The ``core_clk`` pin stands on the north edge over the column gap,
and the trunk runs down the gap to the root at the core's centre in the
channel. The tree rules are the block's: Metal4 and Metal5 above the leaf
level at double spacing, leaf clusters of eight. The ``ring_clk`` sinks stay
in the west strip beside the register ring. On release 1.3 the status
crossing's ``ring_clk`` registers settled beside the middle rows and the
tree's mean arrival rose from 0.749 to 1.218 ns (r40), so the derivative's
placement holds them in the west strip.

The routed ECO moves a far sink only to a leaf that clocks registers, never
to a net that feeds clock gates. Such a net arrives one gate and one branch
buffer ahead of the leaves, about 0.22 ns at slow, and in r45 a single
register moved onto one set the skew with derates to 0.605 ns; with the rule
it is 0.385 ns at slow (r48, r52). The tree stage holds the skew with
derates to 0.5 ns, because routing added 0.03 to 0.06 ns to it at five
placer seeds and moved single sinks by up to 0.16 ns (r48). The release
layout's tree reaches 6,049 ``core_clk`` sinks with an insertion delay of
1.742 ns at slow and 442 ``ring_clk`` sinks with 1.233 ns (r52).

Floorplan
~~~~~~~~~

===== ==================== ================ ============== ============= ================
row   macros               x (um)           y (um)         orientation   pins face
===== ==================== ================ ============== ============= ================
1     bank 0, lanes 0, 1   227.04, 1051.68  899.60         R0            south, channel
2     bank 1, lanes 0, 1   227.04, 1051.68  7.56           MX            north, channel
===== ==================== ================ ============== ============= ================

The column gap between the two macros of a row is 40.16 um beside both rows
and carries the ``core_clk`` trunk. The channel holds lane 0 in its west half
and lane 1 in its east half, each with the sample histories, address loops,
written ranges and macro control of its four rows. The capture registers of
each macro are fixed in the two rows of cells outside its pin-side keep-out,
each under its own read pin. Sweep control serves both lanes' loops and is
counted in the channel, where the placement puts it, because the west strip
cannot hold it at the common density. The west strip holds the input
capture, the encoder tracker, the reciprocal unit, the angle normalizer, the
bank sequencer, the resets, the crossings and the register ring. The east
strip holds the bank select, the reversal and the output queue.

The placement holds sweep control and the front's own glue logic (the cells
of the front end outside its units) in a band at the channel's centre, 16%
of the channel's width, between the loops of both lanes, whose column strobe
and presets they drive. The bank sequencer settles in the channel between
sweep control and the reader. Both column gaps are blocked while the cells
are placed, because each ends at the core's edge and every cell in it routes
out through the channel's mouth, and the status crossing's ``ring_clk``
registers are held beside bank 0 in the west strip (r44).

Sizing the regions
""""""""""""""""""

The floorplan stage sums the cell area of every unit into its region, counting
each flop at the size of the scan flop. It gives every region the same cell
density d, chosen so that the whole core meets 56% once the column gap beside
both macro rows (40 um by two macro heights) is left empty. The channel is its
area over d times the width of the two macro columns and the gap, and each
strip is its area over d times the core height. The results are snapped to the
row and site grid. At the floorplan stage of r42, with the derivative's
synthesis against its own constraints at 8.695 ns:

=============== ============== ============== ============== ====================
region          cell area      size (um)      cell density   plan's estimate (um)
                (um2)
=============== ============== ============== ============== ====================
west strip      153,955        219.36 wide    0.571          263
channel         509,476        555.58 high    0.570          562
east strip      63,675         91.04 wide     0.569          114
column gap      none           40.16 wide     none           40
=============== ============== ============== ============== ====================

The common density is 57.2%. The core is 1919.52 x 1228.50 um (ratio 1.56,
inside the placement check's 1.35 to 1.65) and the die 1934.88 x 1243.62 um
(2,406,255 um2), with the core 7.68 um inside the die on the west and east and
7.56 um on the south and north. The core area that the macros leave free is
1,302,346 um2, and the scan netlist fills 55.8% of it at the floorplan stage.

The plan's first estimate, a core near 1,990 x 1,235 um (ratio 1.61) and a die
near 2.50 mm2, took the region areas of release 1.0's frozen outline (west
strip 185,762 um2, east strip 80,454 um2, both channels 514,460 um2). The
plan's column of the region table gives the sizes that those areas make at the
same density. The strips of today's netlists hold less than release 1.0's,
so the core comes out 70 um narrower at about the same height:

========================================== ============ ============ ============ ========= ===============
netlist                                    west (um2)   channel      east (um2)   core      core (um), die
                                                        (um2)                     ratio     (um2)
========================================== ============ ============ ============ ========= ===============
plan's estimate                            185,762      514,460      80,454       1.61      1,990 x 1,235,
                                                                                            about 2,500,000
release 1.3 (relief netlist, 8.000 ns)     155,498      520,176      69,328       1.55      1927.20 x
                                                                                            1239.84,
                                                                                            2,437,835
derivative synthesized at 8.000 ns         155,117      512,846      63,426       1.56      1920.00 x
                                                                                            1232.28,
                                                                                            2,414,168
derivative at 8.695 ns (r42)               153,955      509,476      63,675       1.56      1919.52 x
                                                                                            1228.50,
                                                                                            2,406,255
========================================== ============ ============ ============ ========= ===============

Release 1.3's figures come from its netlist placed with this floorplan's
region rules, with pairs 0 and 1 standing in for the four 1024x64 macros. The
outline is sized from the unit areas at every run until the derivative's RTL
freeze, when the recorded outline is frozen and its die joins the limits.
Since r44 the front's glue (14,541 um2) and the bank sequencer (3,331 um2)
count in the channel, so the regions of the routed trial (r45) are a west
strip of 191.04 um, a channel of 574.48 um and an east strip of 89.60 um at
0.571, a core of 1889.76 x 1247.40 um (ratio 1.51) and a die of 1905.12 x
1262.52 um (2,405,252 um2). The table by unit below is r42's.

By unit, at the floorplan stage of r42:

=============================================== ========= ============
units                                           region    cell area
                                                          (um2)
=============================================== ========= ============
interpolator lanes                              channel   213,263
address loops                                   channel   114,068
sweep control                                   channel   83,045
sample histories                                channel   41,786
swath buffer shared logic and written ranges    channel   37,077
read capture registers                          channel   16,257
macro control                                   channel   3,981
input capture, tracker, reciprocal, normalizer, west      150,624
resets, crossings, register ring, front glue
bank sequencer                                  west      3,331
line reader and output queue                    east      63,675
=============================================== ========= ============

Keep-outs and pins
""""""""""""""""""

Every macro has a placement blockage of 7.56 um on its pin side, 3.78 um on its
back and 5.0 um at each end, and the rows under it are cut. The pins are
placed by edge, next to the logic that they serve. Pins on the west and east
edges are on Metal3, those on the north and south edges on Metal4:

====== ================================= =================================
edge   pins                              span (um, die coordinates)
====== ================================= =================================
west   ``sample_data`` rows 0 to 3       y 649.59 to 899.60 (channel)
west   ``sample_data`` rows 4 to 7       y 344.02 to 594.03 (channel)
west   ``sample_valid``,                 y 594.03 to 649.59 (channel)
       ``sample_sweep_start``,
       ``sample_reverse``
south  ``encoder_count``,                x 7.68 to 227.04 (west strip)
       ``encoder_tick``
east   ``pixel_*``                       y 344.02 to 899.60 (channel)
north  ring, scan, ``test_mode``,        x 7.68 to 227.04 (west strip)
       ``core_rst_n``
north  ``core_clk``                      x 1031.52 (column gap)
====== ================================= =================================

Every sample pin faces the channel, so the samples of rows 4 to 7 cross the
channel's west half from their capture registers to lane 1's histories. That
crossing starts at a pin register and has a full cycle.

The placement check confirms the utilization, the core ratio, the macro rows,
columns and orientations, the keep-outs, the column gap (equal beside both
rows and at least 40 um), the east strip's width beside both rows, the cell
density of the strips and the channel (at most 0.68) and the pin edges. At the
floorplan stage of r42 it passed every item that needs no placed cells,
and the utilization at first placement, the densities, the scan chains and the
padding between placed neighbours wait for the trial.

What stays the same
~~~~~~~~~~~~~~~~~~~

The grid (TopMetal1 straps and the macro grid), the reserved Metal5 tracks
(one in three), the clock rules, the cell padding, the spare clusters within
150 um of every cell, the scan chains, the REVISION ties and the
manufacturability rules follow the block above, with every object found by
query. The sign-off limits are those of the 115 MHz grade (power at most
43.0 mW, IR drop at most 2%), with a die goal of its own.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen from release 1.4 on: the files of
``rtl/four_macro/`` and the shared files that its design description names,
as of the freeze. The outline is fixed at the die of r45,
1905.12 x 1262.52 um (2,405,252 um2, ratio 1.51, a core of
1889.76 x 1247.40 um, 55.9% utilization at the first placement of the scan
netlist), and the sign-off limits hold the die to at most 2,406,000 um2. An
RTL change after the freeze needs a reason from a report, a review or a
failing test, and its commit names that reason.
