`verilator_config
// Protection bits, write strobes and the spare scan inputs are unused by the specification
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tcdemod.sv" -match "*s_axi_awprot*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tcdemod.sv" -match "*s_axi_arprot*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tcdemod.sv" -match "*s_axi_wstrb*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tcdemod.sv" -match "*scan_in*"
// Registers are words, so the byte offset inside a word is ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/regfile.sv" -match "*s_axi_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/regfile.sv" -match "*s_axi_araddr*"
// Kit models are read as they are
lint_off -file "*/sg13g2_s*"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_*"
// The synchronized resets also disable the assertions
lint_off -rule SYNCASYNCNET -file "*rtl/top/tcdemod.sv" -match "*core_rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/tcdemod.sv" -match "*port_rst_n*"
