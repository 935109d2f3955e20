// Encoder tracker against its copy with the quotient unreset

module divider_quotient (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        tick,
  input logic [23:0] count
);

  logic [39:0] reference_angle;
  logic [31:0] reference_velocity;
  logic        reference_locked;
  logic        reference_velocity_changed;
  logic        reference_tick_error;
  logic [39:0] mutant_angle;
  logic [31:0] mutant_velocity;
  logic        mutant_locked;
  logic        mutant_velocity_changed;
  logic        mutant_tick_error;

  encoder_tracker u_reference (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tick(tick),
    .count(count),
    .angle(reference_angle),
    .velocity(reference_velocity),
    .locked(reference_locked),
    .velocity_changed(reference_velocity_changed),
    .tick_error(reference_tick_error)
  );

  encoder_tracker_mutant u_mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tick(tick),
    .count(count),
    .angle(mutant_angle),
    .velocity(mutant_velocity),
    .locked(mutant_locked),
    .velocity_changed(mutant_velocity_changed),
    .tick_error(mutant_tick_error)
  );

  // Reset both copies in the first cycle, then take any tick, count and reset
  logic started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (!core_rst_n);
  end

  // Every output equal in every cycle
  always @(*) begin
    angle_equal: assert (reference_angle == mutant_angle);
    velocity_equal: assert (reference_velocity == mutant_velocity);
    locked_equal: assert (reference_locked == mutant_locked);
    velocity_changed_equal: assert (reference_velocity_changed == mutant_velocity_changed);
    tick_error_equal: assert (reference_tick_error == mutant_tick_error);
  end

  // Hold every other register equal, and the quotients from the cycle after the load to the velocity load
  // These make the claim inductive in one step, where the outputs alone would need the whole division.
  always @(*) begin
    assert (u_reference.interval == u_mutant.interval);
    assert (u_reference.tick_index == u_mutant.tick_index);
    assert (u_reference.count_last == u_mutant.count_last);
    assert (u_reference.interval_last == u_mutant.interval_last);
    assert (u_reference.stalled == u_mutant.stalled);
    assert (u_reference.numerator == u_mutant.numerator);
    assert (u_reference.denominator == u_mutant.denominator);
    assert (u_reference.divide_cycle == u_mutant.divide_cycle);
    assert (u_reference.first_velocity == u_mutant.first_velocity);
    assert (u_reference.u_divider.remainder == u_mutant.u_divider.remainder);
    if (u_reference.divide_cycle >= 6'd2 && u_reference.divide_cycle <= 6'd39)
      assert (u_reference.u_divider.quotient == u_mutant.u_divider.quotient);
  end

endmodule
