// Ping-pong swath buffer

module swath_buffer
  import swath_deskew_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,
  input  logic [LANES-1:0]                   request_valid,
  input  logic [LANES-1:0]                   request_bank,
  input  logic [LANES-1:0][2:0]              request_row,
  input  logic [LANES-1:0][9:0]              request_address,
  input  logic [LANES-1:0][15:0]             write_data,
  input  logic [LANES-1:0][3:0]              write_group,
  input  logic                               read_request,
  input  logic                               read_bank,
  input  logic [1:0]                         read_pair,
  input  logic [8:0]                         read_address,
  input  logic                               sweep_claim,
  input  logic                               claim_bank,
  output logic [1:0][ROWS/2-1:0][63:0]       read_data,
  output logic [1:0][ROWS-1:0]               range_written,
  output logic [1:0][ROWS-1:0][9:0]          range_first,
  output logic [1:0][ROWS-1:0][9:0]          range_last
);

  localparam int PAIRS = ROWS / 2;
  localparam int ROWS_PER_LANE = ROWS / LANES;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    // Macro ports, each driven straight from its own flops
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      localparam int WRITER = 2 * pair / ROWS_PER_LANE;

      logic        write_hit;
      logic        read_hit;
      logic        write_enable;
      logic        read_enable;
      logic [8:0]  address;
      logic [63:0] write_mask;

      assign write_hit = request_valid[WRITER] && (request_bank[WRITER] == 1'(bank)) && (request_row[WRITER][2:1] == 2'(pair));
      assign read_hit = read_request && (read_bank == 1'(bank)) && (read_pair == 2'(pair));

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          write_enable <= 1'b0;
          read_enable <= 1'b0;
        end else begin
          write_enable <= write_hit;
          read_enable <= read_hit;
        end
      end

      // Row 2m uses words 0 to 255, row 2m+1 words 256 to 511
      always_ff @(posedge core_clk) begin
        if (write_hit) begin
          address <= {request_row[WRITER][0], request_address[WRITER][9:2]};
        end else if (read_hit) begin
          address <= read_address;
        end
      end

      // Expand the pixel group into the bit mask
      for (genvar group = 0; group < 4; group++) begin : g_group
        assign write_mask[16*group +: 16] = {16{write_group[WRITER][group]}};
      end

      sram_512x64 u_sram (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .read_enable  (read_enable),
        .address      (address),
        .write_data   ({4{write_data[WRITER]}}),
        .write_mask   (write_mask),
        .read_data    (read_data[bank][pair])
      );

      // A bank is never written and read in the same cycle
      assert property (@(posedge core_clk) disable iff (!core_rst_n) !(write_hit && read_hit));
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
