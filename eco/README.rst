Metal-only ECOs
===============

A metal-only ECO changes the released block with metal and via layers alone,
so that the chip's base-layer masks stay as they are. It starts from the
released routed database and its filled stream, rewires spare cells, tie
cells and existing pins by a netlist patch, and is judged by a sign-off
configuration of its own with a ``[frozen]`` table. The released RTL and
layout scripts are never edited: each ECO keeps its changes as patches in a
folder of its own here, and ``make`` applies them to a copy.

The ECOs here are mapped onto the base of release 1.2 (commit cc44088; the
release is commit bb93069), the clock-gated block with REVISION 0x20. Until
they are mapped onto the release 1.3 base (REVISION 0x30), ``make eco-*``
serves release 1.2's commit alone: check out bb93069, build its base with
``make signoff``, and run them there. On later commits the patches name
nets and a REVISION value that the base no longer has. Every register word of that base
has a clock gate of its own, named after the word in the routed netlist
(``u_ring.u_registers.g_anchor_2_.anchor_byte_gate`` for ANCHOR2, for
example), so an ECO can change one word's load condition by moving the
gate's ``GATE`` pin alone.

=========== ======================================= ==============================
folder      change                                  spare cells
=========== ======================================= ==============================
revision    metal revision 1: REVISION reads 0x21   none, the bit's own tie pair
logic       STATUS bit 3 is set once a commit has   ``ring_clk`` flop, NOR, AOI,
            reached the core, and only a ring reset inverter, NAND and AND of
            clears it                               cluster 05
enable      ANCHOR2 also takes a write at 0x0B, the NOR and AND of cluster 04
            unused address above it
hold        one data pin of a swath buffer macro is two delay cells of channel
            moved onto its register's own net, and  cluster 52
            its hold is met with two spare delay
            cells in series
=========== ======================================= ==============================

None of the four is part of a release. The ``enable`` change has no use of
its own. It was chosen because it alters the load condition of exactly one
gated word, the testbench can see it through the ring, and it needs only two
spare gates in front of the gate's enable. The ``hold`` change leaves the
function as it is. Every data and mask pin of a macro already carries its
lane's pixel or group register, four copies of each bit, so a functional
change on one pin would only corrupt the stored pixels. The pin is therefore
moved onto the output of its own register, which takes out the hold cells
that the base's repair put on its path and opens a hold need at the macro.
On the release 1.2 base all four reach ``SIGNOFF PASS`` (run r30).

Running an ECO
--------------

Build the release 1.2 base first (``make signoff``), then run the ECO by its
folder name, for example ``make eco-revision``. Every step runs in
``build/eco_NAME``:

#. The RTL, model and testbench are copied, ``rtl.patch`` and
   ``bench.patch`` are applied to the copies where the ECO has them, and a
   design description that names the copies is written.
#. The patched RTL is synthesized with clock gating, its gates are grouped
   one a word as in the base, and every testbench run is repeated on it.
#. The stage ``flow/eco_metal.tcl`` applies ``patch.tcl`` to a copy of the
   released routed database and routes the touched nets again. The stage is
   also run with a patch that places a buffer, which it must refuse, and for
   the ``hold`` ECO with the patch less its delay cells, which it must refuse
   on hold at the fast corner (``tests/cases/eco_hold_timing.tcl``).
#. The stream is written, metal fill is placed again, and the front-end fill
   is copied from the released stream.
#. The project's own checks run on the changed block: routed rules, clocks,
   spare cells, fill, front-end layers, scan shift and reset X.
#. The synthesis of the patched RTL is proved equal to that RTL, and the
   routed netlist equal to that synthesis, with the clock gates read as the
   enables of their flops. A proof of the routed netlist against the RTL
   directly leaves the multipliers undecided after half an hour, because the
   layout's repairs restructure them.
#. The sign-off command runs with ``signoff/swath_deskew_eco_NAME.toml``.

``make eco-variant ECO_NAME=NAME`` stops before the sign-off command.

Set ``ECO_BASE`` to take the released database from a folder other than
``build/pnr``, and ``ECO_RTL_FROM`` to copy the base's RTL from a folder
other than ``rtl``. The base's filled stream must be newer than its routed
database. A rebuild that saves the same database again leaves the stream
older, and the ECO then stops, so fill the base again first. ``ECO_DIR``
moves the build folder, and the sign-off configurations then need ``-D
eco=FOLDER``.

The sign-off's record check compares the ECO's main figures with its own
rows in ``runs/signoff.csv``. Run the first whole sign-off of an ECO on a
new base with ``--record``, and commit the rows it writes.

The front-end check compares a checksum of every layer below Metal1 in the
kit's layer table, contacts and fill included, with ``runs/front_end.sha256``.
Write that file from the released stream once, at the release, with ``make
front-end-record``, and commit it. ``make front-end-check`` then compares the
stream in ``PNR_FILL_DIR`` with it and lists every layer that differs.

The ECOs of release 1.1, a metal revision and the same status bit on that
release's nets, run in a clone checked out at the release's commit
(``git checkout 301c605``), because a clone carries no release tags.

Writing a patch
---------------

The patch is a Tcl list of connections on cells that already exist. Map it
by hand from the synthesis of the patched RTL onto the spare cells of the
nearest cluster (see *Spare cells and metal-only changes* in the
specification). The net names of the base come from its routed netlist,
``build/pnr/12_eco.v``, and change with every synthesis, so a patch is
mapped again for each base.

================================= ===============================================
command                           effect
================================= ===============================================
``eco_net NAME``                  creates an empty net
``eco_disconnect INSTANCE PIN``   takes the pin off its net
``eco_connect INSTANCE PIN NET``  puts an open pin on the net
================================= ===============================================

Brace instance, pin and net names that hold brackets, as in
``{u_ring.u_registers.g_revision[0].u_bit.u_high}`` or ``{A_DIN[54]}``. The
stage fails on a patch that creates, removes, moves or resizes a cell,
touches a clock net, or leaves a touched net without exactly one driver. A
net that is left with its driver alone stays, as the idle tie's net of each
REVISION bit does.

A new load condition for a gated word goes on the ``GATE`` pin of the
word's gate. Several gates can share one enable net, as the row gates of
the sample history do, so list the loads of the enable net first. Move the
``GATE`` pin of every gate of the changed word, and of no other word.

The touched nets are routed with the routing stage's procedure: the clock nets
above the leaves stay as routed under blockages that keep their double
spacing, the reserved tracks are drawn as the chip's wires, and every other net
is held as routed. Only where that leaves a violation are the neighbours freed
to make way, and the stage log counts the nets that then moved. The router
cures antennas with metal jumpers alone. A net that still breaks the antenna
rule stops the stage, which prints the nearest free spare diode to connect in
the patch.

The stage times the block before and after the change on wires extracted at
the slow and fast corners, and fails where the change leaves a negative
setup or hold slack that is worse than the base's, with the worst path
printed. A new path into a macro's data or mask pin needs up to 0.93 ns of
hold delay at slow, which two spare delay cells in series give. The stage
log ``build/eco_NAME/pnr/12_eco.log`` also lists the worst paths through
each touched net.
