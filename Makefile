BUILD := build
TECH := $(BUILD)/tech
DEMOD := $(BUILD)/demod

.DEFAULT_GOAL := all
all: demod-place

include tools/tools.mk
-include $(TECH)/tech.mk
-include flow/tcdemod.mk
include checks.mk
include phys.mk
include handoff.mk
include decks.mk

# The partition's sources are those of its own design file
DEMOD_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/demod.json"))["files"]))')
DEMOD_SDC ?= constraints/demod_func.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)
# The partition's stages read only these, so the top's own procedures in
# flow/lib leave the partition as it is
DEMOD_LIB := $(addprefix flow/lib/,checks.tcl scan.tcl report.tcl regions.tcl parasitics.tcl reset_tree.tcl ties.tcl spares.tcl route.tcl)

.PHONY: all tech demod demod-synth demod-floorplan demod-place demod-cts demod-grt demod-route demod-eco demod-final demod-gds demod-views ci-demod eq-demod picture-demod clean-demod

# TECHNOLOGY
tech: $(TECH)/tech.tcl

$(TECH)/tech.tcl $(TECH)/tech.mk &: flow/tech/generate.py design.json
	python3 flow/tech/generate.py --design design.json --out $(TECH)

# DEMOD
HANDOFF := $(DEMOD)/views
DEMOD_CORNERS := slow typ fast
DEMOD_MODES := func shift
HANDOFF_LIBS := $(foreach corner,$(DEMOD_CORNERS),$(HANDOFF)/demod_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(DEMOD_CORNERS),$(HANDOFF)/demod_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(DEMOD_MODES),$(HANDOFF)/demod_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/demod.gds $(HANDOFF)/demod.lef $(HANDOFF_LIBS) $(HANDOFF)/demod.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

demod-synth: $(DEMOD)/1_synth.v
demod-floorplan: $(DEMOD)/2_floorplan.odb
demod-place: $(DEMOD)/3_place.odb
demod-cts: $(DEMOD)/4_cts.odb
demod-grt: $(DEMOD)/5_1_grt.odb
demod-route: $(DEMOD)/5_2_route.odb
demod-eco: $(DEMOD)/5_3_eco.odb
demod-final: $(DEMOD)/6_final.odb
demod-gds: $(DEMOD)/6_final.gds
demod-views: $(HANDOFF_VIEWS)
demod: demod-gds demod-views

$(DEMOD)/synth/demod.v: $(DEMOD_FILES) constraints/demod_func.sdc tools/synth.tcl $(TECH)/tech.tcl
	mkdir -p $(DEMOD)/synth
	printf '%s\n' $(DEMOD_FILES) > $(DEMOD)/synth/files.txt
	$(call synthesize,demod,$(DEMOD)/synth,constraints/demod_func.sdc,$(DEMOD)/synth/files.txt)

$(DEMOD)/1_synth.v: $(DEMOD)/synth/demod.v
	cp $< $@

$(DEMOD)/2_floorplan.odb: $(DEMOD)/1_synth.v flow/demod/setup.tcl flow/demod/floorplan.tcl flow/demod/pdn.tcl $(DEMOD_SDC) $(DEMOD_LIB)
	mkdir -p $(DEMOD)/reports
	$(call layout,flow/demod/floorplan.tcl,$(DEMOD)/2_floorplan.log,FLOW_BUILD=$(DEMOD) FLOW_NETLIST=$< FLOW_SDC=$(DEMOD_SDC))

$(DEMOD)/3_place.odb: $(DEMOD)/2_floorplan.odb flow/demod/place.tcl
	$(call layout,flow/demod/place.tcl,$(DEMOD)/3_place.log,FLOW_BUILD=$(DEMOD) FLOW_SDC=$(DEMOD_SDC))

$(DEMOD)/3_place.def: $(DEMOD)/3_place.odb

$(DEMOD)/4_cts.odb: $(DEMOD)/3_place.odb flow/demod/cts.tcl constraints/demod_shift.sdc tools/layout.tcl
	$(call layout,flow/demod/cts.tcl,$(DEMOD)/4_cts.log,FLOW_BUILD=$(DEMOD) FLOW_SDC=$(DEMOD_SDC) FLOW_SHIFT_SDC=constraints/demod_shift.sdc)

$(DEMOD)/5_1_grt.odb: $(DEMOD)/4_cts.odb flow/demod/grt.tcl flow/demod/route_settings.tcl
	$(call layout,flow/demod/grt.tcl,$(DEMOD)/5_1_grt.log,FLOW_BUILD=$(DEMOD) FLOW_SDC=$(DEMOD_SDC))

$(DEMOD)/5_2_route.odb: $(DEMOD)/5_1_grt.odb flow/demod/route.tcl flow/demod/route_settings.tcl flow/lib/route.tcl
	$(call layout,flow/demod/route.tcl,$(DEMOD)/5_2_route.log,FLOW_BUILD=$(DEMOD) FLOW_SDC=$(DEMOD_SDC))

# The routed layout is timed on extracted parasitics and its last
# violations repaired and routed again.
$(DEMOD)/5_3_eco.odb: $(DEMOD)/5_2_route.odb flow/demod/eco.tcl flow/lib/eco.tcl flow/lib/route.tcl
	$(call layout,flow/demod/eco.tcl,$(DEMOD)/5_3_eco.log,FLOW_BUILD=$(DEMOD) FLOW_SDC=$(DEMOD_SDC))

# The final stage also writes the DEF, the netlist, the parasitics of each
# corner and the constraints of each mode.
$(DEMOD)/6_final.odb: $(DEMOD)/5_3_eco.odb flow/demod/finish.tcl flow/lib/finish.tcl
	$(call layout,flow/demod/finish.tcl,$(DEMOD)/6_final.log,FLOW_BUILD=$(DEMOD) FLOW_SDC=$(DEMOD_SDC) FLOW_SHIFT_SDC=constraints/demod_shift.sdc)

$(DEMOD)/6_final.def: $(DEMOD)/6_final.odb

# GDS
# The DEF is written beside the database in the same step, so the GDS
# depends on the database, whose rule has a recipe that make follows.
$(DEMOD)/6_final.gds: $(DEMOD)/6_final.odb flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd design=$(DEMOD)/6_final.def -rd out=$@ -rd map=$(KLAYOUT_MAP) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
		> $(DEMOD)/6_final_gds.log 2>&1 || (tail -20 $(DEMOD)/6_final_gds.log; false)

# HAND-OFF VIEWS
# Each corner's timing view is written in a session that has only that
# corner loaded, from its own extracted parasitics. The slow session also
# writes the abstract.
$(HANDOFF_LIBS): $(HANDOFF)/demod_%.lib: $(DEMOD)/6_final.odb flow/demod/abstract.tcl constraints/demod_func.sdc
	mkdir -p $(HANDOFF)
	$(call layout,flow/demod/abstract.tcl,$(HANDOFF)/abstract_$*.log,FLOW_BUILD=$(DEMOD) FLOW_VIEWS=$(HANDOFF) FLOW_CORNER=$* FLOW_DB=$(DEMOD)/6_final.odb FLOW_SPEF=$(DEMOD)/6_final_$*.spef)

$(HANDOFF)/demod.lef: $(HANDOFF)/demod_slow.lib

$(HANDOFF)/demod.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS): $(HANDOFF)/demod%: $(DEMOD)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(DEMOD)/6_final$* $@

