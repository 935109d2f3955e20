# Swath deskew block with four 1024x64 macros, sign-off configuration (115 MHz only)
# Every run of the testbench, of its loop gate check and of the deep start bench passes +revision=40, the
# derivative's REVISION, because the testbench expects 0x30 without it.
include = "signoff/swath_deskew_1024x64.limits.toml"
design = "designs/swath_deskew_1024x64.json"
patience = 3

[vars]
layout = "build/pnr_1024x64/12_eco"
stream = "build/pnr_1024x64/12_eco_fill"

[files]
synth = "build/synth_1024x64/swath_deskew_groups.v"
def = "$layout.def"
gds = "$stream.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/swath_deskew_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swath_deskew_shift.sdc"]

# Sign-off names a run after its plusargs, so the sustained run is named with its REVISION
[power]
workload = "run=sustained,revision=40"

# The row loops' and the sample history's gated clocks, held in every cycle to the model's gate conditions
# by a check bound into the testbench. The bench of the design may not reach inside the block, so the check
# runs as a bench of its own, which counts for mutants and coverage.
[[extra_bench]]
top = "swath_deskew_tb"
files = ["model/swath_deskew_model.sv", "tb/swath_deskew_tb.sv", "tests/loop_gates.sv"]
plusargs = ["+run=sustained +revision=40", "+run=speeds +revision=40", "+run=alternate +revision=40", "+run=short +revision=40",
  "+run=ticks +revision=40"]
timescale = "1ns/1ps"

# Sweeps that start deep inside the grid with sparse columns, held to the model by a bench of their own,
# which a missing row angle reload fails
[[extra_bench]]
top = "deep_starts_tb"
files = ["model/swath_deskew_model.sv", "tests/deep_starts_tb.sv"]
plusargs = ["+seed=1 +revision=40"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs released through their own synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester releases the resets"

[[coverage.exclude]]
module = "bank_sequencer"
text = ["default: begin"]
reason = "the bank state register holds only the five encoded states from reset on, so the three spare codes never occur"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge", "u_status.request", "u_status.acknowledge"]
reason = "toggle request and acknowledge of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage", "u_ring_reset.second_stage"]
reason = "each domain's synchronized reset, taken by the other domain through a two-flop synchronizer to clear its half of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config.committed"]
to = ["u_front.u_control.waiting_anchor", "u_front.u_control.waiting_enable", "u_front.u_control.waiting_offset", "u_front.u_control.waiting_pitch"]
reason = "the committed configuration is held until the acknowledge returns, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.held_dropped_sweeps", "u_status.held_speed_errors", "u_status.held_tick_errors"]
to = ["u_status.ring_dropped_sweeps", "u_status.ring_speed_errors", "u_status.ring_tick_errors"]
reason = "the counters are held until the acknowledge returns, and the ring side loads them on the synchronized request"

# Run the kit's extra rules in every sign-off. They add the latch-up tie distances, slits in wide
# metal, the least metal areas and end-cap enclosures, via spacing in large arrays and the width and
# spacing of fill shapes. On the filled stream they take about 50 minutes on one core, and about 20
# when sign-off has more than two cores to split them over. A release run leaves them out whatever
# this says. Density is not judged: Metal5 and TopMetal2 density are the chip's, because no Metal5
# filler fits between the reserved tracks and TopMetal2 over the block belongs to the chip.
[decks]
extra_rules = true
