`verilator_config

// Kit models
lint_off -file "*/sg13g2_s*"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_*"

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/demod/demod.sv" -match "*scan_in*"

// The reset is read synchronously only by the assertions' disable condition
lint_off -rule SYNCASYNCNET -file "*rtl/demod/demod.sv" -match "*reset_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/demod/nco_mixer.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/demod/cic_decimator.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/demod/matched_filter.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/demod/demod_regs.sv" -match "*rst_n*"
