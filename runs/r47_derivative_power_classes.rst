r47: the derivative's enable duty, power by class, scan shift and reset X
=========================================================================

The enable duty bench and the power breakdown were written for the
eight-macro buffer. This run gives the derivative its own duty counters,
breaks the derivative's sign-off power down by class on r45's routed layout,
and runs the scan shift and reset X checks on r45's routed netlist. No design
file changes.

Enable duty
-----------

``tests/four_macro/enable_duty.sv`` holds the derivative's counters. It
differs from the eight-macro form in the swath buffer and the line reader:
one address register and one capture register for each macro (bank, lane)
instead of each macro pair, a 10-bit macro address, and reader stages that
carry the bank and lane. Its other counters follow the RTL of release 1.3:
the normalized angle loads on ``column_accept``, the offset operand, pitch
and angle load in steps 1 to 9, the row angle registers and the lanes' own
reciprocal copies are counted, and a lane holds 516 bits. Three counters a
macro count its write cycles, its read cycles and the cycles with both. With
``make DESIGN=swath_deskew_1024x64 enable-duty`` the sustained run passes
(``BENCH PASS``, 48,158 ``core_clk`` and 10,469 ``ring_clk`` cycles, 266
counters). Every counter that the two organizations share gives the same
count on both. The counters that differ are these:

================================== ============ ================= ================
register                           enable       eight-macro       derivative
                                                block
================================== ============ ================= ================
macro address, bank 0              write or     4 x 15,360        2 x 30,720
                                   read hit     (31.9%)           (63.8%)
macro address, bank 1              write or     0                 0
                                   read hit
capture register, bank 0           read of its  4 x 3,072 (6.4%)  2 x 6,144
                                   macro                          (12.8%)
capture register, bank 1           read of its  (shared with      0
                                   macro        bank 0)
bank 0 macro writes                ``A_WEN``    4 x 12,288        2 x 24,576
bank 0 macro reads                 ``A_REN``    4 x 3,072         2 x 6,144
bank 0 macro, read and write       both         0                 0
================================== ============ ================= ================

Every sweep of the run writes bank 0, so the bank 1 macros and their
registers never load. The eight-macro figures come from the eight-macro
counters with the same updates, which are not in the repository (see below).

The eight-macro form, ``tb/enable_duty.sv``, no longer builds on either
design, because the normalizer's ``column_present`` went in release 1.3::

    tb/enable_duty.sv:251: error: column_present is not declared in the scope that the path reaches

On the derivative it also names the eight-macro buffer (``g_pair``,
``stage2_pair``). ``make DESIGN=swath_deskew_1024x64 enable-duty-failing``
runs it there and must see ``g_pair`` refused, and the eight-macro block's
``make enable-duty-failing`` must see the derivative's ``g_lane`` refused.
Both failed as they must.

Power by class
--------------

Sign-off's power check was run alone on r45's layout
(``signoff run signoff/swath_deskew_1024x64.toml --only power``). With the
workload named ``run=sustained`` it could not find its run, because the
bench runs now pass ``+revision=40``::

    error run: power.workload is plusargs, or one of the bench's runs: run=sustained,revision=40, ...

With the workload named ``run=sustained,revision=40`` it passed at
42.228 mW, the figure of r45 without the plusarg. The breakdown
(``make DESIGN=swath_deskew_1024x64 power-breakdown``) adds up to the same
42.228 mW. The eight-macro block's figures are the breakdown of release
1.3.1's sign-off (r39, 41.398 mW):

============== ================= ================= ==========
class          eight-macro block derivative (r45)  difference
               (r39), mW         mW                mW
============== ================= ================= ==========
gated flops    4.124 (4,782)     4.069 (4,750)     -0.055
ungated flops  10.976 (1,651)    10.834 (1,641)    -0.142
clock gates    1.111 (401)       0.934 (345)       -0.177
clock tree     6.173 (1,324)     5.882 (1,249)     -0.291
logic          8.847 (41,366)    7.752 (37,831)    -1.095
macros         9.583 (8)         12.267 (4)        +2.684
spares         0.584 (1,542)     0.489 (1,290)     -0.095
total          41.398            42.228            +0.830
============== ================= ================= ==========

Instance counts are in parentheses. The derivative saves 1.85 mW in flops,
clock gates, the tree, logic and spares, and its macros cost 2.68 mW more. Each bank 0 macro
draws 5.35 and 5.42 mW against 1.61 to 1.68 mW for the eight-macro block's,
and each idle bank 1 macro 0.72 to 0.78 mW on both designs.

The breakdown script itself needed no change: it takes units from the
instance names and classes from the Liberty and the layout. Only the Liberty
list named the 512x64 macro, so without the change the derivative stops at::

    power breakdown: FAIL: no Liberty for RM_IHPSG13_1P_1024x64_c2_bm_bist of u_back.u_buffer.g_bank[0].g_lane[0].u_sram.u_macro

On release 1.3.1's sign-off folder the eight-macro breakdown is the same to
the byte before and after the change. The failing case (a spare cell that
the layout lacks) fails on the derivative as it must.

Macro power and the enable states
---------------------------------

The macro figures above do not follow the macros' read and write counts.
The macro's clock energy depends on the state of ``A_MEN``, ``A_WEN`` and
``A_REN``, and the power check weighs each state by the product of the pins'
high probabilities, as if they were independent. In the block ``A_MEN`` is
``A_WEN`` or ``A_REN``, and a macro never reads and writes in one cycle (the
duty counters above, and P(MEN) equals P(WEN) + P(REN) in the power check's
activity). Weighed by the states
that occur, the macros' clock energy is higher:

================== ============= =========== =============
design             power check   states that difference
                   (bank 0)      occur
================== ============= =========== =============
eight-macro block  3.56 mW       11.41 mW    +7.85 mW
derivative         9.25 mW       15.71 mW    +6.47 mW
================== ============= =========== =============

The power check's own figures are reproduced within 0.01 mW by the
independent weighting. Counted by the states that occur, the derivative
draws about 0.6 mW less than the eight-macro block rather than 0.8 mW more,
and both would be near 49 mW against the 43.0 mW goal. These figures were
worked out from the Liberty's clock-pin energies and the pins' probabilities
in the power check's activity (bank 0 macros: 110.92 pJ a write and
91.83 pJ a read on the derivative, 80.02 and 68.90 pJ on the eight-macro
block), and no power tool was run on them.

Scan shift and reset X
----------------------

Both checks ran on r45's routed netlist with the 1024x64 macro's model:

=========================== ===============================================
check                       result
=========================== ===============================================
scan shift                  PASS: 6,491 scan flops, 8 chains (six of 864
                            flops, one of 865, one of 442), every length
                            measured equal to the netlist's, 1,153 shift
                            cycles at 40 ns
scan shift, chain 5 cut     FAIL as it must: chain 5 broken after 432 flops,
                            ``the pattern never leaves scan_out[5]``
reset X, RTL                PASS: every control output known in 2,878 checks
reset X, routed netlist     PASS: every control output known in 2,878 checks
reset X, queue count        FAIL as it must: ``pixel_valid`` unknown in
unreset                     2,876 checks
=========================== ===============================================

Not run
-------

The eight-macro counters were not updated in the repository. The macro
state figures were not checked by a power analysis of another kind, and the
same weighting was not examined for the clock gates and flops. No other
sign-off group ran on the derivative.
