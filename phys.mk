PHYS := $(BUILD)/checks/phys
PHYS_CORNERS := slow typ fast
PHYS_MODES := func shift
PHYS_SUPPLIES := VDD VSS

.PHONY: check-phys check-flat check-clock-flat check-channels check-correlation check-margins check-current

check-phys: check-flat check-clock-flat check-channels check-correlation check-margins check-current

# These targets read the layouts that exist and never name a database as a
# prerequisite, so that none of them starts the layout flow. A missing input
# fails its check.

# Every layout tool run here gets one thread
check-flat-% check-clock-flat-% check-channels-% check-correlation-% check-margins-% check-current-%: THREADS := 1
check-flat-% check-clock-flat-% check-channels-% check-correlation-% check-margins-% check-current-%: LAYOUT_THREADS := 1

# $(call phys_run,log,command): the verdict lines of a check, or the end of
# its log when it gives none
define phys_run
$(2) > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|  )' $(1); \
	if ! grep -qE '^(PASS|FAIL)' $(1); then tail -20 $(1); echo "FAIL no verdict in $(1)"; status=1; fi; \
	exit $$status
endef

# INPUTS
# Each level's final netlist and extraction, with % standing for the corner
PHYS_TOP_NETLIST ?= $(TOP)/6_final.v
PHYS_TOP_SPEF ?= $(TOP)/6_final_%.spef
PHYS_DEMOD_NETLIST ?= $(DEMOD)/6_final.v
PHYS_DEMOD_SPEF ?= $(DEMOD)/6_final_%.spef

# The partition's views that the checks of the top read. They are named
# apart from the views that the top's layout was built with, so that a
# check on other views never starts the top's layout again.
CHECK_VIEWS ?= $(PARTITION_VIEWS)

# Each level's build folder, whose stage databases the correlation and
# margin checks read
PHYS_DEMOD_BUILD ?= $(DEMOD)
PHYS_TOP_BUILD ?= $(TOP)

# Each level's own sign-off run
PHYS_DEMOD_SIGNOFF ?= $(DEMOD)/signoff-full
PHYS_TOP_SIGNOFF ?= $(TOP)/signoff-full
SIGNOFF_SLOW := slow_1p08V_125C

# $(call flat_env,mode,corner,reports)
flat_env = PHYS_TECH=$(TECH) PHYS_MODE=$(1) PHYS_CORNER=$(2) PHYS_REPORTS=$(3) \
	PHYS_TOP_NETLIST=$(PHYS_TOP_NETLIST) PHYS_PARTITION_NETLIST=$(PHYS_DEMOD_NETLIST) \
	PHYS_TOP_SPEF=$(subst %,$(2),$(PHYS_TOP_SPEF)) PHYS_PARTITION_SPEF=$(subst %,$(2),$(PHYS_DEMOD_SPEF))

# FLAT TIMING
# The top with the partition's netlist under its four instances, in each
# mode at each corner
FLAT_CHECKS := $(foreach mode,$(PHYS_MODES),$(foreach corner,$(PHYS_CORNERS),check-flat-$(mode)-$(corner)))
.PHONY: $(FLAT_CHECKS)
check-flat: $(FLAT_CHECKS)

$(FLAT_CHECKS): check-flat-%:
	mkdir -p $(PHYS)/flat
	$(call phys_run,$(PHYS)/flat/$*.log,env $(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(PHYS)/flat/$*) \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl)

# CLOCK TARGETS
# Insertion delay and skew of the core clock at the partition registers,
# measured flat from the clk pin at each corner
CLOCK_CHECKS := $(foreach corner,$(PHYS_CORNERS),check-clock-flat-$(corner))
.PHONY: $(CLOCK_CHECKS)
check-clock-flat: $(CLOCK_CHECKS)

$(CLOCK_CHECKS): check-clock-flat-%:
	mkdir -p $(PHYS)/clock
	$(call phys_run,$(PHYS)/clock/$*.log,env $(call flat_env,func,$*,$(PHYS)/clock/$*) \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_flat.tcl)

# CHANNELS AND UTILIZATION
# The floorplan check on the routed layouts. It measures the channels
# between the partitions at the top and the utilization of both levels.
PHYS_DEMOD_DEF ?= $(DEMOD)/6_final.def
PHYS_TOP_DEF ?= $(TOP)/6_final.def
.PHONY: check-channels-demod check-channels-tcdemod
check-channels: check-channels-demod check-channels-tcdemod

