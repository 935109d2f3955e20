Swath deskew block interface
============================

The block has four groups of ports, one on each edge of its outline, plus the
scan ports. Every output is driven straight from a flop. Every input except
``pixel_ready`` is captured in a flop at its pin before it is used.

Ports
-----

===== ===================== ===== ===== ==========================================
edge  port                  width dir   meaning
===== ===================== ===== ===== ==========================================
west  sample_valid          1     in    a column is present (valid only, never stalled)
west  sample_data           112   in    row r in bits ``14r+13 .. 14r``, unsigned
west  sample_sweep_start    1     in    first column of a sweep
west  sample_reverse        1     in    sweep direction, read with sample_sweep_start
south encoder_count         24    in    mirror encoder count, valid with the tick
south encoder_tick          1     in    one-cycle tick strobe
east  pixel_valid           1     out   a word is offered
east  pixel_ready           1     in    the compressor takes the word
east  pixel_data            64    out   pixel k of the word in bits ``16k+15 .. 16k``
east  pixel_line            16    out   line number
east  pixel_last            1     out   last word of the line
north ring_clk              1     in    register ring clock, 25 MHz
north ring_rst_n            1     in    ring reset, active low
north ring_frame_in         1     in    frame strobe, high with the first byte
north ring_data_in          8     in    ring byte
north ring_frame_out        1     out   frame strobe, one cycle later
north ring_data_out         8     out   ring byte, one cycle later
north core_clk              1     in    core clock, 115 MHz (125 MHz grade: 125 MHz)
north core_rst_n            1     in    core reset, active low
north scan_en               1     in    scan shift enable
north test_mode             1     in    test mode (scan, reset bypass)
north scan_in               8     in    scan chain inputs
north scan_out              8     out   scan chain outputs
===== ===================== ===== ===== ==========================================

West, south and east ports are synchronous to ``core_clk``; the ring ports
to ``ring_clk``.

Sample port
-----------

A column is offered by holding ``sample_valid`` high for one cycle with the
112 data bits. The block never stalls this port. Columns must be at least
``8 / LANES = 4`` cycles apart (``LANES = 2``). A column that comes sooner is
ignored and counted as a speed error, whether or not a sweep is active.
``sample_sweep_start`` marks the first column of a sweep, and
``sample_reverse`` gives that sweep's direction (0 forward, with encoder
counts rising; 1 reverse). Both are read only with a valid column.
The column interval must be constant within a sweep, because the fraction is
scaled by the interval between its first two columns, and the mirror must
move at least 1/16 count per column.

Encoder port
------------

``encoder_tick`` is high for one cycle at each encoder tick, with the count
in ``encoder_count``. Ticks must be at least 128 cycles apart; a tick that
comes sooner is ignored and counted as a tick error. The count may wrap at
2^24, and must move by less than 2^23 counts between two ticks. A tick whose interval is
at least one and a half times the previous one is counted as a tick error (a
missed tick) and used. If no tick comes for 65,535 cycles, the mirror is
taken as stopped: the tracker unlocks, no pixel is written, and one tick error
is counted. The tracker locks again 40 cycles after the second tick that
follows.

Pixel port
----------

A word leaves in each cycle with ``pixel_valid`` and ``pixel_ready`` both
high. While ``pixel_valid`` is high and ``pixel_ready`` low, the word and its
line number hold. ``pixel_ready`` may change in any cycle, and acts in the
same cycle. Each swath is sent as lines 0 to 7, each of 256 words, in ground
order: pixel k of word w is ground pixel ``4w + k``. ``pixel_last`` is high on
word 255. ``pixel_line`` is the swath's line base plus the row number. The
first sweep after a core reset has line base 0, and each later sweep start
that finds ENABLE set adds 8 (wrapping at 16 bits), also when the sweep is
dropped, so the compressor can see a dropped sweep as a gap of eight lines.

A pixel outside the range of addresses that its row wrote in the sweep is
sent as zero. A pixel inside that range that was skipped by a speed error, or
passed while the tracker was unlocked or the rows caught up after it locked
again, holds whatever the macro held before, and is not defined.

