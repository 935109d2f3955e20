// Sweep control

module sweep_control
  import swath_deskew_pkg::*;
#(
  parameter int CENTRE_WIDTH = 35
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           column_present,
  input  logic                           column_start,
  input  logic                           column_reverse,
  input  logic                           tracker_locked,
  input  logic                           config_load,
  input  config_t                        config_words,
  output logic                           column_load,
  output logic                           column_accept,
  output logic                           column_accepted,
  output logic [23:0]                    column_anchor,
  output logic [23:0]                    column_pitch,
  output logic                           column_direction,
  input  logic [39:0]                    loop_angle,
  output logic                           column_valid,
  output logic [23:0]                    loop_pitch,
  output logic                           offset_reload,
  output logic                           write_enable,
  output logic                           hold,
  output logic                           preset_load,
  output logic [10:0]                    preset_address,
  output logic [CENTRE_WIDTH-1:0]        preset_centre,
  output logic [ROWS-1:0][27:0]          row_offset,
  input  logic [ROWS-1:0]                row_done,
  input  logic [ROWS-1:0]                row_speed_error,
  input  logic [27:0]                    reciprocal,
  output logic [7:0]                     column_interval,
  output logic                           interval_changed,
  input  logic                           tick_error,
  output logic [27:0]                    launch_reciprocal,
  output logic                           launch_bank,
  output logic                           sweep_claim,
  output logic                           claim_bank,
  output logic                           claim_reverse,
  output logic [15:0]                    claim_line_base,
  input  logic [1:0]                     bank_free,
  output logic                           swath_complete,
  output logic                           complete_bank,
  output logic [15:0]                    dropped_sweeps,
  output logic [15:0]                    speed_errors,
  output logic [15:0]                    tick_errors
);

  localparam int WAIT_WIDTH = (COLUMN_CYCLES > 2) ? $clog2(COLUMN_CYCLES) : 1;
  localparam logic [WAIT_WIDTH-1:0] WAIT_CYCLES = WAIT_WIDTH'(COLUMN_CYCLES - 1);
  localparam logic [7:0] INTERVAL_RESET = 8'(COLUMN_CYCLES);
  localparam logic [7:0] INTERVAL_MAX = 8'd255;
  localparam logic [15:0] COUNTER_MAX = 16'hFFFF;
  localparam logic [3:0] PRESET_RESULT_CYCLE = 4'd12;
  localparam logic [3:0] PRESET_LAST_CYCLE = 4'd15;
  localparam logic [3:0] PRESET_LAST_STEP_CYCLE = 4'd11;
  localparam logic [3:0] OFFSET_LAST_STEP = 4'd10;

  // Waiting and active configuration
  logic                   load_delayed;
  logic                   waiting_enable;
  logic [23:0]            waiting_pitch;
  logic [23:0]            waiting_anchor;
  logic [ROWS-1:0][15:0]  waiting_offset;
  logic                   active_enable;
  logic [23:0]            active_pitch;
  logic [23:0]            active_anchor;
  logic                   active_reverse;
  logic [ROWS-1:0][15:0]  offset_staged;
  logic [3:0]             offset_step;
  logic [2:0]             offset_row;
  logic [2:0]             offset_write_row;
  logic signed [15:0]     offset_operand;
  logic [23:0]            offset_pitch;
  logic signed [39:0]     offset_full;
  logic signed [27:0]     offset_angle;

  // Column acceptance and the loop cycle
  logic [WAIT_WIDTH-1:0]  column_wait;
  logic                   gap_ok;
  logic                   early;
  logic                   activate;
  logic                   sweep_live;
  logic                   start_accepted;
  logic                   locked_column;
  logic                   locked_accepted;
  logic                   start_cycle;
  logic                   locked_cycle;
  logic                   sweep_cycle;
  logic                   enabled_start;
  logic                   claim;
  logic                   drop;
  logic                   complete;

  // Sweep state
  logic                   sweep_active;
  logic                   writing;
  logic                   write_bank;
  logic [15:0]            line_base_next;
  logic                   preset_armed;
  logic                   interval_pending;
  logic [7:0]             interval_timer;
  logic                   interval_measure;
  logic [7:0]             interval_held;

  // Preset
  logic                   preset_start;
  logic [3:0]             preset_cycle;
  logic                   preset_negative;
  logic                   preset_overflow;
  logic [10:0]            preset_quotient;
  logic [23:0]            preset_remainder;
  logic [10:0]            preset_behind;
  logic [CENTRE_WIDTH-1:0] pitch_wide;

  // Counters
  logic [3:0]             speed_events;
  logic [3:0]             row_speed_count;
  logic [16:0]            speed_sum;

  // Take a committed configuration into the waiting set a cycle after its strobe
  // The committed words hold until the acknowledge has crossed back to the ring side, so they
  // are still stable here. A set loaded by the strobe in cycle t then counts as waiting from
  // cycle t + 1, and a sweep start column takes it when that is no later than its cycle 1.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_delayed <= 1'b0;
      waiting_enable <= 1'b0;
      waiting_pitch <= 24'd0;
      waiting_anchor <= 24'd0;
      waiting_offset <= '0;
    end else begin
      load_delayed <= config_load;
      if (load_delayed) begin
        waiting_enable <= config_words.enable;
        waiting_pitch <= config_words.pitch;
        waiting_anchor <= config_words.anchor;
        waiting_offset <= config_words.offset;
      end
    end
  end

  // Decide acceptance in cycle 2
  // A sweep start in its loop cycle now already decides for the column two cycles behind it.
  assign gap_ok = (column_wait == '0);
  assign early = column_present && !gap_ok;
  assign activate = column_present && column_start && gap_ok;
  assign sweep_live = start_cycle ? claim : sweep_active;
  assign column_accept = column_present && gap_ok && (column_start || sweep_live);

  // Load the column register on spacing alone, off the bank decision's path
  // The column before it has reached its loop cycle by then, the last cycle that reads the register.
  assign column_load = column_present && gap_ok;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_wait <= '0;
    end else if (column_accept) begin
      column_wait <= WAIT_CYCLES;
    end else if (!gap_ok) begin
      column_wait <= column_wait - 1'b1;
    end
  end

  // Give a sweep start column the waiting set for its own angle
  assign column_anchor = column_start ? waiting_anchor : active_anchor;
  assign column_pitch = column_start ? waiting_pitch : active_pitch;
  assign column_direction = column_start ? column_reverse : active_reverse;

  // Activate the waiting set when the sweep start is accepted
  // Columns ahead of it are past their use of the set. The old sweep's loops step once more,
  // in cycle 3, with the new pitch, and the loop cycle discards that centre, so one active set
  // is enough. Their row offset angles must hold through that cycle, so the new offsets are
  // staged apart and converted from the loop cycle on.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_enable <= 1'b0;
      active_reverse <= 1'b0;
      active_pitch <= 24'd0;
      active_anchor <= 24'd0;
      offset_staged <= '0;
    end else if (activate) begin
      active_enable <= waiting_enable;
      active_reverse <= column_reverse;
      active_pitch <= waiting_pitch;
      active_anchor <= waiting_anchor;
      offset_staged <= waiting_offset;
    end
  end

  // Turn the offsets into row offset angles, one row a cycle
  // Each holds O_r with the sign of the sweep direction. Row 7's angle is registered in cycle 13,
  // and the loops first compare with them when the preset lands in cycle 20.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset_step <= 4'd0;
    end else if (activate) begin
      offset_step <= 4'd1;
    end else if (offset_step == OFFSET_LAST_STEP) begin
      offset_step <= 4'd0;
    end else if (offset_step != 4'd0) begin
      offset_step <= offset_step + 4'd1;
    end
  end

  assign offset_row = 3'(offset_step - 4'd1);
  assign offset_write_row = 3'(offset_step - 4'd3);

  // Select the row's offset a cycle ahead of its multiply, and keep the multiply's own pitch
  // The pitch copy loads in the first step, a cycle after the active pitch, so that synthesis does
  // not merge the two as equal registers.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset_operand <= 16'sd0;
    end else if ((offset_step != 4'd0) && (offset_step <= 4'd8)) begin
      offset_operand <= offset_staged[offset_row];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset_pitch <= 24'd0;
    end else if (offset_step == 4'd1) begin
      offset_pitch <= active_pitch;
    end
  end

  assign offset_full = offset_operand * $signed({1'b0, offset_pitch});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset_angle <= 28'sd0;
    end else if ((offset_step >= 4'd2) && (offset_step <= 4'd9)) begin
      offset_angle <= offset_full[39:12];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_offset <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if ((offset_step >= 4'd3) && (offset_write_row == 3'(row))) begin
          row_offset[row] <= active_reverse ? -offset_angle : offset_angle;
        end
      end
    end
  end

  // Tell the loops to add a new row offset to the held angle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset_reload <= 1'b0;
    end else begin
      offset_reload <= (offset_step >= 4'd3);
    end
  end

  // Carry the accepted column to its loop cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      locked_column <= 1'b0;
      column_accepted <= 1'b0;
      start_accepted <= 1'b0;
      locked_accepted <= 1'b0;
      column_valid <= 1'b0;
      start_cycle <= 1'b0;
      locked_cycle <= 1'b0;
    end else begin
      locked_column <= tracker_locked;
      column_accepted <= column_accept;
      start_accepted <= column_accept && column_start;
      locked_accepted <= locked_column;
      column_valid <= column_accepted;
      start_cycle <= start_accepted;
      locked_cycle <= locked_accepted;
    end
  end

  // Decide the sweep start in its loop cycle
  assign enabled_start = start_cycle && active_enable;
  assign claim = enabled_start && (bank_free != 2'b00);
  assign drop = enabled_start && (bank_free == 2'b00);
  assign sweep_cycle = column_valid && !start_cycle;
  assign complete = writing && (start_cycle || (sweep_cycle && locked_cycle && (&row_done)));

  assign sweep_claim = claim;
  assign claim_bank = !bank_free[0];
  assign claim_reverse = active_reverse;
  assign claim_line_base = line_base_next;
  assign swath_complete = complete;
  assign complete_bank = write_bank;
  assign write_enable = writing;
  assign loop_pitch = active_pitch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b0;
      writing <= 1'b0;
      write_bank <= 1'b0;
      line_base_next <= 16'd0;
    end else begin
      if (start_cycle) begin
        sweep_active <= claim;
      end
      if (claim) begin
        writing <= 1'b1;
        write_bank <= claim_bank;
      end else if (complete) begin
        writing <= 1'b0;
      end
      if (enabled_start) begin
        line_base_next <= line_base_next + 16'd8;
      end
    end
  end

  // Preset at a locked sweep start, else at the first locked column after an unlocked one
  assign preset_start = locked_cycle && (claim || (sweep_cycle && preset_armed));
  assign hold = start_cycle || (sweep_cycle && (!locked_cycle || preset_armed));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      preset_armed <= 1'b0;
    end else if (start_cycle) begin
      preset_armed <= claim && !locked_cycle;
    end else if (sweep_cycle) begin
      preset_armed <= !locked_cycle;
    end
  end

  // Divide the column angle by the pitch over the 16 preset cycles
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      preset_cycle <= 4'd0;
    end else if (preset_start) begin
      preset_cycle <= 4'd1;
    end else if (hold || (preset_cycle == PRESET_LAST_CYCLE)) begin
      preset_cycle <= 4'd0;
    end else if (preset_cycle != 4'd0) begin
      preset_cycle <= preset_cycle + 4'd1;
    end
  end

  serial_divider #(
    .DIVISOR_WIDTH(24),
    .QUOTIENT_WIDTH(11)
  ) u_preset_divider (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .load(preset_start),
    .advance((preset_cycle != 4'd0) && (preset_cycle <= PRESET_LAST_STEP_CYCLE)),
    .remainder_start(loop_angle[34:11]),
    .dividend_low(loop_angle[10:0]),
    .divisor(active_pitch),
    .quotient(preset_quotient),
    .remainder(preset_remainder)
  );

  // Flag a quotient of 2,048 or more, which a zero pitch also gives
  assign pitch_wide = {{(CENTRE_WIDTH-24){1'b0}}, active_pitch};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      preset_negative <= 1'b0;
      preset_overflow <= 1'b0;
      preset_centre <= '0;
    end else if (preset_start) begin
      preset_negative <= loop_angle[39];
      preset_overflow <= (loop_angle[38:11] >= {4'b0, active_pitch});
      preset_centre <= loop_angle[CENTRE_WIDTH-1:0] - (pitch_wide << 4) + (pitch_wide >> 1);
    end else if (preset_cycle == PRESET_RESULT_CYCLE) begin
      if (preset_negative || (preset_quotient[10:4] == 7'd0)) begin
        preset_centre <= pitch_wide >> 1;
      end else begin
        preset_centre <= preset_centre - {{(CENTRE_WIDTH-24){1'b0}}, preset_remainder};
      end
    end
  end

  // Start 16 pixels behind the column, at most at the line end
  assign preset_behind = preset_quotient - 11'd16;

  always_comb begin
    if (preset_negative || (!preset_overflow && (preset_quotient[10:4] == 7'd0))) begin
      preset_address = 11'd0;
    end else if (preset_overflow || (preset_behind > 11'd1024)) begin
      preset_address = 11'd1024;
    end else begin
      preset_address = preset_behind;
    end
  end

  assign preset_load = (preset_cycle == PRESET_LAST_CYCLE) && !hold;

  // Measure the column interval at the second column of a sweep
  // The reciprocal takes the new interval in the measuring cycle itself.
  assign interval_measure = sweep_cycle && interval_pending;
  assign interval_changed = interval_measure && (interval_timer != interval_held);
  assign column_interval = interval_measure ? interval_timer : interval_held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interval_pending <= 1'b0;
      interval_timer <= 8'd0;
      interval_held <= INTERVAL_RESET;
    end else begin
      if (claim) begin
        interval_pending <= 1'b1;
      end else if (column_valid) begin
        interval_pending <= 1'b0;
      end
      if (claim) begin
        interval_timer <= 8'd1;
      end else if (interval_pending && (interval_timer != INTERVAL_MAX)) begin
        interval_timer <= interval_timer + 8'd1;
      end
      if (interval_measure) begin
        interval_held <= interval_timer;
      end
    end
  end

  // Keep the reciprocal and bank of the pixels stepped at this column
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_reciprocal <= 28'd0;
      launch_bank <= 1'b0;
    end else if (column_valid) begin
      launch_reciprocal <= reciprocal;
      launch_bank <= write_bank;
    end
  end

  // Count errors, saturating
  // Row speed errors are summed a cycle late to keep the loop compare out of the counter path.
  always_comb begin
    row_speed_count = 4'd0;
    for (int row = 0; row < ROWS; row++) begin
      row_speed_count = row_speed_count + 4'(row_speed_error[row]);
    end
  end

  assign speed_sum = {1'b0, speed_errors} + {13'b0, speed_events};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      speed_events <= 4'd0;
      speed_errors <= 16'd0;
      tick_errors <= 16'd0;
      dropped_sweeps <= 16'd0;
    end else begin
      speed_events <= row_speed_count + 4'(early);
      if (speed_events != 4'd0) begin
        speed_errors <= speed_sum[16] ? COUNTER_MAX : speed_sum[15:0];
      end
      if (tick_error && (tick_errors != COUNTER_MAX)) begin
        tick_errors <= tick_errors + 16'd1;
      end
      if (drop && (dropped_sweeps != COUNTER_MAX)) begin
        dropped_sweeps <= dropped_sweeps + 16'd1;
      end
    end
  end

endmodule
