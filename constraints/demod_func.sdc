# CLOCK
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds scan shift off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets the synchronized resets act
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# PORTS ON CLK
# The specification's partition port budgets, from the mean clock arrival
# at the partition's registers. Every port is registered at both ends.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set samples [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$outside -max 4.29 $samples
set_input_delay {*}$outside -min 0.0 $samples
set inputs [get_ports {cfg_addr[*] cfg_wdata[*] cfg_wr cfg_rd}]
set_input_delay {*}$outside -max 4.64 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set outputs [get_ports {cfg_ack cfg_rdata[*] sym_data[*] sym_valid stat_*}]
set_output_delay {*}$outside -max 4.64 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# SCAN PORTS
# The chains run through functional flops, so their ports move in this mode
# too and take the configuration ports' share.
set scan_ins [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 4.64 $scan_ins
set_input_delay {*}$outside -min 0.0 $scan_ins
set scan_outs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 4.64 $scan_outs
set_output_delay {*}$outside -min 0.0 $scan_outs

# RESET
# rst_n comes unsynchronized from the top and only clears the reset
# synchronizer, whose release is timed on clk. Its assertion is bounded
# to one cycle and has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
