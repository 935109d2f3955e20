// Normalized column angle

module angle_normalizer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [39:0] angle,
  input  logic        capture_valid,
  input  logic        column_accept,
  input  logic        column_accepted,
  input  logic [23:0] anchor,
  input  logic [23:0] pitch,
  input  logic        reverse,
  output logic [39:0] column_normalized,
  output logic [39:0] loop_angle
);

  logic [39:0] column_angle;
  logic [39:0] near_edge;
  logic [39:0] far_edge;
  logic [39:0] normalized;

  // Take the angle of cycle 1 with the column
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_angle <= 40'd0;
    end else if (capture_valid) begin
      column_angle <= angle;
    end
  end

  // Measure from the near edge going forward, from the far edge in reverse, modulo 2^40
  assign near_edge = {anchor, 16'b0};
  assign far_edge = near_edge + {6'b0, pitch, 10'b0};
  assign normalized = reverse ? far_edge - column_angle : column_angle - near_edge;

  // Keep the normalized angle of the latest accepted column for the row angles
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_normalized <= 40'd0;
    end else if (column_accept) begin
      column_normalized <= normalized;
    end
  end

  // Hold it again from the loop cycle on for the preset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_angle <= 40'd0;
    end else if (column_accepted) begin
      loop_angle <= column_normalized;
    end
  end

endmodule
