// Address loop against its copy with the row angle gate held open

module row_angle
  import swath_deskew_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [39:0]            angle,
  input  logic                   capture_valid,
  input  logic                   column_present,
  input  logic                   column_start,
  input  logic                   column_reverse,
  input  logic                   tracker_locked,
  input  logic                   config_load,
  input  config_t                config_words,
  input  logic [ROWS-1:0]        row_done,
  input  logic [ROWS-1:0]        row_speed_error,
  input  logic [27:0]            reciprocal,
  input  logic                   tick_error,
  input  logic [1:0]             bank_free
);

  localparam int CENTRE_WIDTH = 35;

  logic                    column_accept;
  logic                    column_accepted;
  logic [23:0]             column_anchor;
  logic [23:0]             column_pitch;
  logic                    column_direction;
  logic [39:0]             column_normalized;
  logic [39:0]             loop_angle;
  logic                    column_valid;
  logic [23:0]             loop_pitch;
  logic                    offset_reload;
  logic                    write_enable;
  logic                    hold;
  logic                    preset_load;
  logic [10:0]             preset_address;
  logic [CENTRE_WIDTH-1:0] preset_centre;
  logic [ROWS-1:0][27:0]   row_offset;

  logic                    reference_valid;
  logic [9:0]              reference_address;
  logic [24:0]             reference_distance;
  logic                    reference_speed_error;
  logic                    reference_done;
  logic                    mutant_valid;
  logic [9:0]              mutant_address;
  logic [24:0]             mutant_distance;
  logic                    mutant_speed_error;
  logic                    mutant_done;

  // The normalizer and sweep control of the design, with the tracker, the ring and the banks left free
  angle_normalizer u_normalizer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .angle(angle),
    .capture_valid(capture_valid),
    .column_accept(column_accept),
    .column_accepted(column_accepted),
    .anchor(column_anchor),
    .pitch(column_pitch),
    .reverse(column_direction),
    .column_normalized(column_normalized),
    .loop_angle(loop_angle)
  );

  sweep_control #(
    .CENTRE_WIDTH(CENTRE_WIDTH)
  ) u_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .column_present(column_present),
    .column_start(column_start),
    .column_reverse(column_reverse),
    .tracker_locked(tracker_locked),
    .config_load(config_load),
    .config_words(config_words),
    .column_load(),
    .column_accept(column_accept),
    .column_accepted(column_accepted),
    .column_anchor(column_anchor),
    .column_pitch(column_pitch),
    .column_direction(column_direction),
    .loop_angle(loop_angle),
    .column_valid(column_valid),
    .loop_pitch(loop_pitch),
    .offset_reload(offset_reload),
    .write_enable(write_enable),
    .hold(hold),
    .preset_load(preset_load),
    .preset_address(preset_address),
    .preset_centre(preset_centre),
    .row_offset(row_offset),
    .row_done(row_done),
    .row_speed_error(row_speed_error),
    .reciprocal(reciprocal),
    .column_interval(),
    .interval_changed(),
    .tick_error(tick_error),
    .launch_reciprocal(),
    .launch_bank(),
    .sweep_claim(),
    .claim_bank(),
    .claim_reverse(),
    .claim_line_base(),
    .bank_free(bank_free),
    .swath_complete(),
    .complete_bank(),
    .dropped_sweeps(),
    .speed_errors(),
    .tick_errors()
  );

  address_loop #(
    .CENTRE_WIDTH(CENTRE_WIDTH)
  ) u_reference (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .angle(column_normalized),
    .angle_load(column_accepted),
    .offset_reload(offset_reload),
    .row_offset(row_offset[ROW]),
    .pitch(loop_pitch),
    .column_cycle(column_valid),
    .write_enable(write_enable),
    .hold(hold),
    .preset_load(preset_load),
    .preset_address(preset_address),
    .preset_centre(preset_centre),
    .launch_valid(reference_valid),
    .launch_address(reference_address),
    .launch_distance(reference_distance),
    .speed_error(reference_speed_error),
    .done(reference_done)
  );

  address_loop_mutant #(
    .CENTRE_WIDTH(CENTRE_WIDTH)
  ) u_mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .angle(column_normalized),
    .angle_load(column_accepted),
    .offset_reload(offset_reload),
    .row_offset(row_offset[ROW]),
    .pitch(loop_pitch),
    .column_cycle(column_valid),
    .write_enable(write_enable),
    .hold(hold),
    .preset_load(preset_load),
    .preset_address(preset_address),
    .preset_centre(preset_centre),
    .launch_valid(mutant_valid),
    .launch_address(mutant_address),
    .launch_distance(mutant_distance),
    .speed_error(mutant_speed_error),
    .done(mutant_done)
  );

  // Reset in the first cycle, then take any inputs, resets included
  logic started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (!core_rst_n);
  end

  // Every output of the loop equal in every cycle
  always @(*) begin
    if (started) begin
      assert (reference_valid == mutant_valid);
      assert (reference_address == mutant_address);
      assert (reference_distance == mutant_distance);
      assert (reference_speed_error == mutant_speed_error);
      assert (reference_done == mutant_done);
    end
  end

  // Hold the row angle at the loop's angle plus its offset in every cycle in which its gate is closed, and
  // every other register and gate latch of the two loops equal. These make the claim inductive in one step.
  always @(*) begin
    if (started) begin
      if (!u_reference.row_angle_enable)
        row_angle_sum: assert (u_reference.row_angle
                               == u_reference.angle + {{12{u_reference.row_offset[27]}}, u_reference.row_offset});
      row_angle_equal: assert (u_reference.row_angle == u_mutant.row_angle);
      assert (u_reference.state == u_mutant.state);
      assert (u_reference.address == u_mutant.address);
      assert (u_reference.centre == u_mutant.centre);
      assert (u_reference.pending == u_mutant.pending);
      assert (u_reference.address_low_delayed == u_mutant.address_low_delayed);
      assert (u_reference.u_address_gate.u_cell.enable_latched == u_mutant.u_address_gate.u_cell.enable_latched);
      assert (u_reference.u_centre_gate.u_cell.enable_latched == u_mutant.u_centre_gate.u_cell.enable_latched);
      assert (u_reference.u_launch_address_gate.u_cell.enable_latched
              == u_mutant.u_launch_address_gate.u_cell.enable_latched);
      assert (u_reference.u_launch_distance_gate.u_cell.enable_latched
              == u_mutant.u_launch_distance_gate.u_cell.enable_latched);
    end
  end

endmodule

// Clock gate cell of the kit, as the proof reads it

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // Latch the enable while the clock is low, so the gated clock has no glitch
  always_latch begin
    if (!CLK) enable_latched = GATE || SCE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
