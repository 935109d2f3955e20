// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam int TAIL = 32;
  localparam time HALF_PERIOD = 20ns;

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
  logic pixel_ready = 1'b0;
  logic [63:0] pixel_data;
  logic [15:0] pixel_line;
  logic pixel_last;
  logic ring_frame_in = 1'b0;
  logic [7:0] ring_data_in = '0;
  logic ring_frame_out;
  logic [7:0] ring_data_out;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  swath_deskew dut (.*);

  // Both clocks at 25 MHz, in phase
  always #HALF_PERIOD core_clk = ~core_clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  int chain_length[CHAINS];
  int chain_inverted[CHAINS];
  logic [CHAINS-1:0] sent[$];
  logic [CHAINS-1:0] seen[$];

  // Alternating bits, a one and a zero walking across the chains, then a pseudo-random tail
  function automatic logic [CHAINS-1:0] pattern(int cycle, ref logic [15:0] lfsr[CHAINS]);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < 32) begin
        bits[chain] = cycle[0] ^ chain[0];
      end else if (cycle < 96) begin
        bits[chain] = ((cycle - 32) % CHAINS) == chain;
      end else if (cycle < 160) begin
        bits[chain] = ((cycle - 96) % CHAINS) != chain;
      end else begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end
    return bits;
  endfunction

  // Find the first delay at which the chain's output repeats its input
  function automatic int measure(int chain);
    for (int delay = 0; delay + PATTERN <= sent.size(); delay++) begin
      bit match = 1'b1;
      for (int cycle = 0; cycle < sent.size() && cycle + delay < seen.size() && match; cycle++) begin
        match = (seen[cycle + delay][chain] === (sent[cycle][chain] ^ chain_inverted[chain][0]));
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;
    logic [15:0] lfsr[CHAINS];

    // Take the lengths that the netlist gives
    if (!$value$plusargs("chains=%d", longest) || longest != CHAINS) begin
      $fatal(1, "scan shift: the netlist has %0d chains, the testbench %0d", longest, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain])) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      name = $sformatf("chain_inverted_%0d=%%d", chain);
      if (!$value$plusargs(name, chain_inverted[chain])) begin
        chain_inverted[chain] = 0;
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 8);
    end
    cycles = longest + PATTERN + TAIL;
    $display("scan shift: test_mode and scan_en high, shifting %0d cycles at 40 ns", cycles);

    // Shift on the falling edge and sample what the rising edge before it moved out
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen.push_back(scan_out);
      scan_in = pattern(cycle, lfsr);
      sent.push_back(scan_in);
      if (cycle % 256 == 255) begin
        $display("scan shift: %0d of %0d cycles at %0d ns", cycle + 1, cycles, $time);
      end
    end
    @(negedge core_clk);
    seen.push_back(scan_out);

    // Compare each chain's delay with its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = measure(chain);
      if (delay < 0) begin
        $display("scan shift: chain %0d: the pattern never leaves scan_out[%0d]", chain, chain);
        failures++;
      end else if (delay != chain_length[chain]) begin
        $display("scan shift: chain %0d: measured %0d cycles, netlist %0d flops", chain, delay, chain_length[chain]);
        failures++;
      end else begin
        $display("scan shift: chain %0d: measured %0d cycles, netlist %0d flops, match", chain, delay, chain_length[chain]);
      end
    end
    if (failures) begin
      $error("scan shift: %0d chains failed", failures);
    end else begin
      $display("scan shift: every chain passed");
    end
    $finish;
  end

endmodule
