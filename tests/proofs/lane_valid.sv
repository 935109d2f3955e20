// Interpolator lane against its copy with the last valid stage unreset

module lane_valid
  import swath_deskew_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic [COLUMN_CYCLES-1:0]            launch_slot,
  input  logic [COLUMN_CYCLES-1:0][3:0][13:0] samples,
  input  logic [COLUMN_CYCLES-1:0]            held_valid,
  input  logic [COLUMN_CYCLES-1:0][9:0]       held_address,
  input  logic [COLUMN_CYCLES-1:0][24:0]      held_distance,
  input  logic [COLUMN_CYCLES-1:0]            slot_next,
  input  logic [3:0][13:0]                    first_samples,
  input  logic [24:0]                         first_distance,
  input  logic [27:0]                         held_reciprocal,
  input  logic                                held_bank
);

  logic        reference_valid;
  logic        mutant_valid;

  interpolator_lane #(
    .LANE(0)
  ) u_reference (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .launch_slot(launch_slot),
    .samples(samples),
    .held_valid(held_valid),
    .held_address(held_address),
    .held_distance(held_distance),
    .slot_next(slot_next),
    .first_samples(first_samples),
    .first_distance(first_distance),
    .held_reciprocal(held_reciprocal),
    .held_bank(held_bank),
    .request_valid(reference_valid),
    .request_bank(),
    .request_row(),
    .request_address(),
    .write_data(),
    .write_group()
  );

  interpolator_lane_mutant #(
    .LANE(0)
  ) u_mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .launch_slot(launch_slot),
    .samples(samples),
    .held_valid(held_valid),
    .held_address(held_address),
    .held_distance(held_distance),
    .slot_next(slot_next),
    .first_samples(first_samples),
    .first_distance(first_distance),
    .held_reciprocal(held_reciprocal),
    .held_bank(held_bank),
    .request_valid(mutant_valid),
    .request_bank(),
    .request_row(),
    .request_address(),
    .write_data(),
    .write_group()
  );

  // Reset in the first cycle, then take any inputs and any reset
  logic started = 1'b0;

  always @(posedge core_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (!core_rst_n);
  end

  // The write request equal in every cycle out of reset
  // The last valid stage drives the request alone, so no other output of the lane can part.
  always @(*) begin
    if (core_rst_n) valid_equal: assert (reference_valid == mutant_valid);
  end

  // Hold the valid stages ahead of it equal from the second cycle on
  // These make the claim inductive in one step.
  always @(*) begin
    if (started) begin
      assert (u_reference.stage1_valid == u_mutant.stage1_valid);
      assert (u_reference.stage2_valid == u_mutant.stage2_valid);
      assert (u_reference.stage3_valid == u_mutant.stage3_valid);
      assert (u_reference.stage4_valid == u_mutant.stage4_valid);
    end
  end

endmodule
