Swath deskew block integration
==============================

The swath deskew block is delivered as one flat hard block on IHP SG13G2,
with its eight swath buffer macros inside. You place it between the
focal-plane readout on its west edge and the compressor on its east edge,
feed the encoder on its south edge, and string the register ring, the test
pins, the clocks and the resets through its north edge. What the ports do is
specified in *Swath deskew block interface*. This document gives what you
need to build the chip around the block.

The tables of pins, supplies, clock arrivals and scan chains are generated
from the routed layout, the constraints, the scan stitching log and the
sign-off reports of both grades of the run that they name, by ``make
integration-tables RUN=rNN``. The grades share the layout, so the script
stops when their reports give different clock figures, and ``make
integration-tables-failing`` must see it stop on a 125 MHz report with
50 ps more skew.

Hand-off views
--------------

Every view is built from the checkout by make. ``make handoff`` writes them
into build/views, checks them and adds the rule report, and ``make signoff``
builds them after the full sign-off runs of both speed grades, whose
parasitics they take. Each timing model and its SPEF are written in a
session with one mode and one corner loaded, so the fast model keeps the
fast corner's clock-to-output.

======================== =========================================== ================================================
view                     file in build/views                         contents
======================== =========================================== ================================================
GDS                      swath_deskew.gds                            the routed block with its metal fill
abstract LEF             swath_deskew.lef                            pins, Metal1 to Metal4 closed, Metal5 closed
                                                                     between the reserved tracks, TopMetal1 closed
                                                                     between the supply straps
netlist                  swath_deskew.v                              the routed, scan-inserted netlist without fill
Liberty, func            swath_deskew_slow.lib,                      the functional mode at each corner
                         swath_deskew_typical.lib,
                         swath_deskew_fast.lib
Liberty, shift           swath_deskew_shift_slow.lib,                scan shift and capture at 25 MHz
                         swath_deskew_shift_fast.lib
SPEF                     swath_deskew_slow.spef and the same for     the block's parasitics at each corner
                         typical and fast
SDC                      swath_deskew_func.sdc (115 MHz),            each mode's constraints, self-contained
                         swath_deskew_func_125.sdc (125 MHz),
                         swath_deskew_shift.sdc
rule report              swath_deskew_rules.txt                      the routed block's own rule check
======================== =========================================== ================================================

The four-macro derivative has views of its own, with their own names and
folder, which its own section lists.

The block comes in two speed grades, 115 MHz and 125 MHz, which are one
layout signed off at two ``core_clk`` periods in the functional mode. Only
the functional constraints differ between them:

======== ====================================== ===========================================
grade    functional constraints                 views that serve both grades
======== ====================================== ===========================================
115 MHz  swath_deskew_func.sdc, 8.695 ns        GDS, abstract LEF, netlist, SPEF, the five
125 MHz  swath_deskew_func_125.sdc, 8.000 ns    Liberty models and swath_deskew_shift.sdc
======== ====================================== ===========================================

One set of Liberty models serves both grades because a model holds the
layout's delay arcs, the setup, hold and pulse width checks at its ports and
the block's own minimum period. None of these depends on the period, which
your chip constraints set. The models are written from the 115 MHz
constraints. ``make handoff`` writes them again at every corner in sessions
with the 125 MHz constraints and the 125 MHz sign-off's parasitics, and
stops unless each equals the delivered model line for line. The minimum
period of ``core_clk`` in the models lies below 8.000 ns at every corner
(views of run r37, the release layout):

======== ========================= =========================
corner   ``core_clk`` minimum      ``ring_clk`` minimum
         period (ns)               period (ns)
======== ========================= =========================
slow     7.885                     6.046
typical  4.918                     3.660
fast     3.313                     2.334
======== ========================= =========================

The minimum period includes the block's 0.26 ns setup uncertainty, so at
slow it leaves 0.115 ns at 8.000 ns, where sign-off measured 0.124 ns.

