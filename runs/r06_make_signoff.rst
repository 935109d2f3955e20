r06: make signoff and CI from clean clones
==========================================

Commit fb07078 was cloned twice beside the locked limits, into empty build
folders. In the first clone ``make signoff`` synthesized the RTL, ran every
layout stage to the routed ECO, the project's own checks with their failing
cases, the GDS and the hand-off views, and then the sign-off command::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 126 s
    PASS  drc          3 of 3 items passed, 669 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole target took about 17 minutes, five of them for the layout. Every
figure equals run r05's, so the flow repeats exactly from the netlist on:
setup +0.035 ns, hold +0.147 ns, clock insertion 1.769 ns and skew 0.321 ns
at slow, IR drop 0.12%, 57,201 placed cells.

In the second clone ``.ci/run`` ran with an empty environment and a home
that does not exist. It installed its packages, and ``make ci`` passed in
about four minutes: lock, design, bench, coverage and mutants, synthesis,
placement with its check and failing case, equivalence of the stitched
netlist, the early sign-off run, and the scan shift and reset X checks with
their failing cases.

The kit's extra DRC rules were run once on the same GDS, from a copy of the
configuration with ``extra_rules = true`` and ``--only drc``::

    PASS  drc          3 of 3 items passed, 1388 s

They stay out of the committed configuration, because they take 23 minutes
on this block and a release of over 10,000 cells leaves them out too. The
kit's density rules were not part of either run.
