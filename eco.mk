# RELEASE 1.4: THE SNR ECO
# Release 1.3's RTL, bench, model and scripts stay as they are and still
# build its layouts. The ECO's changes to the sources are patches in eco/,
# applied in the order of eco/series to a copy in $(ECO). The partition's
# routed 1.3 database is edited by a stage of its own, and the top keeps
# its 1.3 netlist, placement and wiring.
ECO := $(BUILD)/eco
DEMOD_ECO := $(BUILD)/demod_eco
TOP_ECO := $(BUILD)/tcdemod_eco
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series))
ECO_SOURCES := rtl tb model tests designs design.json
ECO_FROZEN := $(shell find $(ECO_SOURCES) -type f)

.PHONY: eco-sources demod-eco demod-eco-synth demod-eco-views tcdemod-eco eq-demod-eco picture-demod-eco

# PATCHED COPY
eco-sources: $(ECO)/applied

$(ECO)/applied: eco/series $(ECO_PATCHES) $(ECO_FROZEN) scripts/eco_design.py
	rm -rf $(ECO)
	mkdir -p $(ECO)
	cp -r $(ECO_SOURCES) $(ECO)/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --root $(ECO) designs/demod.json design.json
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Equivalence at sign-off proves the edited layout's netlist equal to this
# one, and the RTL check proves it against the patched RTL.
DEMOD_ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/designs/demod.json"))["files"]))')

demod-eco-synth: $(DEMOD_ECO)/1_synth.v

$(DEMOD_ECO)/synth/demod.v: $(ECO)/applied constraints/demod_func.sdc tools/synth.tcl $(TECH)/tech.tcl
	mkdir -p $(DEMOD_ECO)/synth
	printf '%s\n' $(DEMOD_ECO_FILES) > $(DEMOD_ECO)/synth/files.txt
	$(call synthesize,demod,$(DEMOD_ECO)/synth,constraints/demod_func.sdc,$(DEMOD_ECO)/synth/files.txt)

$(DEMOD_ECO)/1_synth.v: $(DEMOD_ECO)/synth/demod.v
	cp $< $@

# THE ECO STAGE
# On the routed and filled 1.3 partition. It writes 5_3_eco.odb in the
# ECO's own folder, and the partition's own final stage takes it from
# there: fill, netlist, extraction and constraints.
DEMOD_ECO_HANDOFF := $(DEMOD_ECO)/views
DEMOD_ECO_LIBS := $(foreach corner,$(DEMOD_CORNERS),$(DEMOD_ECO_HANDOFF)/demod_$(corner).lib)
DEMOD_ECO_SPEFS := $(foreach corner,$(DEMOD_CORNERS),$(DEMOD_ECO_HANDOFF)/demod_$(corner).spef)
DEMOD_ECO_SDCS := $(foreach mode,$(DEMOD_MODES),$(DEMOD_ECO_HANDOFF)/demod_$(mode).sdc)
DEMOD_ECO_VIEWS := $(DEMOD_ECO_HANDOFF)/demod.gds $(DEMOD_ECO_HANDOFF)/demod.lef $(DEMOD_ECO_LIBS) \
	$(DEMOD_ECO_HANDOFF)/demod.v $(DEMOD_ECO_SPEFS) $(DEMOD_ECO_SDCS)

demod-eco: $(DEMOD_ECO)/6_final.gds demod-eco-views
demod-eco-views: $(DEMOD_ECO_VIEWS)

$(DEMOD_ECO)/5_3_eco.odb: $(DEMOD)/6_final.odb flow/demod/eco_snr_lock.tcl flow/lib/netlist_eco.tcl flow/lib/eco.tcl flow/lib/route.tcl
	mkdir -p $(DEMOD_ECO)/reports
	$(call layout,flow/demod/eco_snr_lock.tcl,$(DEMOD_ECO)/5_3_eco.log,FLOW_BUILD=$(DEMOD_ECO) FLOW_SDC=$(DEMOD_SDC) FLOW_START=$(DEMOD)/6_final.odb)

$(DEMOD_ECO)/6_final.odb: $(DEMOD_ECO)/5_3_eco.odb flow/demod/finish.tcl flow/lib/finish.tcl
	$(call layout,flow/demod/finish.tcl,$(DEMOD_ECO)/6_final.log,FLOW_BUILD=$(DEMOD_ECO) FLOW_SDC=$(DEMOD_SDC) FLOW_SHIFT_SDC=constraints/demod_shift.sdc)

$(DEMOD_ECO)/6_final.def $(DEMOD_ECO)/6_final.v: $(DEMOD_ECO)/6_final.odb

$(DEMOD_ECO)/6_final.gds: $(DEMOD_ECO)/6_final.odb flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd design=$(DEMOD_ECO)/6_final.def -rd out=$@ -rd map=$(KLAYOUT_MAP) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
		> $(DEMOD_ECO)/6_final_gds.log 2>&1 || (tail -20 $(DEMOD_ECO)/6_final_gds.log; false)

