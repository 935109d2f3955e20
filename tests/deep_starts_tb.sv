// Deep sweep start bench

`timescale 1ns / 1ps

module deep_starts_tb;
  import swath_deskew_model::*;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 80.0;
  localparam real TRANSFER_NS = 2000.0;
  localparam longint PITCH = 64'h10_0000;
  localparam longint ANCHOR = 64'h10_0000;
  localparam int TICK_CYCLES = 200;
  localparam int TURN_CYCLES = 900;
  localparam int SWEEP_PIXELS = 60;

  // The preset lands 16 cycles after the loop cycle, and the catch-up from 16 pixels behind the column,
  // plus up to 8 pixels of row offset, takes up to 24 cycles more. Columns 48 cycles apart therefore leave
  // every loop synced on the start column's row angles before the second column's angles are registered.
  localparam int COLUMN_CYCLES = 48;
  localparam real SPEED = 0.8;

  // Row offsets in pixels, large and of both signs, so that each row's catch-up ends on another pixel
  // when it compares with the offsets of the sweep before
  localparam real OFFSET_PIXELS[ROWS] = '{6.5, -5.25, 7.75, -7.5, 2.0, -1.0, 4.5, -3.0};

  real period_ns;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  logic core_rst_n;
  logic ring_rst_n;
  logic sample_valid;
  logic [111:0] sample_data;
  logic sample_sweep_start;
  logic sample_reverse;
  logic [23:0] encoder_count;
  logic encoder_tick;
  logic pixel_valid;
  logic pixel_ready;
  logic [63:0] pixel_data;
  logic [15:0] pixel_line;
  logic pixel_last;
  logic ring_frame_in;
  logic [7:0] ring_data_in;
  logic ring_frame_out;
  logic [7:0] ring_data_out;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  swath_deskew dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_sweep_start(sample_sweep_start),
    .sample_reverse(sample_reverse),
    .encoder_count(encoder_count),
    .encoder_tick(encoder_tick),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_data(pixel_data),
    .pixel_line(pixel_line),
    .pixel_last(pixel_last),
    .ring_frame_in(ring_frame_in),
    .ring_data_in(ring_data_in),
    .ring_frame_out(ring_frame_out),
    .ring_data_out(ring_data_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  core_model model;
  ring_model ring;
  int seed;
  int errors;
  longint cycle;
  bit checking;
  longint words;
  bit [63:0] random_state;

  // Mirror and columns
  real theta;
  real velocity;
  bit ticks_on;
  longint next_tick;
  bit columns_on;
  longint next_column;
  bit start_request;
  bit start_reverse;
  int tag;

  // Ring traffic
  bit [8:0] ring_queue[$];
  bit ring_result_due;
  bit [7:0] ring_results[$];
  int ring_reads_pending;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("MISMATCH deep_starts cycle %0d: %s", cycle, text);
  endfunction

  function automatic real position_px();
    return (theta - real'(ANCHOR) * 65536.0) / real'(PITCH);
  endfunction

  initial begin
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Drive the west, south and east inputs for the coming cycle
  always @(negedge core_clk) begin
    bit column;
    theta = theta + velocity;
    encoder_tick = 0;
    encoder_count = 24'(random_next());
    if (ticks_on && cycle >= next_tick) begin
      encoder_tick = 1;
      encoder_count = 24'(longint'($floor(theta / 65536.0)));
      next_tick = cycle + TICK_CYCLES;
    end
    column = columns_on && cycle >= next_column;
    sample_valid = column;
    sample_sweep_start = 0;
    sample_reverse = random_next() % 2;
    for (int w = 0; w < 4; w++) sample_data[32*w +: 32] = random_next();
    if (column) begin
      next_column = cycle + COLUMN_CYCLES;
      if (start_request) begin
        start_request = 0;
        sample_sweep_start = 1;
        sample_reverse = start_reverse;
      end
    end
    pixel_ready = 1;
  end

  // Compare the east port with the model in every cycle, then advance the model
  always @(posedge core_clk) begin
    if (checking) begin
      if (core_rst_n !== 1'b1) model.assert_reset();
      if (pixel_valid !== model.head_valid()) begin
        fail($sformatf("pixel_valid %b, model %b", pixel_valid, model.head_valid()));
      end else if (model.head_valid()) begin
        output_word h;
        h = model.head();
        if (((pixel_data ^ h.data) & h.care) !== 64'd0 || pixel_line !== h.line || pixel_last !== h.last)
          fail($sformatf("head %016h line %0d last %b, model %s", pixel_data, pixel_line, pixel_last,
                         h.describe()));
      end
      if (pixel_valid === 1'b1 && pixel_ready === 1'b1) begin
        words++;
        if (model.issued.size() > 0) void'(model.issued.pop_front());
      end
      model.step(core_rst_n === 1'b1, sample_valid, sample_data, sample_sweep_start, sample_reverse,
                 encoder_count, encoder_tick, pixel_ready, theta, tag);
    end
    cycle++;
  end

  // Ring bytes, the ring model and the configuration commits
  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      bit [8:0] b;
      b = ring_queue.pop_front();
      ring_frame_in = b[8];
      ring_data_in = b[7:0];
    end else begin
      ring_frame_in = 0;
      ring_data_in = 8'(random_next());
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      if (ring_rst_n !== 1'b1) ring.assert_reset();
      if (ring_frame_out !== ring.out_frame || ((ring_data_out ^ ring.out_data) & ring.out_care) !== 8'd0)
        fail($sformatf("ring out %b %02h, model %b %02h care %02h", ring_frame_out, ring_data_out, ring.out_frame,
                       ring.out_data, ring.out_care));
      if (ring_result_due) begin
        ring_results.push_back(ring_data_out);
        ring_reads_pending--;
      end
      ring_result_due = 0;
      ring.step(ring_rst_n === 1'b1, ring_frame_in, ring_data_in);
      if (ring.read_event) ring_result_due = 1;
      if (ring.commit_event) model.ring_commit(ring.commit_config);
    end
  end

  task automatic ring_send(bit write, bit [6:0] address, bit [7:0] data);
    ring_queue.push_back({1'b1, RING_ID});
    ring_queue.push_back({1'b0, write, address});
    ring_queue.push_back({1'b0, data});
  endtask

  task automatic ring_wait_idle();
    while (ring_queue.size() > 0 || ring_reads_pending > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_read16(bit [6:0] address, output int value);
    ring_reads_pending += 2;
    ring_send(0, address, 0);
    ring_send(0, address + 7'd1, 0);
    ring_wait_idle();
    value = {ring_results[1], ring_results[0]};
    ring_results.delete();
  endtask

  // Commit a configuration with the row offsets above
  task automatic commit_offsets();
    ring_send(1, 7'h04, PITCH[7:0]);
    ring_send(1, 7'h05, PITCH[15:8]);
    ring_send(1, 7'h06, PITCH[23:16]);
    ring_send(1, 7'h08, ANCHOR[7:0]);
    ring_send(1, 7'h09, ANCHOR[15:8]);
    ring_send(1, 7'h0A, ANCHOR[23:16]);
    for (int r = 0; r < ROWS; r++) begin
      bit [15:0] offset = 16'(int'($floor(OFFSET_PIXELS[r] * 4096.0 + 0.5)));
      ring_send(1, 7'(7'h10 + 2 * r), offset[7:0]);
      ring_send(1, 7'(7'h11 + 2 * r), offset[15:8]);
    end
    ring_send(1, 7'h01, 8'h03);
    ring_wait_idle();
  endtask

  task automatic next_edge();
    @(posedge core_clk);
    #(0.01);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) next_edge();
  endtask

  task automatic set_speed(real pixels_per_column);
    velocity = pixels_per_column * real'(PITCH) / real'(COLUMN_CYCLES);
  endtask

  // Turn the mirror at a tick and let the tracker follow before the next start
  task automatic turn(real pixels_per_column);
    while (cycle < next_tick) next_edge();
    set_speed(pixels_per_column);
    wait_cycles(TURN_CYCLES);
  endtask

  // Start a sweep with the next column once the mirror has reached a position, then run it for a while
  task automatic deep_sweep(bit reverse, real start_px, int sweep_tag);
    real depth;
    if (reverse) while (position_px() > start_px) next_edge();
    else while (position_px() < start_px) next_edge();
    start_reverse = reverse;
    start_request = 1;
    while (start_request) next_edge();
    tag = sweep_tag;
    depth = reverse ? 1024.0 - position_px() : position_px();
    $display("PROGRESS deep_starts: cycle %0d %s sweep starts %0.1f pixels inside the grid", cycle,
             reverse ? "reverse" : "forward", depth);
    if (depth < 16.0) fail($sformatf("sweep start only %0.1f pixels inside the grid", depth));
    if (reverse) while (position_px() > start_px - real'(SWEEP_PIXELS)) next_edge();
    else while (position_px() < start_px + real'(SWEEP_PIXELS)) next_edge();
  endtask

  // Watchdog
  initial begin
    #(2.0e6);
    $display("MISMATCH deep_starts: watchdog after 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int dropped;
    int speed;
    int tick_count;
    int swaths;
    errors = 0;
    cycle = 0;
    words = 0;
    checking = 0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    random_state = 64'h2545_F491_4F6C_DD1D ^ longint'(seed);
    core_rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    pixel_ready = 1;
    sample_valid = 0;
    sample_sweep_start = 0;
    sample_reverse = 0;
    sample_data = 0;
    encoder_tick = 0;
    encoder_count = 0;
    ring_frame_in = 0;
    ring_data_in = 0;
    theta = (real'(ANCHOR) * 65536.0) + 150.0 * real'(PITCH);
    velocity = 0.0;
    ticks_on = 0;
    next_tick = 0;
    columns_on = 0;
    next_column = 0;
    start_request = 0;
    tag = 0;
    ring_result_due = 0;
    ring_reads_pending = 0;
    #1;
    model = new("model", int'($ceil(TRANSFER_NS / period_ns)) + 10, swath_deskew_pkg::LANES);
    ring = new();
    $display("PROGRESS deep_starts: core_clk %0.3f ns, a column every %0d cycles at %0.2f pixel per column, seed %0d",
             period_ns, COLUMN_CYCLES, SPEED, seed);

    // Reset both domains, checking once the resets have acted
    #(RESET_NS - 11.0);
    checking = 1;
    #(10.0);
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (6) @(posedge ring_clk);

    // Run the mirror forward inside the grid, then commit the offsets and let them cross
    set_speed(SPEED);
    ticks_on = 1;
    next_tick = cycle + 20;
    columns_on = 1;
    next_column = cycle + 2;
    commit_offsets();
    wait_cycles(int'($ceil(TRANSFER_NS / period_ns)) + 30);

    // Start each sweep deep inside the grid, turning the mirror between them, so the row offsets change sign
    deep_sweep(0, 200.0, 16);
    turn(-SPEED);
    deep_sweep(1, 230.0, 32);
    turn(SPEED);
    deep_sweep(0, 190.0, 48);
    turn(-SPEED);
    deep_sweep(1, 220.0, 64);

    // Drain the reader, then read the counters
    columns_on = 0;
    while (model.reading || model.waiting_bank >= 0 || model.swap_cycle.size() > 0 || model.queue.size() > 0
           || model.in_flight.size() > 0) next_edge();
    wait_cycles(int'($ceil(TRANSFER_NS / period_ns)) + 30);
    ring_read16(7'h20, dropped);
    ring_read16(7'h22, speed);
    ring_read16(7'h24, tick_count);
    $display("PROGRESS deep_starts: counters dropped %0d speed %0d tick %0d, model %0d %0d %0d", dropped, speed,
             tick_count, model.dropped, model.speed_errors, model.tick_errors);
    if (dropped != model.dropped || speed != model.speed_errors || tick_count != model.tick_errors)
      fail("counters differ from the model");
    if (model.dropped != 0 || model.speed_errors != 0 || model.tick_errors != 0)
      fail("the stimulus made the model count an error");

    // Count the three swaths that the later starts completed, because the last sweep is left open
    swaths = int'(words / WORDS_PER_SWATH);
    $display("PROGRESS deep_starts: %0d cycles, %0d words, %0d swaths", cycle, words, swaths);
    if (words != 3 * WORDS_PER_SWATH) fail($sformatf("%0d words, expected %0d", words, 3 * WORDS_PER_SWATH));
    if (model.issued.size() != 0) fail($sformatf("%0d words expected from the model never left the port",
                                                 model.issued.size()));
    if (model.violations != 0) fail($sformatf("%0d stimulus errors in the model", model.violations));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("PROGRESS deep_starts: %0d mismatches", errors);
`ifdef VERILATOR
      $display("BENCH FAIL");
`else
      $error("deep start bench failed");
      $display("BENCH FAIL");
`endif
    end
    $finish;
  end

endmodule
