Metal-only ECOs
===============

A metal-only ECO changes the released block with metal and via layers alone,
so that the chip's base-layer masks stay as they are. It starts from the
released routed database and its filled stream, rewires spare cells and tie
cells by a netlist patch, and is judged by a sign-off configuration of its own
with a ``[frozen]`` table. The released RTL and layout scripts are never
edited: each ECO keeps its changes as patches in a folder of its own here, and
``make`` applies them to a copy.

Running an ECO
--------------

The two trial ECOs here, ``revision`` and ``logic``, name nets of the
release 1.1 synthesis and expect its REVISION value (0x10), so you run them
in a checkout of release 1.1 (tag v1.1, commit 301c605), not on main. Main
has moved on to the next base-layer release (REVISION 0x20), whose synthesis
names its nets afresh, and that release maps the patches onto its own base.

Build the released block first (``make signoff``), then run the ECO by its
folder name, for example ``make eco-revision``. Every step runs in
``build/eco_NAME``:

#. The RTL, model and testbench are copied, ``rtl.patch`` and
   ``bench.patch`` are applied to the copies, and a design description that
   names them is written.
#. The patched RTL is synthesized and every testbench run is repeated on it.
#. The stage ``flow/eco_metal.tcl`` applies ``patch.tcl`` to a copy of the
   released routed database and routes the touched nets again.
#. The stream is written, metal fill is placed again, and the front-end fill
   is copied from the released stream.
#. The project's own checks run on the changed block: routed rules, clocks,
   spare cells, fill, front-end layers, scan shift and reset X.
#. The synthesis of the patched RTL is proved equal to that RTL, and the
   routed netlist equal to that synthesis. A proof of the routed netlist
   against the RTL directly leaves the multipliers undecided after half an
   hour, because the layout's repairs restructure them.
#. The sign-off command runs with ``signoff/swath_deskew_eco_NAME.toml``.

``make eco-variant ECO_NAME=NAME`` stops before the sign-off command.

Set ``ECO_BASE`` to take the released database from a folder other than
``build/pnr``. Its filled stream must be newer than its routed database.

The front-end check compares a checksum of every layer below Metal1 in the
kit's layer table, contacts and fill included, with ``runs/front_end.sha256``.
Write that file from the released stream once, at the release, with ``make
front-end-record``, and commit it. ``make front-end-check`` then compares the
stream in ``PNR_FILL_DIR`` with it and lists every layer that differs.

Writing a patch
---------------

The patch is a Tcl list of connections on cells that already exist. Map it
by hand from the synthesis of the patched RTL onto the spare cells of the
nearest cluster (see *Spare cells and metal-only changes* in the
specification).

================================= ===============================================
command                           effect
================================= ===============================================
``eco_net NAME``                  creates an empty net
``eco_disconnect INSTANCE PIN``   takes the pin off its net
``eco_connect INSTANCE PIN NET``  puts an open pin on the net
================================= ===============================================

Brace instance names that hold brackets, as in
``{u_ring.u_registers.g_revision[0].u_bit.u_high}``. The stage fails on a
patch that creates, removes, moves or resizes a cell, touches a clock net, or
leaves a touched net without exactly one driver, and the ECO run shows the
refusal once with a patch that places a buffer. A net that is left with its
driver alone stays, as the idle tie's net of each REVISION bit does.

The touched nets are routed with the routing stage's procedure: the clock nets
above the leaves stay as routed under blockages that keep their double
spacing, the reserved tracks are drawn as the chip's wires, and every other net
is held as routed. Only where that leaves a violation are the neighbours freed
to make way, and the stage log counts the nets that then moved. The router
cures antennas with metal jumpers alone. A net that still breaks the antenna
rule stops the stage, which prints the nearest free spare diode to connect in
the patch. Hold is met the same way, with spare delay cells in the patch.

The stage log ``build/eco_NAME/pnr/12_eco.log`` gives the setup and hold slack
at the slow and fast corners before and after the change, on extracted wires,
and the worst paths through each touched net.

Trials
------

=========== ===========================================================
folder      change
=========== ===========================================================
revision    metal revision 1: REVISION reads 0x11
logic       STATUS bit 3 is set once a commit has reached the core, and
            only a ring reset clears it
=========== ===========================================================

Neither trial is part of a release.
