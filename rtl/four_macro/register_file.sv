// Ring register file

module register_file
  import swath_deskew_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [7:0] write_data,
  input  logic [6:0] read_address,
  output logic [7:0] read_data,
  output config_t working_config,
  output logic commit,
  input  logic core_running,
  input  logic commit_pending,
  input  logic committed_valid,
  input  logic [15:0] dropped_sweeps,
  input  logic [15:0] speed_errors,
  input  logic [15:0] tick_errors
);

  localparam logic [23:0] PITCH_RESET = 24'h100000;

  logic enable;
  logic [23:0] pitch_stored;
  logic [23:0] anchor;
  logic [ROWS-1:0][15:0] offset;
  logic [23:0] pitch;
  logic [7:0] revision;

  // PITCH is held as its difference from the reset value so that every flop
  // resets to zero. The kit's scan flop has no set input.
  assign pitch = pitch_stored ^ PITCH_RESET;

  // Tie each revision bit with its own cell pair
  for (genvar i = 0; i < 8; i++) begin : g_revision
    revision_bit #(
      .VALUE(REVISION[i])
    ) u_bit (
      .value(revision[i])
    );
  end

  // Write the ENABLE bit
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
    end else if (write_enable && (write_address == 7'h01)) begin
      enable <= write_data[0];
    end
  end

  // Write each byte of PITCH, ANCHOR and OFFSET on a clock gated by a write of its own address
  for (genvar index = 0; index < 3; index++) begin : g_pitch
    logic byte_clock;
    logic [7:0] pitch_byte;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (write_enable && (write_address == 7'h04 + 7'(index))),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        pitch_byte <= '0;
      end else begin
        pitch_byte <= write_data ^ PITCH_RESET[8*index +: 8];
      end
    end

    assign pitch_stored[8*index +: 8] = pitch_byte;
  end

  for (genvar index = 0; index < 3; index++) begin : g_anchor
    logic byte_clock;
    logic [7:0] anchor_byte;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (write_enable && (write_address == 7'h08 + 7'(index))),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        anchor_byte <= '0;
      end else begin
        anchor_byte <= write_data;
      end
    end

    assign anchor[8*index +: 8] = anchor_byte;
  end

  for (genvar index = 0; index < 2 * ROWS; index++) begin : g_offset
    logic byte_clock;
    logic [7:0] offset_byte;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (write_enable && (write_address == 7'h10 + 7'(index))),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        offset_byte <= '0;
      end else begin
        offset_byte <= write_data;
      end
    end

    assign offset[index / 2][8*(index % 2) +: 8] = offset_byte;
  end

  // Pulse commit for one cycle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= write_enable && (write_address == 7'h01) && write_data[1];
    end
  end

  assign working_config.offset = offset;
  assign working_config.anchor = anchor;
  assign working_config.pitch = pitch;
  assign working_config.enable = enable;

  // Select read value
  always_comb begin
    case (read_address)
      7'h00: read_data = VERSION;
      7'h01: read_data = {7'b0, enable};
      7'h02: read_data = {5'b0, committed_valid, commit_pending, !core_running};
      7'h03: read_data = revision;
      7'h04: read_data = pitch[7:0];
      7'h05: read_data = pitch[15:8];
      7'h06: read_data = pitch[23:16];
      7'h08: read_data = anchor[7:0];
      7'h09: read_data = anchor[15:8];
      7'h0A: read_data = anchor[23:16];
      7'h20: read_data = dropped_sweeps[7:0];
      7'h21: read_data = dropped_sweeps[15:8];
      7'h22: read_data = speed_errors[7:0];
      7'h23: read_data = speed_errors[15:8];
      7'h24: read_data = tick_errors[7:0];
      7'h25: read_data = tick_errors[15:8];
      default: read_data = 8'h00;
    endcase
    if (read_address[6:4] == 3'b001) begin
      read_data = read_address[0] ? offset[read_address[3:1]][15:8] : offset[read_address[3:1]][7:0];
    end
  end

endmodule