The SPEF files are those of the sign-off run on the same layout, and each
timing model is written from its corner's file. Sign-off extracts once with
the kit's rules and the cut resistances of its technology LEF, and scales
the capacitance to the corner (1.12 at slow, 1.0 at typical and 0.88 at
fast, resistance unscaled). ``make handoff`` stops when build/signoff holds
no run of the layout, which it tells by the checksum of the routed DEF in
the sign-off report. The views do not use the place-and-route tool's own
extraction, because that reads 3% more capacitance on the same layout, most
of it on short nets such as the port nets (run r22). Each model is timed
with the Liberty files that the layout flow uses for its corner.

The SDC files need nothing beyond the netlist and the libraries. Every port
budget of the source constraints counts from the mean clock arrival at the
block's registers, and the written files name the register whose clock pin
lies nearest that mean as the ``-reference_pin`` of each delay, resolved at
the slow corner. Read them with the netlist and a SPEF to time the block
alone. At chip level, count the budgets from these arrivals at the block's
clock pins, which are the same in both grades (views of run r37):

============ ============ ============ ============
clock        slow (ns)    typical (ns) fast (ns)
============ ============ ============ ============
core_clk     1.661        1.065        0.728
ring_clk     1.218        0.756        0.496
============ ============ ============ ============

These are the means without a driver on the clock ports, as in the models.
The source constraints drive every input with an ``sg13g2_buf_2``, which
adds 0.08 ns at ``core_clk`` and 0.19 ns at ``ring_clk`` at the slow corner.
In release 1.0 the means were 1.64 ns and 0.42 ns at slow. The tree of
release 1.1 bounds each leaf cluster to 150 um, and the ``ring_clk``
arrival rose with it; the levels of that tree were not compared.
The clock ports' driving cell is left out of the models, because the chip's
own clock tree drives the block. The models leave out path exceptions with
``-through`` or ``-to``, so they may be slightly tight on the reset inputs.

The models' clock-to-output arcs carry no derate, while their setup and
hold checks carry the block's 5%. Time them under the chip's own 5% derate
on cell delays, as sign-off times the block. ``make views-compare`` places
each of the five models in a small top with the clocks, derates, drivers and
loads of each grade's sign-off, and compares every port's worst setup and
hold slack with that sign-off's on the same layout. It fails on a difference
over 10 ps at either grade. On the layout of release 1.1 every port path of
every model follows sign-off within 3.1 ps, on setup and on hold (run r22).
On release 1.2 every port path of all five models follows sign-off within
10 ps (run r29). On the release 1.3 layout every port path of all five
models follows both grades' sign-off within 7 ps, with the same
differences at both grades (run r37). The tool
that writes the models times each cell input on its own, as the Liberty
tables and sign-off do; by default it counted a signal and its inverse on
one cell as switching together, which had made the models' ``pixel_ready``
hold up to 39 ps smaller than sign-off's (r28).

The abstract leaves every reserved Metal5 track open across the block and
closes the rest of each layer that the block uses. Its obstructions in the
views of run r16 are:

========== ================================================ ==========================================
layer      obstruction                                      open to the chip
========== ================================================ ==========================================
Metal1 to  one rectangle over the whole die                 nothing
Metal4
Metal5     1,066 rectangles across the full die width, with every reserved track, for one least-width
           a design rule width of 0.20 um: one in each      (0.20 um) wire
           0.64 um slot between two reserved tracks (y =
           0.73 + 1.26 k to 1.37 + 1.26 k um), 0.11 um
           at the south edge and 0.53 um at the north edge
TopMetal1  everything but the 77 supply straps              the straps, which are the supply pins
TopMetal2  none                                             the whole block
========== ================================================ ==========================================

Each Metal5 obstruction keeps 0.21 um from a least-width wire on either
neighbouring track. The block's own shapes in a slot keep the spacing that
their real widths need, and without the design rule width a router would
ask 0.24 um of the 0.64 um slot and leave the track unused. Your router can
then place only least-width wires on the reserved tracks over the block.

Three checks of the views run with ``make handoff``:

