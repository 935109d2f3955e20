// Row address loop

module address_loop #(
  parameter int CENTRE_WIDTH = 35
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [39:0]             angle,
  input  logic                    angle_load,
  input  logic                    offset_reload,
  input  logic [27:0]             row_offset,
  input  logic [23:0]             pitch,
  input  logic                    column_cycle,
  input  logic                    write_enable,
  input  logic                    hold,
  input  logic                    preset_load,
  input  logic [10:0]             preset_address,
  input  logic [CENTRE_WIDTH-1:0] preset_centre,
  output logic                    launch_valid,
  output logic [9:0]              launch_address,
  output logic [24:0]             launch_distance,
  output logic                    speed_error,
  output logic                    done
);

  typedef enum logic [1:0] {
    LOOP_IDLE,
    LOOP_CATCHING,
    LOOP_SYNCED
  } loop_state_t;

  loop_state_t             state;
  logic [10:0]             address;
  logic [CENTRE_WIDTH-1:0] centre;
  logic                    pending;
  logic                    address_low_delayed;

  logic [39:0]             row_angle;
  logic                    row_angle_enable;
  logic                    row_angle_clock;
  logic [40:0]             difference;
  logic                    reached;
  logic                    step;
  logic                    write;
  logic                    moved;
  logic                    advance_enable;
  logic                    launch_enable;
  logic                    address_clock;
  logic                    centre_clock;
  logic                    launch_address_clock;
  logic                    launch_distance_clock;

  // Add the row offset to the column's angle in cycle 3, and again after a row offset write
  // The angle holds the latest accepted column from cycle 3 on, so a reload adds the new offset
  // to the same angle. The register lags the offset only in the cycle after an offset write,
  // and offsets are written only while the loop is idle.
  assign row_angle_enable = angle_load || offset_reload;

  clock_gate u_row_angle_gate (
    .clk         (core_clk),
    .enable      (row_angle_enable),
    .test_enable (scan_en),
    .gated_clk   (row_angle_clock)
  );

  always_ff @(posedge row_angle_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_angle <= 40'd0;
    end else begin
      row_angle <= angle + {{12{row_offset[27]}}, row_offset};
    end
  end

  // Compare the row angle, wrapped to 40 bits, with the next centre
  assign difference = {row_angle[39], row_angle} - {{(41-CENTRE_WIDTH){1'b0}}, centre};
  assign reached = !difference[40];
  assign step = (state != LOOP_IDLE) && !hold && reached && !address[10];
  assign write = step && (state == LOOP_SYNCED) && column_cycle && write_enable;
  assign speed_error = step && (state == LOOP_SYNCED) && !column_cycle;
  assign done = (state != LOOP_IDLE) && address[10];

  // Track the catch-up
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= LOOP_IDLE;
    end else if (hold) begin
      state <= LOOP_IDLE;
    end else if (preset_load) begin
      state <= LOOP_CATCHING;
    end else if ((state == LOOP_CATCHING) && !reached) begin
      state <= LOOP_SYNCED;
    end
  end

  // Open the address and centre gates ahead of the compare
  // A synced loop steps only on a new angle, which comes in a column cycle, or after a step in the
  // cycle before, which toggled the address's low bit. Row offsets change only while the loop is idle.
  // The compare stays out of the enable and selects the hold inside.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address_low_delayed <= 1'b0;
    end else begin
      address_low_delayed <= address[0];
    end
  end

  assign moved = address[0] != address_low_delayed;
  assign advance_enable = preset_load || (state == LOOP_CATCHING) || column_cycle || moved;

  clock_gate u_address_gate (
    .clk         (core_clk),
    .enable      (advance_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  clock_gate u_centre_gate (
    .clk         (core_clk),
    .enable      (advance_enable),
    .test_enable (scan_en),
    .gated_clk   (centre_clock)
  );

  // Step the address and centre, or take the preset
  always_ff @(posedge address_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address <= 11'd0;
    end else if (!hold && preset_load) begin
      address <= preset_address;
    end else if (step) begin
      address <= address + 11'd1;
    end
  end

  always_ff @(posedge centre_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      centre <= '0;
    end else if (!hold && preset_load) begin
      centre <= preset_centre;
    end else if (step) begin
      centre <= centre + {{(CENTRE_WIDTH-24){1'b0}}, pitch};
    end
  end

  // Hold a written pixel until the next accepted column launches it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (column_cycle) begin
      pending <= write;
    end
  end

  // Open the launch gates in every column cycle of a writing sweep, ahead of the compare
  assign launch_enable = column_cycle && write_enable;

  clock_gate u_launch_address_gate (
    .clk         (core_clk),
    .enable      (launch_enable),
    .test_enable (scan_en),
    .gated_clk   (launch_address_clock)
  );

  clock_gate u_launch_distance_gate (
    .clk         (core_clk),
    .enable      (launch_enable),
    .test_enable (scan_en),
    .gated_clk   (launch_distance_clock)
  );

  always_ff @(posedge launch_address_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_address <= 10'd0;
    end else if (write) begin
      launch_address <= address[9:0];
    end
  end

  // A write has a difference of zero or more, so only the upper clamp applies.
  always_ff @(posedge launch_distance_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_distance <= 25'd0;
    end else if (write) begin
      launch_distance <= (difference[39:25] != 15'd0) ? 25'h1FF_FFFF : difference[24:0];
    end
  end

  assign launch_valid = pending && column_cycle;

  // Every load falls inside its gate's enable
  assert property (@(posedge core_clk) disable iff (!core_rst_n) (!hold && (preset_load || step)) |-> advance_enable);
  assert property (@(posedge core_clk) disable iff (!core_rst_n) write |-> launch_enable);

endmodule
