// Swath line reader, one macro a lane

module line_reader
  import swath_deskew_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              read_active,
  input  logic                              read_bank,
  input  logic                              read_reverse,
  input  logic [15:0]                       read_line_base,
  input  logic [3:0]                        occupancy,
  input  logic [1:0][ROWS-1:0]              range_written,
  input  logic [1:0][ROWS-1:0][9:0]         range_first,
  input  logic [1:0][ROWS-1:0][9:0]         range_last,
  input  logic [1:0][LANES-1:0][63:0]       read_data,
  output logic                              read_request,
  output logic [LANE_BITS-1:0]              read_lane,
  output logic [MACRO_ADDRESS_BITS-1:0]     read_address,
  output logic                              read_last,
  output logic                              push_valid,
  output logic [63:0]                       push_data,
  output logic [15:0]                       push_line,
  output logic                              push_last
);

  localparam int ROW_BITS = $clog2(MACRO_ROWS);

  logic [10:0] index;
  logic [2:0]  line;
  logic [7:0]  word;
  logic [7:0]  offset;
  logic [2:0]  in_flight;
  logic        room;
  logic        row_written;
  logic [9:0]  row_first;
  logic [9:0]  row_last;
  logic [3:0]  in_range;

  logic                 stage1_valid;
  logic                 stage1_bank;
  logic [LANE_BITS-1:0] stage1_lane;
  logic                 stage1_reverse;
  logic [3:0]           stage1_in_range;
  logic [15:0]          stage1_line;
  logic                 stage1_last;

  logic                 stage2_valid;
  logic                 stage2_bank;
  logic [LANE_BITS-1:0] stage2_lane;
  logic                 stage2_reverse;
  logic [3:0]           stage2_in_range;
  logic [15:0]          stage2_line;
  logic                 stage2_last;

  logic [1:0][LANES-1:0][63:0] capture;

  logic                 stage3_valid;
  logic                 stage3_bank;
  logic [LANE_BITS-1:0] stage3_lane;
  logic                 stage3_reverse;
  logic [3:0]           stage3_in_range;
  logic [15:0]          stage3_line;
  logic                 stage3_last;
  logic [63:0]          selected;

  // Split the read index into line and word
  assign line = index[10:8];
  assign word = index[7:0];

  // Issue while the queue has room for every read in flight
  assign in_flight = 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid);
  assign room = (5'(occupancy) + 5'(in_flight)) < 5'd8;
  assign read_request = read_active && room;
  assign read_last = read_request && (index == 11'h7FF);

  // Read reverse lines from the top word down
  assign offset = read_reverse ? ~word : word;
  assign read_address = {line[ROW_BITS-1:0], offset};
  assign read_lane = line[ROW_BITS +: LANE_BITS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index <= '0;
    end else if (read_request) begin
      index <= index + 11'd1;
    end
  end

  // Zero the pixels outside the row's written range
  assign row_written = range_written[read_bank][line];
  assign row_first = range_first[read_bank][line];
  assign row_last = range_last[read_bank][line];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_in_range
    logic [9:0] ground;
    logic [9:0] position;

    assign ground = {word, 2'(pixel)};
    assign position = read_reverse ? ~ground : ground;
    assign in_range[pixel] = row_written && (position >= row_first) && (position <= row_last);
  end

  // Carry each read's word attributes beside the macro access
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= read_request;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Load each stage only behind a read, since nothing uses an invalid stage
  always_ff @(posedge core_clk) begin
    if (read_request) begin
      stage1_bank <= read_bank;
      stage1_lane <= read_lane;
      stage1_reverse <= read_reverse;
      stage1_in_range <= in_range;
      stage1_line <= read_line_base + 16'(line);
      stage1_last <= (word == 8'hFF);
    end
    if (stage1_valid) begin
      stage2_bank <= stage1_bank;
      stage2_lane <= stage1_lane;
      stage2_reverse <= stage1_reverse;
      stage2_in_range <= stage1_in_range;
      stage2_line <= stage1_line;
      stage2_last <= stage1_last;
    end
    if (stage2_valid) begin
      stage3_bank <= stage2_bank;
      stage3_lane <= stage2_lane;
      stage3_reverse <= stage2_reverse;
      stage3_in_range <= stage2_in_range;
      stage3_line <= stage2_line;
      stage3_last <= stage2_last;
    end
  end

  // Capture a full-period read under each macro's own read pins, only after a read of that macro. No bank
  // multiplexer stands before the capture, because the 1024-word read leaves no time for one.
  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge core_clk) begin
        if (stage2_valid && (stage2_bank == 1'(bank)) && (stage2_lane == LANE_BITS'(lane))) begin
          capture[bank][lane] <= read_data[bank][lane];
        end
      end
    end
  end

  // Select the macro, then reverse and mask the pixels
  assign selected = capture[stage3_bank][stage3_lane];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    logic [15:0] ordered;

    assign ordered = stage3_reverse ? selected[16*(3-pixel) +: 16] : selected[16*pixel +: 16];
    assign push_data[16*pixel +: 16] = stage3_in_range[pixel] ? ordered : 16'd0;
  end

  assign push_valid = stage3_valid;
  assign push_line = stage3_line;
  assign push_last = stage3_last;

endmodule
