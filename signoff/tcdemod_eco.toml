include = "signoff/tcdemod_eco.limits.toml"
design = "build/eco/design.json"
related_clocks = [["clk", "reg_clk"]]

# The edited partition's views, and its own sign-off run, which the levels
# check reads
[vars]
views = "build/demod_eco/views"
partition_run = "build/signoff/demod_eco"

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

# The top's own netlist and layout are release 1.3's, in a copy of its
# DEF. Its GDS is merged again with the edited partition's.
[files]
synth = "build/tcdemod/1_synth.v"
def = "build/tcdemod_eco/6_final.def"
gds = "build/tcdemod_eco/6_final.gds"

# RELEASE 1.3 AS THE START
# The top's own layout is release 1.3's: its DEF is a copy of 1.3's, and
# sign-off takes no start that equals the final layout. The start is
# therefore 1.3's netlist, written from its database, which holds the
# ports, the netlist, its logic and the clock tree; the placement, pins
# and wiring are held by the project's own comparison of the two DEFs
# (make check-top-unchanged).
[frozen]
start = "build/tcdemod/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

# The ECO's own targets at the top: none of the top's own cells changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The kit's extra DRC rules run on one core each and take hours on a die of
# over 6 mm2; a release leaves them out above 10,000 cells, and so does this
# level's every run. The partition's runs keep them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/tcdemod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcdemod_shift.sdc"]

[[macro]]
name = "demod"
lef = "$views/demod.lef"
gds = "build/demod_eco/6_final.gds"
lib = { slow = "$views/demod_slow.lib", typical = "$views/demod_typ.lib", fast = "$views/demod_fast.lib" }
report = "$partition_run/report.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register port ignores the protection bits and byte strobes and serves whole words, as the interface specification states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after a first global placement"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode holds the synchronized resets inactive and the tester holds both reset pins high, so only the synchronizers' own flops see them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is sampled on clk by a two-stage synchronizer and applied to the partitions and the top's core logic on clock edges"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register-port reset is asserted asynchronously and released through a two-stage synchronizer on reg_clk"

# Port budgets that the locked limits leave to the specification
[[timing.port]]
name = "frm_ready"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
