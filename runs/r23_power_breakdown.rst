r23: power breakdown of release 1.1 and the enables of its registers
====================================================================

Release 1.1 draws 53.62 mW on the sustained workload at the typical corner
(sign-off of r21). This run breaks that figure down by unit and by class of
cell, measures how often the enable of every register group is high in the
same workload, and estimates which groups a clock gate pays for. It changes
no design file. The enables that the RTL does not state yet are kept as a
patch, ``gating/enables.patch``, and the registers that must stay on the
ungated tree are listed in ``gating/ungated.txt``.

Power by unit and class
-----------------------

The table was made from r21's sign-off folder and routed layout with::

    make power-breakdown POWER_SIGNOFF=<r21 build>/signoff PNR_DIR=<r21 build>/pnr

A flop is counted as gated when its clock pin is reached through buffers
from a clock gate's output. Clock tree cells are the buffers and inverters
between a clock port and the clock pins. The unit is the first two levels of
the instance name, and cells without a level (tree buffers, repair buffers,
spare cells, fill) are listed under ``(top)``. The script stops on any row of
the table that the layout lacks, any layout instance that the table lacks, an
unreadable row or column, and a sum that differs from sign-off's total by more
than 0.005 mW. ``make power-breakdown-failing`` adds a row for a spare cell
that the layout does not hold, and the script must refuse it::

    power breakdown: FAIL: spare_99_nand0 (sg13g2_nand2_1) of the table is not in the layout

===========================  ===========  =============  ===========  ==========  =====  ======  ======  =====  =====
unit (mW)                    gated flops  ungated flops  clock gates  clock tree  logic  macros  spares  other  total
===========================  ===========  =============  ===========  ==========  =====  ======  ======  =====  =====
u_back                                                                             0.06                          0.06
u_back/g_lane*/u_lane                              6.06                            4.71                         10.78
u_back/u_buffer                                    2.02                            0.26    9.58           0.00  11.86
u_back/u_history                    1.11           0.16         0.04               0.01                          1.32
u_back/u_queue                                     3.27                            0.12                          3.39
u_back/u_reader                                    1.61                            0.01                          1.62
u_back/u_sequencer                                 0.23                            0.00                          0.23
u_config                                           0.21                            0.00                          0.21
u_config/u_acknowledge_sync                        0.00                                                          0.00
u_config/u_request_sync                            0.01                                                          0.01
u_core_reset                                       0.01                                                          0.01
u_core_running_sync                                0.00                                                          0.00
u_front                                                                            0.11                          0.11
u_front/g_row*/u_loop                              2.93                            0.25                          3.18
u_front/u_capture                                  2.67                            0.08                          2.75
u_front/u_control                                  3.80                            0.03                          3.83
u_front/u_normalizer                               0.50                            0.05                          0.56
u_front/u_reciprocal                               0.67                            0.00                          0.68
u_front/u_tracker                                  1.13                            0.23                          1.37
u_ring                                             0.02                            0.02                          0.04
u_ring/u_registers                                 0.19                            0.00                   0.00   0.19
u_ring_reset                                       0.00                                                          0.00
u_ring_running_sync                                0.01                                                          0.01
u_status                                           0.30                            0.01                          0.31
u_status/u_acknowledge_sync                        0.01                                                          0.01
u_status/u_request_sync                            0.00                                                          0.00
(top)                                                                       7.87   2.64            0.55   0.00  11.06
total                               1.11          25.85         0.04        7.87   8.62    9.58    0.55   0.00  53.62
===========================  ===========  =============  ===========  ==========  =====  ======  ======  =====  =====

::

    power breakdown: 53.624 mW in the breakdown, 53.624 mW in the table, 53.624 mW in sign-off's report

=============  =========  ======  =======
class          instances      mW  uW each
=============  =========  ======  =======
gated flops          736   1.111     1.51
ungated flops       5235  25.851     4.94
clock gates            8   0.039     4.86
clock tree          1018   7.871     7.73
logic              46647   8.621     0.18
macros                 8   9.583  1197.84
spares              1356   0.548     0.40
other              67843   0.000     0.00
=============  =========  ======  =======

The classes agree with sign-off's own groups: flops, spare cells and
clock gates give its 27.51 mW of registers and 7.91 mW of clock (the 0.55 mW
of spares is that of the 114 spare flops), and logic and macros match its
8.62 mW and 9.58 mW.

