r20: trial ECO, commit done on spare cells
==========================================

The second trial of the metal-only stage adds a status bit on spare cells.
STATUS bit 3 is set once a commit has reached the core and only a ring reset
clears it. It is not part of any release. ``make eco-logic`` ran on the
signed-off base of release 1.1 (r18, routed DEF SHA-256 80242ecf), in
``build/eco_logic``, with the sign-off report in ``build/eco_logic/signoff``.

The RTL patch adds the flop ``commit_done`` to the register file and reads
it at address 0x02. The testbench patch teaches the model the bit, expects
STATUS 0x0C after a commit, and adds a directed check to the ring run: the
bit is clear after reset, set after a commit, still set after a core reset
and clear after a ring reset. All twelve runs pass on the patched RTL, and
the ring run fails on the unpatched RTL (``STATUS after commit 04, expected
0C``).

Synthesis of the patched RTL makes the set logic one AND-OR gate and folds
the read term into the OR of the other bit 3 terms. The patch maps both by
hand onto cluster 04 in the west strip, whose second flop is on ``ring_clk``:

================= ========================= ================================================
spare             function                  inputs
================= ========================= ================================================
``flop1``         ``commit_done``           D from ``oai21``
``inv0``          not committed valid       ``_0951_``, the ``committed_valid`` flop
``inv1``          not commit done           ``flop1`` Q
``oai21``         next commit done          ``u_ring._112_`` (commit pending), ``inv0``,
                                            ``inv1``
``aoi21``         bit 3 terms, inverted     ``flop1`` Q and ``u_ring._085_`` (address
                                            0x02), ``u_ring._176_`` (the other terms)
``nand0``         inverter                  ``aoi21`` on both inputs; drives B1 of
                                            ``u_ring._481_`` in place of ``u_ring._176_``
================= ========================= ================================================

The cluster lies at the edge of its reach from the logic it joins: 140 um
of Manhattan distance from the NAND that gathers the other bit 3 terms,
185 um from the address decode, 221 um from the ``committed_valid`` flop and
283 um from the read gate. The stage routed the eleven nets whose pins
changed and held every other net::

    eco: patch: cells added 0, removed 0, moved 0, resized 0
    eco: 11 nets to route: commit_done_next spare_04_tied committed_valid_n _0951_ commit_done_n ...
    eco: 55416 other nets held as routed
    eco: nets rerouted 11, of which 0 untouched, moved by the router:
    eco: _0951_, 329.2 um of wire, 113.0 um in the base
    eco: status_bit3, 263.5 um of wire, 0.0 um in the base

No net broke the antenna rule and no delay cell was needed: on wires
extracted at the slow and fast corners, the worst hold path into the new
flop has +0.264 ns and the worst through the new read term +0.394 ns. The
spare check counts the six spares in use and finds no fault. The synthesis
of the patched RTL is proved equal to that RTL, and the routed netlist equal
to that synthesis, with the spare flop standing for ``commit_done``::

    spares in use: spare_04_aoi21 spare_04_flop1 spare_04_inv0 spare_04_inv1 spare_04_nand0 spare_04_oai21
    pass: 1859 spare inputs tied to their cluster's tielo, 6 spares in use, 114 spare flops (7 on ring_clk), 0 off their chains, 0 faults
    equiv: PASS
    equiv: PASS

The routed rules, clocks at every corner and mode, fill, front-end layers
and its failing case, scan shift through all eight chains and reset X on the
RTL and the netlist all pass. Sign-off ran first with ``--record`` for the
ECO's own rows, then again to compare with them, with the goal on rerouted
nets narrowed from 12 to the patch's 11::

    PASS  frozen       7 of 7 items passed, 626 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew_eco_logic: 31 passed; not applicable: rebuilt, levels, faults

================================= =============== ===============
figure                            base (r18)      ECO
================================= =============== ===============
setup slack, func, slow           +0.427 ns       +0.427 ns
setup slack, func, fast           +2.866 ns       +2.866 ns
hold slack, func, slow            +0.340 ns       +0.340 ns
hold slack, func, fast            +0.111 ns       +0.111 ns
cells added, removed              --              0, 0
cells moved, resized              --              0, 0
nets rerouted                     --              11
registers proved (equiv)          5,971           5,972
================================= =============== ===============

The changed shapes, from a per-layer comparison of the two filled streams
with the cells' own layouts left out, lie on Metal1 to Metal5 and Via1 to
Via4, and on the Metal2 to Metal4 fill. Metal5 and Via4 change in two
places near x = 60 um, between y = 1091 and 1221 um. TopMetal1, TopVia1 and
every layer below Metal1 are unchanged.

Not run: the kit's extra DRC rules and the density deck, as for the base.
