r10: worst paths, capture placement and clock routing
=====================================================

Sign-off of r07 held setup at +0.035 ns at slow without naming the paths.
``flow/report_paths.tcl`` (``make pnr-paths``) lists the ten worst endpoints
of a routed stage with the largest cell arc (a register's or macro's launch
arc included) and the largest wire delay on each path. Read with sign-off's
own SPEF of r07, its slacks are within 17 ps of sign-off's; the slacks below
are sign-off's own (from its timing facts), the delays from the report.

Before: the ten worst setup endpoints at slow, func (r07, commit afea274).
Every one starts at a swath buffer macro's read port, whose clock-to-output
is 6.8 ns of the 8.695 ns period, and ends at a capture register of the line
reader (group core_clk):

========================= ============================== ======= ============ ===========
start (macro, bank/pair)  end (``u_back.u_reader.``)     slack   largest cell largest wire
========================= ============================== ======= ============ ===========
0/0 ``A_DOUT[36]``        ``capture[36]``                +0.035  6.832 macro  0.409
0/0 ``A_DOUT[62]``        ``capture[62]``                +0.087  6.771 macro  0.212
0/0 ``A_DOUT[7]``         ``capture[7]``                 +0.148  6.768 macro  0.057
1/0 ``A_DOUT[55]``        ``capture[55]``                +0.153  6.767 macro  0.328
0/1 ``A_DOUT[13]``        ``capture[77]``                +0.205  6.765 macro  0.202
0/1 ``A_DOUT[62]``        ``capture[126]``               +0.208  6.767 macro  0.045
0/0 ``A_DOUT[8]``         ``capture[8]``                 +0.209  6.771 macro  0.082
0/1 ``A_DOUT[55]``        ``capture[119]``               +0.220  6.763 macro  0.085
0/0 ``A_DOUT[14]``        ``capture[14]``                +0.223  6.774 macro  0.114
0/1 ``A_DOUT[60]``        ``capture[124]``               +0.234  6.765 macro  0.018
========================= ============================== ======= ============ ===========

Ten of the 256 capture registers lay outside the channel that their macros
face: ``capture[36]`` stood at (1600, 465) um in the south channel, 1.3 mm
from its macro's read pins at the north channel, next to the one output
queue gate that it drives. The region-guided placement had put it in the
right channel, and the timing-driven pass that follows, with the regions
freed, pulled it toward that gate. The last inverter of the read multiplexer
then drove 448 fF of wire, 0.41 ns. These paths were long because of
placement, not logic: the read multiplexer is two gates.

Before: the ten worst hold endpoints at fast, func (r07). All are a
register's output into the next register or its scan input, with no gate
between, so the launching flop's clock-to-output (0.14 to 0.15 ns) is the
only cell arc and the hold margin of the repair sets the slack:

================================================ ================================================ =======
start                                            end                                              slack
================================================ ================================================ =======
``u_back.u_buffer.g_bank[0].g_pair[0].write_enable`` ``u_back.u_sequencer.state[5]`` (SCD)        +0.147
``u_back.g_lane[1].u_lane.write_data[13]``       ``u_back.g_lane[1].u_lane.write_data[14]`` (SCD) +0.151
``u_front.u_capture.column_data[25]``            ``u_front.u_reciprocal.u_divider.remainder[17]`` +0.154
``u_back.u_reader.capture[93]``                  ``u_back.u_reader.capture[44]`` (SCD)            +0.154
``u_back.g_lane[1].u_lane.stage1_term3[1]``      ``u_back.g_lane[1].u_lane.stage2_term3[1]``      +0.155
``u_back.g_lane[0].u_lane.stage3_address[5]``    ``u_back.g_lane[0].u_lane.stage3_address[7]`` (SCD) +0.155
``u_back.u_reader.stage1_line[10]``              ``u_back.u_reader.stage3_line[2]`` (SCD)         +0.156
``u_back.u_reader.stage2_line[10]``              ``u_back.u_reader.stage1_line[10]`` (SCD)        +0.157
``u_front.g_row[5].u_loop.centre[8]``            ``u_front.g_row[5].u_loop.centre[6]`` (SCD)      +0.157
``u_back.g_lane[1].u_lane.stage1_term3[3]``      ``u_back.g_lane[1].u_lane.stage2_term3[3]``      +0.157
================================================ ================================================ =======

Placement now fixes each capture register under its bit's read pins,
midway between the two macro rows that face its channel, before the
timing-driven pass (commit dbfc2d2); no capture register is outside its
channel. Routing then needed a second fix: with the trees that the cell
views of sign-off give, the signal route pushed 2 to 11 clock nets below
the clock layers, and routing them again on the clock layers alone did not
converge, because every neighbour that made way was held to those layers
too (18,000 to 66,000 violations). The signals are now routed with the
clock nets above the leaves set aside as they are and covered by blockages
one spacing wider than their wires, in the route stage and in the ECO, and
the ECO holds the tree's cells while it legalizes. The routed rule check
then passes with no clock shape below the clock layers and none within
double spacing of another net. The far clock sinks of r14 are moved in the
ECO as well.

