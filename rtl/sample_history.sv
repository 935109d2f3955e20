// Row sample history and launch hold

module sample_history
  import swath_deskew_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,
  input  logic                              column_valid,
  input  logic [ROWS*14-1:0]                column_samples,
  input  logic [ROWS-1:0]                   launch_valid,
  input  logic [ROWS-1:0][9:0]              launch_address,
  input  logic [ROWS-1:0][24:0]             launch_distance,
  input  logic [27:0]                       launch_reciprocal,
  input  logic                              launch_bank,
  output logic [ROWS-1:0][3:0][13:0]        samples,
  output logic [ROWS-1:0]                   held_valid,
  output logic [ROWS-1:0][9:0]              held_address,
  output logic [ROWS-1:0][24:0]             held_distance,
  output logic [LANES-1:0][3:0][13:0]       first_samples,
  output logic [LANES-1:0][24:0]            first_distance,
  output logic [LANES-1:0][27:0]            held_reciprocal,
  output logic                              held_bank,
  output logic [COLUMN_CYCLES-1:0]          launch_slot,
  output logic [COLUMN_CYCLES-1:0]          slot_next
);

  // Shift each row on its own gated clock
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic              row_clock;
    logic [3:0][13:0]  row_samples;
    logic              row_valid;
    logic [9:0]        row_address;
    logic [24:0]       row_distance;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (column_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    // Index 0 holds s[j-2] and index 3 the newest sample s[j+1]
    always_ff @(posedge row_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        row_samples <= '0;
        row_valid <= 1'b0;
      end else begin
        row_samples[0] <= row_samples[1];
        row_samples[1] <= row_samples[2];
        row_samples[2] <= row_samples[3];
        row_samples[3] <= column_samples[14*row +: 14];
        row_valid <= launch_valid[row];
      end
    end

    always_ff @(posedge row_clock) begin
      row_address <= launch_address[row];
      row_distance <= launch_distance[row];
    end

    assign samples[row] = row_samples;
    assign held_valid[row] = row_valid;
    assign held_address[row] = row_address;
    assign held_distance[row] = row_distance;
  end

  // Give each lane its first row as the column's edge loads it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_first
    localparam int FIRST_ROW = lane * ROWS / LANES;

    assign first_samples[lane] = {column_samples[14*FIRST_ROW +: 14], samples[FIRST_ROW][3:1]};
    assign first_distance[lane] = launch_distance[FIRST_ROW];
  end

  // Hold the column's reciprocal once for each lane, so that each copy sits by its multipliers
  // Each copy has a gate of its own, which also keeps synthesis from merging the equal copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic reciprocal_clock;

    clock_gate u_reciprocal_gate (
      .clk         (core_clk),
      .enable      (column_valid),
      .test_enable (scan_en),
      .gated_clk   (reciprocal_clock)
    );

    always_ff @(posedge reciprocal_clock) begin
      held_reciprocal[lane] <= launch_reciprocal;
    end
  end

  // Hold the column's write bank
  always_ff @(posedge core_clk) begin
    if (column_valid) begin
      held_bank <= launch_bank;
    end
  end

  // Step through the rows of each lane, one a cycle
  assign slot_next = COLUMN_CYCLES'({launch_slot, column_valid});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_slot <= '0;
    end else begin
      launch_slot <= slot_next;
    end
  end

  // Launches come only with a column
  assert property (@(posedge core_clk) disable iff (!core_rst_n) (launch_valid != '0) |-> column_valid);

endmodule
