r25: routed clock gating trial
==============================

The trial gates the clocks of register words whose enable is low in most
cycles of the sustained workload, builds the gated block to a routed layout
in the 1.1 floorplan and outline, and lets sign-off time it and measure its
power, so that release 1.2 can set its power target from a layout rather
than from an estimate. It was built in ``build/gating`` from commit 4f7b16c
with ``make gating-trial GATING=trial`` and judged with ``make
gating-signoff GATING=trial GATING_SIGNOFF_CHECKS=`` (every check), on
eight cores. Nothing of it is released or merged into the base build.

.. image:: ../doc/images/gating_trial.png
   :alt: Routed gating trial: the 1.1 floorplan with eight SRAM macros in four rows

The picture is the trial's routed layout, drawn by ``make gating-picture
GATING=trial``.

What was gated
--------------

The RTL was copied and ``gating/enables.patch`` applied to the copy, which
states the enables of the line reader's stage and capture registers and of
the speed error count (r23 shows why they pay). Synthesis inferred gates on
``sg13g2_slgcp_1`` from every enable except the registers of
``gating/ungated.txt``: the lanes, the input capture, the row address loops
(whose enables come from the loop's compare and add, the worst path of
1.1), the head's valid, the tracker's interval counter and the column wait
(high in 96 to 100% of cycles), and the one- and two-bit words that a gate
does not pay for. Synthesis put in 569 gates over 3,088 bits, and left 33
bits in sets too small for a gate (the synthesis log excerpt is in
``tools/README.rst``).

Synthesis shares a word out over gates of eight flops and puts parts of two
words behind one gate where they share an enable. ``flow/gate_groups.tcl``
then gives every register word a gate of its own, with its test enable on
``scan_en``, and the sample history's eight RTL gates are split by word the
same way::

    gate groups: 577 clock gates from synthesis
    gate groups: 180 gates for 3824 flops, 1 to 64 flops a gate, median 11

At the tree stage a gate was copied for each part of its word that lies more
than 300 um of half perimeter from the rest, since the gate has one size and
can't drive a long wire (172 copies, so 352 gates in all). Each gate's flops
were split by place into branches of at most eight, each under a buffer at
its centre (597 branch buffers), each gate has a feed buffer of its own,
and the tree was built above the feed buffers alone, with a fanout of at
most eight on every tree net. The first tree left the gates' output slew at
up to 0.86 ns and the skew at 1.43 ns, because 64 flops of a word were
spread over up to 700 um. With the copies the worst gate output slew is
307 ps at slow. The root drove ten buffers in an earlier build, which
sign-off's fanout check failed; the tree is now built with the fanout cap.

======================================= ============= =============
figure                                  main's base   trial
======================================= ============= =============
cells after synthesis                   47,261        42,754
registers after synthesis               5,971         5,952
flops behind a clock gate               736           3,824
clock gates                             8             352
placed cells                            56,210        52,809
utilization at first placement          55.8%         52.0%
utilization after placement             58.8%         55.3%
======================================= ============= =============

The base column is main's base build of REVISION 0x20 (r26), which differs
from release 1.1 by a few cells. Synthesis keeps every register in the base
build. The trial leaves that out, because synthesis keeps the multiplexer
of a kept register's enable, and 19 constant or equal
registers go. Sign-off's comparison with the RTL passed on the trial's
netlist.

Placement window
----------------

