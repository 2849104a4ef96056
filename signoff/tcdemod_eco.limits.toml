kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "frm_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_ksym_per_s"
min = 255.0

[[goal]]
figure = "die_area_um2"
max = 6010000
