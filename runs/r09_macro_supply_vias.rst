r09: macro supply vias
======================

The grid stage of r07 reported 128 Metal4-to-Metal5 vias that it could not
insert, all on the VDD! pins of bank 1 pairs 2 and 3::

    violation type: Build - sram - u_back.u_buffer.g_bank\[1\].g_pair\[2\].u_sram.u_macro - Metal4 -> Metal5
    	srcs: net:VDD
    	bbox = (255.7800, 160.0750) - (258.5900, 160.1000) on Layer -

The Metal5 straps started on the first slot between reserved tracks above
the core edge. The short VDD! pins of the two mirrored macros on the core's
south edge end at y = 160.075 um, inside the VDD strap from 159.52 to
160.10 um, so that strap overlapped each of the 64 pins by 0.025 um and got
no via. The other six macros happened to have no pin end under a strap.

The grid stage now takes the strap offset from the macro supply pins. Of
the ten slots in a strap pitch it picks the one that leaves every strap of a
net either across a pin of that net or clear of it, with the most room
between strap edges and pin ends. Two slots qualify, each with 0.100 um to
the nearest pin end, for the macros in both orientations. The stage then
counts the Via4 cuts of every crossing of a macro supply pin and a strap of
its net, and fails where a crossing has fewer than a full one (7 cuts for a
0.58 um strap over a 2.81 um pin). ``make pnr-grid-failing`` puts the straps
back on the first slot, where the count fails::

    macro bank 1 pair 2: 2108 strap crossings, 64 short of a full via array, vias VDD! 1792, VDDARRAY! 5376, VSS! 7140
    macro bank 1 pair 3: 2108 strap crossings, 64 short of a full via array, vias VDD! 1792, VDDARRAY! 5376, VSS! 7140
    FAIL: 128 macro supply pin crossings have fewer vias than a full crossing

Vias of each macro after the change (commit 4b8c47f). "Short before" is
the number of crossings with fewer vias than a full one at the old offset;
none is short after:

========= ========= ============ ============ ============ ===========
bank/pair crossings short before VDD! vias    VDDARRAY!    VSS! vias
========= ========= ============ ============ ============ ===========
0/0       1976      0            1764         4928         7140
0/1       1976      0            1764         4928         7140
0/2       2044      0            1792         5376         7140
0/3       2044      0            1792         5376         7140
1/0       2044      0            1764         4928         7616
1/1       2044      0            1764         4928         7616
1/2       2040      64           1764         5376         7140
1/3       2040      64           1764         5376         7140
========= ========= ============ ============ ============ ===========

The totals move with the strap phase: a pin crossed by eleven straps in
place of twelve has seven vias fewer, so bank 0 pairs 0 and 1 now have fewer
VDDARRAY! vias than before, all of them full arrays.

Sign-off's static IR drop was 0.12% (1.40 mV) in r07 and is 0.15%
(1.76 mV) in r14, against a limit of 2%. The worst point of both runs is a
filler in the column gap, at (1066, 669) and (1069, 677) um, so the grid's
worst drop is set by the standard cell rows there, whose placement and power
changed between the runs. The macros' own worst VDD pin drop, read from
sign-off's voltage report of each run (``ir/VDD.voltage.csv``), in mV:

========== ===== ===== ===== ===== ===== ===== ===== =====
run        0/0   0/1   0/2   0/3   1/0   1/1   1/2   1/3
========== ===== ===== ===== ===== ===== ===== ===== =====
r07        0.39  0.45  0.35  0.43  0.25  0.28  0.25  0.35
r14        0.29  0.36  0.30  0.45  0.19  0.41  0.21  0.33
========== ===== ===== ===== ===== ===== ===== ===== =====

Bank 1 pairs 2 and 3 drop a little less with their full via arrays. The
other macros move with the changed placement of the cells around them, by
at most 0.13 mV, all under 0.5 mV.