The gated registers lose their hold multiplexers, so the utilization of
the frozen outline falls. The placement check lowers its window's floor in
a gating build by the area of one ``sg13g2_mux2_1`` for each flop behind an
inferred gate (the sample history's RTL gates had no multiplexer to lose)::

    note: 3060 flops behind inferred gates lower the floor by 4.0 points
    pass: utilization of the scan netlist at first placement 52.0% (target 56.0% -6.0 +2.0)

Clocks
------

The tree stage's own check times every register and macro clock pin with
derates at slow on the placement's parasitics, against 0.5 ns, before
routing (``make gating-tree-check GATING=trial``)::

    pass: core_clk func slow: 5623 sinks, insertion 1.881 ns (limit 2.7), skew 0.393 ns (limit 0.5)
    pass: ring_clk func slow: 443 sinks, insertion 1.098 ns (limit 2.7), skew 0.187 ns (limit 0.5)

On the routed block (own check, every mode):

======== ================== ==================
corner   core_clk insertion core_clk skew
======== ================== ==================
slow     1.982 ns           0.461 ns
typical  1.257 ns           0.317 ns
fast     0.844 ns           0.238 ns
======== ================== ==================

These are within 2.7 ns and 0.6 ns, against 1.78 ns and 0.46 ns at slow in
1.1 and 1.84 ns and 0.31 ns in main's base (r26).

Every gated branch has the same shape below its gate, but the gates do not
hang at one level of the tree. The tree builder balances the delay behind
each feed buffer, and hangs the 314 feed buffers of core_clk 4 to 7 buffers
below the clock port (1, 38, 103 and 172 of them at each depth). The plan's
one level is therefore not met by the trial; the skew limits are. The clock pin slew at typical is within the own check's 142 ps.

Routing
-------

The gated tree has 853 clock nets above the leaves, against 236 in main's
base build: every gate adds its feed net and its own net to the branch
buffers. Global routing overflowed on 1,617 edges (37 in main's base build),
the worst at the block's centre in the column gap, at 131% of what
detailed routing can fill, where the tree's upper levels meet the root.
Detailed routing ended with no violation. Two faults were found and mended
in the flow on the way, both of which the base build can meet: a Metal5 via
pad of a clock net 0.22 um from a reserved track (the clock net is now
routed again with that stretch of track widened, and on Metal4 alone if it
still comes that near), and a scan chain ending on a spare flop, whose net
to ``scan_out`` the repairs may not buffer (sign-off's electrical check
failed on its load; no chain ends on a spare flop now).

The own checks of the routed block passed::

    rule check: all rules met
    clock check func slow: met
    spare check: all met
    scan shift: every chain passed
    reset x: every control output known in 2878 checks

Timing
------

The flow's worst setup path is a history slot into a lane's product
(+0.327 ns at slow), and the worst path into a gate's enable is a lane's
write address into a swath buffer range word's gate (+0.805 ns at slow,
through a ``sg13g2_nor3_1`` of 1.25 ns); hold into a gate's enable is
+0.258 ns at fast. No gate enable comes from the address loop.

Sign-off's whole run on the trial, in its own folder
(``build/gating/signoff``), passed every check but the record, which had no
row yet for the trial::

    PASS  slack        39 of 39 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 405 s
    PASS  power        4 of 4 items passed, 460 s
    PASS  ir           2 of 2 items passed, 565 s
    PASS  rtl          7 of 7 items passed, 626 s
    PASS  lvs          10 of 10 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 892 s
    PASS  mutants      2 of 2 items passed, 940 s
    PASS  drc          3 of 3 items passed, 1789 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for swath_deskew_gating: run once with --record, and commit it
    SIGNOFF FAIL swath_deskew_gating (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second whole run with ``--record``, in ``build/gating/signoff_record``,
wrote the trial's row into ``runs/signoff.csv`` and gave the same figures::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS swath_deskew_gating: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================== ================= =================
sign-off figure                      1.1 (r21)         trial
==================================== ================= =================
setup slack, func, slow              +0.427 ns         +0.407 ns
hold slack, fast                     +0.111 ns         +0.133 ns
clock latency, core_clk, slow        1.574 ns          1.753 ns
clock skew                           0.305 ns          0.271 ns
clock slew at typical                119 ps            112 ps
static IR drop, VDD                  0.083%            0.104%
cell area                            865,222 um2       836,520 um2
==================================== ================= =================

The worst setup path is a history slot into a lane's product, and the worst
hold path a write enable into a macro at fast. Sign-off times the paths
into the gates' enables with the other setup and hold paths; its worst
shift-mode setup path ends at a gate's test enable (+17.8 ns). The IR
drop's worst point is again on the clock root's rail.

Equivalence
-----------

The netlist of one gate a word was proved equal to the patched RTL with
the gates read as enables and the synthesis's hints (the job key that
reads them so is named in ``tools/README.rst``). The same netlist was also
proved without that
key, so the review's case that the job reads inferred gates as plain cells
and fails was not confirmed. Either pass holds ``scan_en`` at 0 and
leaves the glitch rule off, so neither judges a glitch on a gated clock,
the gate's latch timing or its test enable; timing (the gates' clock gating
checks), the scan shift check and sign-off's simulation of the netlist
cover those.

