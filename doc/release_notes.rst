Swath deskew block release notes
================================

Version 1.4 (in preparation)
----------------------------

Version 1.4 adds the four-macro derivative ``swath_deskew_1024x64``
beside the eight-macro block, and both products meet hold between the
clocks in shift mode, which changes the eight-macro block's base layers by
its routed ECO's hold cells. It is prepared on
main and lands once one ``make signoff SIGNOFF_OPTIONS=--record`` over both
products gives ``SIGNOFF PASS`` for all eleven configurations and the
``--release`` runs, views and comparisons follow on the same commit; none
of these has been run yet. Until then version 1.3.1 stays the current
release.

What changed
~~~~~~~~~~~~

* The shift mode checks hold on the paths between ``core_clk`` and
  ``ring_clk``, since the tester runs both clocks from one waveform there.
  The func mode keeps the exception, and the 40 ns bound stays in every
  mode. The layout's constraints time that hold in the routed ECO, whose
  hold repair meets it on both products, and ``make pnr-crossing-hold``
  checks it at slow and fast with a failing case. Release 1.3.1's layout
  misses it at fast by up to 0.068 ns on 50 paths.
* The interface, specification and integration notes state twelve
  behaviours as the block has them (the reciprocal's start, the tick
  numerator's width, the first byte and column after a reset, early
  columns, the stall's tick, pixels after a relock, the end of a commit,
  the resend's STATUS, unnamed bits, the counters' cycle, the trial ECOs'
  REVISION), and the reference model wraps the whole tick numerator as the
  RTL does.
* The derivative: four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, one for each
  lane in each bank, in two rows around one channel; REVISION 0x40,
  VERSION 0x02; 115 MHz only. Its RTL is frozen and its die fixed at
  1905.12 x 1262.52 um.
* The lock's testbench takes the expected REVISION from ``+revision``
  (default 0x30). Every bench run and extra bench of the derivative passes
  ``+revision=40``, and its power workload is named
  ``run=sustained,revision=40``. The patch that carried the plusarg to a
  copy of the testbench, and its copy-and-patch targets, are retired,
  because the locked testbench now holds it; ``make bench-organizations``
  runs both products on the locked testbench, and its failing case runs the
  derivative without the plusarg.
* The routed ECO stage moves a far clock sink only to a leaf that clocks
  registers when the design's settings ask for it; the derivative's do.
* The derivative has its own grid failing case, front-end record
  (``runs/front_end_1024x64.sha256``), revision ECO (0x41, ``make
  DESIGN=swath_deskew_1024x64 eco-variant ECO_NAME=revision_1024x64``),
  enable-duty counters and views (``build/views_1024x64``). Both products
  keep the cell name ``swath_deskew``.
* ``make signoff`` runs eleven configurations and plans each job's memory
  over its run; ``make signoff-plan`` prints the plan.
* The clock check's failing case runs the late branch on the tree stage and
  a late leaf on the routed stage; the routed late branch had stopped in
  extraction before any miss, so it had passed for the wrong reason.
* The eight-macro enable-duty counters follow the release 1.3 RTL again;
  they had not built since the relief.
* ``make macro-state-power`` weighs the macros' clock energy by the enable
  states that occur.

Figures
~~~~~~~

The layouts on main (r54, ``SIGNOFF PASS`` for the three base
configurations with every group):

=============================== ========================= =========================
figure                          ``swath_deskew``          ``swath_deskew_1024x64``
=============================== ========================= =========================
setup at slow                   +0.819 ns, +0.124 ns      +0.258 ns
hold at fast                    +0.133 ns                 +0.135 ns
hold between the clocks, shift  +0.136 ns at fast         +0.207 ns at fast
power by sign-off               41.41 mW, 44.96 mW        42.23 mW
power by enable state           49.26 mW, 53.49 mW        48.69 mW
IR drop                         0.129%, 0.140%            0.047%
placed cells                    52,540                    47,977
mutants, control                29 of 30, 20 of 20        28 of 30, 20 of 20
DRC, LVS                        clean                     clean
=============================== ========================= =========================

