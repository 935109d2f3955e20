r15: hand-off views for chip integration
========================================

The views of run r06 were written from the routed ECO stage (12_eco) and
served sign-off's own purposes, but three of them failed at chip level. The
work below was done on the layout that r07 signed off (commit afea274); the
release run r16 writes and checks the views of the released layout with the
same targets, and the model comparison was not repeated there.

The abstract closed every layer in use with one obstruction over the whole
block, Metal5 included, so the chip's router could not use the reserved
Metal5 tracks. Routed in a small top, a chip net on the block's first
reserved track (y = 0.42 um in the block) went round it in the margin
below::

    route: shape off the track on Metal5 at (19.580 9.560) to (2014.180 9.760)
    route: 0 wires across the block on the track, 5 other shapes, violations reported: 0
    FAIL: the abstract does not let a least-width Metal5 wire run along the reserved track

The abstract is now written with Metal1 to Metal4 closed, one Metal5
obstruction in each slot between reserved tracks and TopMetal1 closed
between the supply straps. The slots keep 0.21 um to a least-width wire on
each track and carry a design rule width of 0.20 um. With plain 0.64 um
slots the router still went round the block, because the kit's spacing
table asks 0.24 um beside a wire 0.39 um wide or more. The own abstract
check reads the reserved tracks from the layout's DEF and the spacing table
from the kit's technology LEF. On the old abstract it reports::

    too near a reserved track: obstruction at (0.000 0.000) to (1974.240 1341.900): over the track at y = 0.42, 0.600 um needed
    MISS: 1 shapes on Metal5, 1065 closer to a reserved track than the kit's spacing

On the new one it passes with 1,066 Metal5 shapes, and a chip net on the
middle reserved track (532 of 1,065) routes as one straight wire with no
violation::

    route: 1 wires across the block on the track, 0 other shapes, violations reported: 0

Every corner's model and SPEF were extracted with the nominal rules of the
open flow's platform. Each is now extracted once with the kit's rules and
cut resistances, with the capacitance scaled to the corner as sign-off does
it. The clock ports' driving cell had stayed in the models, because
``set_input_transition`` does not override a driving cell. The models are
now written from the written SDC without the clock ports' driving cell, in
a mode of their own.

The slow model was placed in a small top with both clocks propagated,
budgets counted from the reference register's arrival as sign-off counts
them (1.637 ns late for setup, 1.481 ns early for hold, both without the
clock port's driver) and compared with sign-off's slack of the same port
paths (func, slow, worst endpoint of each port). Slacks in ns:

=============================== ========== ============ ============
port path                       sign-off   model before model after
=============================== ========== ============ ============
``sample_data[0]`` setup        2.924      2.855        2.928
``sample_data[0]`` hold         0.658      0.717        0.672
``encoder_tick`` setup          3.390      3.310        3.394
``encoder_tick`` hold           0.596      0.667        0.610
``pixel_ready`` setup           0.477      0.377        0.454
``pixel_ready`` hold            0.812      0.822        0.828
``pixel_data[0]`` output setup  3.440      3.576        3.442
``pixel_data[0]`` output hold   1.179      1.000        1.159
``pixel_valid`` output setup    3.805      3.844        3.771
``pixel_valid`` output hold     0.940      0.788        0.922
=============================== ========== ============ ============

The model now follows sign-off within 34 ps on every path. It is up to 4 ps
optimistic for setup on the sample, encoder and pixel data paths and 14 to
16 ps optimistic for input hold, and pessimistic elsewhere. Before, the
clock-to-output was 136 ps optimistic for setup on ``pixel_data[0]``.
Counted from the mean arrival instead (1.559 ns), every model slack rises
by 78 ps, the 5% derate on the reference register's own clock path, which
sign-off counts.

Only the functional SDC was written before, and the source files source
the sign-off command's helpers. Each mode's SDC is now written with its
budgets resolved to a ``-reference_pin``, and a shift model is written at
slow and fast. The written pins differ from sign-off's own choice
(``u_back.u_reader.capture[218]`` against ``u_status.held_speed_errors[11]``
at slow), because several registers lie within a picosecond of the mean.
The own SDC check reads both files on the hand-off netlist and the slow
SPEF with no warning, and gives setup +0.036 ns and hold +0.409 ns in func
and setup +18.122 ns in shift (sign-off +0.035, +0.410 and +18.180). With a
budget against a register that the netlist does not hold it fails::

    [WARNING STA-0363] pin 'u_front.u_capture.stale_sample$_DFF_PP0_/CLK' not found.
    [ERROR STA-0130] set_input_delay: -reference_pin names nothing.
    FAIL: 3 lines of the hand-off constraints warn

All five view sessions take 30 s on four threads.

===================================== ================== ==================
view                                  before             after
===================================== ================== ==================
reserved tracks open in the abstract  0 of 1,065         1,065 of 1,065
chip net on a reserved track          round the block    straight, 0 DRC
model and SPEF parasitics             nominal rules      each corner's RC
worst model gap to sign-off (slow)    179 ps             34 ps
self-contained SDC                    none               func and shift
shift mode models                     none               slow and fast
===================================== ================== ==================

The comparison covers the slow functional model only. The shift models,
the typical and fast models and the ring ports were not compared with
sign-off, and the abstract was not tried in a router other than the
project's own. The SPEF of each corner was not compared net by net with
sign-off's extraction.
