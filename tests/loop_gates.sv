// Clock gates of the row loops, the history and the lanes' reciprocal copies

`timescale 1ns / 1ps

package loop_gate_record;

  localparam int ROWS = 8;
  localparam int KINDS = 5;
  localparam int ADDRESS = 0;
  localparam int CENTRE = 1;
  localparam int LAUNCH_ADDRESS = 2;
  localparam int LAUNCH_DISTANCE = 3;
  localparam int HISTORY = 4;
  localparam string NAMES[KINDS] = '{"address", "centre", "launch address", "launch distance", "history"};

  int found[ROWS][KINDS];
  int pulses[ROWS][KINDS];

  // Each row's row angle gate and each lane's reciprocal gate, which the relief added
  localparam int LANES = 2;
  int found_row_angle[ROWS];
  int pulses_row_angle[ROWS];
  int found_reciprocal[LANES];
  int pulses_reciprocal[LANES];

  function automatic int position(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

endpackage

// One clock gate cell, named by its place in the design
// The place is read from the instance path, which keeps the row loop's names in the RTL and in a
// flattened netlist alike.
module loop_gate_probe (
  input  logic GCLK
);
  import loop_gate_record::*;

  int row = -1;
  int kind = -1;
  int angle_row = -1;
  int lane = -1;

  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = position(path, "g_row[");
    if (at >= 0 && path.substr(at + 7, at + 7) == "]") begin
      row = path.substr(at + 6, at + 6).atoi();
      if (position(path, "u_loop.u_address_gate") >= 0) kind = ADDRESS;
      else if (position(path, "u_loop.u_centre_gate") >= 0) kind = CENTRE;
      else if (position(path, "u_loop.u_launch_address_gate") >= 0) kind = LAUNCH_ADDRESS;
      else if (position(path, "u_loop.u_launch_distance_gate") >= 0) kind = LAUNCH_DISTANCE;
      else if (position(path, "u_history.g_row[") >= 0 && position(path, "u_gate") >= 0) kind = HISTORY;
      else if (position(path, "u_loop.u_row_angle_gate") >= 0) angle_row = row;
    end
    at = position(path, "u_history.g_lane[");
    if (at >= 0 && position(path, "u_reciprocal_gate") >= 0 && path.substr(at + 18, at + 18) == "]")
      lane = path.substr(at + 17, at + 17).atoi();
    if (kind >= 0) found[row][kind]++;
    if (angle_row >= 0) found_row_angle[angle_row]++;
    if (lane >= 0 && lane < LANES) found_reciprocal[lane]++;
  end

  always @(posedge GCLK) begin
    if (kind >= 0) pulses[row][kind]++;
    if (angle_row >= 0) pulses_row_angle[angle_row]++;
    if (lane >= 0 && lane < LANES) pulses_reciprocal[lane]++;
  end

endmodule

// Gated clock pulses of each cycle against the model's gate conditions
module loop_gate_check;
  import loop_gate_record::*;

  longint checked = 0;
  longint open_cycles[KINDS];
  longint unjudged_cycles = 0;
  longint unjudged_gates = 0;
  longint window_start = 0;
  bit window_open = 0;
  int mismatches = 0;
  bit cells_checked = 0;
  realtime last_check = 0;

  // The row angle gate opens a cycle ahead of the history's, when its column is accepted, and in the
  // eight cycles of a row offset reload, which every sweep start sets off in sweep control: the
  // reload's cycles are counted from the start column's loop cycle, in which the model starts the sweep.
  localparam int RELOAD_FIRST = 2;
  localparam int RELOAD_CYCLES = 8;
  bit previous_checked = 0;
  int previous_row_angle[ROWS];
  int last_sweep_number = 0;
  longint sweep_started = -1000;
  longint row_angle_cycles = 0;
  longint reload_cycles = 0;
  longint reciprocal_open = 0;

  // The row angle gate's pulses of the cycle before, against the model's next history gate
  function automatic bit row_angle_expected(swath_deskew_model::core_model model);
    longint since = checked - 1 - sweep_started;
    return model.history_gate || (since >= RELOAD_FIRST && since < RELOAD_FIRST + RELOAD_CYCLES);
  endfunction

  function automatic bit expected(swath_deskew_model::core_model model, int row, int kind);
    case (kind)
      ADDRESS, CENTRE: return model.loop_gate[row];
      LAUNCH_ADDRESS, LAUNCH_DISTANCE: return model.launch_gate;
      default: return model.history_gate;
    endcase
  endfunction

  // After a preset beyond the grid the model states the address and centre gates only where a column or a
  // preset opens them, until the loops are next idle
  function automatic bit judged(swath_deskew_model::core_model model, int row, int kind);
    return (kind != ADDRESS && kind != CENTRE) || model.loop_gate_known[row];
  endfunction

  // Count the gates left unjudged, and report each stretch after a preset beyond the grid
  function automatic void count_unjudged(swath_deskew_model::core_model model);
    int gates = 0;
    for (int row = 0; row < ROWS; row++)
      for (int kind = 0; kind < KINDS; kind++)
        if (!judged(model, row, kind)) gates++;
    if (gates > 0) unjudged_cycles++;
    unjudged_gates += gates;
    if (model.centre_unknown && !window_open) begin
      window_open = 1;
      window_start = swath_deskew_tb.cycle - 1;
      $display("PROGRESS loop gates: cycle %0d: preset beyond the grid, address and centre gates judged only in column and preset cycles until the loops are idle",
               window_start);
    end else if (!model.centre_unknown && window_open) begin
      window_open = 0;
      $display("PROGRESS loop gates: cycle %0d: loops idle after %0d cycles, %0d cycles and %0d gate cycles left unjudged in this run",
               swath_deskew_tb.cycle - 1, swath_deskew_tb.cycle - 1 - window_start, unjudged_cycles, unjudged_gates);
    end
  endfunction

  // Compare at the falling edge, after the model has stepped through the cycle that the rising edge ended
  always @(negedge swath_deskew_tb.core_clk) begin
    if (!cells_checked) begin
      cells_checked = 1;
      for (int row = 0; row < ROWS; row++)
        for (int kind = 0; kind < KINDS; kind++)
          if (found[row][kind] != 1)
            $error("loop gates: %0d %s gates found for row %0d, where one is expected", found[row][kind], NAMES[kind], row);
      for (int row = 0; row < ROWS; row++)
        if (found_row_angle[row] != 1)
          $error("loop gates: %0d row angle gates found for row %0d, where one is expected", found_row_angle[row], row);
      for (int lane = 0; lane < LANES; lane++)
        if (found_reciprocal[lane] != 1)
          $error("loop gates: %0d reciprocal gates found for lane %0d, where one is expected", found_reciprocal[lane], lane);
    end

    // Skip a cycle in which the core reset changed, because the model then already holds the reset state
    if (swath_deskew_tb.checking && swath_deskew_tb.scan_en === 1'b0 && swath_deskew_tb.candidates.size() > 0
        && swath_deskew_tb.core_reset_changed < last_check) begin
      bit matched;
      matched = 0;
      checked++;
      // A core reset sets the model's sweep count back to zero, which starts no sweep
      if (swath_deskew_tb.candidates[0].sweep_number > last_sweep_number) sweep_started = checked;
      last_sweep_number = swath_deskew_tb.candidates[0].sweep_number;
      foreach (swath_deskew_tb.candidates[i]) begin
        bit same;
        same = 1;
        for (int row = 0; row < ROWS; row++)
          for (int kind = 0; kind < KINDS; kind++)
            if (judged(swath_deskew_tb.candidates[i], row, kind)
                && pulses[row][kind] != int'(expected(swath_deskew_tb.candidates[i], row, kind))) same = 0;
        for (int lane = 0; lane < LANES; lane++)
          if (pulses_reciprocal[lane] != int'(swath_deskew_tb.candidates[i].history_gate)) same = 0;
        if (previous_checked)
          for (int row = 0; row < ROWS; row++)
            if (previous_row_angle[row] != int'(row_angle_expected(swath_deskew_tb.candidates[i]))) same = 0;
        if (same) matched = 1;
      end
      if (pulses_reciprocal[0] != 0) reciprocal_open++;
      if (previous_checked) begin
        if (previous_row_angle[0] != 0) row_angle_cycles++;
        if (previous_row_angle[0] != 0 && !swath_deskew_tb.candidates[0].history_gate) reload_cycles++;
      end
      count_unjudged(swath_deskew_tb.candidates[0]);
      for (int kind = 0; kind < KINDS; kind++)
        if (pulses[0][kind] != 0) open_cycles[kind]++;
      if (!matched) begin
        mismatches++;
        if (mismatches <= 10) begin
          for (int row = 0; row < ROWS; row++)
            for (int kind = 0; kind < KINDS; kind++)
              if (judged(swath_deskew_tb.candidates[0], row, kind)
                  && pulses[row][kind] != int'(expected(swath_deskew_tb.candidates[0], row, kind)))
                $error("loop gates: cycle %0d: row %0d %s gate pulsed %0d times, the model's gate is %s",
                       swath_deskew_tb.cycle - 1, row, NAMES[kind], pulses[row][kind],
                       expected(swath_deskew_tb.candidates[0], row, kind) ? "open" : "closed");
          for (int lane = 0; lane < LANES; lane++)
            if (pulses_reciprocal[lane] != int'(swath_deskew_tb.candidates[0].history_gate))
              $error("loop gates: cycle %0d: lane %0d reciprocal gate pulsed %0d times, the model's history gate is %s",
                     swath_deskew_tb.cycle - 1, lane, pulses_reciprocal[lane],
                     swath_deskew_tb.candidates[0].history_gate ? "open" : "closed");
          if (previous_checked)
            for (int row = 0; row < ROWS; row++)
              if (previous_row_angle[row] != int'(row_angle_expected(swath_deskew_tb.candidates[0])))
                $error("loop gates: cycle %0d: row %0d row angle gate pulsed %0d times, where the next column cycle and a reload %0d cycles after the last sweep start give %s",
                       swath_deskew_tb.cycle - 2, row, previous_row_angle[row], checked - 1 - sweep_started,
                       row_angle_expected(swath_deskew_tb.candidates[0]) ? "open" : "closed");
        end
      end
      if (checked % 20000 == 0)
        $display("PROGRESS loop gates: %0d cycles, row 0 open in %0d address, %0d centre, %0d launch, %0d history, %0d row angle (%0d of them reloads) cycles, lane 0 reciprocal in %0d, %0d mismatched, %0d gate cycles unjudged",
                 checked, open_cycles[ADDRESS], open_cycles[CENTRE], open_cycles[LAUNCH_ADDRESS], open_cycles[HISTORY],
                 row_angle_cycles, reload_cycles, reciprocal_open, mismatches, unjudged_gates);
      previous_checked = 1;
      for (int row = 0; row < ROWS; row++) previous_row_angle[row] = pulses_row_angle[row];
    end else begin
      previous_checked = 0;
    end

    for (int row = 0; row < ROWS; row++)
      for (int kind = 0; kind < KINDS; kind++)
        pulses[row][kind] = 0;
    for (int row = 0; row < ROWS; row++) pulses_row_angle[row] = 0;
    for (int lane = 0; lane < LANES; lane++) pulses_reciprocal[lane] = 0;
    last_check = $realtime;
  end

endmodule

bind sg13g2_slgcp_1 loop_gate_probe u_loop_gate_probe (.GCLK(GCLK));
bind swath_deskew_tb loop_gate_check u_loop_gate_check ();
