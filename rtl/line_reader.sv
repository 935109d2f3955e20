// Swath line reader

module line_reader
  import swath_deskew_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          read_active,
  input  logic                          read_bank,
  input  logic                          read_reverse,
  input  logic [15:0]                   read_line_base,
  input  logic [3:0]                    occupancy,
  input  logic [1:0][ROWS-1:0]          range_written,
  input  logic [1:0][ROWS-1:0][9:0]     range_first,
  input  logic [1:0][ROWS-1:0][9:0]     range_last,
  input  logic [1:0][ROWS/2-1:0][63:0]  read_data,
  output logic                          read_request,
  output logic [1:0]                    read_pair,
  output logic [8:0]                    read_address,
  output logic                          read_last,
  output logic                          push_valid,
  output logic [63:0]                   push_data,
  output logic [15:0]                   push_line,
  output logic                          push_last
);

  localparam int PAIRS = ROWS / 2;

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

  logic        stage1_valid;
  logic        stage1_bank;
  logic [1:0]  stage1_pair;
  logic        stage1_reverse;
  logic [3:0]  stage1_in_range;
  logic [15:0] stage1_line;
  logic        stage1_last;

  logic        stage2_valid;
  logic        stage2_bank;
  logic [1:0]  stage2_pair;
  logic        stage2_reverse;
  logic [3:0]  stage2_in_range;
  logic [15:0] stage2_line;
  logic        stage2_last;

  logic [PAIRS-1:0][63:0] capture;

  logic        stage3_valid;
  logic [1:0]  stage3_pair;
  logic        stage3_reverse;
  logic [3:0]  stage3_in_range;
  logic [15:0] stage3_line;
  logic        stage3_last;
  logic [63:0] selected;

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
  assign read_address = {line[0], offset};
  assign read_pair = line[2:1];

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
      stage1_pair <= read_pair;
      stage1_reverse <= read_reverse;
      stage1_in_range <= in_range;
      stage1_line <= read_line_base + 16'(line);
      stage1_last <= (word == 8'hFF);
    end
    if (stage1_valid) begin
      stage2_bank <= stage1_bank;
      stage2_pair <= stage1_pair;
      stage2_reverse <= stage1_reverse;
      stage2_in_range <= stage1_in_range;
      stage2_line <= stage1_line;
      stage2_last <= stage1_last;
    end
    if (stage2_valid) begin
      stage3_pair <= stage2_pair;
      stage3_reverse <= stage2_reverse;
      stage3_in_range <= stage2_in_range;
      stage3_line <= stage2_line;
      stage3_last <= stage2_last;
    end
  end

  // Capture a full-period read beside each macro pair, only after a read of that pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_capture
    always_ff @(posedge core_clk) begin
      if (stage2_valid && (stage2_pair == 2'(pair))) begin
        capture[pair] <= stage2_bank ? read_data[1][pair] : read_data[0][pair];
      end
    end
  end

  // Select the pair, then reverse and mask the pixels
  assign selected = capture[stage3_pair];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    logic [15:0] ordered;

    assign ordered = stage3_reverse ? selected[16*(3-pixel) +: 16] : selected[16*pixel +: 16];
    assign push_data[16*pixel +: 16] = stage3_in_range[pixel] ? ordered : 16'd0;
  end

  assign push_valid = stage3_valid;
  assign push_line = stage3_line;
  assign push_last = stage3_last;

endmodule