check-channels-demod:
	mkdir -p $(PHYS)/channels
	$(call check_floorplan,demod,$(PHYS_DEMOD_DEF),,routed) > $(PHYS)/channels/demod.log 2>&1; status=$$?; \
		python3 scripts/floorplan_verdict.py --level demod --log $(PHYS)/channels/demod.log --status $$status

check-channels-tcdemod:
	mkdir -p $(PHYS)/channels
	$(call check_floorplan,tcdemod,$(PHYS_TOP_DEF),$(CHECK_VIEWS)/demod.lef,routed) > $(PHYS)/channels/tcdemod.log 2>&1; status=$$?; \
		python3 scripts/floorplan_verdict.py --level tcdemod --log $(PHYS)/channels/tcdemod.log --status $$status

# CORRELATION
# The flow's estimate from the routes in each final database against the
# level's extraction at the slow corner, whose RC the estimate carries
PHYS_DEMOD_EXTRACTION ?= $(subst %,slow,$(PHYS_DEMOD_SPEF))
PHYS_TOP_EXTRACTION ?= $(subst %,slow,$(PHYS_TOP_SPEF))
.PHONY: check-correlation-demod check-correlation-tcdemod
check-correlation: check-correlation-demod check-correlation-tcdemod

# Each level's estimate takes the layer values its own flow used
PHYS_RC_demod := rc.tcl
PHYS_RC_tcdemod := rc.tcl

# $(call correlation,level,database,extraction,extra libraries), with a %
# in the extra libraries standing for the corner
define correlation
mkdir -p $(PHYS)/correlation/$(1)
$(call layout,scripts/route_estimate.tcl,$(PHYS)/correlation/$(1).log,PHYS_TECH=$(TECH) PHYS_RC=$(PHYS_RC_$(1)) PHYS_DB=$(2) PHYS_OUTPUT=$(PHYS)/correlation/$(1) PHYS_EXTRA_LIBS="$(4)")
python3 scripts/check_correlation.py --level $(1) --lengths $(PHYS)/correlation/$(1)/lengths.tsv \
	--estimate $(PHYS)/correlation/$(1)/estimate.spef --extraction $(3)
endef

check-correlation-demod:
	$(call correlation,demod,$(PHYS_DEMOD_BUILD)/6_final.odb,$(PHYS_DEMOD_EXTRACTION),)

check-correlation-tcdemod:
	$(call correlation,tcdemod,$(PHYS_TOP_BUILD)/6_final.odb,$(PHYS_TOP_EXTRACTION),$(CHECK_VIEWS)/demod_%.lib)

# STAGE MARGINS
# Setup slack of every endpoint at placement, after the tree and after
# global route, each timed from its stage's database as its step timed it,
# against the slack that sign-off gave the same endpoint, judged by path
# class. The table goes to $(PHYS)/margins/LEVEL.rst.
.PHONY: check-margins-demod check-margins-tcdemod
check-margins: check-margins-demod check-margins-tcdemod

# $(call stage_slack,level,build,stage,database,sdc,extra libraries[,output,corner,delay,environment]):
# the endpoints go to output.rpt, by default $(PHYS)/margins/LEVEL_STAGE,
# timed at the slow corner for setup unless corner and delay (max or min)
# are given. A % in the extra libraries stands for the corner.
define stage_slack
$(call layout,scripts/stage_slack.tcl,$(or $(7),$(PHYS)/margins/$(1)_$(3)).log,PHYS_TECH=$(TECH) PHYS_RC=$(PHYS_RC_$(1)) PHYS_STAGE=$(3) PHYS_DB=$(2)/$(4).odb \
	PHYS_SDC=$(5) PHYS_EXTRA_LIBS="$(6)" PHYS_CORNER=$(or $(8),slow) PHYS_DELAY=$(or $(9),max) PHYS_OUTPUT=$(or $(7),$(PHYS)/margins/$(1)_$(3)).rpt $(10))
endef

# $(call margins,level,build,sdc,sign-off,extra libraries)
define margins
mkdir -p $(PHYS)/margins
$(call stage_slack,$(1),$(2),place,3_place,$(3),$(5))
$(call stage_slack,$(1),$(2),cts,4_cts,$(3),$(5))
$(call stage_slack,$(1),$(2),grt,5_1_grt,$(3),$(5))
python3 scripts/check_margins.py --level $(1) --margins $(TECH)/tech.tcl \
	--stage place:$(PHYS)/margins/$(1)_place.rpt:$(2)/reports/3_place.txt \
	--stage cts:$(PHYS)/margins/$(1)_cts.rpt:$(2)/reports/4_cts.txt \
	--stage grt:$(PHYS)/margins/$(1)_grt.rpt:$(2)/reports/5_1_grt.txt \
	--signoff $(4)/timing/func/$(SIGNOFF_SLOW)/sta.tsv --layout $(2)/6_final.def \
	--signoff-layout $(4)/layout/final.def --table $(PHYS)/margins/$(1).rst
