READBACK := $(BUILD)/readback
READBACK_MODES := func shift
READBACK_CORNERS := slow typ fast
READBACK_DEMOD_VIEWS ?= $(DEMOD)/views
READBACK_TOP_VIEWS ?= $(TOP)/views
READBACK_VIEWS_demod = $(READBACK_DEMOD_VIEWS)
READBACK_VIEWS_tcdemod = $(READBACK_TOP_VIEWS)

.PHONY: readback-demod readback-tcdemod integration-notes

# HAND-OFF READ-BACK
# Each level's views are read as chip integration reads them, in a fresh
# OpenROAD session for each mode and corner: the kit's own files, then the
# level's netlist, parasitics and constraints, and at the top the
# partition's abstract and timing view for its four instances. The abstract
# and the three timing views are held against the netlist's ports, and the
# GDS against the abstract. This is a run for the record, not a check that
# gates a build.

# $(call readback_env,level,reports)
readback_env = READBACK_LEVEL=$(1) READBACK_VIEWS=$(READBACK_VIEWS_$(1)) READBACK_REPORTS=$(2) \
	$(if $(filter tcdemod,$(1)),READBACK_PARTITION_VIEWS=$(READBACK_DEMOD_VIEWS))

# $(call readback_run,log,command): the session's last line, and its status
define readback_run
$(2) > $(1) 2>&1; status=$$?; tail -1 $(1); exit $$status
endef

READBACK_SESSIONS := $(foreach level,demod tcdemod,$(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),readback-$(level)-$(mode)-$(corner))))
.PHONY: $(READBACK_SESSIONS) readback-demod-abstract readback-tcdemod-abstract readback-demod-gds readback-tcdemod-gds

readback-demod: $(filter readback-demod-%,$(READBACK_SESSIONS)) readback-demod-abstract readback-demod-gds
readback-tcdemod: $(filter readback-tcdemod-%,$(READBACK_SESSIONS)) readback-tcdemod-abstract readback-tcdemod-gds

# Level, mode and corner of a session target
session_word = $(word $(1),$(subst -, ,$*))
session_reports = $(READBACK)/$(call session_word,1)/$(call session_word,2)_$(call session_word,3)

# Each run clears its reports first, so a failed session leaves no figures
# of an earlier one behind.
$(READBACK_SESSIONS): readback-%:
	rm -rf $(session_reports)
	mkdir -p $(READBACK)/$(call session_word,1)
	$(call readback_run,$(session_reports).log,env $(call readback_env,$(call session_word,1),$(session_reports)) \
		READBACK_MODE=$(call session_word,2) READBACK_CORNER=$(call session_word,3) \
		openroad -no_splash -threads 1 -exit scripts/handoff_readback.tcl)

readback-demod-abstract readback-tcdemod-abstract: readback-%-abstract:
	rm -rf $(READBACK)/$*/abstract
	mkdir -p $(READBACK)/$*
	$(call readback_run,$(READBACK)/$*/abstract.log,\
		env $(call readback_env,$*,$(READBACK)/$*/abstract) openroad -no_splash -threads 1 -exit scripts/handoff_abstract.tcl)

readback-demod-gds readback-tcdemod-gds: readback-%-gds:
	rm -f $(READBACK)/$*/gds.txt
	mkdir -p $(READBACK)/$*
	$(call readback_run,$(READBACK)/$*/gds.log,\
		klayout -b -r scripts/handoff_gds.py -rd gds=$(READBACK_VIEWS_$*)/$*.gds -rd lef=$(READBACK_VIEWS_$*)/$*.lef \
		-rd top=$* -rd report=$(READBACK)/$*/gds.txt)

# INTEGRATION NOTES
# The measured tables of doc/integration.rst are written from the routed
# DEFs, the read-back of the hand-off views, the flat clock and floorplan
# checks, and each level's sign-off run, which this target does not start.
# The runs go first and a failed one doesn't stop the notes, but a figure
# that none of them gave stops the generator. INTEGRATION_BUILD names the
# build in the document.
INTEGRATION_DEMOD_SIGNOFF ?= $(SIGNOFF_OUT)/demod
INTEGRATION_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/tcdemod
INTEGRATION_BUILD ?= the layouts in $(BUILD) at commit $(shell git rev-parse --short HEAD)

integration-notes:
	-$(MAKE) -k readback-demod readback-tcdemod check-clock-flat check-channels
	python3 scripts/integration_figures.py --doc doc/integration.rst --build "$(INTEGRATION_BUILD)" \
		--demod-def $(DEMOD)/6_final.def --top-def $(TOP)/6_final.def \
		--demod-views $(READBACK_DEMOD_VIEWS) --top-views $(READBACK_TOP_VIEWS) --readback $(READBACK) \
		--clock $(PHYS)/clock --channels $(PHYS)/channels \
		--demod-signoff $(INTEGRATION_DEMOD_SIGNOFF) --top-signoff $(INTEGRATION_TOP_SIGNOFF) \
		--demod-limits signoff/demod.limits.toml --top-limits signoff/tcdemod.limits.toml
