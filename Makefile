BUILD := build
TECH := $(BUILD)/tech
DEMOD := $(BUILD)/demod

.DEFAULT_GOAL := all
all: demod-place

include tools/tools.mk
-include $(TECH)/tech.mk
-include flow/tcdemod.mk

# The partition's sources are the design's files outside rtl/top
DEMOD_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/top/")))')
DEMOD_SDC ?= constraints/demod_func.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)

.PHONY: all tech demod-synth demod-floorplan demod-place ci-demod eq-demod picture-demod clean-demod

# TECHNOLOGY
tech: $(TECH)/tech.tcl

$(TECH)/tech.tcl $(TECH)/tech.mk &: flow/tech/generate.py design.json
	python3 flow/tech/generate.py --design design.json --out $(TECH)

# DEMOD
demod-synth: $(DEMOD)/1_synth.v
demod-floorplan: $(DEMOD)/2_floorplan.odb
demod-place: $(DEMOD)/3_place.odb

$(DEMOD)/synth/demod.v: $(DEMOD_FILES) constraints/demod_func.sdc tools/synth.tcl $(TECH)/tech.tcl
	mkdir -p $(DEMOD)/synth
	printf '%s\n' $(DEMOD_FILES) > $(DEMOD)/synth/files.txt
	$(call synthesize,demod,$(DEMOD)/synth,constraints/demod_func.sdc,$(DEMOD)/synth/files.txt)

$(DEMOD)/1_synth.v: $(DEMOD)/synth/demod.v
	cp $< $@

$(DEMOD)/2_floorplan.odb: $(DEMOD)/1_synth.v flow/demod/setup.tcl flow/demod/floorplan.tcl flow/demod/pdn.tcl $(DEMOD_SDC) $(FLOW_LIB)
	mkdir -p $(DEMOD)/reports
	$(call layout,flow/demod/floorplan.tcl,$(DEMOD)/2_floorplan.log,FLOW_BUILD=$(DEMOD) FLOW_NETLIST=$< FLOW_SDC=$(DEMOD_SDC))

$(DEMOD)/3_place.odb: $(DEMOD)/2_floorplan.odb flow/demod/place.tcl
	$(call layout,flow/demod/place.tcl,$(DEMOD)/3_place.log,FLOW_BUILD=$(DEMOD) FLOW_SDC=$(DEMOD_SDC))

# CI runs the partition through placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply
# pin left open.
ci-demod: $(DEMOD)/3_place.odb

# EQUIVALENCE
# The placed netlist against the RTL, with scan shift held off and the
# scan outputs, which the RTL ties low, taken off both.
EQ := $(DEMOD)/eq
eq-demod: $(EQ)/passed

$(EQ)/passed: $(DEMOD)/3_place.odb $(DEMOD)/synth/demod.v $(call job_template,demod) flow/lib/netlist.tcl
	rm -rf $(EQ)
	mkdir -p $(EQ)/ref $(EQ)/net
	$(call reference,demod,$(EQ)/ref/demod.v,scan_out,$(DEMOD)/synth/files.txt)
	$(call layout,flow/lib/netlist.tcl,$(EQ)/netlist.log,FLOW_DB=$(DEMOD)/3_place.odb FLOW_NETLIST=$(EQ)/net/demod.v FLOW_DROP_PORTS='scan_out*')
	cp -r $(DEMOD)/synth/stages $(EQ)/stages
	$(call job,$(call job_template,demod),$(EQ)/job.yaml)
	$(call equivalence,$(EQ))
	touch $@

# PICTURE
picture-demod: $(DEMOD)/3_place.png

$(DEMOD)/3_place.png: $(DEMOD)/3_place.odb flow/lib/picture.tcl
	env FLOW_TECH=$(TECH) FLOW_DEF=$(DEMOD)/3_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/lib/picture.tcl > $(DEMOD)/picture.log 2>&1
	test -s $@

clean-demod:
	rm -rf $(DEMOD)