=============  ========  ==============  =====  =======
flops             clock  output changes  count  uW each
=============  ========  ==============  =====  =======
gated flops    core_clk             all    736     1.51
gated flops    core_clk        under 1%    192     1.06
ungated flops  core_clk             all   4798     5.29
ungated flops  core_clk        under 1%   2948     4.63
ungated flops  ring_clk             all    437     1.08
ungated flops  ring_clk        under 1%    425     1.07
=============  ========  ==============  =====  =======

An ungated core_clk flop whose output changes in under 1% of cycles draws
4.63 uW. This is the clock power that a gate can save, and the estimate below
uses it for every core_clk flop, with 1.07 uW for ring_clk.

Enables in the sustained run
----------------------------

``make enable-duty`` runs the testbench's sustained run (``+run=sustained``)
with ``tb/enable_duty.sv`` bound into the block. The testbench is unchanged
and passes. Each counter counts the cycles of its clock in which one enable is
high, over the whole run (48,158 core_clk and 10,469 ring_clk cycles). An
enable of "none" means that the register loads in every cycle. Rows marked
(patch) count the enable that ``gating/enables.patch`` states.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Width
     - Enable
     - Cycles high
     - High (%)
   * - Sweep control and configuration copies
     - ``u_front/u_control/load_delayed``
     - 1
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_front/u_control/waiting_*``
     - 177
     - ``load_delayed``
     - 1 of 48,158
     - 0.002
   * - 
     - ``u_front/u_control/column_wait``
     - 2
     - ``column_accept || !gap_ok``
     - 45,972 of 48,158
     - 95.5
   * - 
     - ``u_front/u_control/active_*, offset_staged``
     - 178
     - ``activate``
     - 6 of 48,158
     - 0.012
   * - 
     - ``u_front/u_control/offset_step``
     - 4
     - ``activate || offset_step != 0``
     - 60 of 48,158
     - 0.1
   * - 
     - ``u_front/u_control/offset_angle``
     - 28
     - ``offset_step in 1 to 8``
     - 48 of 48,158
     - 0.100
   * - 
     - ``u_front/u_control/locked_column .. locked_cycle``
     - 7
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_front/u_control/sweep_active``
     - 1
     - ``start_cycle``
     - 6 of 48,158
     - 0.012
   * - 
     - ``u_front/u_control/writing``
     - 1
     - ``claim || complete``
     - 12 of 48,158
     - 0.025
   * - 
     - ``u_front/u_control/write_bank``
     - 1
     - ``claim``
     - 6 of 48,158
     - 0.012
   * - 
     - ``u_front/u_control/line_base_next``
     - 16
     - ``enabled_start``
     - 6 of 48,158
     - 0.012
   * - 
     - ``u_front/u_control/preset_armed``
     - 1
     - ``start_cycle || sweep_cycle``
     - 11,493 of 48,158
     - 23.9
   * - 
     - ``u_front/u_control/preset_cycle``
     - 4
     - ``preset_start || hold || preset_cycle != 0``
     - 96 of 48,158
     - 0.2
   * - 
     - ``u_front/u_control/u_preset_divider/*``
     - 35
     - ``load || advance``
     - 72 of 48,158
     - 0.1
   * - 
     - ``u_front/u_control/preset_negative, preset_overflow``
     - 2
     - ``preset_start``
     - 6 of 48,158
     - 0.012
   * - 
     - ``u_front/u_control/preset_centre``
     - 35
     - ``preset_start || preset_cycle == 12``
     - 12 of 48,158
     - 0.025
   * - 
     - ``u_front/u_control/interval_pending``
     - 1
     - ``claim || column_valid``
     - 11,493 of 48,158
     - 23.9
   * - 
     - ``u_front/u_control/interval_timer``
     - 8
     - ``claim || interval_pending && not at 255``
     - 30 of 48,158
     - 0.062
   * - 
     - ``u_front/u_control/interval_held``
     - 8
     - ``interval_measure``
     - 6 of 48,158
     - 0.012
   * - 
     - ``u_front/u_control/launch_reciprocal, launch_bank``
     - 29
     - ``column_valid``
     - 11,493 of 48,158
     - 23.9
   * - 
     - ``u_front/u_control/speed_events``
     - 4
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_front/u_control/speed_errors``
     - 16
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_front/u_control/speed_errors``
     - 16
     - ``speed_events != 0`` (patch)
     - 0 of 48,158
     - 0.0
   * - 
     - ``u_front/u_control/tick_errors``
     - 16
     - ``tick_error && not saturated``
     - 0 of 48,158
     - 0.0
   * - 
     - ``u_front/u_control/dropped_sweeps``
     - 16
     - ``drop && not saturated``
     - 0 of 48,158
     - 0.0
   * - 
     - ``u_config/committed`` (ring_clk)
     - 177
     - ``carry``
     - 1 of 10,469
     - 0.010
   * - 
     - ``u_config/committed_valid`` (ring_clk)
     - 1
     - ``carry``
     - 1 of 10,469
     - 0.010
   * - 
     - ``u_config/request`` (ring_clk)
     - 1
     - ``!core_running || send``
     - 7 of 10,469
     - 0.067
   * - 
     - ``u_config/commit_held, send_waiting`` (ring_clk)
     - 2
     - none
     - 10,469 of 10,469
     - 100.0
   * - 
     - ``u_config/request_delayed .. armed``
     - 4
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_front/u_control/row_offset[0..7]``
     - 8 x 28
     - ``offset_step >= 2, row selected``
     - 6 of 48,158
     - 0.012
   * - Output queue
     - ``u_back/u_queue/pixel_valid``
     - 1
     - ``take``
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_back/u_queue/pixel_data, pixel_line, pixel_last``
     - 81
     - ``take && (!body_empty || push_valid)``
     - 12,288 of 48,158
     - 25.5
   * - 
     - ``u_back/u_queue/body_head``
     - 3
     - ``take_body``
     - 0 of 48,158
     - 0.0
   * - 
     - ``u_back/u_queue/body_tail``
     - 3
     - ``push_body``
     - 0 of 48,158
     - 0.0
   * - 
     - ``u_back/u_queue/body_count``
     - 3
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_back/u_queue/body_data, body_line, body_last[0]``
     - 81
     - ``push_valid && body_tail == entry``
     - 12,288 of 48,158
     - 25.5
   * - 
     - ``u_back/u_queue/body_data, body_line, body_last[1..6]``
     - 6 x 81
     - ``push_valid && body_tail == entry``
     - 0 of 48,158
     - 0.0
   * - Row address loops
     - ``u_front/g_row/u_loop/state[0..7]``
     - 8 x 2
     - ``hold || preset_load || catching && !reached``
     - 18 of 48,158
     - 0.037
   * - 
     - ``u_front/g_row/u_loop/address, centre[0..7]``
     - 8 x 46
     - ``!hold && (preset_load || step)``
     - 6,150 of 48,158
     - 12.8
   * - 
     - ``u_front/g_row/u_loop/pending[0..7]``
     - 8 x 1
     - ``column_cycle``
     - 11,493 of 48,158
     - 23.9
   * - 
     - ``u_front/g_row/u_loop/launch_address, launch_distance[0..7]``
     - 8 x 35
     - ``write``
     - 6,144 of 48,158
     - 12.8
   * - Line reader
     - ``u_back/u_reader/index``
     - 11
     - ``read_request``
     - 12,288 of 48,158
     - 25.5
   * - 
     - ``u_back/u_reader/stage*_valid``
     - 3
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_back/u_reader/stage1_*``
     - 25
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_back/u_reader/stage1_*``
     - 25
     - ``read_request`` (patch)
     - 12,288 of 48,158
     - 25.5
   * - 
     - ``u_back/u_reader/stage2_*``
     - 25
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_back/u_reader/stage2_*``
     - 25
     - ``stage1_valid`` (patch)
     - 12,288 of 48,158
     - 25.5
   * - 
     - ``u_back/u_reader/stage3_*``
     - 24
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_back/u_reader/stage3_*``
     - 24
     - ``stage2_valid`` (patch)
     - 12,288 of 48,158
     - 25.5
   * - 
     - ``u_back/u_reader/capture[0..3]``
     - 4 x 64
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_back/u_reader/capture[0..3]``
     - 4 x 64
     - ``stage2_valid && stage2_pair == pair`` (patch)
     - 3,072 of 48,158
     - 6.4
   * - Swath buffer write registers
     - ``u_back/u_buffer/g_bank/g_pair/address[0..3]``
     - 4 x 9
     - ``write_hit || read_hit``
     - 15,360 of 48,158
     - 31.9
   * - 
     - ``u_back/u_buffer/g_bank/g_pair/address[4..7]``
     - 4 x 9
     - ``write_hit || read_hit``
     - 0 of 48,158
     - 0.0
   * - 
     - ``u_back/u_buffer/g_bank/g_pair/write_enable, read_enable[0..7]``
     - 8 x 2
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_back/u_buffer/range_written[0..7]``
     - 8 x 1
     - ``range_clear || range_hit``
     - 6,150 of 48,158
     - 12.8
   * - 
     - ``u_back/u_buffer/range_written[8..15]``
     - 8 x 1
     - ``range_clear || range_hit``
     - 0 of 48,158
     - 0.0
   * - 
     - ``u_back/u_buffer/range_first[0..7]``
     - 8 x 10
     - ``!range_clear && range_hit && (!written || address < first)``
     - 6 of 48,158
     - 0.012
   * - 
     - ``u_back/u_buffer/range_first[8..15]``
     - 8 x 10
     - ``!range_clear && range_hit && (!written || address < first)``
     - 0 of 48,158
     - 0.0
   * - 
     - ``u_back/u_buffer/range_last[0..7]``
     - 8 x 10
     - ``!range_clear && range_hit && (!written || address > last)``
     - 6,144 of 48,158
     - 12.8
   * - 
     - ``u_back/u_buffer/range_last[8..15]``
     - 8 x 10
     - ``!range_clear && range_hit && (!written || address > last)``
     - 0 of 48,158
     - 0.0
   * - Tracker, normalizer, reciprocal, dividers, sequencer, status
     - ``u_front/u_tracker/numerator, denominator, first_velocity``
     - 57
     - ``tick_accept && effective_index != 0``
     - 240 of 48,158
     - 0.5
   * - 
     - ``u_front/u_tracker/divide_cycle``
     - 6
     - ``division starts, runs or ends``
     - 9,600 of 48,158
     - 19.9
   * - 
     - ``u_front/u_tracker/interval``
     - 16
     - ``tick_accept || interval not at its limit``
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_front/u_tracker/tick_index, stalled``
     - 3
     - ``tick_accept || stall``
     - 241 of 48,158
     - 0.5
   * - 
     - ``u_front/u_tracker/count_last, interval_last``
     - 40
     - ``tick_accept``
     - 241 of 48,158
     - 0.5
   * - 
     - ``u_front/u_tracker/angle``
     - 40
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_front/u_tracker/velocity``
     - 32
     - ``stall || velocity_load``
     - 240 of 48,158
     - 0.5
   * - 
     - ``u_front/u_tracker/locked``
     - 1
     - ``stall || velocity_load && first_velocity``
     - 1 of 48,158
     - 0.002
   * - 
     - ``u_front/u_tracker/velocity_changed``
     - 1
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_front/u_tracker/u_divider/*``
     - 48
     - ``load || advance``
     - 7,920 of 48,158
     - 16.4
   * - 
     - ``u_front/u_normalizer/column_angle``
     - 40
     - ``capture_valid``
     - 11,823 of 48,158
     - 24.6
   * - 
     - ``u_front/u_normalizer/column_normalized``
     - 40
     - ``column_present``
     - 11,823 of 48,158
     - 24.6
   * - 
     - ``u_front/u_normalizer/loop_angle``
     - 40
     - ``column_accepted``
     - 11,493 of 48,158
     - 23.9
   * - 
     - ``u_front/u_reciprocal/queued, compute_cycle``
     - 6
     - ``start || busy``
     - 2,112 of 48,158
     - 4.4
   * - 
     - ``u_front/u_reciprocal/step``
     - 40
     - ``start || compute_cycle == 1 && step < 0``
     - 104 of 48,158
     - 0.2
   * - 
     - ``u_front/u_reciprocal/reciprocal``
     - 28
     - ``compute_cycle == 31``
     - 66 of 48,158
     - 0.1
   * - 
     - ``u_front/u_reciprocal/u_divider/*``
     - 67
     - ``load || advance``
     - 1,914 of 48,158
     - 4.0
   * - 
     - ``u_back/u_sequencer/state, countdown``
     - 14
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_status/held_*``
     - 48
     - ``capture``
     - 2,617 of 48,158
     - 5.4
   * - 
     - ``u_status/captured, request``
     - 2
     - none
     - 48,158 of 48,158
     - 100.0
   * - 
     - ``u_status/ring_*`` (ring_clk)
     - 48
     - ``!core_running || load``
     - 2,620 of 10,469
     - 25.0
   * - 
     - ``u_status/request_delayed .. armed`` (ring_clk)
     - 4
     - none
     - 10,469 of 10,469
     - 100.0
   * - 
     - ``u_back/u_sequencer/reverse, line_base[0]``
     - 17
     - ``claim[bank]``
     - 6 of 48,158
     - 0.012
   * - 
     - ``u_back/u_sequencer/reverse, line_base[1]``
     - 17
     - ``claim[bank]``
     - 0 of 48,158
     - 0.0
   * - Register file and ring
     - ``u_ring/ring_frame_out, ring_data_out, addressed, write_pending`` (ring_clk)
     - 11
     - none
     - 10,469 of 10,469
     - 100.0
   * - 
     - ``u_ring/register_address`` (ring_clk)
     - 7
     - ``byte_one``
     - 29 of 10,469
     - 0.3
   * - 
     - ``u_ring/u_registers/enable`` (ring_clk)
     - 1
     - ``write of 0x01``
     - 1 of 10,469
     - 0.010
   * - 
     - ``u_ring/u_registers/commit`` (ring_clk)
     - 1
     - none
     - 10,469 of 10,469
     - 100.0
   * - 
     - ``u_ring/u_registers/pitch_stored byte[0..2]`` (ring_clk)
     - 3 x 8
     - ``write of its byte``
     - 1 of 10,469
     - 0.010
   * - 
     - ``u_ring/u_registers/anchor byte[0..2]`` (ring_clk)
     - 3 x 8
     - ``write of its byte``
     - 1 of 10,469
     - 0.010
   * - 
     - ``u_ring/u_registers/offset byte[0..15]`` (ring_clk)
     - 16 x 8
     - ``write of its byte``
     - 1 of 10,469
     - 0.010
   * - Lanes
     - ``u_back/g_lane/u_lane/*[0..1]``
     - 2 x 435
     - none
     - 48,158 of 48,158
     - 100.0
   * - Input capture
     - ``u_front/u_capture/column_samples``
     - 112
     - ``column_load``
     - 11,823 of 48,158
     - 24.6
   * - 
     - ``u_front/u_capture/capture_*, count, column_data, pin flops``
     - 255
     - none
     - 48,158 of 48,158
     - 100.0
   * - Sample history
     - ``u_back/u_history/g_row/row_* (gated)``
     - 736
     - ``column_valid``
     - 11,493 of 48,158
     - 23.9
   * - 
     - ``u_back/u_history/held_reciprocal, held_bank``
     - 29
     - ``column_valid``
     - 11,493 of 48,158
     - 23.9
   * - 
     - ``u_back/u_history/launch_slot``
     - 4
     - none
     - 48,158 of 48,158
     - 100.0

Three results differ from what was expected before the run.

* The head of the output queue has two enables. ``pixel_valid`` loads
  whenever ``take`` is high, which is every cycle because the compressor
  never drops ``pixel_ready`` in this run. The head word (``pixel_data``,
  ``pixel_line``, ``pixel_last``) loads only when a word arrives, in 25.5% of
  cycles. Only ``pixel_valid`` is named as not worth gating.
* The compressor is always ready, so every word passes the body straight to
  the head. Entry 0 is still written with every push, and entries 1 to 6 are
  never written. Their saving depends on this workload.
* Every sweep of the run claims bank 0, so the bank 1 address and range
  registers never load.

Gate estimate
-------------

A gate is charged, at 115 MHz, the typical Liberty of the platform
(``sg13g2_stdcell_typ_1p20V_25C.lib``) at 0.1 ns of clock slew:

============================================= ================ =====
part                                          when             uW
============================================= ================ =====
gate clock pin (``sg13g2_slgcp_1``)           every cycle      1.67
feed buffer (``sg13g2_buf_4``) and its nets   every cycle      5.66
gate enable pin                               enabled cycles   10.60
gate output into one buffer                   enabled cycles   2.32
branch buffer (``sg13g2_buf_2``), 8 flops     enabled cycles   8.36
============================================= ================ =====

Wire capacitance is 0.0016 pF per clock pin, from the 806 leaf nets of r21
(0.0125 pF on average), and 0.0008 pF on the feed net. Every gate serves one
register word and drives ceil(bits / 8) branch buffers. The saving is bits x
4.63 uW x (1 - duty). At ring_clk every figure is scaled by 25/115. The same
figures give 5.66 uW for a feed buffer (sign-off: 5.04 to 5.14 uW), 4.6 uW of
internal power for a history gate (4.23 uW) and 8.05 uW for a leaf buffer
(7.02 uW on average), so the cost is on the high side. The leaf buffers that
the gated flops leave are not credited.

A word of one bit never pays (4.63 uW against at least 7.33 uW), and a word
of two bits pays only with an enable that is high in under about 7% of
cycles. Words of
three bits and more pay at the duties of this run, except where the enable is
high in most cycles.

============ ===== ======= ======= ===== ======= ====== ====== ======
group        flops 1.1 mW  with an gates flops   saving cost   net
                           enable        behind  (mW)   (mW)   (mW)
============ ===== ======= ======= ===== ======= ====== ====== ======
control      1004  4.03    982     28    967     3.82   0.21   3.60
queue        658   3.27    655     18    646     2.80   0.19   2.61
loops        672   2.93    672     0     0       0      0      0
reader       344   1.61    341     11    327     1.35   0.15   1.21
buffer       424   2.02    408     40    392     1.71   0.35   1.36
tracker      659   2.85    594     25    572     2.26   0.24   2.02
registers    196   0.22    184     23    183     0.20   0.04   0.16
lanes        870   6.06    0       0     0       0      0      0
capture      367   2.67    112     0     0       0      0      0
history      769   1.28    29      1     28      0.10   0.02   0.08
total        5963  26.94   3977    146   3115    12.24  1.19   11.04
============ ===== ======= ======= ===== ======= ====== ====== ======

The groups are: sweep control with the waiting, active and committed
configuration copies (``u_front/u_control``, ``u_config``); the output queue;
the eight row address loops; the line reader with the patch; the swath buffer
address and range registers; the tracker, normalizer, reciprocal unit, serial
dividers, bank sequencer and status crossing; the register file and ring node
(ring_clk); the two lanes; the input capture; and the history's ungated
registers beside its 736 gated flops. "1.1 mW" is the sign-off power of the
group's flops in r21.

The row address loops would save 2.25 mW, but the enables of their address,
centre, launch and state registers all come from the loop's compare and add,
the worst path of 1.1, which no gate enable may take. They stay ungated, with
the lanes (no enables) and the input capture. The estimate comes to 11.0 mW
less than 53.62 mW, about 42.6 mW, before the hold multiplexers that go and
the leaf buffers that leave the ungated tree are counted.

Enables stated in the RTL
-------------------------

``gating/enables.patch`` gives three groups of registers an enable that
leaves every port as it was:

* the line reader's stage registers load only behind a valid read
  (``read_request``, ``stage1_valid``, ``stage2_valid``), since nothing
  reads a stage that holds no read;
* each capture register loads only after a read of its own pair
  (``stage2_valid && stage2_pair == pair``);
* ``speed_errors`` loads only when ``speed_events`` is not zero, because it
  otherwise reloads its own value through the adder.

``make gating-bench`` copies ``rtl/``, ``model/`` and ``tb/`` into the
build folder, applies the patch there and runs every testbench run on the
copy. All twelve runs printed ``BENCH PASS`` (sustained, stall with seed 2,
speeds, speed_change, overspeed, ticks, drop, short, alternate, fr_compare,
ring and reset). The reset X check (``make reset-x-rtl`` with
``RTL_SOURCES`` on the patched copy) passed with every control output known
in 2,878 checks.

Not run or not checked
----------------------

* No synthesis, layout or power analysis of a gated netlist was run. The
  saving is an estimate from one workload.
* The patch was not proved equivalent to the RTL, and the mutant and coverage
  checks were not run on it.
* The timing of the gate enables was not checked. The head word's enable
  depends on ``pixel_ready``, which arrives 4.3 ns into the cycle.
* The branch buffers are assumed at 8 flops each at one level, the gate and
  buffer slews at 0.1 ns, and the gate enable pin at two transitions per
  enabled cycle, which counts high for enables that stay high over several
  cycles.
