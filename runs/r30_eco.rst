r30: four metal-only ECOs on the release 1.2 base
=================================================

The four ECOs of ``eco/`` were mapped by hand onto the base of release 1.2
(the layout of commits cc44088 to bb93069, the same to the byte) and run on it: metal revision 1, the commit-done status
bit, a second write address for ANCHOR2 through its clock gate's enable, and
a macro data pin closed for hold with spare delay cells. None of them is
part of a release. Each ran ``make eco-variant ECO_NAME=NAME`` (every own
check, both equivalence proofs and the front-end checksum) on cores 8 to 13,
two at a time on 8 to 10 and 11 to 13, and then its whole sign-off::

    make eco-variant ECO_NAME=NAME ECO_BASE=build/eco_base PNR_ROUTE_CORES=8-10 PNR_PLACE_CORES=8-10 \
        PNR_THREADS=4 PNR_ROUTE_THREADS=6 TOOL_THREADS=4
    signoff run signoff/swath_deskew_eco_NAME.toml -D eco=build/eco_NAME --out build/eco_NAME/signoff --record

The base
--------

The base is the routed layout in ``build/pnr`` (``12_eco.def`` SHA-256
cb8af183, routed netlist 1742d8ad). Its filled stream was written at 15:27
from a route whose DEF has the same checksum, but a rebuild at 16:10 saved
the same database again, so the stream was older than ``12_eco.odb`` and the
ECO stage refused it. Because the DEF is the same to the byte, the routed
database, DEF, netlist, rules and then the stream were copied into
``build/eco_base``, and every ECO took its base from there
(``ECO_BASE=build/eco_base``). Sign-off's frozen check compares each ECO
with its own copy of that DEF.

On wires extracted by the stage, the base has these slacks, which no ECO
changed:

=========== ============ ============
corner      setup        hold
=========== ============ ============
slow        +0.268 ns    +0.384 ns
fast        +2.544 ns    +0.126 ns
=========== ============ ============

The testbench and model patches apply without offset to the locked
testbench and model, which equal their locked copies. Each patched
testbench fails its ring run on the unpatched RTL, with the patched model:

===========  ==============================================================
ECO          first message of the ring run on the unpatched RTL
===========  ==============================================================
revision     ``REVISION 20 after reset, expected 21``
logic        ``STATUS after commit 04, expected 0C``
enable       ``ANCHOR2 bf after a write of 5A at 0x0B``
===========  ==============================================================

revision
--------

REVISION bit 0 moves from its low tie to its high tie. In the base the bit
reaches the read multiplexer at B of the NAND ``u_ring._403_`` (A is the
decode of address 0x03), from the low tie's net ``u_ring._102_``. The patch
puts that pin on the high tie's net
``u_ring.u_registers.g_revision[0].u_bit._1_``, which waits 1.9 um away in
the same pair, as the set bit 5 already does on ``u_ring._091_``. No spare
cell is used::

    patch: u_ring._403_/B taken off u_ring._102_
    patch: u_ring._403_/B put on u_ring.u_registers.g_revision[0].u_bit._1_
    eco: nets rerouted 2, of which 0 untouched, moved by the router:

Both nets hold only a tie, so no timed path runs through them, and the
stage reports none.

logic
-----

STATUS bit 3 (commit done) is held in the ``ring_clk`` flop of cluster 05
in the west strip, the cluster nearest both the configuration crossing and
the ring's read logic. Its flop is reset by the ring domain's synchronized
reset, like ``send_waiting``, and keeps its place in the chain.

=================== ============================ =================================================
spare               function                     inputs, and distance to the logic it joins
=================== ============================ =================================================
``spare_05_flop1``  ``commit_done``              D from ``inv0``; 40.6 um from the
                                                 ``committed_valid`` flop
``spare_05_nor0``   no commit pending            ``_0851_`` (``commit_held``), ``_0980_``
                                                 (busy); 51.8 um from ``commit_held``
``spare_05_aoi21``  next commit done, inverted   ``_0855_`` (``committed_valid``), ``nor0``,
                                                 flop Q; 25.1 um from ``committed_valid``