A swath is complete at the next accepted sweep start, or at the first column
in which every row has passed pixel 1023, whichever is first. The bank swap
follows in cycle ``F = 16`` after the completing column was at the west pins.
Line 0 starts at the swap, or, if the reader is still sending the previous
swath then, in the cycle after that swath's last read. Its first word is at
the east port 4 cycles after the line starts. Lines follow each
other with no gap while ``pixel_ready`` is high.

Accepted scan speed
-------------------

A row writes at most one pixel per column. The mirror may therefore move at
most one pixel pitch per column. The tracker corrects its angle through the
velocity after each tick, and runs faster than the mirror for one tick
interval after a speed change, so the mirror must stay below
``1 / (1 + 2.5 D)`` pitch per column, where D is the largest relative speed
change between two ticks (0.975 pitch per column for a 1% change). A further step of a row's address within one
column is a speed error: it is counted, and the pixel is not written.

A sweep must last at least ``2048 + F + 5 = 2069`` cycles from its sweep
start to the next. A shorter sweep, or a compressor that stalls, can leave
the reader busy when a swath completes. That swath then waits in its bank,
and the sweep that starts next finds no free bank: it is dropped whole and
counted.

A sweep that starts inside the grid loses the pixels that pass while the
preset runs (16 cycles after the sweep start's loop cycle) and while its rows
catch up (up to 24 pixels at one a cycle). At the accepted speed limit that
is at most 45 pixels, so start a sweep at least 50 pixels before the grid for a
full line.

Register ring
-------------

The ring is a byte chain through the chip on ``ring_clk``. Every byte and
frame strobe passes from ``ring_*_in`` to ``ring_*_out`` with one cycle of
delay. A frame is three bytes, with ``ring_frame_in`` high on the first:

==== =====================================================================
byte content
==== =====================================================================
0    block identifier; this block answers to ``0x5D``
1    bit 7: 1 write, 0 read; bits 6 to 0: register address
2    data: written to the register, or on a read replaced at the output
     by the register's value
==== =====================================================================

A frame strobe in mid-frame starts a new frame. The ring drops the bytes of
the first two ``ring_clk`` edges after ``ring_rst_n`` rises (three if the
first edge misses the release). Frames for other blocks pass unchanged. A
write takes effect as byte 2 is taken in. A read returns the value that the
register holds in the cycle in which byte 2 is taken in.

Registers
~~~~~~~~~

======= ================ ==== ========== =============================================
addr    name             type reset      meaning
======= ================ ==== ========== =============================================
0x00    VERSION          ro   0x02       register map version
0x01    CONTROL          rw   0x00       bit 0 ENABLE; bit 1 COMMIT (write 1, reads 0)
0x02    STATUS           ro   --         bit 0 core in reset, bit 1 commit pending,
                                         bit 2 committed set valid
0x03    REVISION         ro   0x30       bits 7..4 base-layer release, bits 3..0
                                         metal revision (see below)
0x04    PITCH0           rw   0x00       pixel pitch bits 7..0 (angle units)
0x05    PITCH1           rw   0x00       pitch bits 15..8
0x06    PITCH2           rw   0x10       pitch bits 23..16 (reset: 16 counts)
0x08    ANCHOR0          rw   0x00       grid near edge, counts bits 7..0
0x09    ANCHOR1          rw   0x00       bits 15..8
0x0A    ANCHOR2          rw   0x00       bits 23..16
0x10+2r OFFSETr_LO       rw   0x00       row r offset bits 7..0 (signed, 12 fraction bits)
0x11+2r OFFSETr_HI       rw   0x00       row r offset bits 15..8
0x20    DROPPED_LO       ro   0x00       dropped sweeps, bits 7..0
0x21    DROPPED_HI       ro   0x00       bits 15..8
0x22    SPEED_ERR_LO     ro   0x00       speed errors, bits 7..0
0x23    SPEED_ERR_HI     ro   0x00       bits 15..8
0x24    TICK_ERR_LO      ro   0x00       tick errors, bits 7..0
0x25    TICK_ERR_HI      ro   0x00       bits 15..8
======= ================ ==== ========== =============================================

Other addresses, and bits that the table does not name, read 0 and ignore
writes.

REVISION tells you which masks the block was made with. Bits 7 to 4 give the
base-layer release and bits 3 to 0 the metal revision. Bits 7 to 4 rise by one
with each release whose base layers differ from those of the release before,
and bits 3 to 0 rise by one with each released metal-only change on that
base and return to 0 with a new base. Release 1.3 changes the base layers,
so this block reads 0x30; release 1.2 reads 0x20 and release 1.1 reads 0x10.
Every bit comes from a tie cell of its own with the opposite tie placed
beside it, so a metal revision changes the value with metal and via layers
alone. REVISION ignores writes and no reset acts on it. Release 1.0 has no
REVISION register and reads 0x00 at 0x03, and its VERSION reads 0x01. VERSION 0x02 marks the map with REVISION, and it
stays 0x02 while the map does not change.

Counters
~~~~~~~~

The counters are 16 bits, saturate at 65,535, and are cleared by a core
reset. The ring side holds a copy of all three, which the core refreshes
continuously through a handshake of its own (see the specification,
Configuration and status crossing). The three values of one refresh are
taken in the same core cycle, and the ring side takes them more than one
``core_clk`` cycle and three ``ring_clk`` cycles later, and at most one
``core_clk`` cycle and four ``ring_clk`` cycles later. With a ``core_clk``
period T and ``ring_clk`` at 25 MHz, two refreshes are more than 3T + 120 ns
and at most 4T + 160 ns apart while both sides run, and a read sees a new
copy from the ``ring_clk`` cycle after the one in which the copy is taken. A
read therefore returns a value that the counter held between 2T + 160 ns and
5T + 360 ns before byte 2 of the read is taken in. The counter window below
is rounded out to 10 ns:

======= ============ =================== ===============
grade   ``core_clk`` refresh interval    counter window
======= ============ =================== ===============
115 MHz 8.695 ns     146.1 to 194.8 ns   170 to 410 ns
125 MHz 8.000 ns     144.0 to 192.0 ns   170 to 400 ns
======= ============ =================== ===============

A change never shows sooner than the lower end of the window after the core
counted it, and always shows by its upper end. A counter holds the new count
from the cycle after a tick error's cycle (the tick's, or that in which E
reaches 65,535) and after a dropped sweep start's loop cycle, and from two
cycles after a speed error's cycle (cycle 2 of an early column, or the cycle
of a row's extra step).