Power
-----

Sign-off's power on the sustained workload is 41.95 mW against 53.62 mW
in 1.1, 11.7 mW or 22% less, against r23's estimate of 11.0 mW. By class
(``make power-breakdown POWER_SIGNOFF=build/gating/signoff
PNR_DIR=build/gating/pnr``):

============== ============ ============ ======================================
class          1.1 (r21)    trial        note
============== ============ ============ ======================================
gated flops    1.11 mW      2.93 mW      3,824 flops, 0.77 uW each
ungated flops  25.85 mW     12.61 mW     2,128 flops, 5.92 uW each
clock gates    0.04 mW      0.84 mW      352 gates, 2.38 uW each
clock tree     7.87 mW      6.64 mW      tree 5.13, feed 1.00, branch 0.51 mW
logic          8.62 mW      8.81 mW      hold multiplexers gone, enable logic in
macros         9.58 mW      9.58 mW
spare flops    0.55 mW      0.55 mW
total          53.62 mW     41.95 mW
============== ============ ============ ======================================

Each gate costs 2.4 uW and its feed buffer 3.2 uW in every cycle, 2.0 mW
for the 352 gates, of which the 172 copies are 1.0 mW. The tree above the
gates fell from 7.9 to 5.1 mW, since it now drives 2,128 ungated flops and
314 feed buffers instead of about 5,300 ungated flops. What is left: the lanes 10.5 mW (5.95 mW in 870
flops, 4.5 mW of logic), the macros 9.6 mW, the ungated input capture
2.7 mW and row loops 3.2 mW, and the tree 5.1 mW.

Proposed target for release 1.2
-------------------------------

Set release 1.2's power goal on the sustained workload at 43 mW or less,
at sign-off's typical corner. The trial draws 41.95 mW; the margin of
1 mW (2.5%) is for what release 1.2 adds to the trial: a spare mix derived
again from the gated netlist, more spare flops on ungated leaves, and a
placement and tree that will not repeat the trial's to the gate.

What more could be tried, from the largest share down:

* The row address loops (3.2 mW) stay ungated because their enables come
  from the loop's compare and add. An enable stated in the RTL from a
  signal ahead of that path, such as the column strobe, would let the
  registers that do not load in every cycle be gated without touching it.
* Keep each gated word's flops together in placement (a group for each
  word, or net weights on the gate's net), which would make most of the
  172 copies and their feed buffers unnecessary (up to 1.0 mW).
* Share one feed buffer among neighbouring gates of a branch of the tree,
  or hang a gate on the tree directly where the router keeps its net on the
  clock layers (up to 1.0 mW of feed buffers).
* The lanes and the input capture change in most cycles and stay ungated;
  their power falls only with fewer registers or a lower toggle rate.
* The macros (9.6 mW) are read and written as the workload needs; only
  their own low-power modes, which the block does not use, would lower
  that.

What was not done
-----------------

The spare mix was not derived again from the gated netlist, and no trial
ECO changed a gated word's load condition; both belong to release 1.2. The
synthesis of the trial takes the functional period alone, because with the
layout constraints it inferred no gate (``tools/README.rst``). The gate
copies and their feed buffers cost power that a placement keeping each
word's flops together would save; that was not tried.
