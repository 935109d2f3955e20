// Column step reciprocal

module reciprocal_unit (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic signed [31:0] velocity,
  input  logic [7:0]         column_interval,
  input  logic               request,
  output logic [27:0]        reciprocal
);

  localparam logic [27:0] RECIPROCAL_MAX = 28'hFFF_FFFF;
  localparam logic [4:0] LAST_CYCLE = 5'd31;
  localparam logic [4:0] LAST_STEP_CYCLE = 5'd29;

  logic               queued;
  logic               busy;
  logic               start;
  logic [4:0]         compute_cycle;
  logic signed [39:0] product;
  logic signed [39:0] step;
  logic               saturate;
  logic [27:0]        quotient;

  // Start at once, or when the running computation ends
  assign busy = (compute_cycle != 5'd0);
  assign start = (request || queued) && !busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queued <= 1'b0;
      compute_cycle <= 5'd0;
    end else if (start) begin
      queued <= 1'b0;
      compute_cycle <= 5'd1;
    end else if (busy) begin
      queued <= queued || request;
      compute_cycle <= (compute_cycle == LAST_CYCLE) ? 5'd0 : compute_cycle + 5'd1;
    end
  end

  // Multiply in the start cycle, then take the magnitude
  assign product = velocity * $signed({1'b0, column_interval});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step <= 40'sd0;
    end else if (start) begin
      step <= product;
    end else if ((compute_cycle == 5'd1) && step[39]) begin
      step <= -step;
    end
  end

  // Divide 2^40 by the step from a partial remainder of 2^12, which is below the step unless R saturates
  assign saturate = (step[38:12] == 27'd0) || (step[38:0] == 39'd4096);

  serial_divider #(
    .DIVISOR_WIDTH(39),
    .QUOTIENT_WIDTH(28)
  ) u_divider (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .load(compute_cycle == 5'd1),
    .advance((compute_cycle >= 5'd2) && (compute_cycle <= LAST_STEP_CYCLE)),
    .remainder_start(39'd4096),
    .dividend_low(28'd0),
    .divisor(step[38:0]),
    .quotient(quotient),
    .remainder()
  );

  // Load the new reciprocal in the last cycle of the computation
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reciprocal <= RECIPROCAL_MAX;
    end else if (compute_cycle == LAST_CYCLE) begin
      reciprocal <= saturate ? RECIPROCAL_MAX : quotient;
    end
  end

endmodule