``spare_05_inv0``   next commit done             ``aoi21``
``spare_05_nand0``  commit done at 0x02,         flop Q, ``u_ring._058_`` (the address 0x02
                    inverted                     decode that reads STATUS bits 0 to 2);
                                                 72.3 um from the decode
``spare_05_and``    bit 3 terms with commit      ``u_ring._196_`` (the other bit 3 terms,
                    done                         low when one is set), ``nand0``; drives A2
                                                 of the ring output gate ``u_ring._495_``,
                                                 112.3 um away
=================== ============================ =================================================

The stage routed the twelve nets whose pins changed and held every other
net::

    eco: 12 nets to route: commit_done_next spare_05_tied commit_idle _0851_ _0980_ commit_done_next_n ...
    eco: nets rerouted 12, of which 0 untouched, moved by the router:
    eco: u_ring._196_, 143.2 um of wire, 37.6 um in the base
    eco: status_bit3_terms, 111.3 um of wire, 0.0 um in the base

The spare check counts six spares in use and no fault::

    pass: 2087 spare inputs tied to their cluster's tielo, 6 spares in use, 114 spare flops (6 on ring_clk), 0 off their chains, 0 faults

enable
------

ANCHOR2's clock gate ``u_ring.u_registers.g_anchor_2_.anchor_byte_gate``
has no copy, and its enable net ``u_ring.u_registers.g_anchor[2].u_gate._01_``
has no other load. The base makes that enable with a NOR3 of three decodes,
each low when met: ``net1431`` (address bits 3 and 2 as 10), ``net1432``
(bits 6 to 4 clear, with a write pending) and ``u_ring.u_registers._032_``
(bits 1 and 0 as 10). The patched RTL loads the word at 0x0A and 0x0B, so
address bit 0 drops out of the condition. The patch builds the new enable
with the NOR and the AND of cluster 04, which lies 4.3 um from the NOR3, and
leaves the NOR3's output net with its driver alone:

=================== ============================ =================================================
spare               function                     inputs, and distance to the logic it joins
=================== ============================ =================================================
``spare_04_nor0``   write to 0x08 to 0x0B        ``net1431``, ``net1432``; 96.1 and 178.3 um from
                                                 their buffers
``spare_04_and``    write to 0x0A or 0x0B        ``nor0``, ``u_ring.register_address[1]``;
                                                 drives ``GATE``, 38.3 um away
=================== ============================ =================================================

::

    eco: 7 nets to route: anchor_range_write spare_04_tied net1431 net1432 anchor_high_load ...
    eco: nets rerouted 7, of which 0 untouched, moved by the router:
    eco: u_ring.register_address\[1\], 214.8 um of wire, 50.5 um in the base

hold
----

Pin ``A_DIN[54]`` of ``u_back.u_buffer.g_bank[0].g_pair[1].u_sram.u_macro``
takes bit 6 of lane 0's write data. In the base it is driven from the
register ``u_back.g_lane[0].u_lane.write_data[6]`` (net ``u_back._0013_``)
through the repair's delay cell ``hold14948``, the buffer ``hold16643``, two
inverters and a slew buffer, on ``net14536``, which it shares with
``A_DIN[38]``. The patch takes the pin off ``net14536`` and puts it on the
register's net through ``spare_52_delay0`` and ``spare_52_delay1``. Channel
cluster 52 is the nearest cluster on the way from the register (170.4 um)
to the pin (138.7 um from ``delay1``). The trial's cluster 53 is 330 um
from the register in this layout. ::

    eco: 5 nets to route: net14536 macro_data_delayed_first spare_52_tied u_back._0013_ macro_data_delayed
    eco: nets rerouted 5, of which 0 untouched, moved by the router:
    eco: u_back._0013_, 161.1 um of wire, 11.4 um in the base
    eco: macro_data_delayed, 132.6 um of wire, 0.0 um in the base

The stage refuses the same change without the delay cells
(``tests/cases/eco_hold_timing.tcl``, ``make eco-timing-failing``)::

    eco: after, slow corner: setup 0.268 ns, hold -0.190 ns
    eco: after, fast corner: setup 2.544 ns, hold -0.143 ns
    eco: hold missed at the slow corner: -0.190 ns, 0.384 ns in the base
    eco: hold missed at the fast corner: -0.143 ns, 0.126 ns in the base
    FAIL: the change misses setup or hold at 2 corner checks; see the paths above

