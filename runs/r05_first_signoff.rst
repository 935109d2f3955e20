r05: first full sign-off
========================

``make signoff-own pnr-gds handoff`` was run in a fresh clone of commit
45807d0, from an empty build folder, followed by ``signoff run
signoff/swath_deskew.toml --record``. The layout rebuilt from the netlist to
the routed ECO in about five minutes, and every own check passed, each with
its failing case missing as it must. The sign-off command gave::

    PASS  slack        39 of 39 items passed, 142 s
    PASS  clocks       16 of 16 items passed, 283 s
    PASS  electrical   19 of 19 items passed, 139 s
    PASS  ir           2 of 2 items passed, 541 s
    PASS  lvs          10 of 10 items passed, 731 s
    PASS  drc          3 of 3 items passed, 748 s
    SIGNOFF PASS swath_deskew: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock was not applicable in the clone only, because the locked limits are
compared from the project's own checkout; there it passes. The record
check wrote its first figures to ``runs/signoff.csv``.

An earlier full run on the layout before the last routing changes failed
only ``electrical``: five pins over the 300 fF limit at the slow corner
(worst 334.8 fF), because the flow's extraction at slow scaled capacitance
by 1.054 where sign-off takes 1.12. The routed ECO now repairs the limits on
each corner's extraction with 10% in hand, and the pins pass.

=============================== ========================
figure                          value
=============================== ========================
setup slack, func, slow         +0.035 ns
setup slack, func, typical      +1.865 ns
hold slack, func, fast          +0.147 ns
setup slack, shift, slow        +18.18 ns
clock latency, core_clk, slow   1.636 ns (mean arrival)
clock skew                      0.118 ns
clock slew at typical           120 ps (limit 150)
port skew                       0.064 ns
static IR drop                  0.12% (1.4 mV)
power, sustained workload       53.6 mW
placed cells                    57,201
utilization, cells and macros   79.4% of the core
DRC, LVS, router violations     0, pass, 0
=============================== ========================

Left out by the command, as its notes say: the kit's extra DRC rules
(``extra_rules`` is false at over 10,000 cells), metal density (no fill is
drawn in the block), glitch power, the spacing of the clock's non-default
rule (the project's rule report measures it), and 357 of 20,276 compare
points of the RTL check, which rest on 20,000 random cycles.
