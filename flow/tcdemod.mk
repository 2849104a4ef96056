TOP := $(BUILD)/tcdemod
TOP_TECH := $(TOP)/tech
PLACED_VIEWS := $(TOP)/partition
ROUTED_VIEWS := $(DEMOD)/views

# The top follows the routed partition's views once they exist, and its
# placed abstract before. Either can be named on the command line.
PARTITION_VIEWS ?= $(if $(wildcard $(ROUTED_VIEWS)/demod.lef),$(ROUTED_VIEWS),$(PLACED_VIEWS))
PARTITION_GDS := $(DEMOD)/6_final.gds

# The top's own sources are the design's files outside rtl/demod
TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/demod/")))')

.PHONY: tcdemod tcdemod-partition tcdemod-synth tcdemod-floorplan tcdemod-place tcdemod-cts tcdemod-grt tcdemod-route tcdemod-eco tcdemod-final tcdemod-gds tcdemod-views ci-tcdemod early-tcdemod check-floorplan clock-tcdemod timing-tcdemod decks-tcdemod signoff-tcdemod clean-tcdemod

# PLACED PARTITION VIEWS
# The top can be placed against the placed partition's abstract and timing
# views, so that it can follow the partition before the partition is routed.
tcdemod-partition: $(PLACED_VIEWS)/demod.lef $(PLACED_VIEWS)/demod_slow.lib $(PLACED_VIEWS)/demod_typ.lib $(PLACED_VIEWS)/demod_fast.lib

$(PLACED_VIEWS)/demod_%.lib: $(DEMOD)/3_place.odb flow/demod/abstract.tcl constraints/demod_func.sdc
	mkdir -p $(PLACED_VIEWS)
	$(call layout,flow/demod/abstract.tcl,$(PLACED_VIEWS)/abstract_$*.log,FLOW_BUILD=$(DEMOD) FLOW_VIEWS=$(PLACED_VIEWS) FLOW_DB=$(DEMOD)/3_place.odb FLOW_CORNER=$*)

$(PLACED_VIEWS)/demod.lef: $(PLACED_VIEWS)/demod_slow.lib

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

# Placement repairs the crossings' hold at the fast corner too, so it
# reads the partition's fast view beside the slow one.
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/tcdemod/place.tcl $(PARTITION_VIEWS)/demod_fast.lib
	$(call layout,flow/tcdemod/place.tcl,$(TOP)/3_place.log,FLOW_BUILD=$(TOP) FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS))

$(TOP)/3_place.def: $(TOP)/3_place.odb
$(DEMOD)/3_place.def: $(DEMOD)/3_place.odb

# The stages from the clock tree on time all three corners, with the
# partition's view of each.
TOP_CORNERS := slow typ fast
TOP_MODES := func shift
TOP_ENV = FLOW_BUILD=$(TOP) FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS)
TOP_LIBS := $(foreach corner,$(TOP_CORNERS),$(PARTITION_VIEWS)/demod_$(corner).lib)
TOP_FLOW_LIB := flow/lib/top_clock.tcl flow/lib/top_report.tcl

tcdemod-cts: $(TOP)/4_cts.odb
tcdemod-grt: $(TOP)/5_1_grt.odb
tcdemod-route: $(TOP)/5_2_route.odb
tcdemod-eco: $(TOP)/5_3_eco.odb
tcdemod-final: $(TOP)/6_final.odb
tcdemod-gds: $(TOP)/6_final.gds

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/tcdemod/cts.tcl flow/tcdemod/cts_report.tcl constraints/tcdemod_shift.sdc $(TOP_LIBS) $(TOP_FLOW_LIB)
	$(call layout,flow/tcdemod/cts.tcl,$(TOP)/4_cts.log,$(TOP_ENV))
	$(call layout,flow/tcdemod/cts_report.tcl,$(TOP)/4_cts_report.log,$(TOP_ENV))

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/tcdemod/grt.tcl flow/tcdemod/route_settings.tcl flow/lib/top_antenna.tcl flow/lib/route.tcl
	$(call layout,flow/tcdemod/grt.tcl,$(TOP)/5_1_grt.log,$(TOP_ENV))

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/tcdemod/route.tcl flow/lib/route.tcl
	$(call layout,flow/tcdemod/route.tcl,$(TOP)/5_2_route.log,$(TOP_ENV))

