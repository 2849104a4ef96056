TOP := $(BUILD)/tcdemod
PARTITION_VIEWS := $(TOP)/partition
TOP_TECH := $(TOP)/tech

# The top's own sources are the design's files outside rtl/demod
TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/demod/")))')

.PHONY: tcdemod-partition tcdemod-synth tcdemod-floorplan tcdemod-place ci-tcdemod early-tcdemod check-floorplan clean-tcdemod

# PLACED PARTITION VIEWS
# The top is placed against the placed partition's abstract and slow view,
# so that it can follow the partition before the partition is routed.
tcdemod-partition: $(PARTITION_VIEWS)/demod.lef $(PARTITION_VIEWS)/demod_slow.lib

$(PARTITION_VIEWS)/demod_%.lib: $(DEMOD)/3_place.odb flow/demod/abstract.tcl constraints/demod_func.sdc
	mkdir -p $(PARTITION_VIEWS)
	$(call layout,flow/demod/abstract.tcl,$(PARTITION_VIEWS)/abstract_$*.log,FLOW_BUILD=$(DEMOD) FLOW_VIEWS=$(PARTITION_VIEWS) FLOW_DB=$(DEMOD)/3_place.odb FLOW_CORNER=$*)

$(PARTITION_VIEWS)/demod.lef: $(PARTITION_VIEWS)/demod_slow.lib

# TOP SYNTHESIS
# Synthesis sees the partition as a cell of its slow view, through a copy
# of the technology set-up that adds the view.
tcdemod-synth: $(TOP)/1_synth.v

$(TOP_TECH)/tech.tcl: $(TECH)/tech.tcl $(PARTITION_VIEWS)/demod_slow.lib $(PARTITION_VIEWS)/demod.lef
	mkdir -p $(TOP_TECH)
	cp $(TECH)/dont_use_synth.txt $(TOP_TECH)/
	printf 'source %s\nlappend libs(slow) %s\nlappend macro_lefs %s\n' \
		$(abspath $(TECH)/tech.tcl) $(abspath $(PARTITION_VIEWS)/demod_slow.lib) $(abspath $(PARTITION_VIEWS)/demod.lef) > $@

$(TOP)/synth/tcdemod.v: private TECH := $(TOP_TECH)
$(TOP)/synth/tcdemod.v: $(TOP_FILES) constraints/tcdemod_func.sdc tools/synth.tcl $(TOP_TECH)/tech.tcl
	mkdir -p $(TOP)/synth
	printf '%s\n' $(TOP_FILES) > $(TOP)/synth/files.txt
	$(call synthesize,tcdemod,$(TOP)/synth,constraints/tcdemod_func.sdc,$(TOP)/synth/files.txt)

$(TOP)/1_synth.v: $(TOP)/synth/tcdemod.v
	cp $< $@

# TOP LAYOUT
tcdemod-floorplan: $(TOP)/2_floorplan.odb
tcdemod-place: $(TOP)/3_place.def

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/tcdemod/setup.tcl flow/tcdemod/floorplan.tcl flow/tcdemod/pdn.tcl constraints/tcdemod_func.sdc $(PARTITION_VIEWS)/demod.lef $(FLOW_LIB)
	mkdir -p $(TOP)/reports
	$(call layout,flow/tcdemod/floorplan.tcl,$(TOP)/2_floorplan.log,FLOW_BUILD=$(TOP) FLOW_NETLIST=$< FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS))

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/tcdemod/place.tcl
	$(call layout,flow/tcdemod/place.tcl,$(TOP)/3_place.log,FLOW_BUILD=$(TOP) FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS))

$(TOP)/3_place.def: $(TOP)/3_place.odb
$(DEMOD)/3_place.def: $(DEMOD)/3_place.odb

# CI runs the top through placement on the partition's placed views, then
# holds its constraints to the limits before routing.
ci-tcdemod: early-tcdemod

early-tcdemod: $(TOP)/3_place.def
	signoff run signoff/tcdemod.toml --early $(TOP)/3_place.def -D views=$(PARTITION_VIEWS) --out $(BUILD)/ci/tcdemod-early

# FLOORPLAN AND SCAN TARGETS
# $(call check_floorplan,level,def,extra lefs)
define check_floorplan
env CHECK_TECH=$(TECH) CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_EXTRA_LEFS="$(3)" \
	openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl
endef

check-floorplan: $(DEMOD)/3_place.def $(TOP)/3_place.def
	$(call check_floorplan,demod,$(DEMOD)/3_place.def,)
	$(call check_floorplan,tcdemod,$(TOP)/3_place.def,$(PARTITION_VIEWS)/demod.lef)

clean-tcdemod:
	rm -rf $(TOP)
