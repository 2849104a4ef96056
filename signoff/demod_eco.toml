include = "signoff/demod_eco.limits.toml"
design = "build/eco/designs/demod.json"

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

# The patched RTL, synthesized again, against which the edited netlist is
# proved
[files]
synth = "build/demod_eco/1_synth.v"
def = "build/demod_eco/6_final.def"
gds = "build/demod_eco/6_final.gds"

# RELEASE 1.3 AS THE START
# The SNR ECO adds cells in free sites and reroutes the nets that it
# touches. The partition's pins, their order, the outline, every placed
# cell and the clock tree stay those of release 1.3.
[frozen]
start = "build/demod/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own targets, from its design: eleven gates and copies, buffer
# trees for the two clear nets of about 80 loads at a fanout of 8, and
# room for a few repair cells; no start cell removed, resized or moved; the
# nets of the new cells, the restart tree's nets that lose pins, and their
# neighbours that the router redraws.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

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
