// Row address loop

module address_loop #(
  parameter int CENTRE_WIDTH = 35
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [39:0]             angle,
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

  logic [39:0]             row_angle;
  logic [40:0]             difference;
  logic                    reached;
  logic                    step;
  logic                    write;

  // Compare the row angle, wrapped to 40 bits, with the next centre
  assign row_angle = angle + {{12{row_offset[27]}}, row_offset};
  assign difference = {row_angle[39], row_angle} - {{(41-CENTRE_WIDTH){1'b0}}, centre};
  assign reached = !difference[40];
  assign step = (state != LOOP_IDLE) && !hold && reached && !address[10];
  assign write = step && (state == LOOP_SYNCED) && column_cycle && write_enable;
  assign speed_error = step && (state == LOOP_SYNCED) && !column_cycle;
  assign done = (state != LOOP_IDLE) && address[10];

  // Step the address and centre, or take the preset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= LOOP_IDLE;
      address <= 11'd0;
      centre <= '0;
    end else if (hold) begin
      state <= LOOP_IDLE;
    end else if (preset_load) begin
      state <= LOOP_CATCHING;
      address <= preset_address;
      centre <= preset_centre;
    end else begin
      if ((state == LOOP_CATCHING) && !reached) begin
        state <= LOOP_SYNCED;
      end
      if (step) begin
        address <= address + 11'd1;
        centre <= centre + {{(CENTRE_WIDTH-24){1'b0}}, pitch};
      end
    end
  end

  // Hold a written pixel until the next accepted column launches it
  // A write has a difference of zero or more, so only the upper clamp applies.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      launch_address <= 10'd0;
      launch_distance <= 25'd0;
    end else begin
      if (column_cycle) begin
        pending <= write;
      end
      if (write) begin
        launch_address <= address[9:0];
        launch_distance <= (difference[39:25] != 15'd0) ? 25'h1FF_FFFF : difference[24:0];
      end
    end
  end

  assign launch_valid = pending && column_cycle;

endmodule
