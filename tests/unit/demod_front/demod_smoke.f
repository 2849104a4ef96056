-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/sram_2p_256x32.sv
rtl/common/sram_1p_256x16.sv
rtl/demod/nco_mixer.sv
rtl/demod/cic_decimator.sv
rtl/demod/matched_filter.sv
rtl/demod/costas_loop.sv
rtl/demod/timing_loop.sv
rtl/demod/lock_detect.sv
rtl/demod/snr_estimator.sv
rtl/demod/demod_regs.sv
rtl/demod/demod.sv
tests/unit/demod_front/demod_smoke_tb.sv
