// West and south input capture

module input_capture
  import swath_deskew_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  sample_valid,
  input  logic [ROWS*14-1:0]    sample_data,
  input  logic                  sample_sweep_start,
  input  logic                  sample_reverse,
  input  logic [23:0]           encoder_count,
  input  logic                  encoder_tick,
  input  logic                  column_load,
  output logic                  capture_valid,
  output logic                  column_present,
  output logic                  column_start,
  output logic                  column_reverse,
  output logic [ROWS*14-1:0]    column_samples,
  output logic                  tick,
  output logic [23:0]           count
);

  logic               capture_start;
  logic               capture_reverse;
  logic [ROWS*14-1:0] capture_data;
  logic [ROWS*14-1:0] column_data;

  // Register the pins
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
      capture_reverse <= 1'b0;
      tick <= 1'b0;
    end else begin
      capture_valid <= sample_valid;
      capture_start <= sample_sweep_start;
      capture_reverse <= sample_reverse;
      tick <= encoder_tick;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_data <= '0;
      count <= 24'd0;
    end else begin
      capture_data <= sample_data;
      count <= encoder_count;
    end
  end

  // Hold the column in cycle 2 for the accept decision
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_present <= 1'b0;
      column_start <= 1'b0;
      column_reverse <= 1'b0;
    end else begin
      column_present <= capture_valid;
      column_start <= capture_start;
      column_reverse <= capture_reverse;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_data <= '0;
    end else begin
      column_data <= capture_data;
    end
  end

  // Keep an accepted column through its loop cycle
  // The next column that may load reaches cycle 2 no earlier than this one's cycle 4.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_samples <= '0;
    end else if (column_load) begin
      column_samples <= column_data;
    end
  end

endmodule
