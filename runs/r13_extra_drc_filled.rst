r13: the kit's extra DRC rules on the filled stream
===================================================

The kit's extra DRC rules had passed only on the unfilled stream of r06.
They were run on the filled stream of the closed layout, from a copy of the
sign-off configuration with ``extra_rules = true``, as sign-off's DRC group
alone in a folder of its own::

    PASS  drc          3 of 3 items passed, 1440 s
    SIGNOFF PARTIAL swath_deskew (not signed off): 1 passed; not run: ...

The stream is the one that the layout of commit 72e4789 gives (its DEF has
the same checksum as the DEF of the release run r16, whose filled stream
was signed off without the extra rules). An earlier run on the filled
stream of dbfc2d2 passed as well, in 1,498 s. The extra rules stay out of
the committed configuration, as at a release of over 10,000 cells; they
took 24 minutes on a machine of more than two cores, over which sign-off
split them into six parts (3,387 s together). On one core they take about
51 minutes (r24).

The kit's density deck (``run_drc.py --density_only``) was run on the
released filled stream of r16 as well, in 414 s. As in r07 it reports only
the rules that the integration notes leave to the chip::

    Violated rules are : {'TM2.c', 'M5.j', 'M5Fil.h'}