# Each corner's timing view in a session of its own, as for release 1.3
$(DEMOD_ECO_LIBS): $(DEMOD_ECO_HANDOFF)/demod_%.lib: $(DEMOD_ECO)/6_final.odb flow/demod/abstract.tcl constraints/demod_func.sdc
	mkdir -p $(DEMOD_ECO_HANDOFF)
	$(call layout,flow/demod/abstract.tcl,$(DEMOD_ECO_HANDOFF)/abstract_$*.log,FLOW_BUILD=$(DEMOD_ECO) FLOW_VIEWS=$(DEMOD_ECO_HANDOFF) FLOW_CORNER=$* FLOW_DB=$(DEMOD_ECO)/6_final.odb FLOW_SPEF=$(DEMOD_ECO)/6_final_$*.spef)

$(DEMOD_ECO_HANDOFF)/demod.lef: $(DEMOD_ECO_HANDOFF)/demod_slow.lib

$(DEMOD_ECO_HANDOFF)/demod.v $(DEMOD_ECO_SPEFS) $(DEMOD_ECO_SDCS): $(DEMOD_ECO_HANDOFF)/demod%: $(DEMOD_ECO)/6_final.odb
	mkdir -p $(DEMOD_ECO_HANDOFF)
	cp $(DEMOD_ECO)/6_final$* $@

$(DEMOD_ECO_HANDOFF)/demod.gds: $(DEMOD_ECO)/6_final.gds
	mkdir -p $(DEMOD_ECO_HANDOFF)
	cp $< $@

picture-demod-eco: $(DEMOD_ECO)/6_final.png

$(DEMOD_ECO)/6_final.png: $(DEMOD_ECO)/6_final.odb flow/lib/picture.tcl
	env FLOW_TECH=$(TECH) FLOW_DEF=$(DEMOD_ECO)/6_final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/lib/picture.tcl > $(DEMOD_ECO)/picture_6_final.log 2>&1
	test -s $@

# THE TOP WITH THE EDITED PARTITION
# The top's own netlist, placement and wiring are release 1.3's. Its
# database, netlist, extraction and constraints are linked from the 1.3
# build, and only what takes the partition's views or GDS is made again:
# the merged GDS and the top's timing views. The DEF is a copy, which
# sign-off holds to the 1.3 DEF as its frozen start.
TOP_ECO_HANDOFF := $(TOP_ECO)/views
TOP_ECO_LINKED := 6_final.odb 6_final.v 6_final_func.sdc 6_final_shift.sdc \
	$(foreach corner,$(TOP_CORNERS),6_final_$(corner).spef)
TOP_ECO_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_ECO_HANDOFF)/tcdemod_$(corner).lib)
TOP_ECO_VIEWS := $(TOP_ECO_HANDOFF)/tcdemod.gds $(TOP_ECO_HANDOFF)/tcdemod.lef $(TOP_ECO_LIBS) \
	$(addprefix $(TOP_ECO_HANDOFF)/tcdemod,.v $(foreach corner,$(TOP_CORNERS),_$(corner).spef) $(foreach mode,$(TOP_MODES),_$(mode).sdc))

tcdemod-eco: $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.gds $(TOP_ECO_VIEWS)

$(TOP_ECO)/6_final.def: $(TOP)/6_final.def
	mkdir -p $(TOP_ECO)
	cp $< $@

$(addprefix $(TOP_ECO)/,$(TOP_ECO_LINKED)): $(TOP_ECO)/%: $(TOP)/%
	mkdir -p $(TOP_ECO)
	ln -sfn $(abspath $<) $@

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.def flow/lib/gds.py $(DEMOD_ECO)/6_final.gds $(DEMOD_ECO_HANDOFF)/demod.lef
	mkdir -p $(TOP_ECO)
	klayout -zz -r flow/lib/gds.py -rd design=$< -rd out=$@ -rd map=$(KLAYOUT_MAP) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(abspath $(DEMOD_ECO_HANDOFF)/demod.lef)" \
		-rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd blocks="$(DEMOD_ECO)/6_final.gds" \
		> $(TOP_ECO)/6_final_gds.log 2>&1 || (tail -20 $(TOP_ECO)/6_final_gds.log; false)

$(TOP_ECO_LIBS): $(TOP_ECO_HANDOFF)/tcdemod_%.lib: $(addprefix $(TOP_ECO)/,$(TOP_ECO_LINKED)) $(TOP_ECO)/6_final.def $(DEMOD_ECO_HANDOFF)/demod_%.lib flow/tcdemod/views.tcl constraints/tcdemod_func.sdc
	mkdir -p $(TOP_ECO_HANDOFF)
	$(call layout,flow/tcdemod/views.tcl,$(TOP_ECO_HANDOFF)/views_$*.log,FLOW_BUILD=$(TOP_ECO) FLOW_PARTITION_VIEWS=$(DEMOD_ECO_HANDOFF) FLOW_VIEWS=$(TOP_ECO_HANDOFF) FLOW_CORNER=$*)

