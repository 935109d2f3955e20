// Deskew back end, four-macro buffer

module deskew_back
  import swath_deskew_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   column_valid,
  input  logic [111:0]           column_samples,
  input  logic [7:0]             launch_valid,
  input  logic [7:0][9:0]        launch_address,
  input  logic [7:0][24:0]       launch_distance,
  input  logic [27:0]            launch_reciprocal,
  input  logic                   launch_bank,
  input  logic                   sweep_claim,
  input  logic                   claim_bank,
  input  logic                   claim_reverse,
  input  logic [15:0]            claim_line_base,
  output logic [1:0]             bank_free,
  input  logic                   swath_complete,
  input  logic                   complete_bank,
  output logic                   pixel_valid,
  input  logic                   pixel_ready,
  output logic [63:0]            pixel_data,
  output logic [15:0]            pixel_line,
  output logic                   pixel_last
);

  localparam int ROWS_PER_LANE = ROWS / LANES;

  logic [ROWS-1:0][3:0][13:0]    samples;
  logic [ROWS-1:0]               held_valid;
  logic [ROWS-1:0][9:0]          held_address;
  logic [ROWS-1:0][24:0]         held_distance;
  logic [LANES-1:0][3:0][13:0]   first_samples;
  logic [LANES-1:0][24:0]        first_distance;
  logic [LANES-1:0][27:0]        held_reciprocal;
  logic                          held_bank;
  logic [COLUMN_CYCLES-1:0]      launch_slot;
  logic [COLUMN_CYCLES-1:0]      slot_next;

  logic [LANES-1:0]              request_valid;
  logic [LANES-1:0]              request_bank;
  logic [LANES-1:0][2:0]         request_row;
  logic [LANES-1:0][9:0]         request_address;
  logic [LANES-1:0][15:0]        write_data;
  logic [LANES-1:0][3:0]         write_group;

  logic                          read_active;
  logic                          read_bank;
  logic                          read_reverse;
  logic [15:0]                   read_line_base;
  logic                          read_request;
  logic [LANE_BITS-1:0]          read_lane;
  logic [MACRO_ADDRESS_BITS-1:0] read_address;
  logic                          read_last;
  logic [1:0][LANES-1:0][63:0]   read_data;
  logic [1:0][ROWS-1:0]          range_written;
  logic [1:0][ROWS-1:0][9:0]     range_first;
  logic [1:0][ROWS-1:0][9:0]     range_last;

  logic                          push_valid;
  logic [63:0]                   push_data;
  logic [15:0]                   push_line;
  logic                          push_last;
  logic [3:0]                    occupancy;

  sample_history u_history (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .column_valid      (column_valid),
    .column_samples    (column_samples),
    .launch_valid      (launch_valid),
    .launch_address    (launch_address),
    .launch_distance   (launch_distance),
    .launch_reciprocal (launch_reciprocal),
    .launch_bank       (launch_bank),
    .samples           (samples),
    .held_valid        (held_valid),
    .held_address      (held_address),
    .held_distance     (held_distance),
    .first_samples     (first_samples),
    .first_distance    (first_distance),
    .held_reciprocal   (held_reciprocal),
    .held_bank         (held_bank),
    .launch_slot       (launch_slot),
    .slot_next         (slot_next)
  );

  // Give each lane its own group of rows
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    interpolator_lane #(
      .LANE (lane)
    ) u_lane (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .launch_slot     (launch_slot),
      .samples         (samples[lane*ROWS_PER_LANE +: ROWS_PER_LANE]),
      .held_valid      (held_valid[lane*ROWS_PER_LANE +: ROWS_PER_LANE]),
      .held_address    (held_address[lane*ROWS_PER_LANE +: ROWS_PER_LANE]),
      .held_distance   (held_distance[lane*ROWS_PER_LANE +: ROWS_PER_LANE]),
      .slot_next       (slot_next),
      .first_samples   (first_samples[lane]),
      .first_distance  (first_distance[lane]),
      .held_reciprocal (held_reciprocal[lane]),
      .held_bank       (held_bank),
      .request_valid   (request_valid[lane]),
      .request_bank    (request_bank[lane]),
      .request_row     (request_row[lane]),
      .request_address (request_address[lane]),
      .write_data      (write_data[lane]),
      .write_group     (write_group[lane])
    );
  end

  swath_buffer u_buffer (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_row     (request_row),
    .request_address (request_address),
    .write_data      (write_data),
    .write_group     (write_group),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_lane       (read_lane),
    .read_address    (read_address),
    .sweep_claim     (sweep_claim),
    .claim_bank      (claim_bank),
    .read_data       (read_data),
    .range_written   (range_written),
    .range_first     (range_first),
    .range_last      (range_last)
  );

  bank_sequencer u_sequencer (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .sweep_claim     (sweep_claim),
    .claim_bank      (claim_bank),
    .claim_reverse   (claim_reverse),
    .claim_line_base (claim_line_base),
    .swath_complete  (swath_complete),
    .complete_bank   (complete_bank),
    .read_last       (read_last),
    .bank_free       (bank_free),
    .read_active     (read_active),
    .read_bank       (read_bank),
    .read_reverse    (read_reverse),
    .read_line_base  (read_line_base)
  );

  line_reader u_reader (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .read_active    (read_active),
    .read_bank      (read_bank),
    .read_reverse   (read_reverse),
    .read_line_base (read_line_base),
    .occupancy      (occupancy),
    .range_written  (range_written),
    .range_first    (range_first),
    .range_last     (range_last),
    .read_data      (read_data),
    .read_request   (read_request),
    .read_lane      (read_lane),
    .read_address   (read_address),
    .read_last      (read_last),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_line      (push_line),
    .push_last      (push_last)
  );

  output_queue u_queue (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_line   (push_line),
    .push_last   (push_last),
    .pixel_ready (pixel_ready),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_line  (pixel_line),
    .pixel_last  (pixel_last),
    .occupancy   (occupancy)
  );

endmodule