$(HANDOFF)/demod.gds: $(DEMOD)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

# CI runs the partition through placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply
# pin left open.
ci-demod: $(DEMOD)/3_place.odb

# EQUIVALENCE
# The placed netlist against the RTL, with scan shift held off and the
# scan outputs, which the RTL ties low, taken off both.
EQ := $(DEMOD)/eq
eq-demod: $(EQ)/passed

# $(call partition_equivalence,folder,database,RTL file list): the
# partition's netlist from the database against the RTL of the list, with
# the first synthesis's stages as hints
define partition_equivalence
rm -rf $(1)
mkdir -p $(1)/ref $(1)/net
$(call reference,demod,$(1)/ref/demod.v,scan_out,$(3))
$(call layout,flow/lib/netlist.tcl,$(1)/netlist.log,FLOW_DB=$(2) FLOW_NETLIST=$(1)/net/demod.v FLOW_DROP_PORTS='scan_out*')
cp -r $(DEMOD)/synth/stages $(1)/stages
$(call job,$(call job_template,demod),$(1)/job.yaml)
$(call equivalence,$(1))
endef

$(EQ)/passed: $(DEMOD)/3_place.odb $(DEMOD)/synth/demod.v $(call job_template,demod) flow/lib/netlist.tcl
	$(call partition_equivalence,$(EQ),$(DEMOD)/3_place.odb,$(DEMOD)/synth/files.txt)
	touch $@