endef

check-margins-demod:
	$(call margins,demod,$(PHYS_DEMOD_BUILD),constraints/demod_func.sdc,$(PHYS_DEMOD_SIGNOFF),)

check-margins-tcdemod:
	$(call margins,tcdemod,$(PHYS_TOP_BUILD),constraints/tcdemod_func.sdc,$(PHYS_TOP_SIGNOFF),$(CHECK_VIEWS)/demod_slow.lib)

# CURRENT DENSITY
# The sign-off's current in each supply segment against the kit's DC limits,
# on the supply shapes of the layout that the sign-off analysed
.PHONY: check-current-demod check-current-tcdemod
check-current: check-current-demod check-current-tcdemod

# $(call current,level,sign-off,final def)
define current
@test -d $(2)/ir || { echo "FAIL current $(1): no sign-off IR output in $(2)/ir"; exit 1; }
mkdir -p $(PHYS)/current
env PHYS_DB=$(2)/layout/final.odb PHYS_OUTPUT=$(PHYS)/current/$(1)_supply.tsv \
	openroad -no_splash -threads $(THREADS) -exit scripts/supply_shapes.tcl > $(PHYS)/current/$(1)_supply.log 2>&1 \
	|| (tail -20 $(PHYS)/current/$(1)_supply.log; false)
python3 scripts/check_current.py --level $(1) --ir $(2)/ir --nets $(PHYS_SUPPLIES) --lef $(TECH_LEF) \
	--shapes $(PHYS)/current/$(1)_supply.tsv --layout $(3) --signoff-layout $(2)/layout/final.def
endef

check-current-demod:
	$(call current,demod,$(PHYS_DEMOD_SIGNOFF),$(PHYS_DEMOD_DEF))

check-current-tcdemod:
	$(call current,tcdemod,$(PHYS_TOP_SIGNOFF),$(PHYS_TOP_DEF))

# CORRELATION RECORD
# Each stage's own estimate of the long nets and of the worst endpoints,
# setup at the slow corner and hold at the fast one, against the signed-off
# extraction and timing of the same objects, with the stage's margin for
# each path class. The levels named in RECORD_LEVELS are recorded in
# RECORD_DOCUMENT, from the build and sign-off folders below. A missed
# margin fails the last step, after the document is written.
RECORD := $(PHYS)/record
RECORD_DOCUMENT ?= runs/correlation.rst
RECORD_TITLE ?=
RECORD_NOTE ?=
RECORD_LEVELS ?= demod tcdemod
RECORD_DEMOD_BUILD ?= $(DEMOD)
RECORD_TOP_BUILD ?= $(TOP)
SIGNOFF_FAST := fast_1p32V_m40C
RECORD_DATABASES := floorplan:2_floorplan place:3_place cts:4_cts grt:5_1_grt route:5_2_route eco:5_3_eco

.PHONY: correlation-record correlation-record-demod correlation-record-tcdemod

correlation-record: $(addprefix correlation-record-,$(RECORD_LEVELS))
	python3 scripts/correlation_record.py document --levels demod tcdemod --recorded $(RECORD_LEVELS) \
		--sections $(RECORD) --output $(RECORD_DOCUMENT) $(if $(RECORD_TITLE),--title "$(RECORD_TITLE)" --note "$(RECORD_NOTE)")

correlation-record-%: THREADS := 1
correlation-record-%: LAYOUT_THREADS := 1

# $(call record_database,stage)
record_database = $(patsubst $(1):%,%,$(filter $(1):%,$(RECORD_DATABASES)))

# A level's stages after synthesis: an ECO stage where the build has one
record_stages = floorplan place cts grt route $(if $(wildcard $(1)/5_3_eco.odb),eco)

# The stages' own summaries, whose worst setup and fast-corner hold slack
# the record's must match.
# The extraction of the routed database is reported by the ECO stage where
# there is one, else by the final stage.
record_summaries = $(foreach item,floorplan:2_floorplan place:3_place cts:4_cts grt:5_1_grt \
	$(if $(wildcard $(1)/5_3_eco.odb),route:5_3_eco_before eco:6_final,route:6_final),\
	$(if $(shell grep -s setup_wns_ns $(1)/reports/$(lastword $(subst :, ,$(item))).txt),--summary $(firstword $(subst :, ,$(item))):$(1)/reports/$(lastword $(subst :, ,$(item))).txt))

