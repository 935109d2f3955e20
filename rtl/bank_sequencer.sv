// Swath bank sequencer

module bank_sequencer
  import swath_deskew_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sweep_claim,
  input  logic        claim_bank,
  input  logic        claim_reverse,
  input  logic [15:0] claim_line_base,
  input  logic        swath_complete,
  input  logic        complete_bank,
  input  logic        read_last,
  output logic [1:0]  bank_free,
  output logic        read_active,
  output logic        read_bank,
  output logic        read_reverse,
  output logic [15:0] read_line_base
);

  // Completion comes in the loop cycle (4) and the counter first holds its load in cycle 5
  localparam int CLOSE_CYCLES = SWAP_DELAY - 5;

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_WRITING,
    BANK_CLOSING,
    BANK_FULL,
    BANK_READING
  } bank_state_t;

  bank_state_t [1:0] state;
  bank_state_t [1:0] state_next;
  logic [1:0][3:0]   countdown;
  logic [1:0][3:0]   countdown_next;
  logic [1:0]        reverse;
  logic [1:0][15:0]  line_base;

  logic [1:0] claim;
  logic [1:0] complete;
  logic [1:0] swap;
  logic       reader_busy;
  logic       busy_bank;
  logic       start;

  for (genvar bank = 0; bank < 2; bank++) begin : g_event
    assign claim[bank] = sweep_claim && (claim_bank == 1'(bank));
    assign complete[bank] = swath_complete && (complete_bank == 1'(bank));
    assign swap[bank] = (state[bank] == BANK_CLOSING) && (countdown[bank] == 4'd0);
    assign bank_free[bank] = (state[bank] == BANK_FREE) || ((state[bank] == BANK_READING) && read_last);
  end

  // Start the reader at once on a swap that finds it idle
  assign reader_busy = (state[0] == BANK_READING) || (state[1] == BANK_READING);
  assign busy_bank = (state[1] == BANK_READING);
  assign start = !reader_busy && (swap[0] || swap[1]);
  assign read_active = reader_busy || start;
  assign read_bank = reader_busy ? busy_bank : swap[1];
  assign read_reverse = reverse[read_bank];
  assign read_line_base = line_base[read_bank];

  // Step each bank through free, writing, closing, full and reading
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      state_next[bank] = state[bank];
      countdown_next[bank] = countdown[bank];
      case (state[bank])
        BANK_FREE: begin
          if (claim[bank]) begin
            state_next[bank] = BANK_WRITING;
          end
        end
        BANK_WRITING: begin
          if (complete[bank]) begin
            state_next[bank] = BANK_CLOSING;
            countdown_next[bank] = 4'(CLOSE_CYCLES);
          end
        end
        BANK_CLOSING: begin
          if (countdown[bank] != 4'd0) begin
            countdown_next[bank] = countdown[bank] - 4'd1;
          end else if (!reader_busy || read_last) begin
            state_next[bank] = BANK_READING;
          end else begin
            state_next[bank] = BANK_FULL;
          end
        end
        BANK_FULL: begin
          if (read_last) begin
            state_next[bank] = BANK_READING;
          end
        end
        BANK_READING: begin
          if (read_last) begin
            state_next[bank] = claim[bank] ? BANK_WRITING : BANK_FREE;
          end
        end
        default: begin
          state_next[bank] = BANK_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= {BANK_FREE, BANK_FREE};
      countdown <= '0;
    end else begin
      state <= state_next;
      countdown <= countdown_next;
    end
  end

  // Store the sweep's direction and line base with its bank
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reverse <= '0;
      line_base <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (claim[bank]) begin
          reverse[bank] <= claim_reverse;
          line_base[bank] <= claim_line_base;
        end
      end
    end
  end

  // Claims and completions must find the bank in the matching state
  assert property (@(posedge core_clk) disable iff (!core_rst_n) sweep_claim |-> bank_free[claim_bank]);
  assert property (@(posedge core_clk) disable iff (!core_rst_n) swath_complete |-> (state[complete_bank] == BANK_WRITING));

endmodule
