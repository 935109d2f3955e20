r49: the derivative's revision ECO, its front-end record, and its fill and spare checks
=======================================================================================

This run gives the four-macro derivative a metal-only ECO of its own and the
front-end record that such an ECO is checked against, and runs the fill and
spare checks on its routed layout for the first time. The ECO raises the
metal revision to 1, so that REVISION reads 0x41. It is not part of a
release. Everything ran on a copy of r45's routed and filled layout
(``build/pnr_1024x64``, copied with its times into the run's folder), on two
cores.

Names, folders and records
--------------------------

Review D7 found that the derivative's stream would be compared with the
eight-macro block's front-end record, because the Makefile set
``FRONT_END_RECORD`` after the derivative's make include was read, and that
an ECO named ``revision`` would take the eight-macro block's folder and
patch. The record is now set with ``?=``, so the derivative's make include
names its own, ``runs/front_end_1024x64.sha256``, written by ``make
DESIGN=swath_deskew_1024x64 front-end-record``. The eight-macro block still
reads ``runs/front_end.sha256``. The two records differ on all six layers
(Activ 547,615 polygons against 585,348, GatPoly 1,138,665 against
1,187,522, and so on), so the old setting would have missed on every layer.

The derivative's ECO is ``eco/revision_1024x64``. Its RTL patch edits the
derivative's package, where REVISION stands, and ``bench.args`` gives every
bench run ``+revision=41`` in place of the derivative's ``+revision=40``.
Its folder is ``build/eco_revision_1024x64`` and its base
``build/pnr_1024x64``. ``make -n`` of ``eco-variant`` for the four
eight-macro ECOs gives the same commands as before, apart from the folder
paths of the comparison tree.

The ECO
-------

The query found REVISION bit 0 read by an a221oi of the ring from the low
tie, and the patch moved that pin onto the high tie's net. No spare cell was
used::

    query: REVISION bit 0 is read from u_ring.u_registers.g_revision[0].u_bit.u_low by u_ring._377_/B2 (sg13g2_a221oi_1)
    patch: u_ring._377_/B2 taken off u_ring._046_
    patch: u_ring._377_/B2 put on u_ring.u_registers.g_revision[0].u_bit._1_
    eco: patch: cells added 0, removed 0, moved 0, resized 0
    eco: 46852 other nets held as routed
    eco: nets rerouted 2, of which 0 untouched, moved by the router:
    pass: REVISION ties read 0x41, 0 bits with a fault (at most 4 sites apart)

=============================== ============ ============
figure                          base (r45)   ECO
=============================== ============ ============
setup slack, slow               +0.159 ns    +0.159 ns
hold slack, slow                +0.357 ns    +0.357 ns
setup slack, fast               +2.524 ns    +2.524 ns
hold slack, fast                +0.129 ns    +0.129 ns
cells added, removed            --           0, 0
cells moved, resized            --           0, 0
nets rerouted                   --           2
spare cells in use              0            0
=============================== ============ ============

The slacks are the stage's own, on wires it extracts at each corner. No timed
path runs through the two nets, which hold only tie cells.

Checks of the ECO
-----------------

================================================ =====================================
check                                            result
================================================ =====================================
twelve bench runs at 8.695 ns, ``+revision=41``  12 BENCH PASS
ring run on the derivative's own RTL             fails, ``REVISION 40 after reset,
                                                 expected 41``
stage with a patch that adds a cell              refused
stage with a query that finds no register        refused
stage with the worst path loaded by a far spare  refused, setup -1.166 ns at slow
routed rules                                     all met
clocks, both modes, three corners                core_clk skew 0.605 ns at slow
                                                 (limit 0.6), as r45; met elsewhere
spares                                           all met, REVISION 0x41
fill                                             PASS
front-end layers against the derivative's record PASS, 6 layers
one poly rectangle added                         MISS on GatPoly.drawing alone
scan shift, eight chains                         PASS
reset X, RTL and routed netlist                  PASS, 2,878 checks each
synthesis against the patched RTL                EQUIVALENT, 32 s
routed netlist against that synthesis            EQUIVALENT, 39 s
================================================ =====================================

The hold case of the eight-macro block does not carry over. Moving a data pin
of a derivative macro onto its register without the repair's hold cells left
hold at fast positive (+0.043 ns at ``A_DIN[54]`` and +0.079 ns at
``A_DIN[34]`` of bank 0, lane 1), so the stage had nothing to refuse. The
derivative's timing case instead puts the input of the farthest free spare
NAND (2,647.6 um away) on the first net of the worst setup path::

    eco: after, slow corner: setup -1.166 ns, hold 0.357 ns
    eco: setup missed at the slow corner: -1.166 ns, 0.159 ns in the base
    FAIL: the change misses setup or hold at 1 corner checks; see the paths above

The equivalence scripts named the 512x64 macro's Liberty, so the derivative's
synthesis could not be read (``no module ... RM_IHPSG13_1P_1024x64_c2_bm_bist``).
They now take the macro from the synthesis setting. With that change the
base's routed netlist, against the ECO's synthesis, fails at
``ring_data_out[0]`` with the bit's low tie as the suspect.

The whole ``eco-variant`` target took 14 min 42 s on two cores, with a peak
of 2.9 GB in one process. The stage took 36 s, synthesis with the twelve
bench runs 41 s, and each front-end check about 4 min, most of it in merging
the contacts and poly. Writing the record from r45's stream took 244 s.

Fill and spare checks of the routed derivative
----------------------------------------------

On r45's layout itself::

    pass: 171387 fill shapes in the top cell
    pass: 0 of 0 Metal5 fill shapes on or within 0.21 um of the 1002 reserved tracks
    pass: 0 fill shapes over the 4 macros
    PASS: fill keeps out of the reserved tracks, macros, top metals and cells
    pass: 50 clusters, 30 in the channels, 0 lacking part of their mix
    pass: largest wire distance 134.1 um to the nearest cluster (limit 150.0) over 46410 logic cells, 0 beyond, ...
    pass: 1840 spare inputs tied to their cluster's tielo, 0 spares in use, 100 spare flops (5 on ring_clk), 0 off their chains, 0 faults
    pass: REVISION ties read 0x40, 0 bits with a fault (at most 4 sites apart)
    note: 50 clusters (expected 45 to 70), 1290 spare cells, 2.70% of 47706 placed cells (expected 1.6 to 2.5%)

Every failing case missed as it must: a Metal5 fill box on a reserved track
(``MISS: 1 of 1 Metal5 fill shapes``), the north-east clusters lost (largest
distance 325.9 um, 259 cells beyond) with a spare flop off its chain, and a
spare flop behind a clock gate with another at a chain's end. The spare cells
take 2.70% of the placed cells, above the expected band, which the check
notes and does not count as a miss. The layout has no Metal5 fill, so the
reserved-track item counts no shapes.

Not run
-------

* The ECO's sign-off. It has no configuration yet, which waits for the
  derivative's first ECO job.
* The whole ``eco-variant`` target on the r45 copy in one command. It stops
  at the clock check's skew miss at slow, which the ECO inherits from r45
  unchanged. The steps after it ran one by one, and again as one command in a
  copy of the sources with the equivalence change, with the clock check
  limited to the typical and fast corners.
* The derivative's committed record, which is written from its released
  stream after closure. The run wrote one from r45's stream into its own
  folder and checked against that.
* The ECO on the closed layout.
