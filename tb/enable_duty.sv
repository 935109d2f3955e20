// Enable duty of the register groups

module enable_counter #(
  parameter string GROUP = "",
  parameter string WORD = "",
  parameter int INDEX = -1,
  parameter int BITS = 1,
  parameter string ENABLE = ""
) (
  input  logic clk,
  input  logic enable
);

  longint cycles = 0;
  longint high = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      high <= high + 1;
    end
  end

  // Report once the run has finished
  final begin
    $display("duty: %s | %s | %0d | %s | %0d | %0d",
             GROUP, (INDEX < 0) ? WORD : $sformatf("%s[%0d]", WORD, INDEX), BITS, ENABLE, high, cycles);
  end

endmodule

module enable_duty (
  input  logic core_clk,
  input  logic ring_clk
);

  // Sweep control and its configuration copies
  enable_counter #("control", "u_front/u_control/load_delayed", -1, 1, "none") u_control_load_delayed (
    core_clk, 1'b1);
  enable_counter #("control", "u_front/u_control/waiting_*", -1, 177, "load_delayed") u_control_waiting (
    core_clk, u_front.u_control.load_delayed);
  enable_counter #("control", "u_front/u_control/column_wait", -1, 2, "column_accept || !gap_ok") u_control_wait (
    core_clk, u_front.u_control.column_accept || !u_front.u_control.gap_ok);
  enable_counter #("control", "u_front/u_control/active_*, offset_staged", -1, 178, "activate") u_control_active (
    core_clk, u_front.u_control.activate);
  enable_counter #("control", "u_front/u_control/offset_step", -1, 4, "activate || offset_step != 0") u_control_step (
    core_clk, u_front.u_control.activate || (u_front.u_control.offset_step != 4'd0));
  enable_counter #("control", "u_front/u_control/offset_operand", -1, 16, "offset_step in 1 to 8") u_control_operand (
    core_clk, (u_front.u_control.offset_step != 4'd0) && (u_front.u_control.offset_step <= 4'd8));
  enable_counter #("control", "u_front/u_control/offset_pitch", -1, 24, "offset_step == 1") u_control_pitch (
    core_clk, u_front.u_control.offset_step == 4'd1);
  enable_counter #("control", "u_front/u_control/offset_angle", -1, 28, "offset_step in 2 to 9") u_control_angle (
    core_clk, (u_front.u_control.offset_step >= 4'd2) && (u_front.u_control.offset_step <= 4'd9));
  enable_counter #("control", "u_front/u_control/offset_reload", -1, 1, "none") u_control_reload (
    core_clk, 1'b1);

  for (genvar row = 0; row < 8; row++) begin : g_row_offset
    enable_counter #("control", "u_front/u_control/row_offset", row, 28, "offset_step >= 3, row selected") u_count (
      core_clk, (u_front.u_control.offset_step >= 4'd3) && (u_front.u_control.offset_write_row == 3'(row)));
  end

  enable_counter #("control", "u_front/u_control/locked_column .. locked_cycle", -1, 7, "none") u_control_carry (
    core_clk, 1'b1);
  enable_counter #("control", "u_front/u_control/sweep_active", -1, 1, "start_cycle") u_control_sweep_active (
    core_clk, u_front.u_control.start_cycle);
  enable_counter #("control", "u_front/u_control/writing", -1, 1, "claim || complete") u_control_writing (
    core_clk, u_front.u_control.claim || u_front.u_control.complete);
  enable_counter #("control", "u_front/u_control/write_bank", -1, 1, "claim") u_control_write_bank (
    core_clk, u_front.u_control.claim);
  enable_counter #("control", "u_front/u_control/line_base_next", -1, 16, "enabled_start") u_control_line_base (
    core_clk, u_front.u_control.enabled_start);
  enable_counter #("control", "u_front/u_control/preset_armed", -1, 1, "start_cycle || sweep_cycle") u_control_armed (
    core_clk, u_front.u_control.start_cycle || u_front.u_control.sweep_cycle);
  enable_counter #("control", "u_front/u_control/preset_cycle", -1, 4, "preset_start || hold || preset_cycle != 0")
    u_control_preset_cycle (
    core_clk, u_front.u_control.preset_start || u_front.u_control.hold || (u_front.u_control.preset_cycle != 4'd0));
  enable_counter #("control", "u_front/u_control/u_preset_divider/*", -1, 35, "load || advance") u_control_divider (
    core_clk, u_front.u_control.u_preset_divider.load || u_front.u_control.u_preset_divider.advance);
  enable_counter #("control", "u_front/u_control/preset_negative, preset_overflow", -1, 2, "preset_start")
    u_control_preset_flags (
    core_clk, u_front.u_control.preset_start);
  enable_counter #("control", "u_front/u_control/preset_centre", -1, 35, "preset_start || preset_cycle == 12")
    u_control_centre (
    core_clk, u_front.u_control.preset_start || (u_front.u_control.preset_cycle == 4'd12));
  enable_counter #("control", "u_front/u_control/interval_pending", -1, 1, "claim || column_valid") u_control_pending (
    core_clk, u_front.u_control.claim || u_front.u_control.column_valid);
  enable_counter #("control", "u_front/u_control/interval_timer", -1, 8, "claim || interval_pending && not at 255")
    u_control_timer (
    core_clk, u_front.u_control.claim
              || (u_front.u_control.interval_pending && (u_front.u_control.interval_timer != 8'd255)));
  enable_counter #("control", "u_front/u_control/interval_held", -1, 8, "interval_measure") u_control_held (
    core_clk, u_front.u_control.interval_measure);
  enable_counter #("control", "u_front/u_control/launch_reciprocal, launch_bank", -1, 29, "column_valid")
    u_control_launch (
    core_clk, u_front.u_control.column_valid);
  enable_counter #("control", "u_front/u_control/speed_events", -1, 4, "none") u_control_speed_events (
    core_clk, 1'b1);
  enable_counter #("control", "u_front/u_control/speed_errors", -1, 16, "none") u_control_speed_errors (
    core_clk, 1'b1);
  enable_counter #("control", "u_front/u_control/speed_errors", -1, 16, "stated: speed_events != 0")
    u_control_speed_errors_stated (
    core_clk, u_front.u_control.speed_events != 4'd0);
  enable_counter #("control", "u_front/u_control/tick_errors", -1, 16, "tick_error && not saturated") u_control_ticks (
    core_clk, u_front.u_control.tick_error && (u_front.u_control.tick_errors != 16'hFFFF));
  enable_counter #("control", "u_front/u_control/dropped_sweeps", -1, 16, "drop && not saturated") u_control_drops (
    core_clk, u_front.u_control.drop && (u_front.u_control.dropped_sweeps != 16'hFFFF));
  enable_counter #("control", "u_config/committed", -1, 177, "carry (ring_clk)") u_config_committed (
    ring_clk, u_config.carry);
  enable_counter #("control", "u_config/committed_valid", -1, 1, "carry (ring_clk)") u_config_valid (
    ring_clk, u_config.carry);
  enable_counter #("control", "u_config/request", -1, 1, "!core_running || send (ring_clk)") u_config_request (
    ring_clk, !u_config.core_running || u_config.send);
  enable_counter #("control", "u_config/commit_held, send_waiting", -1, 2, "none (ring_clk)") u_config_ring (
    ring_clk, 1'b1);
  enable_counter #("control", "u_config/request_delayed .. armed", -1, 4, "none") u_config_core (
    core_clk, 1'b1);

  // Output queue
  enable_counter #("queue", "u_back/u_queue/pixel_valid", -1, 1, "take") u_queue_valid (
    core_clk, u_back.u_queue.take);
  enable_counter #("queue", "u_back/u_queue/pixel_data, pixel_line, pixel_last", -1, 81,
                   "take && (!body_empty || push_valid)") u_queue_head (
    core_clk, u_back.u_queue.take && (!u_back.u_queue.body_empty || u_back.u_queue.push_valid));

  for (genvar entry = 0; entry < 7; entry++) begin : g_body
    enable_counter #("queue", "u_back/u_queue/body_data, body_line, body_last", entry, 81,
                     "push_valid && body_tail == entry") u_count (
      core_clk, u_back.u_queue.push_valid && (u_back.u_queue.body_tail == 3'(entry)));
  end

  enable_counter #("queue", "u_back/u_queue/body_head", -1, 3, "take_body") u_queue_body_head (
    core_clk, u_back.u_queue.take_body);
  enable_counter #("queue", "u_back/u_queue/body_tail", -1, 3, "push_body") u_queue_body_tail (
    core_clk, u_back.u_queue.push_body);
  enable_counter #("queue", "u_back/u_queue/body_count", -1, 3, "none") u_queue_body_count (
    core_clk, 1'b1);

  // Row address loops
  for (genvar row = 0; row < 8; row++) begin : g_loop
    enable_counter #("loops", "u_front/g_row/u_loop/state", row, 2, "hold || preset_load || catching && !reached")
      u_state (
      core_clk, u_front.g_row[row].u_loop.hold || u_front.g_row[row].u_loop.preset_load
                || ((u_front.g_row[row].u_loop.state == 2'd1) && !u_front.g_row[row].u_loop.reached));
    enable_counter #("loops", "u_front/g_row/u_loop/address, centre", row, 46, "!hold && (preset_load || step)")
      u_address (
      core_clk, !u_front.g_row[row].u_loop.hold
                && (u_front.g_row[row].u_loop.preset_load || u_front.g_row[row].u_loop.step));
    enable_counter #("loops", "u_front/g_row/u_loop/address", row, 11,
                     "stated: preset_load || catching || column_cycle || moved") u_address_stated (
      core_clk, u_front.g_row[row].u_loop.advance_enable);
    enable_counter #("loops", "u_front/g_row/u_loop/centre", row, 35,
                     "stated: preset_load || catching || column_cycle || moved") u_centre_stated (
      core_clk, u_front.g_row[row].u_loop.advance_enable);
    enable_counter #("loops", "u_front/g_row/u_loop/row_angle", row, 40, "stated: angle_load || offset_reload")
      u_row_angle_stated (
      core_clk, u_front.g_row[row].u_loop.row_angle_enable);
    enable_counter #("loops", "u_front/g_row/u_loop/pending", row, 1, "column_cycle") u_pending (
      core_clk, u_front.g_row[row].u_loop.column_cycle);
    enable_counter #("loops", "u_front/g_row/u_loop/launch_address, launch_distance", row, 35, "write") u_launch (
      core_clk, u_front.g_row[row].u_loop.write);
    enable_counter #("loops", "u_front/g_row/u_loop/launch_address", row, 10, "stated: column_cycle && write_enable")
      u_launch_address_stated (
      core_clk, u_front.g_row[row].u_loop.launch_enable);
    enable_counter #("loops", "u_front/g_row/u_loop/launch_distance", row, 25, "stated: column_cycle && write_enable")
      u_launch_distance_stated (
      core_clk, u_front.g_row[row].u_loop.launch_enable);
  end

  // Line reader capture and stage registers
  enable_counter #("reader", "u_back/u_reader/index", -1, 11, "read_request") u_reader_index (
    core_clk, u_back.u_reader.read_request);
  enable_counter #("reader", "u_back/u_reader/stage*_valid", -1, 3, "none") u_reader_valid (
    core_clk, 1'b1);
  enable_counter #("reader", "u_back/u_reader/stage1_*", -1, 25, "none") u_reader_stage1 (
    core_clk, 1'b1);
  enable_counter #("reader", "u_back/u_reader/stage1_*", -1, 25, "stated: read_request") u_reader_stage1_stated (
    core_clk, u_back.u_reader.read_request);
  enable_counter #("reader", "u_back/u_reader/stage2_*", -1, 25, "none") u_reader_stage2 (
    core_clk, 1'b1);
  enable_counter #("reader", "u_back/u_reader/stage2_*", -1, 25, "stated: stage1_valid") u_reader_stage2_stated (
    core_clk, u_back.u_reader.stage1_valid);
  enable_counter #("reader", "u_back/u_reader/stage3_*", -1, 24, "none") u_reader_stage3 (
    core_clk, 1'b1);
  enable_counter #("reader", "u_back/u_reader/stage3_*", -1, 24, "stated: stage2_valid") u_reader_stage3_stated (
    core_clk, u_back.u_reader.stage2_valid);

  for (genvar pair = 0; pair < 4; pair++) begin : g_capture
    enable_counter #("reader", "u_back/u_reader/capture", pair, 64, "none") u_count (
      core_clk, 1'b1);
    enable_counter #("reader", "u_back/u_reader/capture", pair, 64, "stated: stage2_valid && stage2_pair == pair")
      u_stated (
      core_clk, u_back.u_reader.stage2_valid && (u_back.u_reader.stage2_pair == 2'(pair)));
  end

  // Swath buffer write registers
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      enable_counter #("buffer", "u_back/u_buffer/g_bank/g_pair/address", 4 * bank + pair, 9,
                       "write_hit || read_hit") u_address (
        core_clk, u_back.u_buffer.g_bank[bank].g_pair[pair].write_hit
                  || u_back.u_buffer.g_bank[bank].g_pair[pair].read_hit);
      enable_counter #("buffer", "u_back/u_buffer/g_bank/g_pair/write_enable, read_enable", 4 * bank + pair, 2,
                       "none") u_strobes (
        core_clk, 1'b1);

      // Cycles in which the macro writes, reads or does both, which set its clock energy
      enable_counter #("macros", "u_back/u_buffer/g_bank/g_pair/u_sram writes", 4 * bank + pair, 1, "write_enable")
        u_writes (
        core_clk, u_back.u_buffer.g_bank[bank].g_pair[pair].write_enable);
      enable_counter #("macros", "u_back/u_buffer/g_bank/g_pair/u_sram reads", 4 * bank + pair, 1, "read_enable")
        u_reads (
        core_clk, u_back.u_buffer.g_bank[bank].g_pair[pair].read_enable);
      enable_counter #("macros", "u_back/u_buffer/g_bank/g_pair/u_sram both", 4 * bank + pair, 1,
                       "write_enable && read_enable") u_both (
        core_clk, u_back.u_buffer.g_bank[bank].g_pair[pair].write_enable
                  && u_back.u_buffer.g_bank[bank].g_pair[pair].read_enable);
    end

    for (genvar row = 0; row < 8; row++) begin : g_row
      enable_counter #("buffer", "u_back/u_buffer/range_written", 8 * bank + row, 1, "range_clear || range_hit")
        u_written (
        core_clk, u_back.u_buffer.g_bank[bank].g_row[row].range_clear
                  || u_back.u_buffer.g_bank[bank].g_row[row].range_hit);
      enable_counter #("buffer", "u_back/u_buffer/range_first", 8 * bank + row, 10,
                       "!range_clear && range_hit && (!written || address < first)") u_first (
        core_clk, !u_back.u_buffer.g_bank[bank].g_row[row].range_clear
                  && u_back.u_buffer.g_bank[bank].g_row[row].range_hit
                  && (!u_back.u_buffer.range_written[bank][row]
                      || (u_back.u_buffer.g_bank[bank].g_row[row].address < u_back.u_buffer.range_first[bank][row])));
      enable_counter #("buffer", "u_back/u_buffer/range_last", 8 * bank + row, 10,
                       "!range_clear && range_hit && (!written || address > last)") u_last (
        core_clk, !u_back.u_buffer.g_bank[bank].g_row[row].range_clear
                  && u_back.u_buffer.g_bank[bank].g_row[row].range_hit
                  && (!u_back.u_buffer.range_written[bank][row]
                      || (u_back.u_buffer.g_bank[bank].g_row[row].address > u_back.u_buffer.range_last[bank][row])));
    end
  end

  // Encoder tracker
  enable_counter #("tracker", "u_front/u_tracker/numerator, denominator, first_velocity", -1, 57,
                   "tick_accept && effective_index != 0") u_tracker_numerator (
    core_clk, u_front.u_tracker.tick_accept && (u_front.u_tracker.effective_index != 2'd0));
  enable_counter #("tracker", "u_front/u_tracker/divide_cycle", -1, 6, "division starts, runs or ends")
    u_tracker_divide_cycle (
    core_clk, (u_front.u_tracker.tick_accept && (u_front.u_tracker.effective_index != 2'd0))
              || u_front.u_tracker.velocity_load || u_front.u_tracker.stall
              || (u_front.u_tracker.divide_cycle != 6'd0));
  enable_counter #("tracker", "u_front/u_tracker/interval", -1, 16, "tick_accept || interval not at its limit")
    u_tracker_interval (
    core_clk, u_front.u_tracker.tick_accept || (u_front.u_tracker.interval != 16'hFFFF));
  enable_counter #("tracker", "u_front/u_tracker/tick_index, stalled", -1, 3, "tick_accept || stall") u_tracker_index (
    core_clk, u_front.u_tracker.tick_accept || u_front.u_tracker.stall);
  enable_counter #("tracker", "u_front/u_tracker/count_last, interval_last", -1, 40, "tick_accept") u_tracker_last (
    core_clk, u_front.u_tracker.tick_accept);
  enable_counter #("tracker", "u_front/u_tracker/angle", -1, 40, "none") u_tracker_angle (
    core_clk, 1'b1);
  enable_counter #("tracker", "u_front/u_tracker/velocity", -1, 32, "stall || velocity_load") u_tracker_velocity (
    core_clk, u_front.u_tracker.stall || u_front.u_tracker.velocity_load);
  enable_counter #("tracker", "u_front/u_tracker/locked", -1, 1, "stall || velocity_load && first_velocity")
    u_tracker_locked (
    core_clk, u_front.u_tracker.stall || (u_front.u_tracker.velocity_load && u_front.u_tracker.first_velocity));
  enable_counter #("tracker", "u_front/u_tracker/velocity_changed", -1, 1, "none") u_tracker_changed (
    core_clk, 1'b1);
  enable_counter #("tracker", "u_front/u_tracker/u_divider/*", -1, 48, "load || advance") u_tracker_divider (
    core_clk, u_front.u_tracker.u_divider.load || u_front.u_tracker.u_divider.advance);

  // Normalizer
  enable_counter #("tracker", "u_front/u_normalizer/column_angle", -1, 40, "capture_valid") u_normalizer_column (
    core_clk, u_front.u_normalizer.capture_valid);
  enable_counter #("tracker", "u_front/u_normalizer/column_normalized", -1, 40, "column_accept")
    u_normalizer_normalized (
    core_clk, u_front.u_normalizer.column_accept);
  enable_counter #("tracker", "u_front/u_normalizer/loop_angle", -1, 40, "column_accepted") u_normalizer_loop (
    core_clk, u_front.u_normalizer.column_accepted);

  // Reciprocal unit
  enable_counter #("tracker", "u_front/u_reciprocal/queued, compute_cycle", -1, 6, "start || busy")
    u_reciprocal_cycle (
    core_clk, u_front.u_reciprocal.start || u_front.u_reciprocal.busy);
  enable_counter #("tracker", "u_front/u_reciprocal/step", -1, 40, "start || compute_cycle == 1 && step < 0")
    u_reciprocal_step (
    core_clk, u_front.u_reciprocal.start
              || ((u_front.u_reciprocal.compute_cycle == 5'd1) && u_front.u_reciprocal.step[39]));
  enable_counter #("tracker", "u_front/u_reciprocal/reciprocal", -1, 28, "compute_cycle == 31") u_reciprocal_result (
    core_clk, u_front.u_reciprocal.compute_cycle == 5'd31);
  enable_counter #("tracker", "u_front/u_reciprocal/u_divider/*", -1, 67, "load || advance") u_reciprocal_divider (
    core_clk, u_front.u_reciprocal.u_divider.load || u_front.u_reciprocal.u_divider.advance);

  // Bank sequencer
  enable_counter #("tracker", "u_back/u_sequencer/state, countdown", -1, 14, "none") u_sequencer_state (
    core_clk, 1'b1);

  for (genvar bank = 0; bank < 2; bank++) begin : g_sequencer
    enable_counter #("tracker", "u_back/u_sequencer/reverse, line_base", bank, 17, "claim[bank]") u_count (
      core_clk, u_back.u_sequencer.claim[bank]);
  end

  // Status crossing
  enable_counter #("tracker", "u_status/held_*", -1, 48, "capture") u_status_held (
    core_clk, u_status.capture);
  enable_counter #("tracker", "u_status/captured, request", -1, 2, "none") u_status_request (
    core_clk, 1'b1);
  enable_counter #("tracker", "u_status/ring_*", -1, 48, "!core_running || load (ring_clk)") u_status_ring (
    ring_clk, !u_status.core_running || u_status.load);
  enable_counter #("tracker", "u_status/request_delayed .. armed", -1, 4, "none (ring_clk)") u_status_ring_carry (
    ring_clk, 1'b1);

  // Register file and ring
  enable_counter #("registers", "u_ring/ring_frame_out, ring_data_out, addressed, write_pending", -1, 11,
                   "none (ring_clk)") u_ring_pass (
    ring_clk, 1'b1);
  enable_counter #("registers", "u_ring/register_address", -1, 7, "byte_one (ring_clk)") u_ring_address (
    ring_clk, u_ring.byte_one);
  enable_counter #("registers", "u_ring/u_registers/enable", -1, 1, "write of 0x01 (ring_clk)") u_registers_enable (
    ring_clk, u_ring.u_registers.write_enable && (u_ring.u_registers.write_address == 7'h01));

  for (genvar index = 0; index < 3; index++) begin : g_bytes
    enable_counter #("registers", "u_ring/u_registers/pitch_stored byte", index, 8, "write of its byte (ring_clk)")
      u_pitch (
      ring_clk, u_ring.u_registers.write_enable && (u_ring.u_registers.write_address == 7'(4 + index)));
    enable_counter #("registers", "u_ring/u_registers/anchor byte", index, 8, "write of its byte (ring_clk)")
      u_anchor (
      ring_clk, u_ring.u_registers.write_enable && (u_ring.u_registers.write_address == 7'(8 + index)));
  end

  for (genvar index = 0; index < 16; index++) begin : g_offset
    enable_counter #("registers", "u_ring/u_registers/offset byte", index, 8, "write of its byte (ring_clk)") u_count (
      ring_clk, u_ring.u_registers.write_enable && (u_ring.u_registers.write_address == 7'(16 + index)));
  end

  enable_counter #("registers", "u_ring/u_registers/commit", -1, 1, "none (ring_clk)") u_registers_commit (
    ring_clk, 1'b1);

  // Lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    enable_counter #("lanes", "u_back/g_lane/u_lane/*", lane, 516, "none") u_count (
      core_clk, 1'b1);
  end

  // Input capture
  enable_counter #("capture", "u_front/u_capture/column_samples", -1, 112, "column_load") u_capture_column (
    core_clk, u_front.u_capture.column_load);
  enable_counter #("capture", "u_front/u_capture/capture_*, count, column_data, pin flops", -1, 255, "none")
    u_capture_pins (
    core_clk, 1'b1);

  // Sample history
  enable_counter #("history", "u_back/u_history/g_row/row_* (gated)", -1, 736, "column_valid") u_history_rows (
    core_clk, u_back.u_history.column_valid);
  enable_counter #("history", "u_back/u_history/held_reciprocal (2 gated copies), held_bank", -1, 57, "column_valid")
    u_history_held (
    core_clk, u_back.u_history.column_valid);
  enable_counter #("history", "u_back/u_history/launch_slot", -1, 4, "none") u_history_slot (
    core_clk, 1'b1);

endmodule

bind swath_deskew enable_duty u_enable_duty (
  .core_clk (core_clk),
  .ring_clk (ring_clk)
);
