r18: base of release 1.1, with spare cells and REVISION
=======================================================

The RTL gained the REVISION register (eight ``revision_bit`` pairs of tie
cells) and VERSION 0x02, and the layout gained 57 spare clusters (1,356
cells), placed after the first global placement and fixed while the
timing-driven pass placed the logic round them. The layout of commit
333e48e was built from synthesis to the filled stream, with every own check
and its failing case, and signed off with ``--record`` (the spare check as corrected in 1c29b9b)::

    PASS  slack        39 of 39 items passed, 149 s
    PASS  clocks       16 of 16 items passed, 336 s
    PASS  lvs          10 of 10 items passed, 896 s
    PASS  drc          3 of 3 items passed, 947 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swath_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The spare check on the routed block::

    pass: largest wire distance 140.9 um to the nearest cluster (limit 150.0) over 54806 logic cells, 0 beyond, 0 with no path past the macros, 0 unplaced
    note: 57 clusters (expected 45 to 70), 1356 spare cells, 2.41% of 56215 placed cells (expected 1.6 to 2.5%)
    spare check: all met

At placement the spares are 2.60% of 52,202 cells, over the expected band,
because the tree and the repairs have not yet added their 4,000 cells.

Four faults were found and mended on the way. Each was seen in a report of
this run's builds and is covered by the check that found it.

* The placement took the tie of each REVISION bit whose output had a net as
  the driving one, but synthesis gives the idle tie a net with no load too.
  Seven driving ties ended 540 to 634 um from their read gates, and three of
  those nets got antenna diodes. The driving tie is now the one whose net has
  a load, and every tie now lies within 9.3 um of its load (spare check).
* The tree builder moved all eight history clock gates next to their
  registers, up to 520 um from the buffers that feed them. One feed net then
  left a Metal5 via pad 0.22 um from a reserved track (routed rule report,
  ``clock too near a reserved track``). The buffers are put back beside their
  gates after the tree is built.
* A spare flop alone in its cluster's corner joined a leaf across a macro
  corner, 184 um from the leaf driver, and its clock edge was 172 ps at
  typical against the own check's 142 ps. Leaf clusters now span at most
  the leaf reach of 150 um, and the slowest clock pin is 120 ps (own check)
  and 119 ps (sign-off).
* The routed ECO's antenna repair, run with a 30% margin, put a diode on a
  clock net above the leaves, which the ECO does not route again, and took
  its buffer to a fanout of 9. Those nets are now left out of the antenna
  repair. The first round of the ECO also left two slew misses on a net that
  its own routing lengthened. The ECO now repairs limits with a 5% margin and
  runs a second round, which found nothing left to mend.

A net and a cell of the same name (``spare_NN_low``) stopped sign-off's
netlist reader, so the clusters' tied nets are named ``spare_NN_tied``.

Release 1.0 (r16) against this run, sign-off figures unless marked:

=================================== ============ ============ ====================================
figure                              1.0 (r16)    1.1 (r18)    cause
=================================== ============ ============ ====================================
setup slack, func, slow             +0.210 ns    +0.427 ns    placement differs; the worst path
                                                              is still the address loop
hold slack, fast                    +0.132 ns    +0.111 ns    input port ``sample_data[57]`` to its
                                                              capture flop, at the port budget
clock skew, slow (own check)        0.41 ns      0.46 ns      new tree with bounded leaf clusters
port register skew, slow            0.128 ns     0.156 ns     same
clock slew at typical               127 ps       119 ps       bounded leaf clusters
static IR drop                      0.15%        0.083%       the clock root's rail in both; the
                                                              root's current halved with its net
                                                              (cause found later, r24)
synthesized cells                   47,585       47,322       REVISION, and synthesis across units
placed cells                        55,890       56,215       1,356 spares; fewer repair buffers
cell area                           850,313 um2  865,222 um2  spares
utilization after placement (flow)  57.5%        58.9%        spares
power, sustained workload           53.6 mW      53.6 mW      spares idle; their flops' clock pins
                                                              add little
=================================== ============ ============ ====================================

The scan chains are 805 and 806 flops long on ``core_clk`` and 444 on
``ring_clk`` (1.0: 790, 791 and 437), and the scan shift check passes every
chain on the routed netlist. The hand-off views' own checks pass. Not run in
this run: the kit's extra DRC rules, and the density deck.