============================ ============ ============ ============
slack at ``A_DIN[54]``       setup, slow  hold, slow   hold, fast
============================ ============ ============ ============
without the delay cells      not listed   -0.190 ns    -0.143 ns
with two delay cells         +7.000 ns    +0.780 ns    +0.286 ns
============================ ============ ============ ============

The two cells add 0.97 ns of hold delay at slow and 0.43 ns at fast.

Timing through the touched nets
-------------------------------

The stage times the block before and after each patch on wires extracted at
each corner, and lists the worst paths through every touched net. The
block's worst slacks are the base's after every patch. Worst setup is over
both corners.

====== ========== ================================================= ==========
ECO    check      worst path through the touched nets               slack
====== ========== ================================================= ==========
logic  setup      ``status_bit3_terms`` to ``ring_data_out[3]``     +35.473 ns
logic  hold, slow ``spare_05_flop1`` Q to ``first_stage`` SCD       +0.527 ns
logic  hold, fast ``spare_05_flop1`` Q to ``first_stage`` SCD       +0.179 ns
enable setup      ``anchor_high_load`` to the gate's ``GATE``       +37.207 ns
enable hold, slow ``register_address[1]`` to ``offset_byte[5]`` SCD +0.731 ns
enable hold, fast ``register_address[1]`` to ``offset_byte[5]`` SCD +0.244 ns
hold   setup      ``u_back._0013_`` to ``A_DIN[6]`` of pair 0       +6.221 ns
hold   hold, slow ``net14536`` to ``A_DIN[38]``                     +0.635 ns
hold   hold, fast ``net14536`` to ``A_DIN[38]``                     +0.199 ns
====== ========== ================================================= ==========

Front-end layers
----------------

In every ECO the front-end check found the six front-end layers of the
filled stream equal to ``runs/front_end.sha256``, and the failing case (one
buffer moved by 0.48 um) was refused::

    PASS: the 6 front-end layers equal the recorded base
    MISS: Activ.drawing 1/0: 582664 polygons, 582665 recorded, checksums differ
    MISS: GatPoly.drawing 5/0: 1182325 polygons, 1182326 recorded, checksums differ
    MISS: Cont.drawing 6/0: 5426054 polygons, 5426054 recorded, checksums differ
    MISS: pSD.drawing 14/0: 36718 polygons, 36717 recorded, checksums differ

Own checks
----------

Every own check of ``make eco-variant`` passed on all four ECOs:

================================================ ======== ======== ======== ========
check                                            revision logic    enable   hold
================================================ ======== ======== ======== ========
testbench runs on the patched RTL                12 of 12 12 of 12 12 of 12 12 of 12
stage refuses a patch that adds a cell           yes      yes      yes      yes
stage refuses the pin without its delay cells    no case  no case  no case  yes
routed rules (trunks, padding, reserved tracks)  pass     pass     pass     pass
clocks, both modes at three corners              met      met      met      met
spare cells in use, faults                       0, 0     6, 0     2, 0     2, 0
fill and front-end layers, with failing case     pass     pass     pass     pass
scan shift through the eight chains              pass     pass     pass     pass
reset X on the RTL and the routed netlist        pass     pass     pass     pass
synthesis against the patched RTL                pass     pass     pass     pass
routed netlist against that synthesis            pass     pass     pass     pass
================================================ ======== ======== ======== ========

Both proofs end ``EQUIVALENT (exit 0)`` with the clock gates read as the
enables of their flops and ``scan_en`` held at 0. The routed netlist's proof
lets off 125 cells of the layout that only load a net, in each ECO.

Sign-off
--------

Each whole sign-off ran with ``--record``, because ``runs/signoff.csv``
held the release 1.1 trials' rows for ``revision`` and ``logic`` (power
53.6 mW among them) and none for ``enable`` and ``hold``. The record check
was therefore not compared (N/A), and the runs wrote 17 rows for each ECO
into ``runs/signoff.csv``. All four ran two at a time, beside the release's
own sign-offs on cores 0 to 7, and took 63 to 72 minutes each.

