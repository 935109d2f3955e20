// Swath deskew block

module swath_deskew
  import swath_deskew_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic sample_valid,
  input  logic [111:0] sample_data,
  input  logic sample_sweep_start,
  input  logic sample_reverse,
  input  logic [23:0] encoder_count,
  input  logic encoder_tick,
  output logic pixel_valid,
  input  logic pixel_ready,
  output logic [63:0] pixel_data,
  output logic [15:0] pixel_line,
  output logic pixel_last,
  input  logic ring_frame_in,
  input  logic [7:0] ring_data_in,
  output logic ring_frame_out,
  output logic [7:0] ring_data_out,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_running;
  logic ring_running;

  config_t working_config;
  config_t config_words;
  logic commit;
  logic commit_pending;
  logic committed_valid;
  logic config_load;

  logic [15:0] dropped_sweeps;
  logic [15:0] speed_errors;
  logic [15:0] tick_errors;
  logic [15:0] ring_dropped_sweeps;
  logic [15:0] ring_speed_errors;
  logic [15:0] ring_tick_errors;

  logic column_valid;
  logic [111:0] column_samples;
  logic [7:0] launch_valid;
  logic [7:0][9:0] launch_address;
  logic [7:0][24:0] launch_distance;
  logic [27:0] launch_reciprocal;
  logic launch_bank;
  logic sweep_claim;
  logic claim_bank;
  logic claim_reverse;
  logic [15:0] claim_line_base;
  logic [1:0] bank_free;
  logic swath_complete;
  logic complete_bank;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  reset_synchronizer u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n_sync)
  );

  reset_synchronizer u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  // Each domain's view of the other's reset
  bit_synchronizer u_core_running_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n_sync),
    .data_in(core_rst_n_sync),
    .data_out(core_running)
  );

  bit_synchronizer u_ring_running_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .data_in(ring_rst_n_sync),
    .data_out(ring_running)
  );

  // Core datapath
  deskew_front u_front (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_sweep_start(sample_sweep_start),
    .sample_reverse(sample_reverse),
    .encoder_count(encoder_count),
    .encoder_tick(encoder_tick),
    .config_load(config_load),
    .config_words(config_words),
    .column_valid(column_valid),
    .column_samples(column_samples),
    .launch_valid(launch_valid),
    .launch_address(launch_address),
    .launch_distance(launch_distance),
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

  deskew_back u_back (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_samples(column_samples),
    .launch_valid(launch_valid),
    .launch_address(launch_address),
    .launch_distance(launch_distance),
    .launch_reciprocal(launch_reciprocal),
    .launch_bank(launch_bank),
    .sweep_claim(sweep_claim),
    .claim_bank(claim_bank),
    .claim_reverse(claim_reverse),
    .claim_line_base(claim_line_base),
    .bank_free(bank_free),
    .swath_complete(swath_complete),
    .complete_bank(complete_bank),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_data(pixel_data),
    .pixel_line(pixel_line),
    .pixel_last(pixel_last)
  );

  // Clock crossings
  config_crossing u_config (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .scan_en(scan_en),
    .core_running(core_running),
    .working_config(working_config),
    .commit(commit),
    .commit_pending(commit_pending),
    .committed_valid(committed_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .ring_running(ring_running),
    .config_load(config_load),
    .config_words(config_words)
  );

  status_crossing u_status (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .ring_running(ring_running),
    .dropped_sweeps(dropped_sweeps),
    .speed_errors(speed_errors),
    .tick_errors(tick_errors),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .scan_en(scan_en),
    .core_running(core_running),
    .ring_dropped_sweeps(ring_dropped_sweeps),
    .ring_speed_errors(ring_speed_errors),
    .ring_tick_errors(ring_tick_errors)
  );

  // Register ring
  register_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .scan_en(scan_en),
    .ring_frame_in(ring_frame_in),
    .ring_data_in(ring_data_in),
    .ring_frame_out(ring_frame_out),
    .ring_data_out(ring_data_out),
    .working_config(working_config),
    .commit(commit),
    .core_running(core_running),
    .commit_pending(commit_pending),
    .committed_valid(committed_valid),
    .dropped_sweeps(ring_dropped_sweeps),
    .speed_errors(ring_speed_errors),
    .tick_errors(ring_tick_errors)
  );

endmodule
