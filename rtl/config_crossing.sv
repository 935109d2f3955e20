// Configuration crossing

module config_crossing
  import swath_deskew_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic core_running,
  input  config_t working_config,
  input  logic commit,
  output logic commit_pending,
  output logic committed_valid,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_running,
  output logic config_load,
  output config_t config_words
);

  config_t committed;
  logic committed_clock;
  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic commit_held;
  logic send_waiting;
  logic in_flight;
  logic busy;
  logic carry;
  logic send;
  logic request_synced;
  logic request_delayed;
  logic ring_running_delayed;
  logic armed;

  // Ring side
  assign in_flight = request != acknowledge_synced;
  assign busy = send_waiting || in_flight;
  assign carry = (commit || commit_held) && !busy;
  assign send = send_waiting && !in_flight && core_running;
  assign commit_pending = commit_held || busy;

  // Load the committed copy
  // The words have no reset, so a ring reset never tears a set that the core may be taking.
  clock_gate u_committed_gate (
    .clk         (ring_clk),
    .enable      (carry),
    .test_enable (scan_en),
    .gated_clk   (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    committed <= working_config;
  end

  // Hold commits and queue sends
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      committed_valid <= 1'b0;
      commit_held <= 1'b0;
      send_waiting <= 1'b0;
    end else begin
      if (carry) begin
        committed_valid <= 1'b1;
      end
      commit_held <= (commit || commit_held) && busy;
      send_waiting <= carry || (committed_valid && !core_running) || (send_waiting && !send);
    end
  end

  // Toggle request one cycle after the words are loaded
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (!core_running) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  bit_synchronizer u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // Core side
  bit_synchronizer u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(request),
    .data_out(request_synced)
  );

  // Follow the request and arm on a settled low level
  // The request takes one stage more than ring_running, so a ring reset is
  // seen before the request drop it causes. After a core reset the core arms
  // only on a request level sampled after the reset, because a stale high
  // request may meet a commit that the ring side loads before it sees the reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_delayed <= 1'b0;
      acknowledge <= 1'b0;
      ring_running_delayed <= 1'b0;
      armed <= 1'b0;
    end else begin
      request_delayed <= request_synced;
      acknowledge <= request_delayed;
      ring_running_delayed <= ring_running;
      armed <= ring_running && (armed || (ring_running_delayed && !request_delayed));
    end
  end

  assign config_load = armed && ring_running && (request_delayed != acknowledge);
  assign config_words = committed;

endmodule
