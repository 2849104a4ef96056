include = "signoff/demod.limits.toml"
design = "designs/demod.json"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# CORNERS
# The kit's own cell Liberty, which the flow, the hand-off views and chip
# integration read, in place of the older copy in the flow platform's folder
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[files]
synth = "build/demod/1_synth.v"
def = "build/demod/6_final.def"
gds = "build/demod/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Not in the partition: the top's frame and alignment buffers, named so that
# the partition's bench, which runs inside the top, finds their model
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode holds the synchronized reset inactive and the tester holds rst_n high, so only the synchronizer's own flops see it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the partition's own two-stage synchronizer"

# Port budgets of the specification's partition budget table
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.29]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.64]
output_ns = [0.0, 4.64]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 4.64]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 4.64]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.64]
output_ns = [0.0, 4.64]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20
