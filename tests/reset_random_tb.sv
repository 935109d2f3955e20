// Reset from a random state

`timescale 1ns/1ps

module reset_random_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 80.0;
  localparam real TRANSFER_NS = 2000.0;
  localparam bit [7:0] RING_ID = 8'h5D;
  localparam int WORDS_PER_LINE = 256;
  localparam int LINES = 8;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic [111:0] sample_data = '0;
  logic sample_sweep_start = 1'b0;
  logic sample_reverse = 1'b0;
  logic [23:0] encoder_count = '0;
  logic encoder_tick = 1'b0;
  logic pixel_valid;
  logic pixel_ready = 1'b1;
  logic [63:0] pixel_data;
  logic [15:0] pixel_line;
  logic pixel_last;
  logic ring_frame_in = 1'b0;
  logic [7:0] ring_data_in = '0;
  logic ring_frame_out;
  logic [7:0] ring_data_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  swath_deskew dut (.*);

  string reset_kind;
  bit core_reset;
  bit ring_reset;
  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) $display("reset random: FAIL at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // Core clock from time 0, ring clock from a drawn phase
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #($urandom_range(39000, 500) * 1ps);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Ring bytes, one a ring cycle, idle bytes between frames
  bit [8:0] ring_queue[$];
  bit [7:0] ring_results[$];
  int ring_reads_pending = 0;
  int ring_position = -1;
  bit ring_read_frame;

  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      {ring_frame_in, ring_data_in} = ring_queue.pop_front();
    end else begin
      ring_frame_in = 1'b0;
      ring_data_in = 8'h00;
    end
  end

  // Pick each read's result off the output, one cycle after byte 2 went in
  bit result_due = 1'b0;

  always @(posedge ring_clk) begin
    if (result_due) ring_results.push_back(ring_data_out);
    result_due = 1'b0;
    if (ring_frame_in) begin
      ring_position = 1;
    end else if (ring_position == 1) begin
      ring_read_frame = !ring_data_in[7];
      ring_position = 2;
    end else if (ring_position == 2) begin
      if (ring_read_frame && ring_reads_pending > 0) begin
        result_due = 1'b1;
        ring_reads_pending--;
      end
      ring_position = -1;
    end
  end

  task automatic ring_write(bit [6:0] address, bit [7:0] data);
    ring_queue.push_back({1'b1, RING_ID});
    ring_queue.push_back({1'b0, 1'b1, address});
    ring_queue.push_back({1'b0, data});
  endtask

  task automatic ring_read(bit [6:0] address, output bit [7:0] data);
    ring_reads_pending++;
    ring_queue.push_back({1'b1, RING_ID});
    ring_queue.push_back({1'b0, 1'b0, address});
    ring_queue.push_back({1'b0, 8'h00});
    while (ring_results.size() == 0) @(posedge ring_clk);
    data = ring_results.pop_front();
  endtask

  task automatic ring_idle();
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  // pixel_valid must stay low from the core reset on, until the swath check opens the port
  bit watch_pixels = 1'b0;

  always @(posedge core_clk) if (watch_pixels) check(pixel_valid === 1'b0, "pixel_valid high after a core reset");

  // Ring outputs must be low while the ring reset is asserted
  always @(posedge ring_clk)
    if (ring_reset && ring_rst_n === 1'b0)
      check(ring_frame_out === 1'b0 && ring_data_out === 8'h00, "ring outputs not low in a ring reset");

  // Run from the random state, then assert the chosen resets at a drawn phase for the minimum length
  // The run first lets each reset synchronizer release, so that the reset's fall reaches every flop at once as it
  // would in silicon. A synchronizer that starts low would otherwise clear its flops only at the next clock edge.
  task automatic apply_resets();
    #(300.0 + $urandom_range(40000, 0) * 1ps);
    $display("reset random: %s reset asserted at %0.3f ns from a random state", reset_kind, $realtime);
    if (core_reset) core_rst_n = 1'b0;
    if (ring_reset) ring_rst_n = 1'b0;
    #0.1;
    if (core_reset) begin
      check(pixel_valid === 1'b0, "pixel_valid high as the core reset falls");
      watch_pixels = 1'b1;
    end
    #(RESET_NS - 0.1);
    #($urandom_range(8000, 0) * 1ps);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset random: resets released at %0.3f ns", $realtime);
  endtask

  // Frame strobes from the release on: the first two ring edges must drop them
  task automatic dropped_bytes();
    ring_queue.delete();
    repeat (4) ring_queue.push_back({1'b1, 8'hA5});
    @(posedge ring_clk);
    #1;
    check(ring_frame_out === 1'b0 && ring_data_out === 8'h00, "byte passed at the first edge after a ring reset");
    @(posedge ring_clk);
    #1;
    check(ring_frame_out === 1'b0 && ring_data_out === 8'h00, "byte passed at the second edge after a ring reset");
    @(posedge ring_clk);
    #1;
    check(ring_frame_out === 1'b1 && ring_data_out === 8'hA5, "byte not passed at the third edge after a ring reset");
    ring_idle();
  endtask

  task automatic expect_register(bit [6:0] address, bit [7:0] expected, string name);
    bit [7:0] value;
    ring_read(address, value);
    check(value === expected, $sformatf("%s reads %02h, expected %02h", name, value, expected));
  endtask

  // Hold REVISION to its base-layer release alone, so a metal revision needs no edit here
  // The four-macro derivative runs with +release=4.
  bit [3:0] base_release;

  task automatic expect_release();
    bit [7:0] value;
    ring_read(7'h03, value);
    check(value[7:4] === base_release, $sformatf("REVISION reads %02h, expected base-layer release %0h", value, base_release));
  endtask

  // Every ring register at its reset value
  task automatic ring_reset_values();
    expect_register(7'h00, 8'h02, "VERSION");
    expect_release();
    expect_register(7'h01, 8'h00, "CONTROL");
    expect_register(7'h02, 8'h00, "STATUS");
    expect_register(7'h04, 8'h00, "PITCH0");
    expect_register(7'h05, 8'h00, "PITCH1");
    expect_register(7'h06, 8'h10, "PITCH2");
    expect_register(7'h08, 8'h00, "ANCHOR0");
    expect_register(7'h09, 8'h00, "ANCHOR1");
    expect_register(7'h0A, 8'h00, "ANCHOR2");
    for (int a = 7'h10; a <= 7'h1F; a++) expect_register(7'(a), 8'h00, $sformatf("OFFSET %02h", a));
  endtask

  task automatic counters_zero();
    for (int a = 7'h20; a <= 7'h25; a++) expect_register(7'(a), 8'h00, $sformatf("counter byte %02h", a));
  endtask

  // Commit ENABLE with a full configuration, which must reach the core
  task automatic commit_and_wait();
    ring_write(7'h04, 8'h00);
    ring_write(7'h05, 8'h00);
    ring_write(7'h06, 8'h10);
    ring_write(7'h08, 8'h00);
    ring_write(7'h09, 8'h00);
    ring_write(7'h0A, 8'h10);
    for (int a = 7'h10; a <= 7'h1F; a++) ring_write(7'(a), 8'h00);
    ring_write(7'h01, 8'h03);
    ring_idle();
    #(TRANSFER_NS);
    expect_register(7'h02, 8'h04, "STATUS after a commit");
  endtask

  // Two sweep starts with the tracker unlocked: the first swath has line base 0 and no written pixel
  task automatic empty_swath();
    int words = 0;
    int nonzero = 0;
    bit order_ok = 1'b1;
    fork
      for (int s = 0; s < 2; s++) begin
        @(negedge core_clk);
        if (s == 1) watch_pixels = 1'b0;
        sample_valid = 1'b1;
        sample_sweep_start = 1'b1;
        sample_data = {8{14'h1555}};
        @(negedge core_clk);
        sample_valid = 1'b0;
        sample_sweep_start = 1'b0;
        repeat (40) @(negedge core_clk);
      end
      begin
        fork
          while (words < LINES * WORDS_PER_LINE) begin
            @(posedge core_clk);
            if (pixel_valid === 1'b1 && pixel_ready === 1'b1) begin
              int line = words / WORDS_PER_LINE;
              int word = words % WORDS_PER_LINE;
              if (pixel_data !== 64'd0) nonzero++;
              if (pixel_line !== 16'(line) || pixel_last !== (word == WORDS_PER_LINE - 1)) order_ok = 1'b0;
              words++;
            end
          end
          #(60000.0);
        join_any
        disable fork;
      end
    join
    check(words == LINES * WORDS_PER_LINE, $sformatf("%0d words of the first swath, expected %0d", words,
                                                   LINES * WORDS_PER_LINE));
    check(order_ok, "first swath after a core reset not lines 0 to 7 with the last flag on word 255");
    check(nonzero == 0, $sformatf("%0d words of unwritten pixels are not zero", nonzero));
    $display("reset random: first swath of %0d words, %0d not zero", words, nonzero);
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", reset_kind)) reset_kind = "both";
    if (!$value$plusargs("release=%h", base_release)) base_release = 4'h3;
    core_reset = reset_kind == "core" || reset_kind == "both";
    ring_reset = reset_kind == "ring" || reset_kind == "both";
    if (!core_reset && !ring_reset) begin
      $display("reset random: unknown reset %s", reset_kind);
      $fatal(1);
    end

    fork
      apply_resets();
      if (ring_reset) begin
        wait (ring_rst_n === 1'b0);
        wait (ring_rst_n === 1'b1);
        dropped_bytes();
      end
    join
    if (!ring_reset) ring_idle();

    // Registers, status and counters after the reset
    #(TRANSFER_NS);
    $display("reset random: registers and counters at %0.3f ns", $realtime);
    if (ring_reset) ring_reset_values();
    if (core_reset) counters_zero();
    if (core_reset && !ring_reset) begin
      bit [7:0] status;
      ring_read(7'h02, status);
      check(status[0] === 1'b0, "STATUS shows the core in reset after it");
    end
    commit_and_wait();
    if (core_reset) begin
      counters_zero();
      empty_swath();
    end

    $display("reset random: %s reset, %0d checks, %0d failures", reset_kind, checks, failures);
    if (failures == 0) $display("reset random: PASS");
    else $error("reset random: %s reset failed", reset_kind);
    $finish;
  end

endmodule