Read a 16-bit counter high byte, low byte, high byte, and repeat when the two
high bytes differ, because the bytes come from separate frames. A low byte
read after a carry with a high byte read before it gives a wrong value (0x01FF
for 0x00FF going to 0x0100).

Configuration commit
~~~~~~~~~~~~~~~~~~~~

The working registers (ENABLE, PITCH, ANCHOR, OFFSETs) do not act by
themselves. Writing CONTROL with bit 1 set commits them: they are copied into
the committed set, and the commit is pending until the core has taken the set.
The core uses the set from its next accepted sweep start. A commit
copies the working registers as they are after the write that carries it, so
writing 0x03 to CONTROL commits ENABLE set. A commit written while one is
pending is held and carried out when the first ends; it copies the working
registers as they are then, and several held commits make one. A commit
reaches the core 120 ns + 2T to 120 ns + 4T after its byte 2 is taken in,
which is 137 to 155 ns at 115 MHz and 136 to 152 ns at 125 MHz. STATUS bit 1
reads 1 until the set has reached the core, and 0 in a read whose byte 2 is
taken in 280 ns + 5T or more after the commit's byte 2 (324 ns at 115 MHz,
320 ns at 125 MHz). A commit held behind it copies the working registers by
that time.

Events in the same cycle
------------------------

Where two requests meet on one resource, the outcome is as follows.

===================================================== ==================================================
events                                                outcome
===================================================== ==================================================
a sweep start finds no free bank                      the sweep is dropped whole and counted
a sweep start and the reader's last read of a bank    the bank counts as free and is taken
a swap and the reader's last read of the other bank   the swapped bank becomes the read bank in the next
                                                      cycle, so line 0 follows the last word with no gap