Where two figures stand, the first is at 115 MHz and the second at
125 MHz. Power by enable state is over both goals (43.0 and 46.7 mW). The
derivative's own clock check reads 0.385 ns at slow (r52).

Version 1.3.1
-------------

Version 1.3.1 of the swath deskew block is commit d2fde72 and the current
release. Its design files and every layer of its layout are those of 1.3,
and it is the first release of 1.3 signed off in one run: one ``make
signoff SIGNOFF_OPTIONS=--record`` from a clean clone gave ``SIGNOFF PASS``
for all ten configurations, the base and the revision, logic, enable and
hold ECOs at 115 MHz and at 125 MHz, each with the kit's whole DRC deck,
and ended with its own summary (run r39).

What changed
~~~~~~~~~~~~

* The loop gate check also holds each row's row angle gate (open on the
  column's angle load and in the eight cycles of a row offset reload after a
  sweep start) and each lane's reciprocal gate (open with the history's).
  Four failing cases hold each kind's enable open and shut.
* ``make signoff``'s runner keeps each running job's planned peak memory
  reserved until it ends and runs three slots of five cores.
* The ECOs' 115 MHz records of revision, enable and hold now hold the 1.3
  base's figures, and the 125 MHz logic, enable and hold ECOs have records.

Figures
~~~~~~~

Every figure of the base at both grades equals release 1.3's (r37): setup
+0.819 ns at 115 MHz and +0.124 ns at 125 MHz, hold +0.113 ns, power
41.40 mW and 44.95 mW, IR drop 0.129% and 0.140%, 52,236 placed cells, and
the front-end checksum of the 1.3 record. Every ECO keeps those slacks and
powers at both grades. Mutants: 28 of 30 at the base with the extra benches
(26 of 30 by the design's own bench, the release bar), control 20 of 20.
Each sign-off took 46 to 50 minutes on five cores and peaked at 13.3 to
16.6 GiB.

Version 1.3
-----------

Version 1.3 of the swath deskew block is commit 786cb26. It adds a 125 MHz speed grade: one layout, built against 8.000 ns,
is signed off at 115 MHz with the limits of 1.2 and at 125 MHz with the
125 MHz grade's limits (run r37). The function, ports, outline, pins,
memories, lane count, clock gating and spare clusters are those of 1.2.

What changed
~~~~~~~~~~~~

* Synthesis and the layout work against 8.000 ns. The block has two
  sign-off configurations, ``signoff/swath_deskew.toml`` (115 MHz) and
  ``signoff/swath_deskew_125.toml`` (125 MHz, power at most 46.7 mW), and
  the 125 MHz one runs its bench and power workload at 8.000 ns.
* Three registers take the longest paths out of their cycles, and every
  cycle at the ports and registers is kept: each row's row angle (the loop
  angle plus the row offset) is registered in cycle 3 and reloaded in the
  cycle after a row offset write; each lane registers the next launch
  slot's samples and distance ahead of its first multiplier stage and
  keeps its own copy of the reciprocal; the offset angle multiply takes a
  registered operand, and row offsets are written one cycle later. The
  block has 6,433 flops (1.2: 5,960).
* The middle macro rows' west macros stand 30.24 um farther west, so the
  column gap beside rows 2 and 3 is 70.40 um, and the front registers
  that load both channels' loops are held beside the middle rows during
  placement.
* No change of cycle behaviour: the swath completion delay F, the minimum
  sweep length, the line start and every status count are those of 1.2.
  The counter window is 170 to 410 ns at 115 MHz and 170 to 400 ns at
  125 MHz, and a commit reaches the core 137 to 155 ns and 136 to 152 ns
  after its byte 2.
* REVISION reads 0x30 (base-layer release 3, metal revision 0); VERSION
  stays 0x02.
* The hand-off adds the 125 MHz functional constraints
  (``swath_deskew_func_125.sdc``). Every other view, the Liberty models
  included, serves both grades.
* The four metal-only ECOs find their nets by query and map onto the 1.3
  base with no edit, and ``make signoff`` signs each off at both grades.
  Two of the eight sign-offs had passed when the release landed (r38).

