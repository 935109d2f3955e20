# Swath deskew block sign-off configuration
include = "signoff/swath_deskew.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/swath_deskew.v"
def = "build/pnr/11_final.def"
gds = "build/pnr/11_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/swath_deskew_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swath_deskew_shift.sdc"]

[power]
workload = "run=sustained"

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