# $(call record_level,level,build,sdc,sign-off,technology for synthesis,extra libraries,extra lefs)
define record_level
rm -rf $(RECORD)/$(1) $(RECORD)/$(1).rst $(RECORD)/$(1).rst.sources $(RECORD)/$(1).rst.misses
mkdir -p $(RECORD)/$(1)
$(call synthesis_slack,$(1),$(2)/1_synth.v,$(3),$(5),$(RECORD)/$(1)/synth_setup.tsv)
$(foreach stage,$(call record_stages,$(2)),
$(call stage_slack,$(1),$(2),$(stage),$(call record_database,$(stage)),$(3),$(6),$(RECORD)/$(1)/$(stage)_setup,slow,max,$(if $(filter-out floorplan,$(stage)),PHYS_NETS=$(RECORD)/$(1)/$(stage)_nets))
$(call stage_slack,$(1),$(2),$(stage),$(call record_database,$(stage)),$(3),$(6),$(RECORD)/$(1)/$(stage)_hold,fast,min))
$(call layout,scripts/routed_lengths.tcl,$(RECORD)/$(1)/signoff_lengths.log,PHYS_TECH=$(TECH) PHYS_DEF=$(4)/layout/final.def \
	PHYS_EXTRA_LEFS="$(7)" PHYS_OUTPUT=$(RECORD)/$(1)/signoff_lengths.tsv)
python3 scripts/correlation_record.py level --level $(1) --stages synth $(call record_stages,$(2)) --work $(RECORD)/$(1) \
	$(call record_summaries,$(2)) --margins $(TECH)/tech.tcl --build $(2) \
	--read $(2)/1_synth.v $(foreach stage,$(call record_stages,$(2)),$(2)/$(call record_database,$(stage)).odb) $(2)/6_final.def \
	--signoff $(4) --signoff-setup $(4)/timing/func/$(SIGNOFF_SLOW)/sta.tsv --signoff-hold $(4)/timing/func/$(SIGNOFF_FAST)/sta.tsv \
	--signoff-spef $(4)/parasitics/$(SIGNOFF_SLOW).spef --signoff-lengths $(RECORD)/$(1)/signoff_lengths.tsv \
	--layout $(2)/6_final.def --signoff-layout $(4)/layout/final.def --section $(RECORD)/$(1).rst --document $(RECORD_DOCUMENT)
endef

correlation-record-demod:
	$(call record_level,demod,$(RECORD_DEMOD_BUILD),constraints/demod_func.sdc,$(PHYS_DEMOD_SIGNOFF),$(TECH),,)

correlation-record-tcdemod:
	$(call record_level,tcdemod,$(RECORD_TOP_BUILD),constraints/tcdemod_func.sdc,$(PHYS_TOP_SIGNOFF),$(RECORD_TOP_BUILD)/tech,$(CHECK_VIEWS)/demod_%.lib,$(CHECK_VIEWS)/demod.lef)

# CELL AREA
# The partition's cell area by kind at each stage, synthesis to the ECO,
# fill left out, into $(PHYS)/area/demod.rst. AREA_BUILD names another
# build folder of the partition.
AREA_BUILD ?= $(DEMOD)
AREA_STAGES := 1_synth 2_floorplan 3_global_place 3_place 4_cts 5_1_grt 5_2_route 5_3_eco

define cell_area
mkdir -p $(PHYS)/area/demod
$(call layout,scripts/cell_area.tcl,$(PHYS)/area/demod/1_synth.log,PHYS_TECH=$(TECH) PHYS_NETLIST=$(AREA_BUILD)/1_synth.v PHYS_TOP=demod PHYS_EXTRA_LIBS= PHYS_OUTPUT=$(PHYS)/area/demod/1_synth.tsv)
$(foreach stage,$(filter-out 1_synth,$(AREA_STAGES)),
$(call layout,scripts/cell_area.tcl,$(PHYS)/area/demod/$(stage).log,PHYS_TECH=$(TECH) PHYS_DB=$(AREA_BUILD)/$(stage).odb PHYS_OUTPUT=$(PHYS)/area/demod/$(stage).tsv))
python3 scripts/cell_area.py $(foreach stage,$(AREA_STAGES),--stage $(stage)=$(PHYS)/area/demod/$(stage).tsv) --table $(PHYS)/area/demod.rst
endef

.PHONY: area-demod
area-demod: THREADS := 1
area-demod: LAYOUT_THREADS := 1
area-demod:
	$(call cell_area)