===================================== ==========================================================
target                                what it checks
===================================== ==========================================================
``make abstract-check``               no obstruction or pin shape on Metal5 comes nearer a
                                      reserved track than the kit's spacing table allows,
                                      Metal1 to Metal4 are closed, the supply pins lie on
                                      TopMetal1 and nothing lies on TopMetal2
``make views-route``                  a chip net routed over the abstract in a small top runs
                                      as one least-width Metal5 wire along a reserved track
``make views-check``                  the three SDC files read on the netlist and the slow
                                      SPEF without a single warning
===================================== ==========================================================

``make abstract-check-failing`` closes Metal5 over the whole block, as the
bloated abstract did, and ``make views-check-failing`` adds a budget against
a register that the netlist does not hold. Both checks must then fail.
``make views-grade-failing`` writes the slow 125 MHz model from constraints
with a setup uncertainty of their own (0.30 ns), which raises the model's
minimum period, and the views must then stop. ``make views-compare-failing``
compares the fast model with both grades' sign-off at slow, which must fail
at both.

Outline and pins
----------------

The die is 1974.24 x 1341.90 um, with the core 7.68 um inside it on the west
and east and 7.56 um on the south and north. The outline is sized from the
synthesized unit areas until RTL freeze, and is frozen then. Metal1 to Metal4
are blocked over the macros, and the block uses Metal1 to Metal5 everywhere
else.

Pins are placed by edge, each group within the span that the floorplan gives
it. Spans are in die coordinates:

====== ======================================== ===== ====== ===========================
edge   ports                                    pins  layer  span allowed (um)
====== ======================================== ===== ====== ===========================
west   ``sample_data[55:0]`` (rows 0 to 3)      56    Metal3 y 863.28 to 1143.00
west   ``sample_data[111:56]`` (rows 4 to 7)    56    Metal3 y 198.90 to 476.82
west   ``sample_valid``,                        3     Metal3 y 476.82 to 863.28
       ``sample_sweep_start``,
       ``sample_reverse``
south  ``encoder_count``, ``encoder_tick``      25    Metal4 x 7.68 to 251.52
east   ``pixel_valid``, ``pixel_ready``,        83    Metal3 y 476.82 to 863.28
       ``pixel_data``, ``pixel_line``,
       ``pixel_last``
north  ``ring_*``, ``scan_*``, ``test_mode``,   39    Metal4 x 7.68 to 251.52
       ``core_rst_n``
north  ``core_clk``                             1     Metal4 x 1036.00 to 1076.16
====== ======================================== ===== ====== ===========================

The pins are placed by wire length within their spans, so a rebuilt layout
can move them within the spans. Take the positions from the run that you
integrate. The clock column gives the clock that each pin is timed against
in both modes. The resets have none, because they are asynchronous, and
neither do ``scan_en`` and ``test_mode``, which the port budgets time by
mode.

.. include:: integration_pins.rst
   :start-after: .. signal pins
   :end-before: .. supply pins

Supplies and top layers
-----------------------

The block's supply pins are its TopMetal1 straps, which run the full core
height and alternate between VDD and VSS. Nothing else of the block is on
TopMetal1, and the block draws nothing on TopMetal2. TopMetal2 over the
block belongs to the chip, which connects the straps from there, so every
TopMetal2 rule over the block is the chip's to meet (see Metal fill and
TopMetal2).

.. include:: integration_pins.rst
   :start-after: .. supply pins

Static drop is limited to 2% of the supply on each rail, measured inside the
block from its TopMetal1 straps, which sign-off feeds at every pin shape.
The drops of the levels add, so the chip's drop from its supply to these
straps comes on top of the block's. Plan the chip grid so that its own
share and the block's 2% together stay within the chip's limit.

Reserved Metal5 tracks
----------------------

Every third Metal5 track across the block is reserved for the chip's
housekeeping routes, on the kit's Metal5 pitch of 0.42 um:

============================== ===================================================
item                           value
============================== ===================================================
layer and direction            Metal5, horizontal
track centres                  y = 0.42 + 1.26 k um, k = 0 to 1,064, in die
                               coordinates
