r19: trial ECO, metal revision 1
================================

The first trial of the metal-only stage raises the metal revision to 1, so
that REVISION reads 0x11. It is not part of any release. ``make
eco-revision`` ran on the signed-off base of release 1.1 (r18, routed DEF
SHA-256 80242ecf), in ``build/eco_revision``, with the sign-off report in
``build/eco_revision/signoff``.

The RTL patch sets the metal revision to 1 and the testbench patch expects
0x11. All twelve testbench runs pass on the patched copy. The netlist patch
moves one pin: A2 of ``u_ring._407_``, the read gate of REVISION bit 0,
from the net of the bit's low tie to the net that waits at its high tie.
The low tie's net keeps its driver alone, as the idle tie's did in the base.
The stage routed the two nets and held every other one::

    eco: patch: cells added 0, removed 0, moved 0, resized 0
    eco: 2 nets to route: u_ring._020_ {u_ring.u_registers.g_revision\[0\].u_bit._1_}
    eco: 55420 other nets held as routed
    eco: nets rerouted 2, of which 0 untouched, moved by the router:
    eco: u_ring.u_registers.g_revision\[0\].u_bit._1_, 8.5 um of wire, 0.0 um in the base

On the same base copy, the stage refuses a patch that places a buffer
(``FAIL: patch changed cells, which a metal-only change must not``), which
``make eco-revision`` now runs after the stage. The spare check reads the
new value from the ties, and the routed rules, clocks at every corner and
mode, fill, scan shift through all eight chains and reset X on the RTL and
the netlist pass. The front-end layers equal the
release's record, and the same stream with one cell moved by a site fails::

    pass: REVISION ties read 0x11, 0 bits with a fault (at most 4 sites apart)
    PASS: the 6 front-end layers equal the release's
    moved sg13g2_buf_2 at (986.00, 461.00) um right by 0.48 um
    MISS: Activ.drawing 1/0: 588596 polygons, 588597 recorded, checksums differ
    MISS: GatPoly.drawing 5/0: 1194031 polygons, 1194032 recorded, checksums differ
    MISS: Cont.drawing 6/0: 5484337 polygons, 5484337 recorded, checksums differ
    MISS: pSD.drawing 14/0: 36718 polygons, 36717 recorded, checksums differ
    FAIL: 4 front-end layers differ from the release

The synthesis of the patched RTL is proved equal to that RTL in 20 s, and
the routed netlist equal to that synthesis in 5 s. The base's routed netlist
against the same synthesis fails at ``ring_data_out[0]``, the ring output
that carries REVISION bit 0. The routed netlist against the RTL alone is
left at half an hour with 274 points of the multipliers undecided (tried on
release 1.0), so the proof goes through the synthesis.

The first sign-off run passed every check but the record, which had no row
for the ECO (``runs/signoff.csv has no row for swath_deskew_eco_revision``).
The second ran with ``--record`` and passed, and the third compared with the
recorded rows::

    PASS  frozen       7 of 7 items passed, 354 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew_eco_revision: 31 passed; not applicable: rebuilt, levels, faults

================================= =============== ===============
figure                            base (r18)      ECO
================================= =============== ===============
setup slack, func, slow           +0.427 ns       +0.427 ns
setup slack, func, fast           +2.866 ns       +2.866 ns
hold slack, func, slow            +0.340 ns       +0.340 ns
hold slack, func, fast            +0.111 ns       +0.111 ns
cells added, removed              --              0, 0
cells moved, resized              --              0, 0
nets rerouted                     --              2
================================= =============== ===============

The changed shapes, from a per-layer comparison of the two filled streams
with the cells' own layouts left out, lie within 5 by 6 um beside the bit's
ties at (92, 1246) um: Metal1 to Metal4, Via1 to Via3, and the Metal2 to
Metal4 fill around the new wire. Metal5, TopMetal1, TopVia1 and every layer
below Metal1 are unchanged.

Not run: the kit's extra DRC rules and the density deck, as for the base.
