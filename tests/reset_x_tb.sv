// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam time CORE_HALF_PERIOD = 4.348ns;
  localparam time RING_HALF_PERIOD = 20ns;
  localparam time RESET_LENGTH = 80ns;
  localparam int CORE_CYCLES = 2400;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic ring_clk = 1'b0;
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

  swath_deskew dut (.*);

  // Core clock at 115 MHz from time 0, ring clock at 25 MHz from a drawn phase
  always #CORE_HALF_PERIOD core_clk = ~core_clk;

  initial begin
    #($urandom_range(39000, 1000) * 1ps);
    forever #RING_HALF_PERIOD ring_clk = ~ring_clk;
  end

  // Check the control outputs on every falling edge of either clock once the resets are released
  bit checking = 1'b0;
  int checks = 0;
  int unknown[string];
  realtime first_unknown[string];

  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
        $display("reset x: %s is unknown (%b) at %0t", name, value, $realtime);
      end
      unknown[name]++;
    end
  endtask

  always @(negedge core_clk or negedge ring_clk) begin
    if (checking) begin
      checks++;
      check("pixel_valid", 8'(pixel_valid));
      check("pixel_last", 8'(pixel_last));
      check("ring_frame_out", 8'(ring_frame_out));
      check("ring_data_out", ring_data_out);
      for (int chain = 0; chain < 8; chain++) begin
        check($sformatf("scan_out[%0d]", chain), 8'(scan_out[chain]));
      end
    end
  end

  initial begin
    // Start from all X, then assert both resets with idle inputs
    $timeformat(-9, 3, " ns", 0);
    #3ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
    sample_sweep_start = 1'b0;
    sample_reverse = 1'b0;
    encoder_count = '0;
    encoder_tick = 1'b0;
    pixel_ready = 1'b1;
    ring_frame_in = 1'b0;
    ring_data_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("reset x: both resets asserted for %0t from all X, idle inputs", RESET_LENGTH);

    // Release both and watch the outputs
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("reset x: both resets released at %0t", $realtime);
    for (int cycle = 1; cycle <= CORE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 400 == 0) begin
        $display("reset x: %0d core cycles, %0d checks, %0d outputs seen unknown", cycle, checks, unknown.size());
      end
    end

    if (unknown.size()) begin
      foreach (unknown[name]) begin
        $display("reset x: %s unknown in %0d checks, first at %0t", name, unknown[name], first_unknown[name]);
      end
      $error("reset x: %0d control outputs were unknown after reset", unknown.size());
    end else begin
      $display("reset x: every control output known in %0d checks", checks);
    end
    $finish;
  end

endmodule
