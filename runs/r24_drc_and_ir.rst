r24: the kit's whole DRC deck, and the cause of the IR drop change
==================================================================

The whole deck on main's filled stream
--------------------------------------

The three sign-off configurations, of the base and of both metal-only
variants, now run the kit's extra rules (``extra_rules = true`` under
``[decks]``). A release run still leaves them out, as the sign-off command
does for every block of over 10,000 cells. The layout of commit b6520a8,
which ties REVISION to 0x20, was built in the working tree to its filled
stream. Its DEF, filled stream and synthesized netlist were copied into a
folder of their own (build/drc14/in), and sign-off's DRC group ran on that
copy alone, on one core::

    signoff run signoff/swath_deskew.toml --only drc -j 1 --out build/drc14/signoff \
        -D layout=build/drc14/in/12_eco -D stream=build/drc14/in/12_eco_fill

    PASS  drc          3 of 3 items passed, 4040 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL swath_deskew (not signed off): 1 passed; not run: ...

The deck ran 862 rules, against 590 in the release runs r16 and r21 without
the extra ones, and found no marker. The GDS held to the database with no
missing shape and no differing cell. The extra deck's own log ends::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 3081.6 seconds

Each part of the deck ran in turn on the one core:

=========================================== ========
part                                        time (s)
=========================================== ========
extra rules, 272 rules                      3,082
wells (tables ``nwell``, ``nbulay``)        176
back end (table ``main``)                   285
front end (twelve tables)                   250
reading the layout and the GDS comparison   247
**total**                                   4,040
=========================================== ========

The extra rules take about 51 minutes on one core, not the 24 minutes that
r13 gave. The run of r13 (build/signoff_extra, 1,440 s, on the DEF of
release 1.0) had more than two cores, so sign-off split the extra deck into
six parts that ran side by side. Those parts took 3,387 s together, which
agrees with this run. With the extra rules the group takes 67 minutes on one
core, against 780 s without them in r21. No marker was
found, so nothing was mended.

Density was not checked, because the chip owns it as before (r13), and
neither were the other groups of sign-off, which the layout's full run will
cover.

The cause of the IR drop change
-------------------------------

Sign-off's static drop fell from 0.15% in release 1.0 (r16) to 0.083% in
release 1.1 (r21), and r18 and r21 said that the worst point had moved from
the column gap to the clock root. It did not move. In both releases the worst
point lies on the rail that feeds the ``core_clk`` root buffer
(``sg13g2_buf_16``), which is placed at the centre of the core in the column
gap, at (1056.0, 672.84) um in 1.0 and one row lower, at (1056.0, 669.06) um,
in 1.1. The worst pin in each report is a filler on the root's rail, and its
voltage equals that of the root's own supply pin to within 1 uV.

The supply grids of the two layouts are the same. Their VDD and VSS wires and
vias in the routed DEF match shape for shape, and sign-off fed both from the
same 39 VDD and 38 VSS TopMetal1 straps. Every crossing of a rail and a Metal4
strap has its via stack, every crossing of Metal4 and Metal5 of one net has
its via array, and every crossing of TopMetal1 and Metal5 has its 7 TopVia1
cuts, in both layouts. No via array is missing, no strap is cut short and no
source is missing.

The worst drop is set by the root's current through the one via stack that
joins its rail to the grid. Beside the macros, a row of the gap is about 30 um
of cells whose rail reaches the grid only at the gap's Metal4 strap of its net
(x = 1046.08 um for VDD, 1066.08 um for VSS). There the rail meets a stack of
three via arrays of four cuts, 15 ohm at the kit's 20 ohm a cut. Above it, the
Metal4 strap meets a Metal5 strap of its net every 12.6 um, and the Metal5
straps reach the nearest TopMetal1 strap after 17 um (VDD) and 12 um (VSS).
The root's supply pins are at x = 1062 um. In both releases the largest
current of the whole net flows in this stack, and the stack takes four fifths
or more of the worst drop (current from sign-off's ``VDD.current.csv``, times
5 ohm for each of the three arrays):

========================================= ============== ==============
VDD at the root                           1.0 (r16)      1.1 (r21)
========================================= ============== ==============
root buffer power                         107.2 uW       64.5 uW
root buffer switching power               89.0 uW        46.9 uW
largest current in the VDD grid           93.7 uA        57.5 uA
drop across the Metal1 to Metal4 stack    1.41 mV        0.86 mV
worst drop                                1.76 mV        1.00 mV
========================================= ============== ==============

The root's power fell because its net became half as long. The tree of 1.0
hung four buffers of the second level directly under the root, near the four
quarters of the die and 876 to 1,139 um away. The tree of 1.1, rebuilt with
the spare flops and with leaf clusters bounded to the leaf reach (r18), hangs
two buffers of the first level under it, 449 and 917 um away, and the rest of
the tree below those. Both roots also drive a leaf buffer, and the feed
buffers of two (1.0) and four (1.1) of the history clock gates. The root's net
shrank from about 3.7 mm of Metal4 and Metal5 to 1.8 mm, and its wire
capacitance at typical from 0.452 pF to 0.224 pF (sign-off's parasitics). The
clock buffers as a whole draw about the same power in both (7.6 and 7.9 mW),
but in 1.1 more of it is drawn by the first-level buffers in the channels,
where a rail meets a Metal4 strap of its net every 40 um, and their drop is at
most 0.45 mV.

The total power and its spread did not change. The power table of each release
sums to 53.6 mW, 9.58 mW of it in the macros. Over bins of 20 um the cells
average 12.3 uW in both, the 99th percentile is 44.6 and 43.1 uW, and the
hottest bin in both is the root's, 115.3 and 76.5 uW. The average drop is the
same to within 1 uV, so the worst drop fell with the root's current alone.

============================== ======================== ========================
figure                         1.0 (r16)                1.1 (r21)
============================== ======================== ========================
VDD worst drop                 1.76 mV (0.15%)          1.00 mV (0.083%)
VDD worst pin                  (1068.96, 676.62) um,    (1041.60, 669.06) um,
                               root's rail              root's rail
VDD average drop               0.157 mV                 0.158 mV
VSS worst drop                 1.53 mV (0.13%)          0.96 mV (0.080%)
VSS worst pin                  (1042.08, 672.84) um,    (1044.48, 672.84) um,
                               root's rail              root's rail
VSS average drop               0.168 mV                 0.167 mV
total power                    53.6 mW                  53.6 mW
root buffer                    (1056.0, 672.84) um,     (1056.0, 669.06) um,
                               107.2 uW                 64.5 uW
============================== ======================== ========================

Percentages are of the typical supply of 1.2 V, at which sign-off computes the
drop. Away from the root's rows the worst pin of each release is also in the
column gap (0.68 mV in 1.0, 0.80 mV in 1.1), so the gap's single stacks set
the block's drop, and the largest cell in the gap sets its worst point. At
1.76 mV the worst case is under a tenth of the specification's limit of 2%
(21.6 mV at 1.08 V), so the grid was left as it is.

The reports read were sign-off's IR and power reports and the routed DEF
and typical parasitics of each release. The drop across the stack is a
product of current and the kit's resistances, not a figure that the solver
reports, and the rail and the upper grid account for the rest. Sign-off's IR
check was not run again, on these layouts or on the layout of b6520a8.
