// Testbench clock edges at time zero

`timescale 1ns / 1ps

module bench_clock_start_edge;

  int core_falls = 0;
  int ring_falls = 0;

  // Count the clock falls at time zero, where a clock that starts unknown and is set low falls in a
  // four-state simulator and stays put in a two-state one
  always @(negedge swath_deskew_tb.core_clk) begin
    if ($realtime == 0.0) core_falls++;
  end

  always @(negedge swath_deskew_tb.ring_clk) begin
    if ($realtime == 0.0) ring_falls++;
  end

  // Check at 1 ns, ahead of the first clock fall, that the random generator still holds its seed
  initial begin
    bit [63:0] seeded;
    #1;
    seeded = 64'h9E37_79B9_7F4A_7C15 ^ longint'(swath_deskew_tb.seed);
    $display("PROGRESS clock start: core_clk fell %0d and ring_clk %0d times at 0 ns, generator %h, seeded %h",
             core_falls, ring_falls, swath_deskew_tb.random_state, seeded);
    if (swath_deskew_tb.random_state !== seeded)
      $error("clock start: the stimulus drew random numbers at 0 ns, before the first clock cycle");
  end

endmodule

bind swath_deskew_tb bench_clock_start_edge u_clock_start_edge ();
