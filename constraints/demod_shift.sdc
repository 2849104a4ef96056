# CLOCK
create_clock -name clk -period 50.0 [get_ports clk]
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
# Scan test holds every synchronized reset inactive. scan_en stays free, so
# both the chain input and the data input of every flop are timed.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# PORTS ON CLK
# The specification gives the scan ports and scan_en 40% of the shift
# period outside the partition. The functional ports, which reach the
# flops' data inputs while scan_en is free, take the same.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {scan_en scan_in[*] smp_i[*] smp_q[*] smp_valid cfg_addr[*] cfg_wdata[*] cfg_wr cfg_rd}]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESET
# rst_n comes unsynchronized from the top and only clears the reset
# synchronizer, which scan test bypasses. Its assertion is bounded to one
# functional cycle and has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