length                         the full die width, x 0 to 1974.24 um
wire on a track                one wire of the kit's least width (0.20 um)
block shapes beside a track    the kit's spacing to that wire, and 0.42 um for
                               clock wires
block shapes between tracks    Metal5 grid straps (0.58 um) and horizontal clock
                               wires, centred in the slots (y = 1.05 + 1.26 k um)
============================== ===================================================

Every shape of the block on Metal5, whether grid strap, via, signal or clock
wire, keeps its spacing to a least-width wire on each track, and the rule
report of the hand-off confirms it. Route only least-width wires on the
reserved tracks over the block, and nothing else on Metal1 to Metal5 there.

Metal fill and TopMetal2
------------------------

The hand-off GDS carries filler shapes on Metal1 to Metal4 and Activ, in its
top cell, away from the macros, from every cell on the front-end layers and
from the reserved Metal5 tracks. With them the kit's density deck passes
every rule but three, which are left to the chip together with the
TopMetal2 spacing rule:

========= ============================================ ===================================
rule      meaning                                      why the block leaves it
========= ============================================ ===================================
M5.j      global Metal5 density at least 35%           no Metal5 filler fits between the
                                                       reserved tracks' keep-outs
M5Fil.h   Metal5 density at least 25% in any           as M5.j; the chip's wires on the
          800 x 800 um window                          reserved tracks add to it
TM2.c     global TopMetal2 density at least 25%        TopMetal2 over the block is the
                                                       chip's
TM2.bR    5 um between TopMetal2 lines where one is    as TM2.c; it holds in the chip's
          wider than 5 um and they run side by side    power straps and rings over the
          for more than 50 um                          block too
========= ============================================ ===================================

The slots between the keep-outs of the reserved tracks are 0.64 um wide, and
the kit's least Metal5 filler is 1.0 um wide, so Metal5 stays at its drawn
density of about 15%. Fill Metal5 at chip level where the chip frees reserved
tracks, or count the chip's own wires on them.

Clocks
------

============== ======================== ====================================================
port           frequency                at the boundary
============== ======================== ====================================================
``core_clk``   115 MHz (8.695 ns), or   one buffer at the pin, which drives the trunk down
               125 MHz (8.000 ns) in    the column gap to the root at the core's centre
               the 125 MHz grade, and
               25 MHz in shift
``ring_clk``   25 MHz, asynchronous     its own tree from the pin above the west strip
               to ``core_clk``
============== ======================== ====================================================

No port carries a divided clock. Your clock tree sees the arrivals below as
the insertion delay of the block:

.. include:: integration_clocks.rst
   :start-after: .. clock arrivals
   :end-before: .. scan chains

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain:

============== ========== ============= ================================= ==========================================
port           domain     minimum low   while low                         first transfer after the release
============== ========== ============= ================================= ==========================================
``core_rst_n`` core_clk   80 ns (two    ``pixel_valid`` low, columns and  a column, tick or ready taken in at the
                          ``ring_clk``  ticks ignored, core state and     third ``core_clk`` edge after
                          cycles)       counters cleared, the ring keeps  ``core_rst_n`` rises (the fourth if the
                                        working                           first edge misses it)
``ring_rst_n`` ring_clk   80 ns (two    ``ring_*_out`` low, incoming      the byte of the third ``ring_clk`` edge
                          ``ring_clk``  bytes dropped, working registers  after ``ring_rst_n`` rises (the fourth if
                          cycles)       at their reset values, the core   the first edge misses it)
                                        keeps imaging
============== ========== ============= ================================= ==========================================

The resets may be asserted alone or together, in any state. Because every
release is retimed inside the block, the chip's reset nets need no timing to
the block beyond the minimum length. While ``test_mode`` is high, the
synchronizers are bypassed and the pin reset acts directly.

Port budgets
------------

