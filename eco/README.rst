Metal-only ECOs
===============

A metal-only ECO changes the released block with metal and via layers alone,
so that the chip's base-layer masks stay as they are. It starts from the
released routed database and its filled stream, rewires spare cells, tie
cells and existing pins by a netlist patch, and is judged by a sign-off
configuration of its own with a ``[frozen]`` table. The released RTL and
layout scripts are never edited: each ECO keeps its changes as patches in a
folder of its own here, and ``make`` applies them to a copy.

The patches find their nets and cells by query on the base database: by the
names that the RTL gives registers, clock gates, macros and the REVISION tie
pairs, and by the connections of those cells, never by a generated name of
the netlist. Each query prints what it found in the stage log, and stops the
stage with the reason where the base does not have the structure that the
patch expects. A new base then needs an edit only where a query stops. Every register
word has a clock gate of its own, named after the word in the routed netlist
(``u_ring.u_registers.g_anchor_2_.anchor_byte_gate`` for ANCHOR2, for
example), so an ECO can change one word's load condition by moving the
gate's ``GATE`` pin alone.

Each ECO is signed off at both speed grades of the layout, as the base is:
``signoff/swath_deskew_eco_NAME.toml`` with the 115 MHz limits and the ECO's
design description at 8.695 ns, and ``signoff/swath_deskew_eco_NAME_125.toml``
with the 125 MHz limits and a description at 8.000 ns, so that the bench and
the power workload run at each grade's period.

=========== ======================================= ==================================
folder      change                                  spare cells
=========== ======================================= ==================================
revision    metal revision 1: REVISION reads 0x31   none, the bit's own tie pair
logic       STATUS bit 3 marks a completed commit   ``ring_clk`` flop, XNOR, NOR, two
                                                    NAND, mux, OR and AND of the
                                                    nearest cluster with a ``ring_clk``
                                                    flop
enable      ANCHOR2 also takes a write at 0x0B, the NOR and AND of the cluster nearest
            unused address above it                 the old decode and the gate
hold        one data pin of a swath buffer macro is two delay cells of the cluster
            moved onto its register's own net, and  nearest on the way from the
            its hold is met with two spare delay    register to the pin
            cells in series
=========== ======================================= ==================================

Only the revision ECO changes REVISION. The logic ECO's STATUS bit 3 reads 1
from one ``ring_clk`` cycle after bit 1 reads 0 with bit 2 set, also after
the set is sent again following a core reset, until a ring reset.

None of the four is part of a release. The ``enable`` change has no use of
its own. It was chosen because it alters the load condition of exactly one
gated word, the testbench can see it through the ring, and it needs only two
spare gates in front of the gate's enable. The ``hold`` change leaves the
function as it is. Every data and mask pin of a macro already carries its
lane's pixel or group register, four copies of each bit, so a functional
change on one pin would only corrupt the stored pixels. The pin is therefore
moved onto the output of its own register, which takes out the hold cells
that the base's repair put on its path and opens a hold need at the macro.
On the release 1.2 base all four reached ``SIGNOFF PASS`` with patches
mapped by hand (run r30). On the release 1.3 base the patches by query
map with no edit. In the one ``make signoff`` run of release 1.3.1 (commit
d2fde72, run r39), every ECO's build and own checks passed and all eight
ECO sign-offs gave ``SIGNOFF PASS``, revision, logic, enable and hold each
at 115 MHz and at 125 MHz, with their frozen tables and the kit's whole DRC
deck, setup +0.819 ns and +0.124 ns and power 41.40 mW and 44.95 mW as the
base. Release 1.2's patches serve commit bb93069 alone.

Running an ECO
--------------

``make signoff`` rebuilds every ECO from the base's routed and filled
layout and signs off all ten configurations, the base's two and the ECOs'
eight, side by side (see the README). To run one ECO alone on a built base,
give its folder name, for example ``make eco-revision``. Every step runs in
``build/eco_NAME``:

#. The RTL, model and testbench are copied, ``rtl.patch`` and
   ``bench.patch`` are applied to the copies where the ECO has them, and
   design descriptions that name the copies are written at 8.695 ns
   (``design.json``) and at 8.000 ns (``design_125.json``) by
   ``scripts/design_grade.py``.
#. The patched RTL is synthesized with clock gating, its gates are grouped
   one a word as in the base, and every testbench run is repeated on it at
   both periods (``make eco-front`` stops here).
#. The stage ``flow/eco_metal.tcl`` applies ``patch.tcl`` to a copy of the
   released routed database and routes the touched nets again. The stage is
   also run with a patch that places a buffer and with one whose query finds
   no register, both of which it must refuse, and for the ``hold`` ECO with
   the patch less its delay cells, which it must refuse on hold at the fast
   corner (``tests/cases/eco_hold_timing.tcl``).
#. The stream is written, metal fill is placed again, and the front-end fill
   is copied from the released stream.
#. The project's own checks run on the changed block: routed rules, clocks,
   spare cells, fill, front-end layers, scan shift and reset X.
#. The synthesis of the patched RTL is proved equal to that RTL, and the
   routed netlist equal to that synthesis, with the clock gates read as the
   enables of their flops. A proof of the routed netlist against the RTL
   directly leaves the multipliers undecided after half an hour, because the
   layout's repairs restructure them.
#. The sign-off command runs with ``signoff/swath_deskew_eco_NAME.toml``
   and then with ``signoff/swath_deskew_eco_NAME_125.toml``.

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
new base with ``--record`` (``SIGNOFF_OPTIONS=--record`` for ``make
signoff`` and ``make eco-NAME``), and commit the rows it writes. The ten
runs of ``make signoff`` all write that one file, so the target then checks
that every figure each run wrote stands there, and fails on a lost or
changed row. ``make signoff-record-failing`` shows the check missing the
rows of a run that a table has lost.

The front-end check compares a checksum of every layer below Metal1 in the
kit's layer table, contacts and fill included, with ``runs/front_end.sha256``.
Write that file from the released stream once, at the release, with ``make
front-end-record``, and commit it. ``make front-end-check`` then compares the
stream in ``PNR_FILL_DIR`` with it and lists every layer that differs.

The ECOs of release 1.1, a metal revision and the same status bit on that
release's nets, run in a clone checked out at the release's commit
(``git checkout 301c605``), because a clone carries no release tags.

The four-macro derivative
-------------------------

The derivative ``swath_deskew_1024x64`` keeps the spare clusters and the
metal-programmable REVISION of the eight-macro block, so its metal-only
ECOs are built by the same stage and checks. Each one has a folder of its
own here, named after the derivative, and never shares a name, a folder or
a record with an ECO of the eight-macro block.

============================ ======================================= ==================================
folder                       change                                  spare cells
============================ ======================================= ==================================
revision_1024x64             metal revision 1 on base-layer release  none, the bit's own tie pair
                             4: REVISION reads 0x41
============================ ======================================= ==================================

Build and check one with ``make DESIGN=swath_deskew_1024x64 eco-variant
ECO_NAME=revision_1024x64``. The base is the derivative's routed and filled
layout in ``build/pnr_1024x64`` (``FOUR_MACRO_BUILD`` moves it, and
``ECO_BASE`` names another), and every step runs in
``build/eco_revision_1024x64``. The steps are those of the eight-macro
block with these differences:

* ``rtl.patch`` edits the derivative's package, which holds its REVISION.
  The sources, the model, the testbench and the derivative's simulator list
  are copied, and ``sources.txt`` lists the patched RTL.
* The testbench takes the expected REVISION from ``+revision``. The file
  ``bench.args`` holds the plusargs that replace a bench run's own of the
  same name, here ``+revision=41``, so no testbench patch is needed.
  The bench runs of the derivative's description run at 8.695 ns only,
  because the derivative has no 125 MHz grade.
