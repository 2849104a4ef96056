include = "signoff/tcdemod.limits.toml"
design = "design.json"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/tcdemod/1_synth.v"
def = "build/tcdemod/6_final.def"
gds = "build/tcdemod/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcdemod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcdemod_shift.sdc"]

[[macro]]
name = "demod"
lef = "build/demod/views/demod.lef"
gds = "build/demod/6_final.gds"
lib = { slow = "build/demod/views/demod_slow.lib", typical = "build/demod/views/demod_typ.lib", fast = "build/demod/views/demod_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after a first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers on their own clocks"
