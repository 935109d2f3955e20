// Register ring node

module register_ring
  import swath_deskew_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic ring_frame_in,
  input  logic [7:0] ring_data_in,
  output logic ring_frame_out,
  output logic [7:0] ring_data_out,
  output config_t working_config,
  output logic commit,
  input  logic core_running,
  input  logic commit_pending,
  input  logic committed_valid,
  input  logic [15:0] dropped_sweeps,
  input  logic [15:0] speed_errors,
  input  logic [15:0] tick_errors
);

  logic addressed;
  logic write_pending;
  logic [6:0] register_address;
  logic register_address_clock;
  logic byte_one;
  logic read_now;
  logic write_enable;
  logic [7:0] read_data;

  // Decode the frame from the output flops, which double as the pin registers
  assign byte_one = addressed && !ring_frame_out;
  assign write_enable = write_pending && !ring_frame_out;

  // Replace byte 2 of a read unless a new frame starts in its slot
  assign read_now = byte_one && !ring_data_out[7] && !ring_frame_in;

  // Pass bytes with one cycle of delay
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_frame_out <= 1'b0;
      ring_data_out <= 8'h00;
    end else begin
      ring_frame_out <= ring_frame_in;
      ring_data_out <= read_now ? read_data : ring_data_in;
    end
  end

  // Track frame position
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      addressed <= ring_frame_out && (ring_data_out == RING_ID);
      write_pending <= byte_one && ring_data_out[7];
    end
  end

  // Take the register address from byte 1
  clock_gate u_register_address_gate (
    .clk         (ring_clk),
    .enable      (byte_one),
    .test_enable (scan_en),
    .gated_clk   (register_address_clock)
  );

  always_ff @(posedge register_address_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      register_address <= '0;
    end else begin
      register_address <= ring_data_out[6:0];
    end
  end

  register_file u_registers (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(register_address),
    .write_data(ring_data_out),
    .read_address(ring_data_out[6:0]),
    .read_data(read_data),
    .working_config(working_config),
    .commit(commit),
    .core_running(core_running),
    .commit_pending(commit_pending),
    .committed_valid(committed_valid),
    .dropped_sweeps(dropped_sweeps),
    .speed_errors(speed_errors),
    .tick_errors(tick_errors)
  );

endmodule
