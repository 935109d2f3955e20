// Input capture against its copy with one column register bit inverted

module column_samples
  import swath_deskew_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   sample_valid,
  input  logic [ROWS*14-1:0]     sample_data,
  input  logic                   sample_sweep_start,
  input  logic                   sample_reverse,
  input  logic [23:0]            encoder_count,
  input  logic                   encoder_tick,
  input  logic                   tracker_locked,
  input  logic                   config_load,
  input  config_t                config_words,
  input  logic [39:0]            loop_angle,
  input  logic [ROWS-1:0]        row_done,
  input  logic [ROWS-1:0]        row_speed_error,
  input  logic [27:0]            reciprocal,
  input  logic                   tick_error,
  input  logic [1:0]             bank_free
);

  logic               column_load;
  logic               column_valid;

  logic               reference_capture_valid;
  logic               reference_present;
  logic               reference_start;
  logic               reference_reverse;
  logic [ROWS*14-1:0] reference_samples;
  logic               reference_tick;
  logic [23:0]        reference_count;
  logic               mutant_capture_valid;
  logic               mutant_present;
  logic               mutant_start;
  logic               mutant_reverse;
  logic [ROWS*14-1:0] mutant_samples;
  logic               mutant_tick;
  logic [23:0]        mutant_count;

  input_capture u_reference (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_sweep_start(sample_sweep_start),
    .sample_reverse(sample_reverse),
    .encoder_count(encoder_count),
    .encoder_tick(encoder_tick),
    .column_load(column_load),
    .capture_valid(reference_capture_valid),
    .column_present(reference_present),
    .column_start(reference_start),
    .column_reverse(reference_reverse),
    .column_samples(reference_samples),
    .tick(reference_tick),
    .count(reference_count)
  );

  input_capture_mutant u_mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_sweep_start(sample_sweep_start),
    .sample_reverse(sample_reverse),
    .encoder_count(encoder_count),
    .encoder_tick(encoder_tick),
    .column_load(column_load),
    .capture_valid(mutant_capture_valid),
    .column_present(mutant_present),
    .column_start(mutant_start),
    .column_reverse(mutant_reverse),
    .column_samples(mutant_samples),
    .tick(mutant_tick),
    .count(mutant_count)
  );

  // The sweep control of the design, with the tracker, the ring and the banks left free
  sweep_control u_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .column_present(reference_present),
    .column_start(reference_start),
    .column_reverse(reference_reverse),
    .tracker_locked(tracker_locked),
    .config_load(config_load),
    .config_words(config_words),
    .column_load(column_load),
    .column_accept(),
    .column_accepted(),
    .column_anchor(),
    .column_pitch(),
    .column_direction(),
    .loop_angle(loop_angle),
    .column_valid(column_valid),
    .loop_pitch(),
    .offset_reload(),
    .write_enable(),
    .hold(),
    .preset_load(),
    .preset_address(),
    .preset_centre(),
    .row_offset(),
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

  // Reset in the first cycle, then take any inputs, resets included
  logic started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (!core_rst_n);
  end

  // Every other output equal in every cycle, and the column register in every cycle in which the sample
  // history's row gates open to take it
  always @(*) begin
    assert (reference_capture_valid == mutant_capture_valid);
    assert (reference_present == mutant_present);
    assert (reference_start == mutant_start);
    assert (reference_reverse == mutant_reverse);
    assert (reference_tick == mutant_tick);
    assert (reference_count == mutant_count);
    if (column_valid) samples_taken_equal: assert (reference_samples == mutant_samples);
  end

endmodule