Every output of the block is driven straight from a flop, and every input
except ``pixel_ready`` is captured in a flop at its pin. ``pixel_ready``
pops the output queue's head within the cycle. The budgets below are the
delays that the chip may use outside the block. They are counted from the mean
clock arrival at the block's registers, so balance the chip's clock at the
neighbouring registers to that arrival, not to the clock pin. The minimum
delay is 0 ns on every port, so an input must not change before that arrival,
and an output may change at once after it. Inputs are timed with an
``sg13g2_buf_2`` driver and outputs with a 20 fF load. The budgets are the
same in both grades, because they are the neighbours' own delays, which a
faster clock does not shorten.

=================================================== ========== =============== ==============
ports                                               clock      func (ns)       shift (ns)
=================================================== ========== =============== ==============
``sample_*`` inputs                                 core_clk   4.3 in          16 in
``encoder_*`` inputs                                core_clk   3.9 in          16 in
``pixel_ready``                                     core_clk   4.3 in          16 in
``pixel_valid``, ``pixel_data``, ``pixel_line``,    core_clk   3.5 out         16 out
``pixel_last``
``ring_frame_in``, ``ring_data_in``                 ring_clk   16 in           16 in
``ring_frame_out``, ``ring_data_out``               ring_clk   16 out          16 out
``scan_in[6:0]``, ``scan_out[6:0]``                 core_clk   4.3 in, 3.5 out 16 in, 16 out
``scan_in[7]``, ``scan_out[7]``                     ring_clk   4.3 in, 3.5 out 16 in, 16 out
``scan_en``                                         both       held at 0       16 in
``test_mode``                                       none       held at 0       held at 1
=================================================== ========== =============== ==============

Spare cells and metal revisions
-------------------------------

From release 1.1 the block carries 57 clusters of spare cells over its
standard-cell areas, so that a fix found after the chip's base layers are
made needs new metal and via masks only. The block then changes only in
metal and vias up to Metal5: its cells, pins, outline, clock tree, supply
straps on TopMetal1 and reserved Metal5 tracks stay as released, and so does
every layer below Metal1, fill included. Read REVISION (ring address 0x03)
to tell the masks apart. It reads 0x10 in release 1.1, and a released
metal-only change raises its low four bits. Release 1.0 reads 0x00 there.

A metal-only change comes with its own GDS, netlist, SPEF and timing
models, written as for a release, and with the same pins and abstract.

Register ring
-------------

The block answers on the register ring to the block identifier ``0x5D`` in
byte 0 of a frame. Frames with other identifiers pass unchanged, and every
byte and frame strobe passes from ``ring_*_in`` to ``ring_*_out`` with one
``ring_clk`` cycle of delay, which adds to the ring's length in cycles. The
identifier is the ``RING_ID`` constant of the design package, so keep it
unique on the chip's ring, and change the package if another block needs it.

Scan
----

The block has full scan on eight chains, with ``scan_in[k]`` at the start and
``scan_out[k]`` at the end of chain k. No chain crosses between the clocks,
so each chain is shifted by the clock of its own domain:

.. include:: integration_clocks.rst
   :start-after: .. scan chains

To test the block, hold ``test_mode`` high for the whole test, run both clocks
at 25 MHz, and raise ``scan_en`` to shift. ``scan_en`` opens every clock gate
and disables the swath buffer macros, so a shift never reads or writes the
memory. In capture, with ``scan_en`` low, the resets come straight from their
pins. The shift mode times both the shift and the capture paths at 40 ns. The
macros are not on any chain, and their BIST ports are tied off inside the
block, so scan does not test the memory contents.

Drive both clocks from one tester waveform, in phase at the block's pins. A
capture clocks both ends of every path between the clocks on the same edge,
and the shift mode checks hold on those paths with no skew between the pins.
At the fast corner the paths into ``core_clk`` hold by 0.136 ns and those
into ``ring_clk`` by 0.332 ns (the derivative: 0.207 and 0.378 ns, run r54).
Keep ``ring_clk`` from reaching its pin earlier than ``core_clk`` by more
than the first figure, and ``core_clk`` earlier than ``ring_clk`` by more
than the second. The shift Liberty models do not show these paths, so the
chip's own timing cannot check them.

