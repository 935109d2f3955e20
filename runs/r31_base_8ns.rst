r31: the base built against 8.000 ns
====================================

The 125 MHz grade is one layout signed off at two periods. The flow
constraints, which synthesis and the layout read, now give ``core_clk``
8.000 ns, and the sign-off configurations time the same layout at 8.695 ns
(``signoff/swath_deskew.toml``, unchanged limits) and at 8.000 ns
(``signoff/swath_deskew_125.toml``, the 125 MHz limits). This run builds the
base at 8.000 ns from the RTL of release 1.2 with REVISION 0x30 (commit
fde3cab), with the floorplan of release 1.2, and reads where it fails.

Synthesis against 8.000 ns gave 43,645 cells (42,813 at 8.695 ns), and its
own estimate met the period with 0.003 ns to spare. The layout from the
netlist to the routed ECO stage took about three minutes on four threads.

Failing classes
---------------

The plan's table comes from release 1.2's layout, built for 8.695 ns and
timed again at 8.000 ns. The base built for 8.000 ns was timed in the 125 MHz
functional mode at the slow corner with the place-and-route tool's own
extraction (about 70 ps pessimistic on setup), by register class, with the
unit synthesis of each class at 8.000 ns beside it (RTL study of this run):

===================================== ================ ========== =========== =============================================
class                                 release 1.2      endpoints  this base   worst path
                                      at 8.000 ns
===================================== ================ ========== =========== =============================================
address loop: launch words            609 at -0.43     296        +0.312      loop angle into row 3's launch distance
address loop: address                                  104        +0.493      loop angle into row 0's address
address loop: centre                                   297        +0.568      row offset into row 4's centre
sweep control: speed event count      17 at -0.32      4          +0.330      loop angle into the speed event count
sweep control: offset angle                            31         +0.373      offset step into the offset angle
tracker: numerator                    7 at -0.30       42         +0.742      tick interval into the numerator
lanes: stage 1 (launch slot)          58 at -0.18      292        +0.158      history launch slot into lane 0's product
lanes: Horner stages 2, 1, 0                           340        +0.66       fraction into Horner 2, and likewise
lanes: round and saturate                              40         +0.572      scaled sum into the write data
swath buffer read                     +0.06            288        +0.192      bank 1 pair 2 data out into the capture
preset divider, reciprocal            +0.05, +0.11     186        +0.61       reciprocal step
===================================== ================ ========== =========== =============================================

No class fails. Release 1.2's misses at 8.000 ns came from a netlist and a
repair built for 8.695 ns, not from the RTL: built against 8.000 ns,
synthesis sizes the Horner multipliers and the loop adders for the shorter
period (each unit alone builds to 6.0 to 6.5 ns for 5 to 10% more area), and
the layout's repair closes what is left. The lanes were the open question
(review finding T2), because a register in a Horner stage lengthens the lane
pipeline and changes the swath completion delay F, the minimum sweep length
and the model. Each lane stage meets 6.5 ns by the synthesis estimate, and
synthesis already folds each Horner add into its multiplier's partial
product tree, so no stage gets a register. No change of cycle behaviour is
needed, and F (16), the minimum sweep length (2,069 cycles), the line start
(4 cycles) and every status count stay as they are.

Sign-off on this base
---------------------

Both configurations were run from a clone of fde3cab with this layout,
the 115 MHz one whole and the 125 MHz one with ``--only
timing,layout,project``::

    SIGNOFF FAIL swath_deskew (not signed off): 29 passed; failed: record
            fail setup_slack_ns: 0.89634, recorded as 0.35866 (within 0.174)
    PASS  slack        39 of 39 items passed        (125 MHz)
    PASS  power        4 of 4 items passed          (125 MHz)

The 115 MHz configuration passes every check but the record, whose setup
figure comes from release 1.2's layout built for 8.695 ns; the release
records the new figures. The 125 MHz run's goals and record checks had no
bench figures to judge, since its bench was not run.

=================================== =============== =============== ===============
figure                              1.2 (r29)       this base,      this base,
                                                    115 MHz         125 MHz
=================================== =============== =============== ===============
setup slack, slow                   +0.359 ns       +0.896 ns       +0.201 ns
hold slack, fast                    +0.124 ns       +0.107 ns       +0.107 ns
power, sustained workload           39.07 mW        39.47 mW        42.86 mW
power goal                          43.0 mW         43.0 mW         46.7 mW
clock power                         6.50 mW         6.82 mW         7.40 mW
static IR drop                      0.141%          0.136%          0.147%
clock latency, skew (sign-off)      1.59, 0.236 ns  1.67, 0.318 ns  1.67, 0.318 ns
placed cells                        52,837          53,542          53,542
cell area                           831,813 um2     840,769 um2     840,769 um2
=================================== =============== =============== ===============

The worst setup path at 8.000 ns is the swath buffer read, from the data
out of bank 1, pair 2 into the line reader's capture register, +0.201 ns
at slow (plan: about +0.06 ns on release 1.2's layout); the lanes' launch
slot follows. Power at 125 MHz is 42.86 mW against 39.47 mW at 115 MHz,
8.6% more for 8.7% more cycles, so the base built for 8.000 ns costs
0.4 mW at 115 MHz over release 1.2.

The project's clock check gives, for ``core_clk`` in the functional mode:
0.374 ns of skew with derates at the tree stage (release 1.2: 0.354 ns,
limit 0.5), and routed insertion and skew of 1.93/0.481 ns at slow,
1.27/0.339 ns at typical and 0.88/0.244 ns at fast (release 1.2: 1.79/0.400,
1.14/0.255, 0.79/0.192; limit 0.6 ns). The tree builder copied 143 gates
and placed 188 feed buffers (release 1.2: 121 and 170), and the ECO stage
put in 731 hold buffers. The skew limit leaves 0.12 ns at slow, which bounds
any useful skew at the macros (review finding T4) more tightly than the plan
assumed.

Global routing over capacity before repair was 405 edges at the flow's seed
(release 1.2: 13; the bound is the 1.1 base's 37). The column gap is the
subject of r32.

What changes each class in the release
--------------------------------------

Every planned change keeps every cycle at the ports and registers, and none
is needed to close; each comes after the testbench is locked, if sign-off
wants margin:

====================================== ============ ================================================
change                                 class now    expected
====================================== ============ ================================================
launch slot select moved ahead of      +0.158 ns    a few tenths of a ns; about 100 flops a lane
stage 1
row angle registered in cycle 3, with  +0.312 ns,   loop limited by its own centre (+0.789 ns), the
reload on an offset write while idle   +0.330 ns    speed count by the loops (+1.442 ns); 320 flops,
                                                    about 0.5 mW
offset angle operand register          +0.373 ns    the multiply's share of a cycle
each loop's own pitch copy             +0.616 ns    none while the loop angle limits; 192 flops
interval compares taken a cycle early  +0.742 ns    none needed
====================================== ============ ================================================

A trial of the row angle register and the pitch copies passed all twelve
bench runs, and so did the same trial without the reload: no run exercised
the reload, so a run that catches a missing reload was added to the
testbench before its lock (r33). The speed event count from the previous
cycle's step flags, which the plan offered, would move the count by a cycle
and is not needed. The swath buffer read keeps its full period.

Not run or not checked
----------------------

The class table was read with the place-and-route tool's extraction at the
slow corner, not with sign-off's parasitics. The 125 MHz configuration ran
neither its bench, gate-level simulation, mutants, DRC nor LVS on this base.
The cycle-keeping changes for the sweep control and the tracker were
reasoned from the RTL and not tried.
