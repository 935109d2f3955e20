r38: the four metal-only ECOs on the 1.3 base at both grades
============================================================

The four ECOs of release 1.2 (revision, logic, enable, hold) were mapped
onto the 1.3 base by patches that find their nets and cells by query, and
each was signed off in two configurations: the 115 MHz limits with its
design description at 8.695 ns, and the 125 MHz limits with one at
8.000 ns, each with its ``[frozen]`` table. ``make signoff`` rebuilds and
signs off all eight with the base (r37).

Mapping by query
----------------

Release 1.2's patches named the netlist's generated cells and nets
(``u_ring._403_``, ``net1431``, ``u_back._0013_``), so every new netlist
needed a mapping by hand. The ECO stage now has query commands that find a
register by its RTL name, the register behind a macro pin, the read term of
a REVISION bit, a cell's input cone and the nearest free spare cluster;
each prints what it found and stops the stage if the base differs from
what the patch expects (failing case: a query that finds nothing). The
logic ECO now takes every input from a named register and uses eight
spares where it used six. The patches mapped with no edit onto the
groundwork base of r34, onto a placement of the relief netlist and onto
the release base.

What the queries found on the release base:

========== ===============================================================
ECO        found
========== ===============================================================
revision   REVISION bit 0 read by an a21oi of the ring from its low tie;
           moved to the high tie's net
logic      the commit's five registers, the STATUS select and the REVISION
           bit 3 read term; spare cluster 05, 51 to 117 um away
enable     ANCHOR2's gate enable NOR3; the address-bit term dropped, the
           write and range terms kept; spare cluster 05
hold       ``A_DIN[54]`` of bank 0 pair 1 fed by lane 0's ``write_data[6]``
           through five repair cells; spare cluster 53, 116 um from the
           register and 138 um from the pin
========== ===============================================================

ECO builds and own checks
-------------------------

``make eco-variant`` on the release base of e394d38 (cores 12 and 13, one
thread each):

=========================================== ========== ========== ========== ==========
check                                       revision   logic      enable     hold
=========================================== ========== ========== ========== ==========
bench runs at 8.695 / 8.000 ns              12 / 12    12 / 12    12 / 12    12 / 12
nets rerouted (goal at most)                2 (4)      16 (18)    7 (9)      5 (7)
cells added, moved or resized               0          0          0          0
spares used                                 0          8          2          2
worst setup / fast hold through the change  no path    +35.29 /   +36.87 /   +5.03 /
                                                       +0.163 ns  +0.216 ns  +0.216 ns
rules, clocks, spares, fill, front end      pass       pass       pass       pass
scan shift, reset X                         pass       pass       pass       pass
synthesis = RTL, routed = synthesis         proved     proved     proved     proved
=========================================== ========== ========== ========== ==========

Every ECO leaves the block's slacks as they were (the stage's extraction:
slow setup +0.119 ns, fast hold +0.133 ns). The hold ECO without its two
delay cells is refused at -0.570 ns slow and -0.252 ns fast. The
``nets_rerouted`` goals are each patch's nets plus two, because on the
groundwork base the router had to free one neighbour net to reach the
revision ECO's high tie; on the release base no neighbour moved.

Sign-offs
---------

The release run (r37) signed off each ECO in the clean clone of 786cb26
with ``--record``, so the record check wrote its rows and was not
compared. The kernel's memory stop and the runs that followed it are told
in r37. At the time the release landed:

============ ========= ======================== ========== ========== ========== ========== =====
ECO          grade     verdict                  setup      hold       power      mutants    nets
============ ========= ======================== ========== ========== ========== ========== =====
revision     115 MHz   running
revision     125 MHz   SIGNOFF PASS             +0.124 ns  +0.113 ns  44.95 mW   29 of 30   2
logic        115 MHz   SIGNOFF PASS             +0.819 ns  +0.113 ns  41.40 mW   28 of 30   16
logic        125 MHz   running
enable       115 MHz   running
enable       125 MHz   not started
hold         115 MHz   running
hold         125 MHz   not started
============ ========= ======================== ========== ========== ========== ========== =====

The revision's 115 MHz run is its second: the first was stopped by the
kernel 34 minutes in, with every check up to then passing. The logic's
125 MHz run is its second too (the first was stopped after six minutes),
and the enable and hold runs started at 05:36 and 05:25.

Both finished runs passed their frozen tables (base layers, pins, pin
order, outline, clock tree, TopMetal1 and TopVia1 unchanged) and every
goal (nets rerouted at most the patch's nets plus two, no cell moved or
resized, power within the grade's goal), with the kit's whole DRC deck.
The ECOs leave the block's slacks as the base has them. Six of the eight
configurations had not given a verdict when the release landed; they are
listed as open.
