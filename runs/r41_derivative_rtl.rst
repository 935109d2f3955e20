r41: the four-macro derivative's RTL, bench runs and synthesis
==============================================================

The derivative's own files (``rtl/four_macro/``, a6854bd) put one 1024x64
macro in each bank and lane, with a capture register per macro fed straight
from its read pins and the bank and lane select after it. The design
description ``designs/swath_deskew_1024x64.json`` and its simulator list
``designs/swath_deskew_1024x64.f`` choose these six files (package, macro
wrapper, swath buffer, line reader, back end, register file) in place of the
base's. The register file is copied because the block's REVISION stands in
its local parameters, which the ECO patches edit; the derivative's takes
REVISION 0x40 and VERSION 0x02 from its package. Every run was made with one
thread beside the release 1.3.1 run.

Bench runs at 8.695 ns
----------------------

The locked testbench expects REVISION 0x30, so the runs used a copy in the
build folder whose expected REVISION is 0x40 (the committed form of that
change is the bench patch of r43):

============================================== =====================================
runs                                           result
============================================== =====================================
twelve runs of the design's bench, copy        12 BENCH PASS
the same twelve with the loop gate check       12 BENCH PASS
deep start bench                               BENCH PASS
unchanged bench, twelve runs                   10 pass; ring (26) and reset (22) fail,
                                               every mismatch a REVISION read
============================================== =====================================

Every log of the derivative equals the eight-macro RTL's line for line,
apart from the package's file name in one warning, so the cycle counts, the
line start (4 cycles), the column figure (4) and every status count are the
same. Two hand-made faults in the new buffer (capture bank inverted, row bits
of the write address swapped) fail the short run at cycles 7,300 and 7,554.
The organization check fails elaboration with a macro of 2,048 words.

Synthesis
---------

Units alone at 8.695 ns (standard cells; a unit alone has no timed clock, so
the slack is synthesis's own layout estimate):

============== ================= =================== ============ =====================================
unit           cells             cell area (um2)     registers    worst path (estimate)
============== ================= =================== ============ =====================================
swath buffer   2,488 to 2,088    38,955 to 34,294    424 to 384   macro to an unconstrained output port
line reader    2,348 to 2,019    35,010 to 31,504    344 to 342   +2.406 to +1.850 ns, capture enable
============== ================= =================== ============ =====================================

The whole block, with the flow constraints:

================================== ============ ============ ============ ============
figure                             base, 8.000  derivative,  base, 8.695  derivative,
                                                8.000                     8.695
================================== ============ ============ ============ ============
cells                              42,003       40,592       41,191       40,088
registers                          6,433        6,391        6,433        6,391
cell area (um2)                    662,130      649,019      655,335      644,664
macro area (um2)                   1,200,819    1,055,785    1,200,819    1,055,785
clock gates                        564          556          564          556
read path, ideal clocks, no wires  +0.545       -0.101       +1.224       +0.594
================================== ============ ============ ============ ============

At 8.695 ns the base's read is 6.742 ns plus 0.267 ns in the bank
multiplexer into the capture register, and the derivative's 7.636 ns straight
into it, against 8.230 ns required (0.26 ns uncertainty, 0.205 ns setup).
These are synthesis figures, with no wire, derate or clock tree; the plan's
test of the read comes after the tree.

The base netlist synthesized beside the derivative's files is the same to the
byte as the base's build (42,011 cells with its clock gate groups, as r35), and
the synthesis stamp's input list names no file of ``rtl/four_macro/``. Reading
the macro by ``SYNTH_SRAM`` (07d2533) leaves it the same to the byte.

Not run
-------

The reset random, reset X and scan shift benches and the second simulator
were not run on the derivative. The enable duty bench names the pairs of the
eight-macro buffer and does not build on the derivative.
