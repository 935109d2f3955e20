// Restoring divider, one quotient bit a cycle

module serial_divider #(
  parameter int DIVISOR_WIDTH = 16,
  parameter int QUOTIENT_WIDTH = 32
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      load,
  input  logic                      advance,
  input  logic [DIVISOR_WIDTH-1:0]  remainder_start,
  input  logic [QUOTIENT_WIDTH-1:0] dividend_low,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic [DIVISOR_WIDTH-1:0]  remainder
);

  logic [DIVISOR_WIDTH:0] shifted;
  logic [DIVISOR_WIDTH:0] trial;
  logic                   fits;

  // Shift in the next dividend bit and try the divisor
  // The remainder stays below the divisor, so the top bit of the trial is its borrow.
  assign shifted = {remainder, quotient[QUOTIENT_WIDTH-1]};
  assign trial = shifted - {1'b0, divisor};
  assign fits = !trial[DIVISOR_WIDTH];

  // Dividend bits leave the top of the quotient register as quotient bits enter
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (load) begin
      remainder <= remainder_start;
      quotient <= dividend_low;
    end else if (advance) begin
      remainder <= fits ? trial[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
    end
  end

endmodule