Figures
~~~~~~~

Sign-off of run r37 against release 1.2 (r29):

=================================== ================= ================= =================
figure                              1.2 (r29)         1.3, 115 MHz      1.3, 125 MHz
=================================== ================= ================= =================
setup slack, func, slow             +0.359 ns         +0.819 ns         +0.124 ns
hold slack, fast                    +0.124 ns         +0.113 ns         +0.113 ns
power, sustained workload           39.07 mW          41.40 mW          44.95 mW
clock skew (sign-off figure)        0.236 ns          0.323 ns          0.323 ns
clock slew at typical               112 ps            106 ps            106 ps
static IR drop                      0.141%            0.129%            0.140%
cells                               52,837 placed     52,236 placed     the same layout
cell area                           831,813 um2       851,008 um2       the same layout
die                                 2,649,233 um2     2,649,233 um2     the same layout
DRC, LVS                            clean, whole deck clean, whole deck clean, whole deck
=================================== ================= ================= =================

Known limitations
~~~~~~~~~~~~~~~~~

* Global routing over capacity before repair is within 37 edges at four
  placer seeds of five and 551 edges at the fifth; setup is met after
  repair at all five (r36).
* Mutants: 29 of 30, 27 of 30 by the design's own bench (bar 26). The
  survivors change no port and have proofs.
* The routed skew leaves no room for useful skew at the macros.
* A whole ``make signoff`` runs ten sign-offs and needs about 12 GiB each.
* Metal5 and TopMetal2 density are left to the chip.

Version 1.2
-----------

Version 1.2 of the swath deskew block is commit bb93069. It recovers power by clock gating: the function, ports, outline,
floorplan, spare clusters, ECO stage and every target of 1.1 are kept, and
the block draws 39.07 mW on the sustained workload against 53.62 mW in 1.1
(run r29).

What changed
~~~~~~~~~~~~

* Synthesis infers a clock gate from the enable of every register word but
  the lanes', the input capture's and a few one-bit words, and the RTL
  states the gates of the ``ring_clk`` words and the row address loops and
  the enables of the line reader and the speed error count. Every gate
  (``sg13g2_slgcp_1``) serves one register word, has its test enable on
  ``scan_en`` and drives one level of branch buffers of at most eight
  flops: 335 gates (214 words and 121 copies for words beyond 150 um) over
  4,472 of the 5,960 flops.
* The constraints bound the clock crossings from clock to clock, and the
  flow constraints time the resets as inputs, so that synthesis can gate
  under the block's own constraints; the sign-off modes bound the resets
  by set_max_delay as before.
* Placement keeps each gated word's flops together and the logic out of
  the column gap between the middle macro rows; neighbouring gates share
  feed buffers.
* Each spare cluster holds an AND and an OR for a gate's enable (24 cells,
  27 in a channel), derived again from the gated netlist, and the spare
  check fails a spare flop behind a gate or at a chain's end.
* REVISION reads 0x20 (base-layer release 2, metal revision 0); VERSION
  stays 0x02.
* The timing models time each cell input on its own, as sign-off does,
  and the hand-off views take sign-off's parasitics.
* Every sign-off runs the kit's whole DRC deck, extra rules included.

Figures
~~~~~~~

Sign-off of run r29 against release 1.1 (r21):

=================================== ================= =================
figure                              1.1 (r21)         1.2 (r29)
=================================== ================= =================
power, sustained workload           53.62 mW          39.07 mW
setup slack, func, slow             +0.427 ns         +0.359 ns
hold slack, fast                    +0.111 ns         +0.124 ns
clock skew (sign-off figure)        0.305 ns          0.236 ns
clock slew at typical               119 ps            112 ps
static IR drop                      0.083%            0.141%
cells                               56,215 placed     52,837 placed
cell area                           865,222 um2       831,813 um2
die                                 2,649,233 um2     2,649,233 um2
DRC, LVS                            clean, extra      clean, whole deck
                                    rules left out
=================================== ================= =================

Metal-only changes
~~~~~~~~~~~~~~~~~~

