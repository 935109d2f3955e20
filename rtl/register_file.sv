// Ring register file

module register_file
  import swath_deskew_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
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

  localparam logic [7:0] VERSION = 8'h02;
  localparam logic [3:0] BASE_RELEASE = 4'h2;
  localparam logic [3:0] METAL_REVISION = 4'h0;
  localparam logic [7:0] REVISION = {BASE_RELEASE, METAL_REVISION};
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

  // Write working registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
      pitch_stored <= '0;
      anchor <= '0;
      offset <= '0;
    end else if (write_enable) begin
      case (write_address)
        7'h01: enable <= write_data[0];
        7'h04: pitch_stored[7:0] <= write_data ^ PITCH_RESET[7:0];
        7'h05: pitch_stored[15:8] <= write_data ^ PITCH_RESET[15:8];
        7'h06: pitch_stored[23:16] <= write_data ^ PITCH_RESET[23:16];
        7'h08: anchor[7:0] <= write_data;
        7'h09: anchor[15:8] <= write_data;
        7'h0A: anchor[23:16] <= write_data;
        default: ;
      endcase
      for (int row = 0; row < ROWS; row++) begin
        if (write_address == 7'h10 + 7'(2 * row)) begin
          offset[row][7:0] <= write_data;
        end
        if (write_address == 7'h11 + 7'(2 * row)) begin
          offset[row][15:8] <= write_data;
        end
      end
    end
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
