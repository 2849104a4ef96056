# CLOCKS
create_clock -name clk -period 7.142 [get_ports clk]

# reg_clk is clk divided by two outside the block, and its rising edges meet
# every other clk edge at the pins. It is a second clock in phase with clk, so
# paths between the two are timed on the nearest edges, 7.142 ns apart.
create_clock -name reg_clk -period 14.284 -waveform {0 7.142} [get_ports reg_clk]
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
# Functional mode holds scan test off, so the synchronized resets act and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is
# built, and from the clock pin before it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Samples from the RF front end
set sample_inputs [get_ports {smp*_i[*] smp*_q[*] smp*_valid}]
set_input_delay {*}$core_outside -max 2.9 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Frame stream and status to the command decoder
set_input_delay {*}$core_outside -max 3.2 [get_ports frm_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports frm_ready]
set decoder_outputs [get_ports {frm_data[*] frm_valid frm_last sts_*}]
set_output_delay {*}$core_outside -max 3.2 $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs

# AXI4-Lite register port
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*]
    s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$register_outside -max 7.1 $axi_inputs
set_input_delay {*}$register_outside -min 0.0 $axi_inputs
set_output_delay {*}$register_outside -max 7.1 $axi_outputs
set_output_delay {*}$register_outside -min 0.0 $axi_outputs

# Scan chains
# Scan ports carry nothing while scan_en is low, but the chains still pass
# through the scan inputs of the flops, so they are timed. The outside keeps
# 1 ns and leaves the rest to the 4.4 mm from the west end to partition 3.
# Chains 0 to 18 shift on clk and chain 19 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 1.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 1.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$register_outside -max 1.0 [get_ports {scan_in[19]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_outside -max 1.0 [get_ports {scan_out[19]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[19]}]

# RESETS
# rst_n is sampled on clk by a two-stage synchronizer, and reg_rst_n is
# asserted asynchronously and released through a two-stage synchronizer on
# reg_clk. Each pin is bounded at one core period, without clock latency,
# and has no hold check. The zero input delays only name their clocks.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$register_outside 0.0 [get_ports reg_rst_n]
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# PARTITION RESET
# The partitions' reset pins come from one register of the core reset
# sequence. The clears behind them must settle at the tap tables' inputs
# within the cycle (make check-reset-timing), so the route along the strip
# is held to 1.6 ns from the register's clock pin.
set_max_delay 1.6 -ignore_clock_latency -to [get_pins u_demod*/rst_n]