Four ECOs run through the stage on the 1.2 base and are not released: the
metal revision 0x20 to 0x21, a commit-done status bit on a spare flop, a
new load condition of one gated word through its gate's enable, and a
macro data pin closed for hold with spare delay cells (run r30).

Known limitations
~~~~~~~~~~~~~~~~~

* The clock gates stand at three depths of the tree, where the tree
  builder hangs them (r27).
* Global routing over capacity before repair varies with the placer's
  seed, from 8 to 836 edges over five seeds; the release's seed gives 13.
* Mutants: 27 of 30, against 29 of 30 before (r27). One survivor holds a
  row loop's centre gate open, which changes no output.
* The testbench's clocks start unknown, so the two simulators draw
  different stimulus from 0 ns (r28); the testbench is locked.
* A wrong clock gate enable fails the equivalence job with no answer
  rather than a difference (r28).
* Metal5 and TopMetal2 density are left to the chip.

Version 1.1
-----------

Version 1.1 of the swath deskew block is commit 301c605. It is an ECO-ready base: the function, outline, pins, floorplan and
every target of 1.0 are kept, and the block gains spare cells, a metal
revision register and a scripted metal-only ECO stage, so that a fix found
after the chip's base layers are made needs new metal and via masks only.
It was signed off from a clean clone (run r21).

What changed
~~~~~~~~~~~~

* REVISION, read-only at ring address 0x03, reads 0x10: base-layer release 1
  in bits 7 to 4 and metal revision 0 in bits 3 to 0. Each bit comes from its
  own tie cell, with the opposite tie placed against it. VERSION reads 0x02.
  These are the only RTL changes.
* 57 clusters of spare cells (1,356 cells) over the west and east strips,
  both channels and the column gap, on a pitch that keeps every logic cell
  within 150 um of wire of a cluster (140.9 um measured). Each holds the
  design's most used gates, two scan flops on their domain's chain, clock
  tree and synchronized reset, three delay cells (six in the channels), two
  unconnected antenna diodes and its own ties.
* A metal-only ECO stage (``make eco-NAME``, ``eco/``) that rewires spares
  and ties from a netlist patch, routes only the touched nets with the base
  flow's procedure, fills Metal1 to Metal4 again and copies the front-end
  fill from the released stream. Each ECO has its own sign-off configuration
  with a frozen table, and the front-end checksum of the released stream is
  recorded in ``runs/front_end.sha256``.
* The scan chains are 805 to 806 flops on ``core_clk`` and 444 on
  ``ring_clk``, with the spare flops.
* Layout fixes: the clock gates' feed buffers stay beside their gates, leaf
  clusters span at most 150 um, and the routed ECO keeps its antenna repair
  off the clock nets above the leaves and mends in a second round what its
  first round leaves (r18).
* ``make views-compare`` compares every timing model with sign-off's port
  timing on the released layout (r17, r21).

Figures
~~~~~~~

Sign-off of run r21 against release 1.0 (r16):

=================================== ================= =================
figure                              1.0 (r16)         1.1 (r21)
=================================== ================= =================
setup slack, func, slow             +0.210 ns         +0.427 ns
hold slack, fast                    +0.132 ns         +0.111 ns
port register skew, slow            0.128 ns          0.156 ns
clock skew (sign-off figure)        0.227 ns          0.305 ns
clock slew at typical               127 ps            119 ps
static IR drop                      0.15%             0.083%
power, sustained workload           53.6 mW           53.6 mW
cells                               55,890 placed     56,215 placed
cell area                           850,313 um2       865,222 um2
die                                 2,649,233 um2     2,649,233 um2
DRC, LVS                            clean             clean
=================================== ================= =================

Trial ECOs
~~~~~~~~~~

Two metal-only changes were run through the stage as a trial and are not
released: the metal revision 0 to 1 (r19) and a new STATUS bit on a spare
flop (r20). Both reached ``SIGNOFF PASS`` with their frozen tables and passed
the project's own checks.

Known limitations
~~~~~~~~~~~~~~~~~