* The ECO's ring run is also run on the derivative's own RTL, where it must
  fail with ``REVISION 40 after reset, expected 41``.
* The failing case of the timing check puts the input of the farthest free
  spare NAND on the first net of the worst setup path, which the stage must
  refuse on setup at the slow corner
  (``tests/cases/eco_revision_1024x64_timing.tcl``). The revision ECO itself
  touches only tie nets, through which no timed path runs.
* The front-end check compares the ECO's filled stream with
  ``runs/front_end_1024x64.sha256``, the derivative's own record, and its
  failing case adds one poly rectangle, which must fail on that layer.
  ``runs/front_end.sha256`` stays the eight-macro block's record. Write the
  derivative's record once from its released filled stream with ``make
  DESIGN=swath_deskew_1024x64 front-end-record``, and commit it. Until it is
  written, the check fails on the missing record.

The derivative's ECOs have no sign-off configuration yet, so ``make
eco`` does not serve them. A configuration is written with the derivative's
first ECO job, with the 115 MHz limits, a ``[frozen]`` table and the ECO's
design description, which names the patched sources and the ECO's bench
plusargs.

Writing a patch
---------------

The patch is a Tcl script of connections on cells that already exist,
sourced by the stage. Map it from the synthesis of the patched RTL onto the
spare cells of a cluster (see *Spare cells and metal-only changes* in the
specification). The generated net and cell names of the base's routed
netlist (``_0851_``, ``net4678``, ``u_ring._389_``) change with every
synthesis, so a patch never names them. It finds them with the queries
below, from names that the RTL gives, and connects what they return.

========================================= ===============================================
command                                   effect
========================================= ===============================================
``eco_net NAME``                          creates an empty net
``eco_disconnect INSTANCE PIN``           takes the pin off its net
``eco_connect INSTANCE PIN NET``          puts an open pin on the net
``eco_register NAME``                     the register of an RTL name, whatever cell
                                          type suffix synthesis added
``eco_register_net NAME``                 that register's output net
``eco_register_of INSTANCE PIN``          the register and its output net that reach a
                                          pin through buffers, inverters and delay cells
                                          alone, as a repair leaves them
``eco_revision_term BIT``                 the tie that a REVISION bit uses and the read
                                          multiplexer cell and pin that take it
``eco_and_partner INSTANCE PIN``          the net that a pin is ANDed with in its cell
``eco_cone_registers NET``                the registers in a net's fan-in cone
``eco_driver NET``, ``eco_loads NET``     a net's driving cell and pin, and its loads
``eco_pin_net INSTANCE PIN``              the net on a pin
``eco_output_net INSTANCE``               the net on a cell's one connected output
``eco_inputs INSTANCE``                   a cell's inputs as pin and net pairs
``eco_cluster ROLES POINTS ?RING?``       the spare cluster with every role free that
                                          lies nearest the points (instances, or
                                          instance and pin pairs), with its flop1 on
                                          ``ring_clk`` where RING is 1; returns the
                                          prefix of its cells, such as ``spare_05_``
========================================= ===============================================

A patch checks what it found before it connects anything, and calls
``fail`` with the reason where the base differs from what it expects. The
``enable`` patch, for example, takes the NOR that drives the ANCHOR2 gate's
enable, and finds among its inputs the one term whose fan-in holds address
bits 1 and 0 and the two terms that hold neither, by their cones.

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
is held as routed. Only where that leaves a violation, or a held wire shuts in
a pin of the patch so that the router finds no access to it, are the
neighbours freed to make way, and the stage log counts the nets that then
moved. The ``revision`` patch meets the second case on the groundwork base of
release 1.3, where one neighbour of the idle high tie moves. Each
configuration's ``nets_rerouted`` goal is therefore the patch's own nets and
two more. The router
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
