// Farrow interpolator lane

module interpolator_lane
  import swath_deskew_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic [COLUMN_CYCLES-1:0]              launch_slot,
  input  logic [COLUMN_CYCLES-1:0][3:0][13:0]   samples,
  input  logic [COLUMN_CYCLES-1:0]              held_valid,
  input  logic [COLUMN_CYCLES-1:0][9:0]         held_address,
  input  logic [COLUMN_CYCLES-1:0][24:0]        held_distance,
  input  logic [COLUMN_CYCLES-1:0]              slot_next,
  input  logic [3:0][13:0]                      first_samples,
  input  logic [24:0]                           first_distance,
  input  logic [27:0]                           held_reciprocal,
  input  logic                                  held_bank,
  output logic                                  request_valid,
  output logic                                  request_bank,
  output logic [2:0]                            request_row,
  output logic [9:0]                            request_address,
  output logic [15:0]                           write_data,
  output logic [3:0]                            write_group
);

  localparam int ROWS_PER_LANE = ROWS / LANES;
  localparam int FIRST_ROW = LANE * ROWS_PER_LANE;

  logic              select_valid;
  logic [2:0]        select_row;
  logic [9:0]        select_address;
  logic [3:0][13:0]  next_samples;
  logic [24:0]       next_distance;
  logic [3:0][13:0]  slot_samples;
  logic [24:0]       slot_distance;

  logic signed [17:0] sample_a;
  logic signed [17:0] sample_b;
  logic signed [17:0] sample_c;
  logic signed [17:0] sample_e;
  logic signed [17:0] term3;
  logic signed [17:0] term2;
  logic signed [17:0] term1;
  logic [38:0]        product_low;
  logic [38:0]        product_high;

  logic               stage1_valid;
  logic               stage1_bank;
  logic [2:0]         stage1_row;
  logic [9:0]         stage1_address;
  logic [24:0]        stage1_product_low;
  logic [38:0]        stage1_product_high;
  logic signed [17:0] stage1_term3;
  logic signed [17:0] stage1_term2;
  logic signed [17:0] stage1_term1;
  logic [13:0]        stage1_sample_b;

  logic [39:0]        column_sum;
  logic [25:0]        column_position;
  logic [11:0]        fraction;

  logic               stage2_valid;
  logic               stage2_bank;
  logic [2:0]         stage2_row;
  logic [9:0]         stage2_address;
  logic [11:0]        stage2_fraction;
  logic signed [17:0] stage2_term3;
  logic signed [17:0] stage2_term2;
  logic signed [17:0] stage2_term1;
  logic [13:0]        stage2_sample_b;

  logic signed [30:0] horner2_product;
  logic signed [18:0] horner2;

  logic               stage3_valid;
  logic               stage3_bank;
  logic [2:0]         stage3_row;
  logic [9:0]         stage3_address;
  logic [11:0]        stage3_fraction;
  logic signed [18:0] stage3_horner2;
  logic signed [17:0] stage3_term1;
  logic [13:0]        stage3_sample_b;

  logic signed [30:0] horner1_product;
  logic signed [18:0] horner1;

  logic               stage4_valid;
  logic               stage4_bank;
  logic [2:0]         stage4_row;
  logic [9:0]         stage4_address;
  logic [11:0]        stage4_fraction;
  logic signed [18:0] stage4_horner1;
  logic [13:0]        stage4_sample_b;

  logic signed [30:0] horner0_product;
  logic signed [18:0] horner0;
  logic [16:0]        six_b;
  logic signed [19:0] scaled_sum;

  logic               stage5_valid;
  logic               stage5_bank;
  logic [2:0]         stage5_row;
  logic [9:0]         stage5_address;
  logic signed [19:0] stage5_scaled_sum;

  logic signed [33:0] rounded_product;
  logic [15:0]        pixel;

  // Select the row of this launch slot
  always_comb begin
    select_valid = 1'b0;
    select_row = 3'(FIRST_ROW);
    select_address = held_address[0];
    for (int phase = 0; phase < ROWS_PER_LANE; phase++) begin
      if (launch_slot[phase]) begin
        select_valid = held_valid[phase];
        select_row = 3'(FIRST_ROW + phase);
        select_address = held_address[phase];
      end
    end
  end

  // Select the next slot's samples and distance a cycle early
  // They feed the Farrow sums and the first multiplier, so their row select and the launch slot's
  // fan-out stay out of that stage. The first slot takes the first row as the column loads it, and
  // the others take rows that hold, since no column comes before the last slot. The valid, row and
  // address keep the select of the launch slot itself, which has most of the cycle to spare.
  always_comb begin
    next_samples = first_samples;
    next_distance = first_distance;
    for (int phase = 1; phase < ROWS_PER_LANE; phase++) begin
      if (slot_next[phase]) begin
        next_samples = samples[phase];
        next_distance = held_distance[phase];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    slot_samples <= next_samples;
    slot_distance <= next_distance;
  end

  // Form the Farrow sums
  assign sample_a = signed'({4'b0000, slot_samples[0]});
  assign sample_b = signed'({4'b0000, slot_samples[1]});
  assign sample_c = signed'({4'b0000, slot_samples[2]});
  assign sample_e = signed'({4'b0000, slot_samples[3]});
  assign term3 = sample_e - sample_a + 18'sd3 * (sample_b - sample_c);
  assign term2 = 18'sd3 * (sample_a + sample_c) - 18'sd6 * sample_b;
  assign term1 = 18'sd6 * sample_c - 18'sd2 * sample_a - 18'sd3 * sample_b - sample_e;

  // Split the distance product in two halves of the reciprocal
  assign product_low = slot_distance * held_reciprocal[13:0];
  assign product_high = slot_distance * held_reciprocal[27:14];

  always_ff @(posedge core_clk) begin
    stage1_bank <= held_bank;
    stage1_row <= select_row;
    stage1_address <= select_address;
    stage1_product_low <= product_low[38:14];
    stage1_product_high <= product_high;
    stage1_term3 <= term3;
    stage1_term2 <= term2;
    stage1_term1 <= term1;
    stage1_sample_b <= slot_samples[1];
  end

  // Turn the product into the fraction
  assign column_sum = 40'(stage1_product_high) + 40'(stage1_product_low);
  assign column_position = column_sum[39:14];
  assign fraction = (column_position >= 26'd4095) ? 12'd0 : 12'd4095 - column_position[11:0];

  always_ff @(posedge core_clk) begin
    stage2_bank <= stage1_bank;
    stage2_row <= stage1_row;
    stage2_address <= stage1_address;
    stage2_fraction <= fraction;
    stage2_term3 <= stage1_term3;
    stage2_term2 <= stage1_term2;
    stage2_term1 <= stage1_term1;
    stage2_sample_b <= stage1_sample_b;
  end

  // Evaluate the cubic by Horner's rule
  assign horner2_product = stage2_term3 * signed'({1'b0, stage2_fraction});
  assign horner2 = 19'(stage2_term2) + horner2_product[30:12];

  always_ff @(posedge core_clk) begin
    stage3_bank <= stage2_bank;
    stage3_row <= stage2_row;
    stage3_address <= stage2_address;
    stage3_fraction <= stage2_fraction;
    stage3_horner2 <= horner2;
    stage3_term1 <= stage2_term1;
    stage3_sample_b <= stage2_sample_b;
  end

  assign horner1_product = stage3_horner2 * signed'({1'b0, stage3_fraction});
  assign horner1 = 19'(stage3_term1) + horner1_product[30:12];

  always_ff @(posedge core_clk) begin
    stage4_bank <= stage3_bank;
    stage4_row <= stage3_row;
    stage4_address <= stage3_address;
    stage4_fraction <= stage3_fraction;
    stage4_horner1 <= horner1;
    stage4_sample_b <= stage3_sample_b;
  end

  assign horner0_product = stage4_horner1 * signed'({1'b0, stage4_fraction});
  assign horner0 = horner0_product[30:12];
  assign six_b = 17'(stage4_sample_b) * 17'd6;
  assign scaled_sum = 20'(horner0) + 20'(six_b);

  always_ff @(posedge core_clk) begin
    stage5_bank <= stage4_bank;
    stage5_row <= stage4_row;
    stage5_address <= stage4_address;
    stage5_scaled_sum <= scaled_sum;
  end

  // Round and saturate to 16 bits
  assign rounded_product = stage5_scaled_sum * 34'sd10923 + 34'sd8192;

  always_comb begin
    if (rounded_product[33]) begin
      pixel = 16'd0;
    end else if (rounded_product[32:30] != 3'd0) begin
      pixel = 16'hFFFF;
    end else begin
      pixel = rounded_product[29:14];
    end
  end

  always_ff @(posedge core_clk) begin
    write_data <= pixel;
    write_group <= 4'b0001 << stage5_address[1:0];
  end

  // Track valid launches through the stages
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= select_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // The write request leads its pixel by one cycle, so the macro controls are flops
  assign request_valid = stage5_valid;
  assign request_bank = stage5_bank;
  assign request_row = stage5_row;
  assign request_address = stage5_address;

endmodule