* Metal5 and TopMetal2 density are left to the chip, as in 1.0.
* The kit's extra DRC rules were not run on release 1.1.
* The slow timing model is up to 61 ps pessimistic against sign-off on the
  longest port path, because the views' extraction reads wire capacitance
  a little higher than sign-off's (r17).
* The logic trial needed no spare delay cell, so a hold fix with delay cells
  in series has not been run through the stage (r20).
* One mutant of the RTL survives that no test can reach.
* The worst setup path is the address loop of the front end.
* The block is about 56,000 placed cells, 1.5 times the hand-off sheet's
  estimate (r01).

Version 1.0
-----------

Version 1.0 of the swath deskew block is commit 53ebd47. It is the first
release for chip integration: a flat hard block on IHP SG13G2 that meets
115 MHz at the slow corner with its eight swath buffer macros inside, signed
off by the project's sign-off command from a clean clone (run r16). Later
commits change only documents and run records.

Contents
~~~~~~~~

``make handoff`` writes every view into ``build/views`` from a checkout of the
release commit:

======================= ======================================================
view                    contents
======================= ======================================================
GDS                     the routed block with Metal1 to Metal4 and Activ fill
abstract LEF            pins, Metal1 to Metal4 closed, Metal5 closed only
                        between the reserved tracks, TopMetal1 supply straps
netlist                 the routed, scan-inserted netlist without fill cells
Liberty                 func at slow, typical and fast; shift at slow and fast
SPEF                    slow, typical and fast, with sign-off's corner factors
SDC                     func and shift, self-contained
rule report             the routed block's own rule check
======================= ======================================================

*Swath deskew block integration* gives every pin, the clock arrivals for the
chip's tree, the scan chains, resets, reserved tracks, supplies and the rules
left to the chip. *Swath deskew block interface* specifies the ports and the
register map.

Figures
~~~~~~~

Sign-off of run r16, commit 53ebd47:

=================================== =========================================
figure                              value
=================================== =========================================
setup slack, func, slow / typical   +0.210 ns / +2.099 ns (period 8.695 ns)
hold slack, fast                    +0.132 ns
setup slack, shift, slow            +17.88 ns (period 40 ns)
clock arrival, core_clk, slow       1.72 ns (mean at the registers)
clock skew, clock slew at typical   0.227 ns, 127 ps
static IR drop                      0.15% (1.76 mV)
power, sustained workload           53.6 mW
die                                 1974.24 x 1341.90 um, 2,649,233 um2
cells                               55,890 placed, 850,313 um2
DRC, LVS                            clean; extra DRC rules clean (r13)
=================================== =========================================

Changes since the first sign-off (r07)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The flow extracts and times each corner as sign-off does (r08).
* Every macro supply pin under a Metal5 strap gets its full via array (r09).
* The line reader's capture registers are placed under their read pins, and
  the signals are routed around the clock nets; far clock sinks are moved to
  a nearby leaf (r10, r14).
* The reference model's preset for slow columns is corrected; the RTL is
  unchanged since the freeze (r12).
* Reset tests from a random state and in each cycle of a transfer, and the
  counters' refresh window, are in the interface and the testbench (r11, r12).
* The hand-off views keep the reserved tracks open, use each corner's RC and
  come with self-contained constraints by mode (r15).

Known limitations
~~~~~~~~~~~~~~~~~

* Metal5 and TopMetal2 density are left to the chip (rules M5.j, M5Fil.h and
  TM2.c of the kit's density deck). The non-rectangular fill pieces were not
  checked against the foundry's fill rules.
* The kit's extra DRC rules are run outside the committed sign-off
  configuration (r13).
* One mutant of the RTL survives that no test can reach (*Swath deskew
  verification*).
* The worst setup path is the address loop of the front end, with about 1 ns
  of wire from the normalizer to some row registers (r10).
* The slow timing model was compared with sign-off's port timing on the
  layout of r07, not on the released layout (r15). The shift, typical and
  fast models were not compared.
* The block is about 57,000 placed cells, 1.5 times the hand-off sheet's
  estimate (r01).
