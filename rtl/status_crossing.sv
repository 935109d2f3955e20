// Status crossing

module status_crossing (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_running,
  input  logic [15:0] dropped_sweeps,
  input  logic [15:0] speed_errors,
  input  logic [15:0] tick_errors,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic core_running,
  output logic [15:0] ring_dropped_sweeps,
  output logic [15:0] ring_speed_errors,
  output logic [15:0] ring_tick_errors
);

  logic [15:0] held_dropped_sweeps;
  logic [15:0] held_speed_errors;
  logic [15:0] held_tick_errors;
  logic captured;
  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic capture;
  logic request_synced;
  logic request_delayed;
  logic core_running_delayed;
  logic armed;
  logic load;
  logic refresh;
  logic dropped_sweeps_clock;
  logic speed_errors_clock;
  logic tick_errors_clock;

  // Core side
  assign capture = ring_running && (request == acknowledge_synced) && !captured;

  // Capture counters
  // The held words have no reset, so a core reset never changes them while the ring side loads.
  always_ff @(posedge core_clk) begin
    if (capture) begin
      held_dropped_sweeps <= dropped_sweeps;
      held_speed_errors <= speed_errors;
      held_tick_errors <= tick_errors;
    end
  end

  // Toggle request one cycle after the capture
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      captured <= 1'b0;
      request <= 1'b0;
    end else if (!ring_running) begin
      captured <= 1'b0;
      request <= 1'b0;
    end else begin
      captured <= capture;
      if (captured) begin
        request <= !request;
      end
    end
  end

  bit_synchronizer u_acknowledge_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // Ring side
  bit_synchronizer u_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(request),
    .data_out(request_synced)
  );

  // Follow the request and arm on a settled low level
  // The request takes one stage more than core_running, so a core reset is
  // seen before the request drop it causes. After a ring reset the ring side
  // arms only on a request level sampled after the reset.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_delayed <= 1'b0;
      acknowledge <= 1'b0;
      core_running_delayed <= 1'b0;
      armed <= 1'b0;
    end else begin
      request_delayed <= request_synced;
      acknowledge <= request_delayed;
      core_running_delayed <= core_running;
      armed <= core_running && (armed || (core_running_delayed && !request_delayed));
    end
  end

  assign load = armed && core_running && (request_delayed != acknowledge);

  // Refresh the ring copy, cleared while the core is in reset
  assign refresh = !core_running || load;

  clock_gate u_dropped_sweeps_gate (
    .clk         (ring_clk),
    .enable      (refresh),
    .test_enable (scan_en),
    .gated_clk   (dropped_sweeps_clock)
  );

  clock_gate u_speed_errors_gate (
    .clk         (ring_clk),
    .enable      (refresh),
    .test_enable (scan_en),
    .gated_clk   (speed_errors_clock)
  );

  clock_gate u_tick_errors_gate (
    .clk         (ring_clk),
    .enable      (refresh),
    .test_enable (scan_en),
    .gated_clk   (tick_errors_clock)
  );

  always_ff @(posedge dropped_sweeps_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_dropped_sweeps <= '0;
    end else begin
      ring_dropped_sweeps <= core_running ? held_dropped_sweeps : '0;
    end
  end

  always_ff @(posedge speed_errors_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_speed_errors <= '0;
    end else begin
      ring_speed_errors <= core_running ? held_speed_errors : '0;
    end
  end

  always_ff @(posedge tick_errors_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_tick_errors <= '0;
    end else begin
      ring_tick_errors <= core_running ? held_tick_errors : '0;
    end
  end

endmodule
