Runs
====

Each row is one run of the flow on the block as committed at the time. Slack
is setup at the slow corner in the func mode (5% derate, 0.26 ns
uncertainty); at placement it comes from the placement parasitics estimate.
Hold, overflow and DRC are given from the stage at which they are measured.
``runs/signoff.csv`` holds the sign-off figures that the record check holds
later runs to; it is written by the sign-off command's ``--record`` option.
Area is the standard-cell area, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 2fddeba, LANES 4 and 2
     - synthesis
     - -0.85 / +0.12 (fan-out / layout estimate)
     - not recorded
     - not timed
     - n/a
     - n/a
     - 859,908 (LANES 4), 693,890 (LANES 2)
     - record r01
   * - r02
     - 2fddeba with LANES 4
     - global placement
     - -0.244
     - -3.14
     - not timed
     - 0.099 (placer density)
     - n/a
     - 959,291 (scan netlist)
     - record r02
   * - r03
     - 6d342c5
     - global placement, stitched
     - +0.197
     - 0.00
     - not timed
     - 0.099 (placer density)
     - n/a
     - 802,560
     - record r03
   * - r04
     - 2a3c048
     - routed, ECO
     - +0.003
     - 0.00
     - +0.139
     - 668 over adjusted capacity, none physical
     - 0
     - 861,976
     - record r04
   * - r05
     - 45807d0
     - sign-off
     - +0.035
     - 0.00
     - +0.147
     - n/a
     - 0
     - 863,341
     - record r05
   * - r06
     - fb07078
     - make signoff, clean clone
     - +0.035
     - 0.00
     - +0.147
     - n/a
     - 0
     - 863,341
     - record r06
   * - r07
     - afea274
     - make signoff with fill, clean clone
     - +0.035
     - 0.00
     - +0.147
     - n/a
     - 0
     - 863,341
     - record r07
   * - r08
     - 436ecb2 (on the layout of afea274)
     - timing per corner, flow and sign-off
     - +0.036 flow, +0.035 sign-off
     - 0.00
     - +0.147
     - n/a
     - 0
     - 863,341
     - record r08
   * - r09
     - 4b8c47f
     - grid stage
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
     - record r09
   * - r10
     - dbfc2d2
     - routed, ECO, sign-off (failed on clock slew)
     - +0.211
     - 0.00
     - +0.133
     - 0 physical
     - 0
     - 850,310
     - record r10
   * - r11
     - 8203190
     - testbench, random-start reset test
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r11
   * - r12
     - 8203190
     - source checks of sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r12
   * - r13
     - 72e4789
     - DRC with the extra rules, filled stream
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - record r13
   * - r14
     - 72e4789, recorded in 53ebd47
     - sign-off
     - +0.210
     - 0.00
     - +0.132
     - n/a
     - 0
     - 850,313
     - record r14
   * - r15
     - 336a3e4 (on the layout of afea274)
     - hand-off views
     - +0.036 views check
     - 0.00
     - +0.409 (slow)
     - n/a
     - n/a
     - n/a
     - record r15
   * - r16
     - 53ebd47, release 1.0
     - make signoff, --release, make handoff, clean clone
     - +0.210
     - 0.00
     - +0.132
     - n/a
     - 0
     - 850,313
     - record r16
   * - r17
     - 1d58eaf (on the layout of r16)
     - hand-off models against sign-off
     - n/a (port paths within -61 / +46 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r17
   * - r18
     - 333e48e, base of release 1.1
     - sign-off, with --record
     - +0.427
     - 0.00
     - +0.111
     - n/a
     - 0
     - 865,222
     - record r18
   * - r19
     - 301c605 (on the layout of r18)
     - trial ECO, metal revision 1, sign-off recorded and compared
     - +0.427
     - 0.00
     - +0.111
     - n/a
     - 0
     - 865,222
     - record r19
   * - r20
     - 301c605 (on the layout of r18)
     - trial ECO, commit done on spares, sign-off recorded and compared
     - +0.427
     - 0.00
     - +0.111
     - n/a
     - 0
     - 865,222
     - record r20
   * - r21
     - 301c605, release 1.1
     - make signoff, --release, make handoff, make views-compare, clean clone
     - +0.427
     - 0.00
     - +0.111
     - n/a
     - 0
     - 865,222
     - record r21
   * - r22
     - 6078632 (on the layout of r21)
     - hand-off views from sign-off's parasitics, make views-compare at 10 ps
     - +0.427
     - 0.00
     - +0.111
     - n/a
     - n/a
     - 865,222
     - record r22
   * - r23
     - 1e9bcfe (on the sign-off of r21)
     - power breakdown and enable duty, no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r23
   * - r24
     - b6520a8 (DRC), r16 and r21 (IR)
     - whole DRC deck on main's filled stream; IR cause
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - record r24
   * - r25
     - 4f7b16c, ``GATING=trial``
     - clock gating trial, routed, whole sign-off and --record
     - +0.407
     - 0.00
     - +0.133
     - 1,617 edges at global route
     - 0
     - 836,520
     - record r25
   * - r26
     - 4327e7d, main's base (REVISION 0x20)
     - make signoff from a clean clone, make views-compare (pixel_ready hold misses 10 ps)
     - +0.506
     - 0.00
     - +0.110
     - 35 edges at global route
     - 0
     - 868,480
     - record r26
   * - r27
     - 08168b8, the gated base build
     - routed; constraint variants in synthesis; placement weights and seeds at global route
     - +0.268 (flow)
     - 0.00
     - +0.126 (flow)
     - 13 edges at global route
     - 0
     - 831,813
     - record r27
   * - r28
     - r26's layout, the testbench, the gated netlists
     - a model arc by hand, flow timing on sign-off's parasitics, the stall run, a wrong gate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r28
   * - r29
     - bb93069, release 1.2
     - sign-off with --record on 08168b8; make signoff, --release, make handoff, make views-compare, clean clone
     - +0.359
     - 0.00
     - +0.124
     - 13 edges at global route
     - 0
     - 831,813
     - record r29
   * - r30
     - 4aefecd, the four ECOs on the 1.2 base
     - make eco-variant and whole sign-off of revision, logic, enable and hold
     - +0.359
     - 0.00
     - +0.124
     - n/a
     - 0
     - 831,813
     - record r30
   * - r31
     - fde3cab, the base built against 8.000 ns
     - sign-off, 115 MHz whole and 125 MHz timing and layout; class table at 8.000 ns
     - +0.896 at 8.695 ns, +0.201 at 8.000 ns
     - 0.00
     - +0.107
     - 405 edges at global route
     - 0
     - 840,769
     - record r31
   * - r32
     - fde3cab's netlist, five placer seeds
     - global route of the base and of ten floorplan and placement variants
     - n/a
     - n/a
     - n/a
     - 20 to 709 edges (base), none within 37 at all seeds
     - n/a
     - n/a
     - record r32
   * - r33
     - 7d1e8f4 to 5e3a1ef, the testbench and model
     - bench in both simulators at both periods, proofs, --only design,bench,coverage,mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r33
   * - r34
     - 5e3a1ef, the base at 8.000 ns, both grades
     - make signoff on a clean clone (both configurations), CI
     - +0.896 at 8.695 ns, +0.201 at 8.000 ns
     - 0.00
     - +0.107
     - 405 edges at global route
     - 0
     - 840,769
     - record r34
   * - r35
     - 48a2213, the relief (row angle, launch slot, offset operand registers)
     - unit and block synthesis, route at the flow's seed, bench, mutants
     - +0.173 (8.000 ns, the place-and-route tool's extraction)
     - 0.00
     - +0.132
     - 8 edges at global route (seeds: 8, 49, 1,187, 969, 9)
     - 0
     - not recorded
     - record r35
   * - r36
     - e394d38, middle rows 70.40 um apart, shared front held
     - global route at five seeds, route at the flow's seed, own checks
     - +0.119 (8.000 ns, the place-and-route tool's extraction)
     - 0.00
     - +0.133
     - 27 edges at global route (seeds: 27, 19, 551, 32, 35)
     - 0
     - not recorded
     - record r36
   * - r37
     - 786cb26, release 1.3, both grades
     - make signoff on a clean clone (both grades, ECOs), --release at both grades, handoff, views-compare, CI on 6db5d08
     - +0.819 at 8.695 ns, +0.124 at 8.000 ns
     - 0.00
     - +0.113
     - 27 edges at global route
     - 0
     - 851,008
     - record r37
   * - r38
     - 786cb26, four ECOs at both grades
     - ECO builds and own checks, whole sign-offs at both grades
     - +0.819 at 8.695 ns, +0.124 at 8.000 ns (unchanged by every ECO)
     - 0.00
     - +0.113
     - n/a
     - 0
     - 851,008
     - record r38
   * - r39
     - d2fde72, release 1.3.1, all ten configurations
     - one make signoff with --record on a clean clone (base and four ECOs at both grades), --release at both grades, handoff, views-compare, CI
     - +0.819 at 8.695 ns, +0.124 at 8.000 ns (every configuration)
     - 0.00
     - +0.113
     - 27 edges at global route (the 1.3 layout)
     - 0
     - 851,008
     - record r39
   * - r40
     - 786cb26 (r37) against 5e3a1ef (r34), read only
     - the ring_clk trees of both routed layouts at slow, sinks by group, an in-memory resize
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r40
   * - r41
     - a6854bd, four-macro derivative RTL
     - twelve bench runs, loop gates and deep starts at 8.695 ns; unit and block synthesis
     - read path +0.594 at 8.695 ns (synthesis, ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 644,664 (synthesis, 8.695 ns)
     - record r41
   * - r42
     - cefba24 with the derivative's flow in a work copy, floorplan stage only
     - synthesis at 8.695 ns, floorplan to grid, placement check's floorplan items, rule report, failing case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 644,664 (synthesis)
     - record r42
   * - r43
     - a6854bd, the testbench's REVISION from a plusarg
     - twelve runs on both designs in both simulators, loop gates and deep starts on the derivative, failing form, coverage and mutants by sign-off's checks alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r43
   * - r44
     - the derivative's flow, four variants at placer seeds 1 to 5
     - placement with scan, timing before and after the tree, the read path, the first global route
     - -0.348 before the tree at worst, +0.259 after global route's repair (variant 4)
     - n/a
     - +0.100 (global route, slow)
     - 0 edges at every seed (variant 4)
     - n/a
     - n/a
     - record r44
   * - r45
     - 002c43e, the derivative routed at the flow's seed
     - layout to a filled stream, sign-off without the testbench groups, own checks
     - +0.258 (8.695 ns, sign-off)
     - 0.00
     - +0.121
     - 0 edges at the first global route
     - 0
     - 806,078
     - record r45

   * - r46
     - 5888c8d, the derivative's testbench groups on the locked testbench
     - sign-off's bench, gate-level, mutant and coverage groups, the power check renamed, proofs of mutants 21 and 32
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r46
   * - r47
     - 5888c8d, the derivative's enable duty and power by class
     - duty counters, power breakdown, scan shift and reset X on r45's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r47
   * - r48
     - b381ae9, the derivative's clock skew, four variants and five seeds
     - routed layouts, own clock check, sign-off timing and power
     - +0.258 (8.695 ns, sign-off)
     - 0.00
     - +0.121
     - 0 edges at the first global route
     - n/a
     - 806,064
     - record r48
   * - r49
     - aafcf99, the derivative's revision ECO on r45's layout
     - ECO stage, its own checks, front-end record and check, fill and spare checks
     - +0.159 (ECO stage, slow)
     - 0.00
     - +0.129 (fast)
     - n/a
     - n/a
     - n/a
     - record r49
   * - r50
     - 9ef5698, the derivative's hand-off views on r45's layout
     - views, own checks, views-compare, integration tables; eight-macro views rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r50
   * - r51
     - 24030c1, the macros' clock energy by enable state
     - own check on both products' sign-off folders
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - record r51
   * - r52
     - 4746231, the derivative's release layout
     - layout to a filled stream, own checks, whole sign-off alone (record not yet written), revision ECO, views
     - +0.258 (8.695 ns, sign-off)
     - 0.00
     - +0.121
     - 0 edges at the first global route
     - 0
     - 806,064
     - record r52
   * - r53
     - a9feeef, the first jobs of make signoff in a clean clone
     - both eight-macro grades' sign-off, the derivative's build and sign-off, memory sampled
     - +0.819 / +0.124 (eight-macro), +0.258 (derivative)
     - 0.00
     - +0.113, +0.121
     - n/a
     - 0
     - n/a
     - record r53
   * - r54
     - ff0a752, hold between the clocks timed in shift mode and met by the routed ECO
     - both products rebuilt to filled streams, own checks, sign-off of all eleven configurations with every group in separate runs, record written, views
     - +0.819 / +0.124 (eight-macro), +0.258 (derivative)
     - 0.00
     - +0.133, +0.135 (crossings in shift at fast: +0.136, +0.207)
     - n/a
     - 0
     - 854,229 (eight-macro), 809,593 (derivative)
     - record r54
