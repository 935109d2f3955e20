// Encoder tracker

module encoder_tracker (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               tick,
  input  logic [23:0]        count,
  output logic [39:0]        angle,
  output logic signed [31:0] velocity,
  output logic               locked,
  output logic               velocity_changed,
  output logic               tick_error
);

  localparam logic [15:0] INTERVAL_MAX = 16'hFFFF;
  localparam logic [15:0] TICK_SPACING = 16'd128;
  localparam logic [15:0] PREDICTION_CYCLES = 16'd40;
  localparam logic [5:0] LOAD_CYCLE = 6'd39;
  localparam logic [5:0] LAST_STEP_CYCLE = 6'd33;

  logic [15:0]        interval;
  logic [1:0]         tick_index;
  logic [23:0]        count_last;
  logic [15:0]        interval_last;
  logic               stalled;

  logic               stall;
  logic [1:0]         effective_index;
  logic               tick_accept;
  logic               tick_early;
  logic               tick_missed;
  logic [16:0]        missed_limit;

  logic [5:0]         divide_cycle;
  logic               first_velocity;
  logic [39:0]        numerator;
  logic [15:0]        denominator;
  logic [23:0]        count_step;
  logic [23:0]        count_predicted;
  logic [39:0]        velocity_wide;
  logic [39:0]        numerator_next;
  logic [39:0]        magnitude;
  logic               overflow;
  logic [31:0]        quotient;
  logic signed [31:0] velocity_next;
  logic [39:0]        velocity_angle;
  logic [39:0]        lock_angle;
  logic               velocity_load;

  // Take the mirror as stopped when E reaches its limit, and a tick in that cycle as a first tick
  assign stall = (interval == INTERVAL_MAX) && !stalled;
  assign effective_index = stall ? 2'd0 : tick_index;

  // Classify the tick in its cycle
  assign missed_limit = {1'b0, interval_last} + {2'b0, interval_last[15:1]};
  assign tick_accept = tick && ((effective_index == 2'd0) || (interval >= TICK_SPACING));
  assign tick_early = tick && (effective_index != 2'd0) && (interval < TICK_SPACING);
  assign tick_missed = tick_accept && (effective_index == 2'd2) && ({1'b0, interval} >= missed_limit);
  assign tick_error = tick_early || tick_missed || stall;

  // Form the dividend modulo 2^40 from the count step, or after the first interval from the angle still to go
  // Modulo 2^40, C * 65536 + D_C * 65536 keeps only the low 24 bits of C + D_C, which are those of
  // 2C - C_last, and a signed 24-bit D_C times 65536 always fits the signed 40-bit range.
  assign count_step = count - count_last;
  assign count_predicted = count + count_step;
  assign velocity_wide = {{8{velocity[31]}}, velocity};
  assign numerator_next = (effective_index == 2'd1)
                        ? {count_step, 16'b0}
                        : {count_predicted, 16'b0} - angle - (velocity_wide << 5) - (velocity_wide << 3);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      numerator <= 40'd0;
      denominator <= 16'd0;
    end else if (tick_accept && (effective_index != 2'd0)) begin
      numerator <= numerator_next;
      denominator <= (effective_index == 2'd1) ? interval : interval - PREDICTION_CYCLES;
    end
  end

  // Divide the magnitude and flag a quotient beyond 32 bits
  assign magnitude = numerator[39] ? -numerator : numerator;
  assign overflow = {8'b0, magnitude[39:32]} >= denominator;

  serial_divider #(
    .DIVISOR_WIDTH(16),
    .QUOTIENT_WIDTH(32)
  ) u_divider (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .load(divide_cycle == 6'd1),
    .advance((divide_cycle >= 6'd2) && (divide_cycle <= LAST_STEP_CYCLE)),
    .remainder_start({8'b0, magnitude[39:32]}),
    .dividend_low(magnitude[31:0]),
    .divisor(denominator),
    .quotient(quotient),
    .remainder()
  );

  // Round towards zero and clamp to 32 bits
  always_comb begin
    if (!numerator[39]) begin
      velocity_next = (overflow || quotient[31]) ? 32'sh7FFF_FFFF : $signed(quotient);
    end else if (overflow || (quotient[31] && (quotient[30:0] != 31'd0))) begin
      velocity_next = 32'sh8000_0000;
    end else begin
      velocity_next = -$signed(quotient);
    end
  end

  assign velocity_angle = {{8{velocity_next[31]}}, velocity_next};
  assign lock_angle = {count_last, 16'b0} + (velocity_angle << 5) + (velocity_angle << 3);
  assign velocity_load = (divide_cycle == LOAD_CYCLE);

  // Count the division up to its fixed latency, and drop it at a stall
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_cycle <= 6'd0;
      first_velocity <= 1'b0;
    end else if (tick_accept && (effective_index != 2'd0)) begin
      divide_cycle <= 6'd1;
      first_velocity <= (effective_index == 2'd1);
    end else if (velocity_load || stall) begin
      divide_cycle <= 6'd0;
    end else if (divide_cycle != 6'd0) begin
      divide_cycle <= divide_cycle + 6'd1;
    end
  end

  // Track ticks and the interval since the last accepted one
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interval <= 16'd0;
      tick_index <= 2'd0;
      count_last <= 24'd0;
      interval_last <= 16'd0;
      stalled <= 1'b0;
    end else if (tick_accept) begin
      interval <= 16'd1;
      tick_index <= (effective_index == 2'd0) ? 2'd1 : 2'd2;
      count_last <= count;
      interval_last <= interval;
      stalled <= 1'b0;
    end else begin
      if (interval != INTERVAL_MAX) begin
        interval <= interval + 16'd1;
      end
      if (stall) begin
        tick_index <= 2'd0;
        stalled <= 1'b1;
      end
    end
  end

  // Advance the angle, load it at the first tick and at lock
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      angle <= 40'd0;
    end else if (tick_accept && (effective_index == 2'd0)) begin
      angle <= {count, 16'b0};
    end else if (velocity_load && first_velocity) begin
      angle <= lock_angle;
    end else begin
      angle <= angle + velocity_wide;
    end
  end

  // Load the velocity after the division, clear it when the mirror stops
  // Nothing else sets the velocity while the tick index is zero, so a first tick leaves it at zero.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      velocity <= 32'sd0;
      velocity_changed <= 1'b0;
      locked <= 1'b0;
    end else begin
      velocity_changed <= 1'b0;
      if (stall) begin
        velocity <= 32'sd0;
        velocity_changed <= (velocity != 32'sd0);
        locked <= 1'b0;
      end else if (velocity_load) begin
        velocity <= velocity_next;
        velocity_changed <= (velocity_next != velocity);
        if (first_velocity) begin
          locked <= 1'b1;
        end
      end
    end
  end

endmodule
