// East port output queue

module output_queue (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [15:0] push_line,
  input  logic        push_last,
  input  logic        pixel_ready,
  output logic        pixel_valid,
  output logic [63:0] pixel_data,
  output logic [15:0] pixel_line,
  output logic        pixel_last,
  output logic [3:0]  occupancy
);

  // The head flops drive the port and seven entries stand behind it
  localparam int BODY_DEPTH = 7;

  logic [BODY_DEPTH-1:0][63:0] body_data;
  logic [BODY_DEPTH-1:0][15:0] body_line;
  logic [BODY_DEPTH-1:0]       body_last;
  logic [2:0]                  body_count;
  logic [2:0]                  body_head;
  logic [2:0]                  body_tail;
  logic [2:0]                  body_head_next;
  logic [2:0]                  body_tail_next;
  logic [63:0]                 next_data;
  logic [15:0]                 next_line;
  logic                        next_last;

  logic body_empty;
  logic take;
  logic take_body;
  logic push_body;

  assign body_empty = (body_count == 3'd0);
  assign body_head_next = (body_head == 3'(BODY_DEPTH - 1)) ? 3'd0 : body_head + 3'd1;
  assign body_tail_next = (body_tail == 3'(BODY_DEPTH - 1)) ? 3'd0 : body_tail + 3'd1;

  // The head takes a word when it is empty or popped in this cycle
  assign take = !pixel_valid || pixel_ready;
  assign take_body = take && !body_empty;
  assign push_body = push_valid && !(take && body_empty);

  assign occupancy = 4'(pixel_valid) + 4'(body_count);

  // Select the oldest body entry
  always_comb begin
    next_data = '0;
    next_line = '0;
    next_last = 1'b0;
    for (int entry = 0; entry < BODY_DEPTH; entry++) begin
      if (body_head == 3'(entry)) begin
        next_data = body_data[entry];
        next_line = body_line[entry];
        next_last = body_last[entry];
      end
    end
  end

  // Load the head from the body, or straight from the reader when the body is empty
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_valid <= 1'b0;
      pixel_data <= '0;
      pixel_line <= '0;
      pixel_last <= 1'b0;
    end else if (take) begin
      pixel_valid <= !body_empty || push_valid;
      if (!body_empty) begin
        pixel_data <= next_data;
        pixel_line <= next_line;
        pixel_last <= next_last;
      end else if (push_valid) begin
        pixel_data <= push_data;
        pixel_line <= push_line;
        pixel_last <= push_last;
      end
    end
  end

  // Write every pushed word at the tail, and advance the tail only when the word stays in the body
  always_ff @(posedge core_clk) begin
    if (push_valid) begin
      body_data[body_tail] <= push_data;
      body_line[body_tail] <= push_line;
      body_last[body_tail] <= push_last;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      body_count <= '0;
      body_head <= '0;
      body_tail <= '0;
    end else begin
      if (take_body) begin
        body_head <= body_head_next;
      end
      if (push_body) begin
        body_tail <= body_tail_next;
      end
      body_count <= body_count + 3'(push_body) - 3'(take_body);
    end
  end

  // The reader's credit keeps the queue within eight words
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(push_body && !take_body && (body_count == 3'(BODY_DEPTH))));

endmodule
