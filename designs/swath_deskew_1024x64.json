{
  "top": "swath_deskew",
  "files": [
    "rtl/four_macro/swath_deskew_pkg.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/input_capture.sv",
    "rtl/serial_divider.sv",
    "rtl/encoder_tracker.sv",
    "rtl/reciprocal_unit.sv",
    "rtl/angle_normalizer.sv",
    "rtl/address_loop.sv",
    "rtl/sweep_control.sv",
    "rtl/deskew_front.sv",
    "rtl/sample_history.sv",
    "rtl/interpolator_lane.sv",
    "rtl/four_macro/sram_1024x64.sv",
    "rtl/four_macro/swath_buffer.sv",
    "rtl/bank_sequencer.sv",
    "rtl/four_macro/line_reader.sv",
    "rtl/output_queue.sv",
    "rtl/four_macro/deskew_back.sv",
    "rtl/revision_bit.sv",
    "rtl/four_macro/register_file.sv",
    "rtl/register_ring.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/swath_deskew.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swath_deskew_tb",
    "files": [
      "model/swath_deskew_model.sv",
      "tb/swath_deskew_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+run=sustained +revision=40",
      "+run=stall +seed=2 +revision=40",
      "+run=speeds +revision=40",
      "+run=speed_change +revision=40",
      "+run=overspeed +revision=40",
      "+run=ticks +revision=40",
      "+run=drop +revision=40",
      "+run=short +revision=40",
      "+run=alternate +revision=40",
      "+run=fr_compare +revision=40",
      "+run=ring +revision=40",
      "+run=reset +revision=40"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/swath_deskew_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/swath_deskew_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