a committed set reaches the core in a sweep start     the set is used by that sweep if the core held it
column                                                in the column's cycle 1, else by the next sweep
a commit while one is pending                         held; several held commits make one
a ring reset during a configuration transfer          the core keeps its old set or takes the new one;
                                                      which one is not defined
a counter increments as its value is sent to the      the ring side shows the old or the new value; the
ring side                                             next transfer shows the new one
a word is written into the output queue and the head  both happen; the queue never overflows, because
leaves in the same cycle                              reads are issued against its occupancy
two rows of one macro pair step in the same column    their pixels are written in consecutive cycles by
                                                      the pair's lane, never in one cycle
===================================================== ==================================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released synchronously. Hold each low for at least 80 ns (two ``ring_clk``
cycles).

While ``core_rst_n`` is low, ``pixel_valid`` is low, columns and ticks are
ignored, and all core state, the counters included, is cleared. The ring
keeps working. The core is out of reset from the second ``core_clk`` edge
after ``core_rst_n`` rises (the third if the first edge misses it). A column,
tick or ready taken in at the first two ``core_clk`` edges after
``core_rst_n`` rises is ignored (three if the first edge misses the release),
so the first that counts is taken in at the third edge. After the core leaves
reset, the ring side sends the committed set again when it holds a valid one,
so imaging resumes with the last committed configuration from the next
accepted sweep start. STATUS bit 1 also reads 1 while the ring side holds a
valid set to send again after a core reset, until the core has taken it. A
commit written during a core reset stays pending until the core is out of
reset.

The ring side sees a core reset two ``ring_clk`` edges after ``core_rst_n``
falls. In a read whose byte 2 is taken in at the third edge or later, STATUS
bit 0 reads 1, and from the fourth edge the counters read zero. A read taken
in earlier can still return the old values. The ring side sees the end of the
reset two or three ``ring_clk`` edges after the core is out of reset. The
counters then read zero until the core counts again.

While ``ring_rst_n`` is low, ``ring_frame_out`` and ``ring_data_out`` are low
and incoming bytes are dropped. The working registers return to their reset
values; the committed set's words are kept and its valid flag is cleared. A
pending commit ends either way: the core keeps its old set or takes the
complete new one, and which one is not defined. The core keeps imaging with
its configuration and keeps its counters. The ring side's copy of the counters
reads zero until the first refresh after the reset, which comes at most 800 ns
after ``ring_rst_n`` rises.

When both resets are asserted together, each side behaves as above.

Reset from any state
~~~~~~~~~~~~~~~~~~~~

A reset of the minimum length gives the same result from any state of the
flops and the macros, the state at power-up included. The side that is not
reset may be in any state too:

=============== ===============================================================
reset           outcome, with the inputs idle
=============== ===============================================================
``core_rst_n``  ``pixel_valid`` is low from the moment ``core_rst_n`` falls and
                stays low until a swath is sent. The counters read zero. A
                commit written after the reset reaches the core, so STATUS
                reads 0x04 once the commit has ended. The first swath after
                the reset has line base 0, and every pixel outside the range
                that its row wrote is sent as zero, whatever the macros held.
``ring_rst_n``  ``ring_frame_out`` and ``ring_data_out`` are low during the
                reset and for the first two ``ring_clk`` edges after it (three
                if the first edge misses the release), and then pass every
                byte with one cycle of delay. Every register reads its reset
                value, STATUS bits 1 and 2 read 0, and a commit written after
                the reset reaches the core.
both            both of the above, so the block starts exactly as after
                power-up
=============== ===============================================================

Resets during a transfer between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset may begin in any ``core_clk`` cycle of a configuration transfer.
Whatever the cycle, the core leaves reset with no configuration, the ring side
sends the committed set again, and the core uses that set from the next
accepted sweep start after it has arrived. The commit stays pending until
then.

A core reset may also begin in any ``core_clk`` cycle of a refresh of the
counters. The refresh in flight is abandoned. Every read returns a value that
the counter held inside the window given under Counters, or zero once the
reset has begun, and from the fourth ``ring_clk`` edge of the reset only zero.
After the reset the counters read zero, and the next change shows within the
same counter window.