$(TOP_ECO_HANDOFF)/tcdemod.lef: $(TOP_ECO_HANDOFF)/tcdemod_slow.lib

$(TOP_ECO_HANDOFF)/tcdemod.v $(foreach corner,$(TOP_CORNERS),$(TOP_ECO_HANDOFF)/tcdemod_$(corner).spef) $(foreach mode,$(TOP_MODES),$(TOP_ECO_HANDOFF)/tcdemod_$(mode).sdc): $(TOP_ECO_HANDOFF)/tcdemod%: $(TOP)/6_final.odb
	mkdir -p $(TOP_ECO_HANDOFF)
	cp $(TOP)/6_final$* $@

$(TOP_ECO_HANDOFF)/tcdemod.gds: $(TOP_ECO)/6_final.gds
	mkdir -p $(TOP_ECO_HANDOFF)
	cp $< $@

# RELEASE 1.3'S EARLIER STAGES
# The ECO build's record and stage margins compare release 1.3's stages,
# linked here, and the ECO stage with the ECO's sign-off.
DEMOD_ECO_EARLIER := 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
	$(addprefix reports/,2_floorplan.txt 3_place.txt 4_cts.txt 5_1_grt.txt 5_3_eco_before.txt)

.PHONY: demod-eco-earlier
demod-eco-earlier: $(addprefix $(DEMOD_ECO)/,$(DEMOD_ECO_EARLIER))

$(addprefix $(DEMOD_ECO)/,$(DEMOD_ECO_EARLIER)): $(DEMOD_ECO)/%: $(DEMOD)/%
	mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

# SIGN-OFF OF THE ECO
# Both ECO levels, the partition first, since the top's levels check reads
# its run. The project's checks then run on the edited partition and the
# 1.3 top, in a checks folder of their own.
.PHONY: signoff signoff-demod-eco-run signoff-tcdemod-eco-run signoff-eco-checks

signoff-demod-eco-run:
	signoff run signoff/demod_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/demod_eco

signoff-tcdemod-eco-run:
	signoff run signoff/tcdemod_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) -D views=$(DEMOD_ECO_HANDOFF) \
		-D partition_run=$(SIGNOFF_OUT)/demod_eco --out $(SIGNOFF_OUT)/tcdemod_eco

ECO_CHECKS := $(BUILD)/checks_eco
ECO_RECORD_NOTE := Release 1.4 keeps release 1.3's stages up to detailed routing at both levels. The partition's ECO stage is the SNR ECO, a functional ECO on release 1.3's routed partition, held to the margins of detailed routing, and its sign-off is that of the ECO levels. The top is release 1.3's layout, timed with the edited partition's views.
ECO_CHECK_VARIABLES := CHECKS=$(ECO_CHECKS) PHYS=$(ECO_CHECKS)/phys \
	DEMOD_NETLIST=$(DEMOD_ECO)/6_final.v TCDEMOD_NETLIST=$(TOP)/6_final.v CHECK_VIEWS=$(DEMOD_ECO_HANDOFF) \
	PHYS_DEMOD_BUILD=$(DEMOD_ECO) PHYS_DEMOD_NETLIST=$(DEMOD_ECO)/6_final.v PHYS_DEMOD_SPEF=$(DEMOD_ECO)/6_final_%.spef \
	PHYS_DEMOD_DEF=$(DEMOD_ECO)/6_final.def PHYS_DEMOD_SIGNOFF=$(SIGNOFF_OUT)/demod_eco PHYS_TOP_SIGNOFF=$(SIGNOFF_OUT)/tcdemod_eco \
	RECORD_DEMOD_BUILD=$(DEMOD_ECO) RECORD_DOCUMENT=runs/correlation_1_4.rst \
	RECORD_TITLE="Correlation by stage, release 1.4" RECORD_NOTE="$(ECO_RECORD_NOTE)"

signoff-eco-checks: demod-eco-earlier
	status=0; \
	for target in check-scan-demod check-scan-tcdemod check-x-demod check-x-tcdemod check-reset-timing check-phys; do \
		$(MAKE) $$target $(ECO_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) check-cells $(ECO_CHECK_VARIABLES) CELL_NETLISTS="$(DEMOD_ECO)/1_synth.v $(DEMOD_ECO)/6_final.v $(TOP)/1_synth.v $(TOP)/6_final.v" || status=1; \
	$(MAKE) check-reset-crossing $(ECO_CHECK_VARIABLES) || status=1; \
	$(MAKE) check-reset-crossing $(ECO_CHECK_VARIABLES) RESET_NETLIST=$(TOP)/6_final.v || status=1; \
	$(MAKE) correlation-record $(ECO_CHECK_VARIABLES) || status=1; \
	$(MAKE) check-top-unchanged || status=1; \
	$(MAKE) eq-demod-eco || status=1; \
	exit $$status

