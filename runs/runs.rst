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