After: the ten worst setup endpoints at slow, func (r14, the layout of
72e4789), sign-off's slacks. All start at the normalizer's loop angle or
the captured column and end in the front end (group core_clk):

=============================================== ================================================ ======= ==================== ============
start (``u_front.``)                            end (``u_front.``)                               slack   largest cell         largest wire
=============================================== ================================================ ======= ==================== ============
``u_normalizer.loop_angle[1]``                  ``g_row[3].u_loop.launch_distance[24]``          +0.210  0.640 and2_2         0.427
``u_normalizer.loop_angle[17]``                 ``g_row[1].u_loop.launch_address[7]``            +0.459  0.503 launch         0.060
``u_normalizer.loop_angle[1]``                  ``g_row[3].u_loop.launch_distance[11]``          +0.526  0.408 launch         0.058
``u_normalizer.loop_angle[7]``                  ``g_row[5].u_loop.launch_distance[1]``           +0.537  0.630 inv_1          0.029
``u_normalizer.loop_angle[1]``                  ``g_row[3].u_loop.launch_distance[19]``          +0.544  0.408 launch         0.058
``u_capture.column_start``                      ``u_normalizer.column_normalized[39]``           +0.545  0.657 a22oi_1        0.008
``u_normalizer.loop_angle[17]``                 ``g_row[1].u_loop.launch_distance[14]``          +0.551  0.503 launch         0.053
``u_normalizer.loop_angle[7]``                  ``g_row[5].u_loop.launch_distance[2]``           +0.558  0.630 inv_1          0.029
``u_normalizer.loop_angle[7]``                  ``g_row[5].u_loop.launch_distance[6]``           +0.574  0.630 inv_1          0.029
``u_normalizer.loop_angle[7]``                  ``g_row[5].u_loop.launch_distance[13]``          +0.574  0.630 inv_1          0.029
=============================================== ================================================ ======= ==================== ============

The swath buffer reads now have 0.80 ns of slack or more. The worst path is the
address loop: from a row's normalized angle through about thirty gates of
the loop's compare and add, 5.4 ns of logic at slow. On the worst one the
last gates sit at the west edge beside the normalizer while
``launch_distance[24]`` of row 3 settled in the south channel, so an and2_2
drives 240 fF (0.64 ns) and a buffer another 0.43 ns of wire. Fixing the row
loops' 672 registers in their channels through the timing-driven pass, as
for the capture registers, left setup at -0.65 ns after routing against
+0.16 ns without, so the registers stay free and the path is left as it is,
with +0.21 ns.

After: the ten worst hold endpoints at fast, func (r14). As before, each is
a register's output into the next register, its scan input or a macro's
enable, with the launching register's clock-to-output (0.14 to 0.15 ns) as
the only cell arc:

================================================== ================================================ =======
start                                              end                                              slack
================================================== ================================================ =======
``u_back.u_buffer.g_bank[1].g_pair[1].write_enable`` ``u_back.u_buffer.g_bank[1].g_pair[1].u_sram.u_macro/A_MEN`` +0.132
``u_back.g_lane[1].u_lane.stage4_row[0]``          ``u_back.g_lane[1].u_lane.stage5_row[0]`` (SCD)  +0.144
``u_back.u_buffer.g_bank[1].g_pair[1].address[7]`` ``u_back.g_lane[0].u_lane.write_data[0]`` (SCD)  +0.145
``u_back.g_lane[1].u_lane.stage4_row[0]``          ``u_back.g_lane[1].u_lane.stage5_row[0]``        +0.146
``u_back.u_reader.capture[99]``                    ``u_back.u_reader.capture[97]`` (SCD)            +0.146
``u_back.u_history.g_row[4].row_distance[4]``      ``u_back.u_history.g_row[5].row_distance[2]`` (SCD) +0.148
``u_back.u_history.g_row[4].row_distance[10]``     ``u_back.u_history.g_row[7].row_distance[17]`` (SCD) +0.148
``u_front.g_row[3].u_loop.centre[9]``              ``u_front.g_row[0].u_loop.centre[7]`` (SCD)      +0.148
``u_back.u_history.g_row[4].row_samples[31]``      ``u_back.u_history.g_row[5].row_samples[31]`` (SCD) +0.149
``u_back.u_history.g_row[4].row_samples[11]``      ``u_back.u_history.g_row[5].row_samples[11]`` (SCD) +0.149
================================================== ================================================ =======

The hold endpoints are set by the repair's 0.1 ns margin over the fast
corner's hold times and skew, not by logic.

============================================ ========== ==========
figure                                       r07        r14
============================================ ========== ==========
worst setup slack, slow                      +0.035 ns  +0.210 ns
worst swath buffer read slack, slow          +0.035 ns  +0.805 ns
setup slack before the ECO (flow, slow)      +0.003 ns  +0.161 ns
worst hold slack, fast                       +0.147 ns  +0.132 ns
capture registers outside their channel      10         0
clock nets below the clock layers (routed)   0          0
============================================ ========== ==========

The tables' cell and wire delays come from ``make pnr-paths`` read with
sign-off's own SPEF of the run; the ten endpoints and their slacks are
sign-off's. The r07 figure before the ECO is r04's, the last run that
recorded it.
