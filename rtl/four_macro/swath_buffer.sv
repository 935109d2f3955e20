// Ping-pong swath buffer, one macro a lane

module swath_buffer
  import swath_deskew_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,
  input  logic [LANES-1:0]                       request_valid,
  input  logic [LANES-1:0]                       request_bank,
  input  logic [LANES-1:0][2:0]                  request_row,
  input  logic [LANES-1:0][9:0]                  request_address,
  input  logic [LANES-1:0][15:0]                 write_data,
  input  logic [LANES-1:0][3:0]                  write_group,
  input  logic                                   read_request,
  input  logic                                   read_bank,
  input  logic [LANE_BITS-1:0]                   read_lane,
  input  logic [MACRO_ADDRESS_BITS-1:0]          read_address,
  input  logic                                   sweep_claim,
  input  logic                                   claim_bank,
  output logic [1:0][LANES-1:0][63:0]            read_data,
  output logic [1:0][ROWS-1:0]                   range_written,
  output logic [1:0][ROWS-1:0][9:0]              range_first,
  output logic [1:0][ROWS-1:0][9:0]              range_last
);

  localparam int ROWS_PER_LANE = ROWS / LANES;
  localparam int ROW_BITS = $clog2(MACRO_ROWS);

  // A lane's rows must fill its macro exactly
  if ((MACRO_ROWS != ROWS_PER_LANE) || (MACRO_ROWS * 256 != 2 ** MACRO_ADDRESS_BITS)) begin : g_organization_check
    $error("swath buffer: %0d rows a lane do not fill a macro of %0d words", ROWS_PER_LANE, 2 ** MACRO_ADDRESS_BITS);
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    // Macro ports, each driven straight from its own flops
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                          write_hit;
      logic                          read_hit;
      logic                          write_enable;
      logic                          read_enable;
      logic [MACRO_ADDRESS_BITS-1:0] address;
      logic [63:0]                   write_mask;

      assign write_hit = request_valid[lane] && (request_bank[lane] == 1'(bank));
      assign read_hit = read_request && (read_bank == 1'(bank)) && (read_lane == LANE_BITS'(lane));

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          write_enable <= 1'b0;
          read_enable <= 1'b0;
        end else begin
          write_enable <= write_hit;
          read_enable <= read_hit;
        end
      end

      // Row 4j+k of lane j uses words 256k to 256k+255
      always_ff @(posedge core_clk) begin
        if (write_hit) begin
          address <= {request_row[lane][ROW_BITS-1:0], request_address[lane][9:2]};
        end else if (read_hit) begin
          address <= read_address;
        end
      end

      // Expand the pixel group into the bit mask
      for (genvar group = 0; group < 4; group++) begin : g_group
        assign write_mask[16*group +: 16] = {16{write_group[lane][group]}};
      end

      sram_1024x64 u_sram (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .read_enable  (read_enable),
        .address      (address),
        .write_data   ({4{write_data[lane]}}),
        .write_mask   (write_mask),
        .read_data    (read_data[bank][lane])
      );

      // A bank is never written and read in the same cycle
      assert property (@(posedge core_clk) disable iff (!core_rst_n) !(write_hit && read_hit));

      // A lane writes only its own rows, so the row's top bits are not decoded
      assert property (@(posedge core_clk) disable iff (!core_rst_n)
        request_valid[lane] |-> (int'(request_row[lane]) / ROWS_PER_LANE == lane));
    end

    // Record the range of addresses written in each row
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      localparam int WRITER = row / ROWS_PER_LANE;

      logic       range_hit;
      logic       range_clear;
      logic [9:0] address;

      assign range_hit = request_valid[WRITER] && (request_bank[WRITER] == 1'(bank)) && (request_row[WRITER] == 3'(row));
      assign range_clear = sweep_claim && (claim_bank == 1'(bank));
      assign address = request_address[WRITER];

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          range_written[bank][row] <= 1'b0;
          range_first[bank][row] <= '0;
          range_last[bank][row] <= '0;
        end else if (range_clear) begin
          range_written[bank][row] <= 1'b0;
        end else if (range_hit) begin
          range_written[bank][row] <= 1'b1;
          if (!range_written[bank][row] || (address < range_first[bank][row])) begin
            range_first[bank][row] <= address;
          end
          if (!range_written[bank][row] || (address > range_last[bank][row])) begin
            range_last[bank][row] <= address;
          end
        end
      end
    end
  end

endmodule