revision, ``build/eco_revision/signoff``::

    PASS  frozen       7 of 7 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 4317 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swath_deskew_eco_revision: 30 passed; not applicable: rebuilt, levels, faults, record

logic, ``build/eco_logic/signoff``::

    PASS  frozen       7 of 7 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 4259 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swath_deskew_eco_logic: 30 passed; not applicable: rebuilt, levels, faults, record

The enable and hold sign-offs started at 17:35 and 17:38, once the first
two had ended.

enable, ``build/eco_enable/signoff``, 65 minutes::

    PASS  frozen       7 of 7 items passed, 550 s
    PASS  drc          3 of 3 items passed, 3864 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swath_deskew_eco_enable: 30 passed; not applicable: rebuilt, levels, faults, record

hold, ``build/eco_hold/signoff``, 63 minutes::

    PASS  slack        39 of 39 items passed, 384 s
    PASS  frozen       7 of 7 items passed, 791 s
    PASS  drc          3 of 3 items passed, 3750 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swath_deskew_eco_hold: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's figures, against the base's whole sign-off in ``build/signoff``
(func mode unless marked):

=========================== ========== ========== ========== ========== ==========
figure                      base       revision   logic      enable     hold
=========================== ========== ========== ========== ========== ==========
setup, slow                 +0.359 ns  +0.359 ns  +0.359 ns  +0.359 ns  +0.359 ns
hold, slow                  +0.379 ns  +0.379 ns  +0.379 ns  +0.379 ns  +0.379 ns
setup, fast                 +3.130 ns  +3.130 ns  +3.130 ns  +3.130 ns  +3.130 ns
hold, fast                  +0.124 ns  +0.124 ns  +0.124 ns  +0.124 ns  +0.124 ns
setup, shift, slow          +18.552 ns +18.552 ns +18.552 ns +18.552 ns +18.552 ns
power, sustained workload   39.07 mW   39.07 mW   39.07 mW   39.07 mW   39.08 mW
wire length                 3071168 um 3071166 um 3071602 um 3071373 um 3071242 um
DRC violations              0          0          0          0          0
nets rerouted               none       2          12         7          5
cells added, moved, resized none       0, 0, 0    0, 0, 0    0, 0, 0    0, 0, 0
=========================== ========== ========== ========== ========== ==========

The frozen check found no change to the base layers, pins, pin order,
outline, clock tree, TopMetal1 or TopVia1 in any of them. Mutants are 27 of
30 in each, with the base's survivors 15, 20 and 21.

Not run
-------

* ``make eco-NAME`` was not run as one command. Each ECO ran ``make
  eco-variant`` and then the sign-off command line that ``make eco`` runs,
  with ``--record`` added, because ``make eco`` would have repeated the
  variant's checks first.
* All four whole sign-offs read the constraints of commit 25e57fe.
  bb93069 then changed the shift mode's crossing bounds, and the timing,
  constraint, power, bench, placement, routing, frozen and goal groups of
  each ECO ran again with its constraints and ``--record`` (about seven
  minutes each). They passed, and wrote each ECO's 17 rows into
  ``runs/signoff.csv``, which the whole runs had written first but a commit
  of the base's record had overwritten in the working tree. The slow groups
  (DRC, LVS, gate-level simulation, mutants, IR, equivalence) were not run
  again with bb93069's constraints.
* The record check compared nothing. The rows that these runs wrote are
  the first of each ECO on this base.
* The base's stream was not filled again. Its copy in ``build/eco_base``
  rests on the DEF checksum above, not on a new fill.
* ``make signoff`` from a clean checkout, which rebuilds the ECOs with the
  base, was not run.
* Sign-off's equivalence check notes that 458 or 459 of about 20,260
  compare points, products of the lanes' first stage, rest on 20,000 random
  cycles. The project's own proofs of each ECO are complete.
* Metal density was not judged, as in every sign-off of the block.
* No timed path runs through the revision ECO's two nets, which hold only
  tie cells.
