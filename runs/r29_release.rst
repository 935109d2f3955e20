r29: release 1.2
================

Release 1.2 is commit bb93069: the clock-gated block of r27 as the base
build, REVISION 0x20 and VERSION 0x02.

Its figures were first taken by a whole sign-off with ``--record`` on the
base build of 08168b8 in ``build/``. That run failed on sdc and constrained,
because sign-off wants an asynchronous input bounded by set_max_delay and
the resets were timed as inputs, and on the pending power row, which had
nothing left under it. dca01bb bounds the resets in the sign-off modes
(both checks then passed on the same layout), and cc44088 recorded the
figures and the front-end checksum and removed the power row.

The release was built three times from a clean clone beside the lock, at
commits that differ in records and constraints only, and every rebuild gave
the same layout to the byte (``12_eco.def`` and the routed netlist, the
front-end checksum equal to the record):

* cc44088: ``make signoff`` passed every check but the record, which held
  three exception figures from the run before dca01bb. A partial sign-off
  with ``--record`` on that clone's layout wrote them (25e57fe).
* 25e57fe: ``make signoff`` gave ``SIGNOFF PASS`` (30 passed, lock and
  record compared, the whole DRC deck in 38 minutes) and ``--release``
  passed. ``make views-compare`` then found the shift models 176 to 786 ps
  off sign-off on ``scan_en``, which the crossing bounds from clock to clock
  had put under a bound into the other clock's registers; ``pixel_ready``
  hold was within 1 ps in every model. bb93069 starts the shift mode's
  bounds at the registers again and records the one figure that changes.
* bb93069: ``make signoff`` rebuilt the layout from synthesis by the
  content stamps and gave the same layout again; then::

      PASS: the 6 front-end layers equal the recorded base
      PASS  drc          3 of 3 items passed, 2226 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS swath_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

  ``signoff run signoff/swath_deskew.toml --release`` passed (it leaves the
  extra DRC rules out for a block of over 10,000 cells; the full run above
  holds them), ``make handoff`` wrote every view, and ``make views-compare``
  gave::

      views compare: func slow: 506 port paths equal sign-off's own report within 0.0 ps
      views compare: shift slow: 508 port paths equal sign-off's own report within 0.0 ps
      views compare: 5 models follow sign-off within 10 ps at every port

  The integration tables were written from this run (``make
  integration-tables RUN=r29``). CI (``.ci/run``, empty environment) passed
  on a clean clone of 5575f51 in about 14 minutes.

Release 1.1 against release 1.2
-------------------------------

Sign-off figures unless marked. 1.1's are from r21 and, for power by class,
r25.

===================================== ================ ================ ========================================
figure                                1.1 (r21)        1.2 (r29)        cause
===================================== ================ ================ ========================================
power, sustained workload             53.62 mW         39.07 mW         clocks gated on 4,472 of 5,960 flops
gated flops                           1.11 mW          3.76 mW          4,472 flops, 0.84 uW each
ungated flops                         25.85 mW         9.93 mW          1,488 flops, 6.67 uW each
clock gates                           0.04 mW          0.90 mW          335 gates, 2.69 uW each
clock tree                            7.87 mW          5.60 mW          tree 3.77, feed 1.15, branch 0.69 mW
logic                                 8.62 mW          8.76 mW          hold multiplexers gone, enable logic
                                                                        and the row loops' flops added
macros                                9.58 mW          9.58 mW          unchanged
spares                                0.55 mW          0.55 mW          idle
clock gates, words gated              8, 736 flops     335 (214 words   one gate a word, 121 copies beyond
                                                       and copies),     150 um; 1 to 64 flops a gate,
                                                       4,472 flops      median 11
synthesized cells                     47,322           42,813           hold multiplexers gone
placed cells                          56,215           52,837           with 1,470 spare cells
cell area                             865,222 um2      831,813 um2
utilization at first placement (flow) 55.8%            52.3%            floor lowered 4.0 points for 3,060
                                                                        flops without their multiplexer
utilization after placement (flow)    58.9%            55.5%
setup slack, func, slow               +0.427 ns        +0.359 ns        row loop: pitch into a centre
hold slack, slow / typical / fast     n/a / n/a /      +0.379 / +0.228  fast: a write enable into a macro
                                      +0.111 ns        / +0.124 ns
worst gate enable, setup at slow      none gated       +1.133 ns        reader stage into a range word's
(flow)                                                                  gate, through an nand3b
worst gate enable, hold at fast       none gated       +0.239 ns        ``pixel_ready`` into the queue tail's
(flow)                                                                  gate
clock insertion, skew, slow (own)     1.78, 0.46 ns    1.792, 0.400 ns
clock insertion, skew, typical (own)  not recorded     1.142, 0.255 ns
clock insertion, skew, fast (own)     not recorded     0.786, 0.192 ns
clock skew (sign-off figure)          0.305 ns         0.236 ns
clock slew at typical                 119 ps           112 ps
static IR drop                        0.083%           0.141% (1.7 mV)  worst point a filler in the column gap
                                                                        (1041, 507), as in 1.0; not analysed
global routing over capacity,         35 edges (r26)   13 edges         words together, gap kept clear
before repair
die area                              2,649,233 um2    2,649,233 um2    outline frozen
===================================== ================ ================ ========================================

The own clock check gives the same figures in the shift mode, and
``ring_clk`` insertion and skew of 1.363 and 0.200 ns at slow.

What remains
------------

Of the 39.07 mW, the lanes draw 10.61 mW (6.11 mW in their flops, which
take new data in every cycle and have no enable, and 4.50 mW of logic), the
swath buffer macros 9.58 mW, the input capture's ungated flops 2.61 mW, the
clock tree above the gates 3.77 mW and the top-level repair and port logic
3.13 mW. What could be tried next, from the largest share down:

* The lanes' pipeline registers load in every cycle; a lane that idles
  between columns (when ``lane_column_cycles`` leaves cycles free) could be
  held by one enable, gated per lane.
* The macros draw their power in reads and writes, set by the function;
  the idle pins are already held.
* The capture registers hold the pin registers and the column copy,
  clocked in every cycle; the column copy could load only on a column.
* The feed buffers (1.15 mW) could be sized down where they drive one or
  two gates, and neighbouring words with one enable could share a gate,
  which P2 allows only where one word's change is not wanted.

Not run
-------

The placer's seed variation of the overflow (r27) was not repeated on the
release commit.
