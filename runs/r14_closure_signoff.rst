r14: sign-off of the closed layout
==================================

The layout of commit dbfc2d2, with the new extraction, the grid offset and
the capture registers placed under their read pins, was signed off in the
working tree with the record written. Everything passed but the clock slew
at typical::

    FAIL  clocks       14 of 16 items passed, 384 s
            fail slew/func/typ_1p20V_25C: 155.82 ps (at most 150), u_back.u_buffer.g_bank[0].g_pair[3].address[5]$_DFFE_PP_/CLK; 2 of 5971 pins over
    SIGNOFF FAIL swath_deskew (not signed off): 28 passed; failed: clocks

The two address registers of bank 0 pair 3 sat 420 um from their leaf
buffer, on the other side of a macro row. The flow had no clock slew check,
and its timing read the same leaf at 148.7 ps. The own clock check now
reports the clock pins' slew at each corner and holds it to 142 ps at
typical, 5% under sign-off's limit for that difference; on this layout it
misses::

    MISS: clock pin slew func typical: 148.7 ps at u_back.u_buffer.g_bank\[0\].g_pair\[3\].address\[7\]$_DFFE_PP_/CLK (limit 142)

Three fixes were tried. A 200 ps slew target for the tree, and a 100 um
limit on a cluster's span, each rebuilt the tree and left setup at -0.41 ns
and -0.16 ns before the ECO. A buffer of their own for the far sinks of ten
leaves, at the tree or in the ECO, moved setup before the ECO by 0.5 ns or
raised the skew at slow to 0.58 ns. The ECO of commit 72e4789 instead moves
every sink more than 150 um from its leaf driver to the nearest leaf of the
same clock source that has a load to spare; five sinks moved, the two
address registers to leaves 53 and 74 um away. Only leaf nets change.

Sign-off of that layout (the DEF that a clean clone of 72e4789 builds, same
checksum) passed, with the record written and committed in 53ebd47::

    PASS  clocks       16 of 16 items passed, 287 s
    PASS  lvs          10 of 10 items passed, 748 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS swath_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check includes the frozen outline's die area, 2,649,233 um2
against at most 2,650,000 um2.

=================================== ============ ============
figure                              r07          r14
=================================== ============ ============
setup slack, func, slow             +0.035 ns    +0.210 ns
setup slack, func, typical          +1.865 ns    +2.099 ns
hold slack, fast                    +0.147 ns    +0.132 ns
clock slew at typical               120 ps       127 ps
clock latency, core_clk, slow       1.636 ns     1.720 ns
clock skew                          0.118 ns     0.227 ns
port skew                           0.064 ns     0.128 ns
static IR drop                      0.12%        0.15%
power, sustained workload           53.6 mW      53.6 mW
placed cells                        57,201       55,890
cell area                           863,341 um2  850,313 um2
wire length                         3.35 m       3.25 m
mutants caught (all, control)       29, 19       28, 20
=================================== ============ ============

The slack now comes from the layout before the ECO: the flow read setup
+0.161 ns after routing and +0.158 ns after the ECO, which repaired only
hold and six slew and load limits. The mutant figure counts the divider's
quotient without a reset as a survivor in this run, where a run of the
source checks alone proved it changes no output; the status load mutant of
r07 is now caught (r12).
