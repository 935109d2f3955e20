r27: clock gating in the base build
===================================

This run makes the clock-gated block of the trial (r25) the base build,
synthesized with the block's own layout constraints, and works on the three
faults of the trial's layout: gates copied for spread words, gates at
several depths of the tree, and global routing overflow at the column gap.
Every figure below was taken on the base build in ``build/``, pinned to six
cores, at the commit given with it; the sign-off of the result is r29.

One constraint set
------------------

Under the layout constraints synthesis had inferred no gate. The cause was
found by synthesizing the trial's RTL against variants of
``constraints/swath_deskew_flow.sdc`` that each left out or rewrote one
part:

================================================= ======================================================
constraints                                       synthesis
================================================= ======================================================
as committed in 1.1                               ``no clock gates: no enable can be taken``
crossing bounds from clock to clock               0 gates, 576 bits with a late or untimed enable
and resets timed as inputs, test_mode on core_clk 485 gates over 2,680 bits, none late or untimed
the same with test_mode on both clocks            0 gates, 576 bits with a late or untimed enable
the same with test_mode on ring_clk alone         0 gates, 576 bits with a late or untimed enable
the clock period alone (the trial)                569 gates over 3,088 bits
================================================= ======================================================

Three parts of the constraints stopped inference. The crossing bounds
started at every register of a clock (``-from [all_registers -clock
...]``), so every enable path inside that clock lay under an exception. The
reset inputs were bounded by ``set_max_delay``, so every register clear lay
under an exception too, and synthesis keeps the multiplexer of a register
behind such a clear. And ``test_mode``, which selects the clears in the reset
synchronizers, was timed against both clocks, which synthesis also reads as
an untimed clear. The constraints now bound the crossings from clock to
clock, time each reset as an input of its own clock with no delay (its hold
still dropped), and time ``test_mode`` against ``core_clk`` alone in the
flow constraints (c3137e0). Sign-off's modes read the same common file.

The ``ring_clk`` words were gated in no variant but the period alone, and the
cause was not found. Their gates are stated in the RTL instead, one
``clock_gate`` a word (0e762dd).

Enables stated in the RTL
-------------------------

The RTL now states the enables of ``gating/enables.patch`` (the line
reader's stage and capture registers and the speed error count, b7c3b80),
a gate for each ``ring_clk`` word of more than one bit (0e762dd) and gates
for the row address loops (5a7e4b7). ``make enable-duty`` measured each
enable in the sustained run (48,158 ``core_clk`` and 10,469 ``ring_clk``
cycles); the saving is counted as in r23, the gate, its feed buffer and one
branch buffer per eight flops held against it, scaled by 25/115 at
``ring_clk``:

=============================== ====== ============ =============== ==========
words                           bits   exact load   gate open       net saving
=============================== ====== ============ =============== ==========
``u_config.committed``          177    1            1 of 10,469     177 uW
PITCH and ANCHOR bytes (6)      6 x 8  1            1 of 10,469     39 uW
OFFSET bytes (16)               16 x 8 1            1 of 10,469     103 uW
``u_status.ring_*`` (3)         3 x 16 2,620        2,620 of 10,469 27 uW
``u_ring.register_address``     7      29           29 of 10,469    5 uW
loop launch address (8 rows)    10     6,144        7,670           215 uW
loop launch distance (8 rows)   25     6,144        7,670           661 uW
loop address (8 rows)           11     6,150        17,643          113 uW
loop centre (8 rows)            35     6,150        17,643          602 uW
=============================== ====== ============ =============== ==========

The loops' exact loads come from their compare and add, the worst path of
1.1, which no gate enable may take. The launch words' gates open on
``column_cycle && write_enable``. The address and centre can step outside a
column cycle (a speed error), so their gates open on a preset, while the
loop catches up, in every column cycle and in the cycle after a step, which
a new flop per row sees as a change of the address's low bit. The exact load
stays inside each word as its hold, and assertions in the loop check in
every testbench run that every load falls inside its gate's enable; the
overspeed run makes 205 steps outside a column cycle in row 0, and a copy
without the term for the cycle after a step fails it. The eight new flops
cost about 37 uW, so the loops save 1.55 mW and the ring words 0.35 mW by
this count. The loop state (2 bits) and the one-bit words stay ungated. In
synthesis the loop's own path went from -0.774 to -0.657 ns (synthesis's
estimate), and no path runs from a loop's centre or angle into a loop gate's
enable; the worst path into a loop gate's enable has +4.669 ns.

