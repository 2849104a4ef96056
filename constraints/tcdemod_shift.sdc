# CLOCKS
# The tester drives clk and reg_clk at 20 MHz with coincident edges.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The specification allows up to 0.3 ns of skew between the two clock pins
foreach {launch capture} {clk reg_clk reg_clk clk} {
    set_clock_uncertainty -setup 0.5 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 0.35 -from [get_clocks $launch] -to [get_clocks $capture]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan test holds every synchronized reset inactive. scan_en switches
# between shift and capture, so it is timed as an input rather than held,
# and both the scan and the data input of every flop are checked.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The tester keeps 40% of the shift period outside the block on every port.
# Functional ports reach the flops' data inputs while scan_en is free, so
# they take the same.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Ports on clk
set core_inputs [get_ports {scan_en smp*_i[*] smp*_q[*] smp*_valid frm_ready}]
set core_outputs [get_ports {frm_data[*] frm_valid frm_last sts_*}]
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports on reg_clk
set register_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready scan_in[19]}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*]
    s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
    scan_out[19]}]
set_input_delay {*}$register_outside -max 20.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 20.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# RESETS
# rst_n and reg_rst_n only reach the synchronizers, which scan test
# bypasses. Each is bounded at one functional core period from the pin,
# without clock latency, and has no hold check. The zero input delays only
# name their clocks.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$register_outside 0.0 [get_ports reg_rst_n]
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
