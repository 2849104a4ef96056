CHECKS := $(BUILD)/checks

.PHONY: check-scan-demod check-scan-tcdemod check-x-demod check-x-tcdemod check-cells check-reset-crossing

# NETLISTS
# Every check takes the placed netlists unless others are named, such as
# DEMOD_NETLIST=build/demod/6_final.v TCDEMOD_NETLIST=build/tcdemod/6_final.v
# for the routed ones. The top is always simulated with a partition netlist
# of the same stage.
DEMOD_NETLIST ?= $(CHECKS)/demod/3_place.v
TCDEMOD_NETLIST ?= $(CHECKS)/tcdemod/3_place.v

$(CHECKS)/demod/3_place.v: $(DEMOD)/3_place.odb flow/lib/netlist.tcl
	mkdir -p $(@D)
	$(call layout,flow/lib/netlist.tcl,$(@D)/3_place_netlist.log,FLOW_DB=$< FLOW_NETLIST=$@ FLOW_DROP_PORTS=)

$(CHECKS)/tcdemod/3_place.v: private TECH := $(TOP_TECH)
$(CHECKS)/tcdemod/3_place.v: $(TOP)/3_place.odb $(TOP_TECH)/tech.tcl flow/lib/netlist.tcl
	mkdir -p $(@D)
	$(call layout,flow/lib/netlist.tcl,$(@D)/3_place_netlist.log,FLOW_DB=$< FLOW_NETLIST=$@ FLOW_DROP_PORTS=)

# Each run has its own folder, named after the level and the netlist
check_stage = $(basename $(notdir $(1)))
CHECK_SCRIPTS := scripts/netlist.py