The testbench passed every run, every failing case failed as it must (four
of them express their fault again on the gated words), the reset checks
passed, and sign-off's lock, design, bench and coverage groups passed
(99.74% of lines, 98.66% of branches). Mutants are 27 of 30 (control 20 of
20), against 29 of 30 before: survivor 15 holds the centre gate's enable of
one row at 1, which changes no output because the exact load stays inside,
and sign-off's proof of that ran out of time (so did the project's own
equivalence job on the netlist of every row's centre gate held open, ``make
equiv-centre-gate-open``, which ended with no answer); survivor 20 (the divider's
quotient without reset) was proved harmless in earlier runs and not in
these; survivor 21 is the captured sample bit that no test reaches. The
sign-off bar is 26 of 30.

Synthesis now gives 43,159 cells with 5,960 registers, 552 gates (67 of them
from the RTL), and after the split by word 214 gates over 4,472 flops, 1 to
64 flops a gate, median 11.

Words kept together
-------------------

The trial copied 172 gates because the words it gated were spread by
placement over up to 700 um. Placement now weights every gate's output net,
and the tree stage copies a gate for each part of its word beyond 150 um
(300 um in the trial), where one gate still drives eight branch buffers at
about 210 ps of slew at slow (427 ps at 300 um).

The weight trades copies against crowding. On the same netlist, from the
floorplan, with the placer's seed 1:

======= ======== ============================================
weight  copies   global routing over capacity before repair
======= ======== ============================================
1       329      582 edges
4       218      768 edges
8       128      170 edges
12      105      665 edges
16      120      1,680 edges
24      78       2,052 edges
======= ======== ============================================

The overflow lay at the column gap between the middle macro rows, 40 um wide
and the only short way between the two channels there, and with weights
above 8 also in the west strip. Its nets were the lanes' and the output
queue's, crossing between the channels, and their repair buffers, much as
in 1.1; but with gates on, the placement varied enough that the gap
overflowed by hundreds of edges on some placements and not on others. The
placement therefore keeps the logic out of the gap while it places it, and
lifts the blockage for the spare clusters, the clock tree and routing
(55029a3, 08168b8), since global routing counts a placement blockage
against the tracks above it and the clock root belongs in the gap. A region
adjustment that gave the gap its lower layers in full changed nothing and
was dropped. With weight 8 and the gap kept clear, five placer seeds gave
8, 13 (the flow's seed 1), 49, 209 and 836 edges over capacity. The flow's
placement is repeatable at a pinned thread count, and the base meets the
base's 35 edges of r26, but the margin is not robust against a changed
netlist: a later change must look at this figure again.

Feed buffers and depth
----------------------

Neighbouring gates that drive about as many branch buffers (1, 2, up to 4,
up to 8) share one feed buffer (``sg13g2_buf_4``), up to eight within
150 um, so the tree builder balances them as one sink. On one placement the
skew with derates at the tree stage was 0.367 ns with a feed buffer for
every gate, 0.486 ns with feeds shared by place alone and 0.351 ns with
feeds shared by place and branch count. The nets between a feed buffer and
its gates, and between a gate and its branch buffers, count as leaves now and
take no clock rule, since they stay within a word's neighbourhood; the
clock rule went from 471 nets to 117.

The tree builder finds its own levels. It hangs a feed buffer higher where
the gates behind it need an earlier edge, so the gates stand at several
depths. A buffer put in front of every feed buffer that hung higher than
the deepest (b2af648) gave every gate one depth on one placement (17 buffers,
0.440 ns at the tree stage, 0.520 ns routed) but took 192 buffers on the
next placement and raised the skew at the tree stage to 0.557 ns, over
0.5 ns, so it was taken out again (08168b8). The gates of the final build
stand behind 5, 6 and 7 buffers from the ``core_clk`` port (73, 219 and 11
gates); the skew and hold at every corner are in r29.

Result
------

At 08168b8:

========================================== ====================== ======================
figure                                     trial (r25)            base (r27)
========================================== ====================== ======================
gates (one a word, and copies)             352 (172)              335 (121)
feed buffers                               314                    170
branch buffers                             597                    652
clock nets above the flops' leaves         853                    624
clock nets under the clock rule            853                    117
global routing over capacity before repair 1,198 edges            13 edges
skew with derates at the tree stage, slow  0.393 ns               0.354 ns
routed skew at slow, typical, fast         0.461, 0.317, 0.238 ns 0.400, 0.255, 0.192 ns
flow setup at slow                         +0.327 ns              +0.268 ns
flow hold at fast                          not recorded           +0.126 ns
utilization at first placement             52.0%                  52.3%
========================================== ====================== ======================

The placement check lowers its floor by one multiplexer for each of the
3,060 flops behind a gate that replaced one, 4.0 points; the sample
history's and the row loops' gates replaced none (81b989f). The clock check
of the routed block, the rule check, the spare check, the fill check,
scan shift and the reset X check passed.

Not run or not checked
----------------------

The weights were compared at global route, not routed. The seed variation
of the overflow was measured only with weight 8 and the gap kept clear. The
cause that keeps synthesis from gating the ``ring_clk`` words was not found.