Four-macro derivative
---------------------

The derivative ``swath_deskew_1024x64`` has the function, ports, cycles,
register map, port budgets, resets, register ring, scan chains and
manufacturability rules of the block above, with four
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` in place of the eight 512x64 macros.
The sections above hold for it except where this one says otherwise. Read
REVISION (ring address 0x03) to tell the products apart: the derivative reads
0x40 and the eight-macro block of release 1.3 reads 0x30. A released
metal-only change of the derivative raises the low four bits, as on the
block.

Both products are delivered as the cell ``swath_deskew``. The abstract's
macro, the Liberty cell, the netlist's module and the GDS top cell carry that
name in both, and so do the modules and instances inside. A chip therefore
takes one of the two products, never both, and only the view file names tell
them apart.

Speed grade
~~~~~~~~~~~

The derivative is offered at 115 MHz (8.695 ns) only. The 1024x64's read at
slow takes 7.6 to 8.0 ns with the 5% derate, which leaves no room for the
capture and the uncertainty in an 8.000 ns cycle, so it has no 125 MHz grade,
no 125 MHz constraints and no 125 MHz views. Its sign-off of run r52 gives
+0.258 ns of setup slack at slow on 8.695 ns, on a lane path, and +0.282 ns on
the macro read into its capture register. The minimum period of ``core_clk``
at slow is therefore 8.437 ns, and the slow timing model gives 8.438 ns.
The models of r50, written from r45's layout, which has the same slacks,
give these minimum periods:

======== ========================= =========================
corner   ``core_clk`` minimum      ``ring_clk`` minimum
         period (ns)               period (ns)
======== ========================= =========================
slow     8.438                     6.834
typical  5.312                     4.147
fast     3.498                     2.640
======== ========================= =========================

Views
~~~~~

``make DESIGN=swath_deskew_1024x64 handoff`` writes the derivative's views
into build/views_1024x64 from its own sign-off run in build/signoff_1024x64,
whose parasitics they take, and runs the same checks as for the block: the
abstract check, the chip route over the abstract, the constraints check and
their failing cases. The views check reads the functional and shift
constraints. Every file name begins with ``swath_deskew_1024x64``:

======================== =========================================== ================================================
view                     file in build/views_1024x64                 contents
======================== =========================================== ================================================
GDS                      swath_deskew_1024x64.gds                    the routed block with its metal fill
abstract LEF             swath_deskew_1024x64.lef                    as the block's, with the reserved Metal5 tracks
                                                                     open
netlist                  swath_deskew_1024x64.v                      the routed, scan-inserted netlist without fill
Liberty, func            swath_deskew_1024x64_slow.lib,              the functional mode at 115 MHz at each corner
                         swath_deskew_1024x64_typical.lib,
                         swath_deskew_1024x64_fast.lib
Liberty, shift           swath_deskew_1024x64_shift_slow.lib,        scan shift and capture at 25 MHz
                         swath_deskew_1024x64_shift_fast.lib
SPEF                     swath_deskew_1024x64_slow.spef and the      the block's parasitics at each corner
                         same for typical and fast
SDC                      swath_deskew_1024x64_func.sdc (115 MHz),    each mode's constraints, self-contained
                         swath_deskew_1024x64_shift.sdc
rule report              swath_deskew_1024x64_rules.txt              the routed block's own rule check
======================== =========================================== ================================================

Each model and SPEF is written in a session with one mode and one corner
loaded, as for the block. ``make DESIGN=swath_deskew_1024x64 views-compare``
compares every port's worst setup and hold slack of the five models with the
derivative's sign-off and fails on a difference over 10 ps. On the release
layout (r52) every port path of the five models follows that sign-off within
5 ps on setup and 3 ps on hold.
``make DESIGN=swath_deskew_1024x64 integration-tables RUN=rNN`` writes the
pin, supply, clock and scan tables of this section. With one grade there is
no second report to hold to the same clock tree, so its failing case gives
the tables a sign-off report of another layout, which they must refuse.

At chip level, count the port budgets from these mean arrivals at the clock
pins, without a driver on the clock ports, as in the models (views of r52):

============ ============ ============ ============
clock        slow (ns)    typical (ns) fast (ns)
============ ============ ============ ============
core_clk     1.470        0.937        0.635
ring_clk     0.979        0.623        0.422
============ ============ ============ ============

Outline and macros
~~~~~~~~~~~~~~~~~~

The die is 1905.12 x 1262.52 um (2,405,252 um2), fixed at the derivative's
RTL freeze, with the core 7.68 um inside it on the west and east and 7.56 um
on the south and north (1889.76 x 1247.40 um). The four macros stand in two
rows around one channel, bank 0 to the north with its pins facing south and
bank 1 to the south, mirrored, with its pins facing north. Their lower left
corners in die coordinates, from the routed DEF of run r52:

================================================== ================= ===========
macro                                              lower left (um)   orientation
================================================== ================= ===========
``u_back.u_buffer.g_bank[0].g_lane[0].u_sram``     198.72, 918.50    R0
``u_back.u_buffer.g_bank[0].g_lane[1].u_sram``     1023.36, 918.50   R0
``u_back.u_buffer.g_bank[1].g_lane[0].u_sram``     198.72, 7.56      MX
``u_back.u_buffer.g_bank[1].g_lane[1].u_sram``     1023.36, 7.56     MX
================================================== ================= ===========

Metal1 to Metal4 are blocked over the macros, as on the block.

Pins
~~~~

The derivative has the block's 263 signal pins on the same edges, layers and
shapes: Metal3 pins of 0.72 x 0.20 um on the west and east edges, Metal4 pins
of 0.20 x 0.72 um on the north and south edges. Their positions differ,
because the die is smaller and the sample and pixel pins face the one channel
between the macro rows. The centres by edge, from the generated tables of
both products:

====== ======== ================================ ================================
edge   pins     block, run r37 (um)              derivative, run r52 (um)
====== ======== ================================ ================================
west   115      y 430.500 to 910.140             y 555.660 to 732.060
south  25       x 228.000 to 251.040             x 175.200 to 198.240
east   83       y 477.540 to 632.100             y 344.820 to 618.660
north  40       x 8.160 to 1056.000              x 8.160 to 1003.200
====== ======== ================================ ================================

``core_clk`` stands at x 1003.20 um on the north edge, over the centre of the
column gap between the macro columns (x 983.20 to 1023.36 um). Take the
positions from the run that you integrate:

.. include:: integration_pins_1024x64.rst
   :start-after: .. signal pins
   :end-before: .. supply pins

Supplies, tracks and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are TopMetal1 straps, as on the block:

.. include:: integration_pins_1024x64.rst
   :start-after: .. supply pins

The reserved Metal5 tracks follow the block's rule over the smaller die: 1,002
tracks at y = 0.42 + 1.26 k um, k = 0 to 1,001, across the full die width.
The abstract closes Metal5 in the 1,003 slots between them and leaves every
track open for one least-width wire.

Sign-off of run r52 measured 42.23 mW on the sustained workload at the
typical corner, against the specification's limit of 43.0 mW, and the static
drop in the table above. Sign-off weighs the macros' clock energy as if their
enable pins were independent, while a macro is enabled only to read or to
write; weighed by the states that occur, the derivative draws 48.69 mW
(``make DESIGN=swath_deskew_1024x64 macro-state-power``, r52), over the limit.
Plan the chip's supply for the higher figure.

Clocks and scan
~~~~~~~~~~~~~~~

The clocks, modes and constraints are those of the 115 MHz grade, and your
clock tree sees these arrivals as the insertion delay of the block:

.. include:: integration_clocks_1024x64.rst
   :start-after: .. clock arrivals
   :end-before: .. scan chains

The scan chains are shifted as on the block:

.. include:: integration_clocks_1024x64.rst
   :start-after: .. scan chains