# KIT MODELS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The kit's macros: the design's own hardened blocks have a design file of
# their own and are simulated as their netlist
MACROS := $(filter-out $(basename $(notdir $(wildcard designs/*.json))),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'))
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# SCAN SHIFT
# Every chain is traced from its scan input through the SCD pins, and a
# pattern longer than the longest chain is shifted through all of them at
# the 50 ns shift period with test_mode and scan_en high.
SHIFT_SETTINGS := --set rst_n=1 --set test_mode=1 --set scan_en=1

# $(call scan_flush,folder,top,netlists,clocks and settings)
define scan_flush
$(if $(value simulate),,$(error the tool layer defines no simulate macro))
rm -rf $(1)
mkdir -p $(1)
python3 scripts/scan_flush.py trace --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) --models $(SIM_MODELS) \
	$(4) --chains $(1)/chains.txt --bench $(1)/scan_flush.sv --files $(1)/files.f
$(call simulate,$(1)/files.f,scan_flush,$(1)/simulation.log)
python3 scripts/scan_flush.py judge --chains $(1)/chains.txt --log $(1)/simulation.log
endef

check-scan-demod: $(DEMOD_NETLIST) scripts/scan_flush.py $(CHECK_SCRIPTS)
	$(call scan_flush,$(CHECKS)/scan-demod-$(call check_stage,$<),demod,$(DEMOD_NETLIST),--clock clk $(SHIFT_SETTINGS))

check-scan-tcdemod: $(TCDEMOD_NETLIST) $(DEMOD_NETLIST) scripts/scan_flush.py $(CHECK_SCRIPTS)
	$(call scan_flush,$(CHECKS)/scan-tcdemod-$(call check_stage,$<),tcdemod,$(TCDEMOD_NETLIST) $(DEMOD_NETLIST),--clock clk --clock reg_clk $(SHIFT_SETTINGS) --set reg_rst_n=1)

# RESET
# Both resets are held for 16 core cycles from time 0 with the clocks
# running and every other input defined, then released. The control outputs
# are sampled for 512 core cycles from the eighth core cycle after release.
# By then every two-stage reset synchronizer has released its domain (the
# slowest, on reg_clk, takes up to four core cycles) and the output
# registers have been clocked. Data outputs are not checked. scan_out is
# left out because in func mode it shows the last flop of each chain, which
# may hold data that is never reset.

# $(call xcheck,folder,top,netlists,ports)
define xcheck
$(if $(value simulate),,$(error the tool layer defines no simulate macro))
rm -rf $(1)
mkdir -p $(1)
python3 scripts/xcheck.py bench --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) --models $(SIM_MODELS) \
	--design design.json --set test_mode=0 --set scan_en=0 $(4) --ignore scan_out --reset-cycles 16 --settle 8 --cycles 512 \
	--bench $(1)/xcheck.sv --files $(1)/files.f --controls $(1)/controls.txt
$(call simulate,$(1)/files.f,xcheck,$(1)/simulation.log)
python3 scripts/xcheck.py judge --controls $(1)/controls.txt --log $(1)/simulation.log
endef

check-x-demod: $(DEMOD_NETLIST) scripts/xcheck.py $(CHECK_SCRIPTS) design.json
	$(call xcheck,$(CHECKS)/x-demod-$(call check_stage,$<),demod,$(DEMOD_NETLIST),--control cfg_ack --control sym_valid --control 'stat_*')

TOP_CONTROLS := --set frm_ready=1 --set s_axi_bready=1 --set s_axi_rready=1 \
	--control frm_valid --control frm_last --control 'sts_*' \
	--control 's_axi_*ready' --control 's_axi_*valid' --control 's_axi_*resp'

check-x-tcdemod: $(TCDEMOD_NETLIST) $(DEMOD_NETLIST) scripts/xcheck.py $(CHECK_SCRIPTS) design.json
	$(call xcheck,$(CHECKS)/x-tcdemod-$(call check_stage,$<),tcdemod,$(TCDEMOD_NETLIST) $(DEMOD_NETLIST),$(TOP_CONTROLS))

# CELL LISTS
# The synthesized netlists and the two named above. The partition is a cell
# of the top.
CELL_NETLISTS ?= $(DEMOD)/1_synth.v $(TOP)/1_synth.v $(DEMOD_NETLIST) $(TCDEMOD_NETLIST)

check-cells: $(CELL_NETLISTS) $(TECH)/tech.tcl scripts/check_cells.py $(CHECK_SCRIPTS) design.json
	python3 scripts/check_cells.py --lists $(wildcard $(TECH)/cells_*.txt) --design design.json --block demod $(CELL_NETLISTS)

# RESETS AGAINST THE CLOCK CROSSING
# No register cleared or set asynchronously by one clock's reset may be
# read by a register of the other clock. Run on the synthesized top and on
# the netlist named by RESET_NETLIST.
RESET_NETLIST ?= $(TOP)/1_synth.v

check-reset-crossing: $(RESET_NETLIST) $(TECH)/tech.tcl scripts/check_reset_crossing.tcl
	env CHECK_TECH=$(TECH) CHECK_NETLIST=$(RESET_NETLIST) CHECK_REPORTS=$(CHECKS)/reset_crossing/$(call check_stage,$(RESET_NETLIST)) \
		CHECK_PARTITION_LIB=$(CHECK_VIEWS)/demod_slow.lib \
		sta -no_init -no_splash -threads 1 -exit scripts/check_reset_crossing.tcl

# RESET ASSERTION TIMING
# The core reset is applied on a clock edge and reaches the registers
# through their asynchronous clears. Flat, with timing through the clears,
# each change it causes at an SRAM input or an output pin must settle within
# the cycle. Reads the routed netlists and extraction of both levels.
RESET_TIMING_CHECKS := check-reset-timing-slow check-reset-timing-typ check-reset-timing-fast
.PHONY: check-reset-timing $(RESET_TIMING_CHECKS)
check-reset-timing: $(RESET_TIMING_CHECKS)

$(RESET_TIMING_CHECKS): check-reset-timing-%:
	mkdir -p $(PHYS)/reset
	$(call phys_run,$(PHYS)/reset/$*.log,env $(call flat_env,func,$*,$(PHYS)/reset/$*) \
		sta -no_init -no_splash -threads 2 -exit scripts/reset_timing.tcl)

# HAND-RUN CASES
# The bench's cases that stay outside the sign-off runs for their length,
# run on the RTL at seed 1: R3's frame lengths, R2's Doppler at every rate
# and on a subcarrier, R7 with a 40-codeblock CLTU, and the SNR estimate's
# acquisition at 8 ksymbol/s. A case passes when
# its last line is BENCH PASS.
HAND := $(CHECKS)/hand
HAND_CASES := frame_length doppler_rates doppler_subcarrier relock_long snr_acquisition
HAND_ARGS_frame_length := +test=frame_length
HAND_ARGS_doppler_rates := +test=doppler +rates=all
HAND_ARGS_doppler_subcarrier := +test=doppler +rates=subcarrier
HAND_ARGS_relock_long := +test=relock_polarity +relock_case=relock_long
HAND_ARGS_snr_acquisition := +test=snr_acquisition
BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: hand-cases $(addprefix hand-,$(HAND_CASES))
hand-cases: $(addprefix hand-,$(HAND_CASES))

$(HAND)/files.f: design.json
	mkdir -p $(HAND)
	printf '%s\n' $(SIM_MODELS) $(abspath $(BENCH_FILES)) > $@

$(addprefix hand-,$(HAND_CASES)): hand-%: $(HAND)/files.f
	$(call simulate,$(HAND)/files.f,tcdemod_tb,$(HAND)/$*.log,$(HAND_ARGS_$*) +period_ns=7.142)
	tail -1 $(HAND)/$*.log | grep -qx 'BENCH PASS' || (tail -5 $(HAND)/$*.log; echo "FAIL hand case $*"; false)
	echo "PASS hand case $*: $$(grep -h 'BENCH SUMMARY' $(HAND)/$*.log | tail -1)"

# SNR CLEAR AT THE PARTITION PORTS
# The partition's RTL locks on a clean signal at 256 ksymbol/s, and lock is
# taken away by LOCK_CONFIG (each lock alone) and by removing the signal.
# The status ports are checked cycle by cycle around each loss.
SNR_CLEAR := $(BUILD)/unit/snr_clear
SNR_CLEAR_BENCH := tests/unit/demod_snr/snr_clear_tb.sv
PARTITION_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/demod.json"))["files"]))')

.PHONY: unit-snr-clear unit-snr-clear-late

$(SNR_CLEAR)/files.f: designs/demod.json
	mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(abspath $(PARTITION_FILES) $(SNR_CLEAR_BENCH)) > $@

unit-snr-clear: $(SNR_CLEAR)/files.f $(PARTITION_FILES) $(SNR_CLEAR_BENCH)
	$(call simulate,$<,snr_clear_tb,$(SNR_CLEAR)/simulation.log)
	tail -1 $(SNR_CLEAR)/simulation.log | grep -qx 'BENCH PASS' || (tail -5 $(SNR_CLEAR)/simulation.log; echo "FAIL unit-snr-clear"; false)
	echo "PASS unit-snr-clear: $$(grep -c ' fell at cycle ' $(SNR_CLEAR)/simulation.log) losses of lock checked"

# The same bench on a copy of the RTL whose estimator sees the lock one
# cycle late. The target passes only when the bench fails the copy on the
# clear's cycle.
SNR_CLEAR_LATE := $(BUILD)/unit/snr_clear_late

unit-snr-clear-late: $(PARTITION_FILES) $(SNR_CLEAR_BENCH) tests/unit/demod_snr/late_clear.patch
	rm -rf $(SNR_CLEAR_LATE)
	mkdir -p $(SNR_CLEAR_LATE)
	cp -r rtl $(SNR_CLEAR_LATE)/rtl
	patch -s -p1 -d $(SNR_CLEAR_LATE) < tests/unit/demod_snr/late_clear.patch
	printf '%s\n' $(SIM_MODELS) $(abspath $(addprefix $(SNR_CLEAR_LATE)/,$(PARTITION_FILES)) $(SNR_CLEAR_BENCH)) > $(SNR_CLEAR_LATE)/files.f
	if $(call simulate,$(SNR_CLEAR_LATE)/files.f,snr_clear_tb,$(SNR_CLEAR_LATE)/simulation.log); then \
		echo "FAIL unit-snr-clear-late: the bench passed the late clear"; false; fi
	tail -1 $(SNR_CLEAR_LATE)/simulation.log | grep -q '^BENCH FAIL' && grep -q 'cycle P+1 stat_snr_valid 0' $(SNR_CLEAR_LATE)/simulation.log \
		|| (echo "FAIL unit-snr-clear-late: the bench did not fail on the clear's cycle"; false)
	echo "PASS unit-snr-clear-late: the late clear fails the bench, $$(tail -1 $(SNR_CLEAR_LATE)/simulation.log)"

# ACQUISITION AID AGAINST THE MODEL
# costas_loop alone, one CIC sample every 16 cycles, with the model's
# frequency word, aid_active and aid stage after every sample, through
# handovers and every kind of restart.
COSTAS_AID := $(BUILD)/unit/costas_aid
COSTAS_AID_BENCH := tests/unit/demod_loops/costas_aid_tb.sv
COSTAS_AID_SCRIPT := tests/unit/demod_loops/aid_stimulus.py

.PHONY: unit-costas-aid

unit-costas-aid: rtl/demod/costas_loop.sv $(COSTAS_AID_BENCH) $(COSTAS_AID_SCRIPT) model/demod_model.py
	mkdir -p $(COSTAS_AID)
	python3 $(COSTAS_AID_SCRIPT) --out $(COSTAS_AID) > $(COSTAS_AID)/stimulus.log || (cat $(COSTAS_AID)/stimulus.log; false)
	printf '%s\n' $(abspath rtl/demod/costas_loop.sv $(COSTAS_AID_BENCH)) > $(COSTAS_AID)/files.f
	$(call simulate,$(COSTAS_AID)/files.f,costas_aid_tb,$(COSTAS_AID)/simulation.log,+dir=$(abspath $(COSTAS_AID)))
	grep -q '^PASS' $(COSTAS_AID)/simulation.log || (grep -m 10 MISMATCH $(COSTAS_AID)/simulation.log; echo "FAIL unit-costas-aid"; false)
	echo "PASS unit-costas-aid: $$(grep '^PASS' $(COSTAS_AID)/simulation.log); $$(grep -c '^sample' $(COSTAS_AID)/stimulus.log) handovers and restarts"

# REGISTER-PORT RESET AND CHANNEL LOSS AT THE BLOCK PORTS
# reg_rst_n pulses between and across reg_clk edges at both phases of
# reg_clk, and the selected channel disabled inside a CLTU, with another
# channel aligned, with none, and with MANUAL set. TOP_PORTS_TEST picks one
# of reg_reset, switch, abandon and manual. TOP_PORTS_RTL names the checkout
# whose RTL is simulated.
TOP_PORTS := $(BUILD)/unit/top_ports
TOP_PORTS_BENCH := tests/unit/tcdemod_ports/axi_lite_monitor.sv tests/unit/tcdemod_ports/tcdemod_ports_tb.sv
TOP_PORTS_RTL ?= .
TOP_PORTS_TEST ?= all
TOP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PORTS_RUN := $(TOP_PORTS)/$(TOP_PORTS_TEST)

.PHONY: unit-top-ports

unit-top-ports: $(TOP_PORTS_BENCH) design.json
	rm -rf $(TOP_PORTS_RUN)
	mkdir -p $(TOP_PORTS_RUN)
	printf '%s\n' $(SIM_MODELS) $(abspath $(addprefix $(TOP_PORTS_RTL)/,$(TOP_RTL_FILES)) $(TOP_PORTS_BENCH)) > $(TOP_PORTS_RUN)/files.f
	$(call simulate,$(TOP_PORTS_RUN)/files.f,tcdemod_ports_tb,$(TOP_PORTS_RUN)/simulation.log,+test=$(TOP_PORTS_TEST)) \
		|| (grep -m 20 '^ERROR' $(TOP_PORTS_RUN)/simulation.log; echo "FAIL unit-top-ports $(TOP_PORTS_TEST)"; false)
	tail -1 $(TOP_PORTS_RUN)/simulation.log | grep -qx 'BENCH PASS' || (tail -3 $(TOP_PORTS_RUN)/simulation.log; echo "FAIL unit-top-ports $(TOP_PORTS_TEST)"; false)
	echo "PASS unit-top-ports $(TOP_PORTS_TEST): $$(grep -c ' failed 0 of ' $(TOP_PORTS_RUN)/simulation.log) pulse groups, $$(grep -c 'selection moved\|left the CLTU' $(TOP_PORTS_RUN)/simulation.log) channel losses"

# CHANNEL SELECTION INSIDE A CLTU
# The selector, decoder and frame output with each channel's symbols, locks,
# squelch and SNR driven directly. SELECTOR_CASE picks one of splice,
# squelched, manual, silence, chain, zero and sweep. SELECTOR_RTL names the
# checkout whose RTL is simulated, and SELECTOR_DEFINES adapts the bench to
# an older decoder port (+define+ABANDON_PORT=silent, or
# +define+NO_ABANDON_PORT where there is none).
SELECTOR := $(BUILD)/unit/selector
SELECTOR_BENCH := tests/unit/selector/selector_tb.sv
SELECTOR_RTL ?= .
SELECTOR_CASE ?= all
SELECTOR_DEFINES ?=
SELECTOR_RTL_FILES := rtl/common/clock_gate.sv rtl/common/sram_1p_256x32.sv rtl/top/channel_select.sv \
	rtl/top/cltu_decoder.sv rtl/top/frame_output.sv
SELECTOR_RUN := $(SELECTOR)/$(SELECTOR_CASE)

.PHONY: unit-selector

unit-selector: $(SELECTOR_BENCH)
	rm -rf $(SELECTOR_RUN)
	mkdir -p $(SELECTOR_RUN)
	printf '%s\n' $(SIM_MODELS) $(abspath $(addprefix $(SELECTOR_RTL)/,$(SELECTOR_RTL_FILES)) $(SELECTOR_BENCH)) > $(SELECTOR_RUN)/files.f
	$(call simulate,$(SELECTOR_RUN)/files.f,selector_tb,$(SELECTOR_RUN)/simulation.log,+case=$(SELECTOR_CASE) $(SELECTOR_DEFINES)) \
		|| (grep -m 20 '^ERROR\|FAILED' $(SELECTOR_RUN)/simulation.log; echo "FAIL unit-selector $(SELECTOR_CASE)"; false)
	tail -1 $(SELECTOR_RUN)/simulation.log | grep -qx 'BENCH PASS' \
		|| (grep -m 40 '^ERROR\|FAILED' $(SELECTOR_RUN)/simulation.log; tail -2 $(SELECTOR_RUN)/simulation.log; echo "FAIL unit-selector $(SELECTOR_CASE)"; false)
	echo "PASS unit-selector $(SELECTOR_CASE): $$(grep 'selector cases:' $(SELECTOR_RUN)/simulation.log)"

# ACQUISITION AT THE PARTITION PORTS
# The partition's RTL with the loop design's 256 ksymbol/s direct values
# acquires an uplink that arrives while the aid searches on zero input,
# locks again after a fade, and acquires at 10 dB Es/N0 near the edge of the
# Doppler envelope, each within the allowance and holding lock to the end of
# the run. The alternating set repeats the draws of the alternating pattern
# at 10 dB on which the aid of commit 1b07c78 missed the allowance, and
# passes only when every case passes.
# acquisition-rates runs the envelope's edge at every direct rate, outside
# CI. ACQUISITION_RTL names another RTL folder to run the same benches on,
# and ACQUISITION_ARGS adds plusargs, such as +aid_config=00090003 for a
# design whose loop design gave other AID_CONFIG values.
ACQUISITION := $(BUILD)/unit/acquisition
ACQUISITION_BENCH := tests/unit/demod_acquisition/acquisition_tb.sv
ACQUISITION_RTL ?= rtl
ACQUISITION_FILES = $(abspath $(patsubst rtl/%,$(ACQUISITION_RTL)/%,$(PARTITION_FILES)) $(ACQUISITION_BENCH))
ACQUISITION_RATES := 0 1 2 3
ACQUISITION_ARGS ?=

# $(call acquisition_list,name): the run's file list, written anew, since
# ACQUISITION_RTL may name another folder from one make to the next
acquisition_list = mkdir -p $(ACQUISITION) && printf '%s\n' $(SIM_MODELS) $(ACQUISITION_FILES) > $(ACQUISITION)/$(1).f

# $(call acquisition_run,name,plusargs): a failed run prints its case lines
define acquisition_run
$(call acquisition_list,$(1))
$(call simulate,$(ACQUISITION)/$(1).f,acquisition_tb,$(ACQUISITION)/$(1).log,$(2) $(ACQUISITION_ARGS)) || (grep -h '^CASE FAIL' $(ACQUISITION)/$(1).log; false)
tail -1 $(ACQUISITION)/$(1).log | grep -qx 'BENCH PASS' || (tail -3 $(ACQUISITION)/$(1).log; echo "FAIL $(1)"; false)
echo "PASS $(1): $$(grep -h 'BENCH SUMMARY' $(ACQUISITION)/$(1).log)"
endef

.PHONY: unit-acquisition-late unit-acquisition-edge unit-acquisition-alternating acquisition-rates $(addprefix acquisition-rate-,$(ACQUISITION_RATES))

unit-acquisition-late: $(PARTITION_FILES) $(ACQUISITION_BENCH)
	$(call acquisition_run,late_uplink,+test=late_uplink)

unit-acquisition-alternating: $(PARTITION_FILES) $(ACQUISITION_BENCH)
	$(call acquisition_run,alternating_256k,+test=alternating_256k)

# A case that fails on a design stays in as a listed miss (README,
# weaknesses), and the target passes only while exactly the listed cases
# fail and the bench ran to its summary. No case is listed.
ACQUISITION_EDGE_MISSES :=

unit-acquisition-edge: $(PARTITION_FILES) $(ACQUISITION_BENCH)
	$(call acquisition_list,envelope_edge)
	-$(call simulate,$(ACQUISITION)/envelope_edge.f,acquisition_tb,$(ACQUISITION)/envelope_edge.log,+test=envelope_edge $(ACQUISITION_ARGS))
	grep -q '^BENCH SUMMARY' $(ACQUISITION)/envelope_edge.log || (tail -3 $(ACQUISITION)/envelope_edge.log; echo "FAIL envelope_edge: no summary"; false)
	failed="$$(sed -n 's/^CASE FAIL envelope_edge \([0-9]*\):.*/\1/p' $(ACQUISITION)/envelope_edge.log | sort -n | tr '\n' ' ' | sed 's/ $$//')"; \
	grep -h '^CASE FAIL' $(ACQUISITION)/envelope_edge.log; \
	if [ "$$failed" != "$(strip $(ACQUISITION_EDGE_MISSES))" ]; then \
		echo "FAIL envelope_edge: cases [$$failed] failed, the listed misses are [$(strip $(ACQUISITION_EDGE_MISSES))]"; false; fi
	echo "PASS envelope_edge: $$(grep -h 'BENCH SUMMARY' $(ACQUISITION)/envelope_edge.log); listed misses [$(strip $(ACQUISITION_EDGE_MISSES))]"

# Each rate runs alone, so make -j2 runs two side by side. A rate's failure
# is left for the summary, which lists every case and fails unless every
# rate's bench passed.
$(addprefix acquisition-rate-,$(ACQUISITION_RATES)): acquisition-rate-%: $(PARTITION_FILES) $(ACQUISITION_BENCH)
	$(call acquisition_list,rate_$*)
	-$(call simulate,$(ACQUISITION)/rate_$*.f,acquisition_tb,$(ACQUISITION)/rate_$*.log,+test=envelope_rates +rate=$* $(ACQUISITION_ARGS))

ACQUISITION_RATE_LOGS = $(foreach rate,$(ACQUISITION_RATES),$(ACQUISITION)/rate_$(rate).log)

acquisition-rates: $(addprefix acquisition-rate-,$(ACQUISITION_RATES))
	grep -h '^CASE ' $(ACQUISITION_RATE_LOGS)
	echo "acquisition-rates: $$(cat $(ACQUISITION_RATE_LOGS) | grep -c '^CASE PASS') of $$(cat $(ACQUISITION_RATE_LOGS) | grep -c '^CASE ') cases passed"
	failed=0; for log in $(ACQUISITION_RATE_LOGS); do \
		tail -1 $$log | grep -qx 'BENCH PASS' || { echo "FAIL $$log: $$(tail -1 $$log)"; failed=1; }; \
	done; [ $$failed -eq 0 ]