# PICTURE
picture-demod: $(DEMOD)/3_place.png $(DEMOD)/6_final.png

$(DEMOD)/3_place.png $(DEMOD)/6_final.png: $(DEMOD)/%.png: $(DEMOD)/%.odb flow/lib/picture.tcl flow/lib/picture_islands.py flow/lib/spares.tcl
	env FLOW_TECH=$(TECH) FLOW_DEF=$(DEMOD)/$*.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/lib/picture.tcl > $(DEMOD)/picture_$*.log 2>&1
	test -s $@
	klayout -zz -r flow/lib/picture_islands.py -rd image=$@ >> $(DEMOD)/picture_$*.log 2>&1

clean-demod:
	rm -rf $(DEMOD)

# SIGN-OFF
# Every level from its sources to GDS and views, the sign-off command on
# each, one at a time, then the project's own checks on the routed netlists.
# A failing step doesn't stop the others, and the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff
ROUTED_NETLISTS := DEMOD_NETLIST=$(DEMOD)/6_final.v TCDEMOD_NETLIST=$(TOP)/6_final.v
CELL_NETLISTS_ALL := $(DEMOD)/1_synth.v $(TOP)/1_synth.v $(DEMOD)/6_final.v $(TOP)/6_final.v

.PHONY: signoff signoff-demod-run signoff-tcdemod-run signoff-checks

# The top is made in a make of its own, so that it reads the routed
# partition's views, which don't exist when this one starts.
signoff:
	$(MAKE) demod
	$(MAKE) tcdemod PARTITION_VIEWS=$(DEMOD)/views
	status=0; \
	$(MAKE) signoff-demod-run || status=1; \
	$(MAKE) signoff-tcdemod-run || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

# SIGNOFF_FLAGS passes --record, --release or both to each run
SIGNOFF_FLAGS ?=
signoff-demod-run:
	signoff run signoff/demod.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/demod

signoff-tcdemod-run:
	signoff run signoff/tcdemod.toml -j $(THREADS) $(SIGNOFF_FLAGS) -D views=$(DEMOD)/views --out $(SIGNOFF_OUT)/tcdemod

signoff-checks:
	status=0; \
	for target in check-scan-demod check-scan-tcdemod check-x-demod check-x-tcdemod; do \
		$(MAKE) $$target $(ROUTED_NETLISTS) || status=1; \
	done; \
	$(MAKE) check-cells CELL_NETLISTS="$(CELL_NETLISTS_ALL)" || status=1; \
	$(MAKE) check-reset-crossing || status=1; \
	$(MAKE) check-reset-crossing RESET_NETLIST=$(TOP)/6_final.v || status=1; \
	$(MAKE) check-reset-timing || status=1; \
	$(MAKE) check-phys PHYS_DEMOD_SIGNOFF=$(SIGNOFF_OUT)/demod PHYS_TOP_SIGNOFF=$(SIGNOFF_OUT)/tcdemod || status=1; \
	$(MAKE) correlation-record PHYS_DEMOD_SIGNOFF=$(SIGNOFF_OUT)/demod PHYS_TOP_SIGNOFF=$(SIGNOFF_OUT)/tcdemod || status=1; \
	exit $$status

