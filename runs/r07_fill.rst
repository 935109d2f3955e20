r07: fill and the final sign-off
================================

The unfilled block broke the kit's minimum densities. The density deck
(``run_drc.py --density_only`` on the routed stream of r06) reported::

    Violated rules are : {'M5.j', 'M2Fil.h', 'M1.j', 'M2.j', 'TM2.c', 'M3.j', 'AFil.g', 'M4.j', 'M5Fil.h'}

The fill step now adds filler shapes to the top cell of the stream, away
from the macros, from every cell on the front-end layers and from the
reserved Metal5 tracks, which it reads from the block's own track grid.
The fill log of the final run gives:

========= ========== ============
layer     drawn      fill added
========= ========== ============
Metal1    32.99%     10.75%
Metal2    23.30%     14.98%
Metal3    27.77%     10.03%
Metal4    32.18%     16.03%
Metal5    14.76%     none
Activ     34.51%     1.50%
========= ========== ============

Metal5 takes no fill: between the keep-outs of the chip's least-width wires
on the reserved tracks only 0.64 um stays open, and the kit's least Metal5
filler is 1.0 um wide. On the filled stream the density deck then reports
only M5.j, M5Fil.h and TM2.c, which the integration notes leave to the
chip. The project's fill check passes and fails on a filler placed on a
reserved track.

``make signoff`` in a fresh clone of afea274, which judges the filled
stream, gave::

    PASS  lvs          10 of 10 items passed, 553 s
    PASS  drc          3 of 3 items passed, 586 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure equals r06's (setup +0.035 ns, hold +0.147 ns, IR
drop 0.12%). CI passed on the following commit from a clean clone. Density
stays out of the sign-off configuration because of the three chip rules; the
kit's extra DRC rules were run on the unfilled stream only (r06).