# The routed layout is timed on extracted parasitics and its last
# violations repaired and routed again.
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb flow/tcdemod/eco.tcl flow/lib/eco.tcl flow/lib/route.tcl flow/lib/parasitics.tcl
	$(call layout,flow/tcdemod/eco.tcl,$(TOP)/5_3_eco.log,$(TOP_ENV))

# The final stage writes the DEF, the netlist, the parasitics of each
# corner and the constraints of each mode beside the database.
$(TOP)/6_final.odb $(TOP)/6_final.def &: $(TOP)/5_3_eco.odb flow/tcdemod/finish.tcl flow/lib/finish.tcl flow/lib/parasitics.tcl
	$(call layout,flow/tcdemod/finish.tcl,$(TOP)/6_final.log,$(TOP_ENV))

# GDS
# The kit's cells and SRAMs come from the kit, and the partition's four
# copies from its own GDS.
$(TOP)/6_final.gds: $(TOP)/6_final.def flow/lib/gds.py $(PARTITION_GDS) $(PARTITION_VIEWS)/demod.lef
	klayout -zz -r flow/lib/gds.py -rd design=$< -rd out=$@ -rd map=$(KLAYOUT_MAP) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(abspath $(PARTITION_VIEWS)/demod.lef)" \
		-rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd blocks="$(PARTITION_GDS)" \
		> $(TOP)/6_final_gds.log 2>&1 || (tail -20 $(TOP)/6_final_gds.log; false)

# HAND-OFF VIEWS
# Each corner's timing view is written in a session that has only that
# corner loaded, from its own extracted parasitics. The slow session also
# writes the abstract.
TOP_HANDOFF := $(TOP)/views
TOP_HANDOFF_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/tcdemod_$(corner).lib)
TOP_HANDOFF_SPEFS := $(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/tcdemod_$(corner).spef)
TOP_HANDOFF_SDCS := $(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/tcdemod_$(mode).sdc)
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/tcdemod.gds $(TOP_HANDOFF)/tcdemod.lef $(TOP_HANDOFF_LIBS) \
	$(TOP_HANDOFF)/tcdemod.v $(TOP_HANDOFF_SPEFS) $(TOP_HANDOFF_SDCS)

tcdemod-views: $(TOP_HANDOFF_VIEWS)
tcdemod: tcdemod-views

$(TOP_HANDOFF_LIBS): $(TOP_HANDOFF)/tcdemod_%.lib: $(TOP)/6_final.odb flow/tcdemod/views.tcl constraints/tcdemod_func.sdc
	mkdir -p $(TOP_HANDOFF)
	$(call layout,flow/tcdemod/views.tcl,$(TOP_HANDOFF)/views_$*.log,$(TOP_ENV) FLOW_VIEWS=$(TOP_HANDOFF) FLOW_CORNER=$*)

$(TOP_HANDOFF)/tcdemod.lef: $(TOP_HANDOFF)/tcdemod_slow.lib

$(TOP_HANDOFF)/tcdemod.v $(TOP_HANDOFF_SPEFS) $(TOP_HANDOFF_SDCS): $(TOP_HANDOFF)/tcdemod%: $(TOP)/6_final.odb
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP)/6_final$* $@

$(TOP_HANDOFF)/tcdemod.gds: $(TOP)/6_final.gds
	mkdir -p $(TOP_HANDOFF)
	cp $< $@

# CLOCK TARGETS
# Skew and insertion delay of the core clock at every register, measured
# flat with both levels' netlists and parasitics, at each corner.
TOP_CLOCK_CHECKS := $(foreach corner,$(TOP_CORNERS),$(TOP)/reports/clock_check_$(corner).txt)
clock-tcdemod: $(TOP_CLOCK_CHECKS)

