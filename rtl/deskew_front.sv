// Deskew front end

module deskew_front
  import swath_deskew_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  sample_valid,
  input  logic [111:0]          sample_data,
  input  logic                  sample_sweep_start,
  input  logic                  sample_reverse,
  input  logic [23:0]           encoder_count,
  input  logic                  encoder_tick,
  input  logic                  config_load,
  input  config_t               config_words,
  output logic                  column_valid,
  output logic [111:0]          column_samples,
  output logic [7:0]            launch_valid,
  output logic [7:0][9:0]       launch_address,
  output logic [7:0][24:0]      launch_distance,
  output logic [27:0]           launch_reciprocal,
  output logic                  launch_bank,
  output logic                  sweep_claim,
  output logic                  claim_bank,
  output logic                  claim_reverse,
  output logic [15:0]           claim_line_base,
  input  logic [1:0]            bank_free,
  output logic                  swath_complete,
  output logic                  complete_bank,
  output logic [15:0]           dropped_sweeps,
  output logic [15:0]           speed_errors,
  output logic [15:0]           tick_errors
);

  // Loop centres are at most 2,032.5 pitches, below 2^35
  localparam int CENTRE_WIDTH = 35;

  logic                           capture_valid;
  logic                           column_present;
  logic                           column_start;
  logic                           column_reverse;
  logic                           column_load;
  logic                           column_accept;
  logic                           column_accepted;
  logic                           tick;
  logic [23:0]                    count;

  logic [39:0]                    angle;
  logic signed [31:0]             velocity;
  logic                           locked;
  logic                           velocity_changed;
  logic                           tick_error;

  logic [23:0]                    column_anchor;
  logic [23:0]                    column_pitch;
  logic                           column_direction;
  logic [39:0]                    column_normalized;
  logic [39:0]                    loop_angle;

  logic [7:0]                     column_interval;
  logic                           interval_changed;
  logic [27:0]                    reciprocal;

  logic [23:0]                    loop_pitch;
  logic                           offset_reload;
  logic                           write_enable;
  logic                           hold;
  logic                           preset_load;
  logic [10:0]                    preset_address;
  logic [CENTRE_WIDTH-1:0]        preset_centre;
  logic [ROWS-1:0][27:0]          row_offset;
  logic [ROWS-1:0]                row_done;
  logic [ROWS-1:0]                row_speed_error;

  input_capture u_capture (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_sweep_start(sample_sweep_start),
    .sample_reverse(sample_reverse),
    .encoder_count(encoder_count),
    .encoder_tick(encoder_tick),
    .column_load(column_load),
    .capture_valid(capture_valid),
    .column_present(column_present),
    .column_start(column_start),
    .column_reverse(column_reverse),
    .column_samples(column_samples),
    .tick(tick),
    .count(count)
  );

  encoder_tracker u_tracker (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tick(tick),
    .count(count),
    .angle(angle),
    .velocity(velocity),
    .locked(locked),
    .velocity_changed(velocity_changed),
    .tick_error(tick_error)
  );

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

  reciprocal_unit u_reciprocal (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .velocity(velocity),
    .column_interval(column_interval),
    .request(velocity_changed || interval_changed),
    .reciprocal(reciprocal)
  );

  sweep_control #(
    .CENTRE_WIDTH(CENTRE_WIDTH)
  ) u_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .column_present(column_present),
    .column_start(column_start),
    .column_reverse(column_reverse),
    .tracker_locked(locked),
    .config_load(config_load),
    .config_words(config_words),
    .column_load(column_load),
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
    .column_interval(column_interval),
    .interval_changed(interval_changed),
    .tick_error(tick_error),
    .launch_reciprocal(launch_reciprocal),
    .launch_bank(launch_bank),
    .sweep_claim(sweep_claim),
    .claim_bank(claim_bank),
    .claim_reverse(claim_reverse),
    .claim_line_base(claim_line_base),
    .bank_free(bank_free),
    .swath_complete(swath_complete),
    .complete_bank(complete_bank),
    .dropped_sweeps(dropped_sweeps),
    .speed_errors(speed_errors),
    .tick_errors(tick_errors)
  );

  // Run one address loop a row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    address_loop #(
      .CENTRE_WIDTH(CENTRE_WIDTH)
    ) u_loop (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .angle(column_normalized),
      .angle_load(column_accepted),
      .offset_reload(offset_reload),
      .row_offset(row_offset[row]),
      .pitch(loop_pitch),
      .column_cycle(column_valid),
      .write_enable(write_enable),
      .hold(hold),
      .preset_load(preset_load),
      .preset_address(preset_address),
      .preset_centre(preset_centre),
      .launch_valid(launch_valid[row]),
      .launch_address(launch_address[row]),
      .launch_distance(launch_distance[row]),
      .speed_error(row_speed_error[row]),
      .done(row_done[row])
    );
  end

endmodule