# Release 1.3 from the sources, then the ECO, then sign-off of the ECO
# levels and, unless SIGNOFF_BASE is 0, of the 1.3 levels, and the
# project's checks on each
SIGNOFF_BASE ?= 1
signoff:
	$(MAKE) demod
	$(MAKE) tcdemod PARTITION_VIEWS=$(DEMOD)/views
	$(MAKE) demod-eco tcdemod-eco demod-eco-synth demod-eco-earlier
	status=0; \
	$(MAKE) signoff-demod-eco-run || status=1; \
	$(MAKE) signoff-tcdemod-eco-run || status=1; \
	$(MAKE) signoff-eco-checks || status=1; \
	if [ "$(SIGNOFF_BASE)" != 0 ]; then \
		$(MAKE) signoff-demod-run || status=1; \
		$(MAKE) signoff-tcdemod-run || status=1; \
		$(MAKE) signoff-checks || status=1; \
	fi; \
	exit $$status

# HAND-RUN CASES OF RELEASE 1.4
# Release 1.3's long cases and the SNR estimate's acquisition at
# 8 ksymbol/s, on the patched RTL and bench
HAND_ECO := $(ECO_CHECKS)/hand
HAND_ECO_CASES := $(HAND_CASES) snr_acquisition
HAND_ARGS_snr_acquisition := +test=snr_acquisition
ECO_BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(ECO)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: hand-cases-eco $(addprefix hand-eco-,$(HAND_ECO_CASES))
hand-cases-eco: $(addprefix hand-eco-,$(HAND_ECO_CASES))

$(HAND_ECO)/files.f: $(ECO)/applied
	mkdir -p $(HAND_ECO)
	printf '%s\n' $(SIM_MODELS) $(abspath $(ECO_BENCH_FILES)) > $@

$(addprefix hand-eco-,$(HAND_ECO_CASES)): hand-eco-%: $(HAND_ECO)/files.f
	$(call simulate,$(HAND_ECO)/files.f,tcdemod_tb,$(HAND_ECO)/$*.log,$(HAND_ARGS_$*) +period_ns=7.142)
	tail -1 $(HAND_ECO)/$*.log | grep -qx 'BENCH PASS' || (tail -5 $(HAND_ECO)/$*.log; echo "FAIL hand case $*"; false)
	echo "PASS hand case $*: $$(grep -h 'BENCH SUMMARY' $(HAND_ECO)/$*.log | tail -1)"

# THE TOP'S OWN LAYOUT
# The ECO's top DEF against release 1.3's, byte for byte: sign-off's frozen
# check takes no start equal to the final layout, so it holds the top's
# netlist against 1.3's and this check its placement, pins and wiring.
TOP_ECO_DEF ?= $(TOP_ECO)/6_final.def

.PHONY: check-top-unchanged
check-top-unchanged:
	@test -f $(TOP)/6_final.def || { echo "FAIL top unchanged: no release 1.3 DEF $(TOP)/6_final.def"; exit 1; }
	@test -f $(TOP_ECO_DEF) || { echo "FAIL top unchanged: no ECO DEF $(TOP_ECO_DEF)"; exit 1; }
	@if cmp -s $(TOP)/6_final.def $(TOP_ECO_DEF); then \
		echo "PASS top unchanged: $(TOP_ECO_DEF) equals release 1.3's DEF, sha256 $$(sha256sum < $(TOP_ECO_DEF) | cut -c1-12)"; \
	else \
		echo "FAIL top unchanged: $(TOP_ECO_DEF) differs from release 1.3's DEF"; cmp $(TOP)/6_final.def $(TOP_ECO_DEF) | head -1; exit 1; \
	fi

# EQUIVALENCE OF THE ECO
# The edited partition's routed netlist against the patched RTL, with scan
# shift held off and the scan outputs taken off both, as for the placed
# partition. The hints are the 1.3 synthesis's, whose structure the edited
# netlist keeps.
EQ_ECO := $(DEMOD_ECO)/eq
.PHONY: eq-demod-eco
eq-demod-eco: $(EQ_ECO)/passed

$(EQ_ECO)/passed: $(DEMOD_ECO)/6_final.odb $(DEMOD_ECO)/synth/demod.v $(call job_template,demod) flow/lib/netlist.tcl
	$(call partition_equivalence,$(EQ_ECO),$(DEMOD_ECO)/6_final.odb,$(DEMOD_ECO)/synth/files.txt)
	touch $@