$(TOP_CLOCK_CHECKS): $(TOP)/reports/clock_check_%.txt: $(TOP)/6_final.odb flow/tcdemod/clock_check.tcl flow/lib/top_clock.tcl $(PARTITION_VIEWS)/demod.v
	$(call layout,flow/tcdemod/clock_check.tcl,$(TOP)/clock_check_$*.log,$(TOP_ENV) FLOW_CORNER=$*)

# SIGN-OFF TIMING
# Slack, limits and clocks alone, to judge a layout between runs.
timing-tcdemod: $(TOP)/6_final.def
	signoff run signoff/tcdemod.toml -j $(THREADS) --only slack,electrical,clocks -D views=$(PARTITION_VIEWS) --out $(TOP)/signoff-timing

# LAYOUT DECKS
# The top's DRC and LVS check inside the partition unless the partition's own
# sign-off has passed both on the same GDS. The kit's single-port SRAM draws
# some Metal1 pin shapes 1 nm off the 5 nm grid, which the partition's run
# takes inside the kit's black box and the top's would count four times. So
# the partition's decks run first, under build/signoff where the top's run
# finds them, and a failed run leaves no report behind.
PARTITION_DECKS := $(BUILD)/signoff/demod-decks

$(PARTITION_DECKS)/report.json: $(PARTITION_GDS)
	signoff run signoff/demod.toml -j $(THREADS) --only drc,lvs --out $(PARTITION_DECKS) || (rm -f $@; false)

decks-tcdemod: $(TOP)/6_final.gds $(PARTITION_DECKS)/report.json
	signoff run signoff/tcdemod.toml -j $(THREADS) --only drc,lvs -D views=$(PARTITION_VIEWS) --out $(TOP)/signoff-decks

# SIGN-OFF
# The whole sign-off of the top, on its GDS and the routed partition's
# views and GDS.
signoff-tcdemod: $(TOP_HANDOFF_VIEWS) $(PARTITION_DECKS)/report.json
	signoff run signoff/tcdemod.toml -j $(THREADS) -D views=$(PARTITION_VIEWS) --out $(TOP)/signoff-full

# CI runs the top through placement on the partition's placed views, then
# holds its constraints to the limits before routing.
ci-tcdemod: early-tcdemod

early-tcdemod: $(TOP)/3_place.def $(foreach corner,slow typ fast,$(PARTITION_VIEWS)/demod_$(corner).lib)
	signoff run signoff/tcdemod.toml --early $(TOP)/3_place.def -D views=$(PARTITION_VIEWS) --out $(BUILD)/ci/tcdemod-early

# FLOORPLAN AND SCAN TARGETS
# $(call check_floorplan,level,def,extra lefs[,stage]): the stage is placed
# (the default) or routed
define check_floorplan
env CHECK_TECH=$(TECH) CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_EXTRA_LEFS="$(3)" CHECK_STAGE=$(or $(4),placed) \
	openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl
endef

check-floorplan: $(DEMOD)/3_place.def $(TOP)/3_place.def
	$(call check_floorplan,demod,$(DEMOD)/3_place.def,)
	$(call check_floorplan,tcdemod,$(TOP)/3_place.def,$(PARTITION_VIEWS)/demod.lef)

clean-tcdemod:
	rm -rf $(TOP)

# PICTURE
picture-tcdemod: $(TOP)/6_final.png

$(TOP)/6_final.png: $(TOP)/6_final.def flow/lib/picture.tcl flow/lib/picture_islands.py flow/lib/spares.tcl
	env FLOW_TECH=$(TECH) FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_EXTRA_LEFS="$(PARTITION_VIEWS)/demod.lef" QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/lib/picture.tcl > $(TOP)/picture_6_final.log 2>&1
	test -s $@
	klayout -zz -r flow/lib/picture_islands.py -rd image=$@ >> $(TOP)/picture_6_final.log 2>&1
