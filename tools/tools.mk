THREADS ?= 4
SEED ?= 1

# SYNTHESIS
# $(call synthesize,top,output folder,sdc,file list)
define synthesize
gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(TECH) $(THREADS) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
grep -h "FLOW-040\|FLOW-042" $(2)/synth.log
endef

# $(call synthesis_slack,top,netlist,sdc,technology,output): the setup slack
# of every endpoint by synthesis's own estimate
define synthesis_slack
gatesyn tools/synth_slack.tcl $(1) $(2) $(3) $(4) $(5) > $(5).log 2>&1 || (tail -20 $(5).log; false)
endef

# LAYOUT
# The placer and router give the same layout again only at the same thread
# count, so layout runs keep their own, whatever THREADS the rest is given.
LAYOUT_THREADS ?= 8

# $(call layout,script,log,environment)
define layout
env FLOW_TECH=$(TECH) FLOW_THREADS=$(LAYOUT_THREADS) FLOW_SEED=$(SEED) FLOW_TOOL_HOOKS=tools/layout.tcl $(3) \
	laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# EQUIVALENCE
# $(call reference,top,output,ports to remove,file list)
define reference
gatesyn ref --top $(1) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) \
	-o $(2) $$(cat $(4)) > $(2).log 2>&1 || (tail -20 $(2).log; false)
endef

# $(call job_template,top)
job_template = tools/eqcheck/$(1).yaml.in

# $(call job,template,output): the job file with the slow libraries and threads
define job
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIBS_SLOW)))|' -e 's|@THREADS@|$(THREADS)|' $(1) > $(2)
endef
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence,folder): only exit 0 is a proof. The checker refuses
# paths through links, so it runs in the folder's real path.
define equivalence
folder=$$(realpath $(1)) && cd $$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 $$folder/run.log; exit $$status
endef

# SIMULATION
# $(call simulate,file list,top,log,plusargs): four states from X, with the
# cells' timing off and the SRAMs' functional models
define simulate
poppy sim -f $(1) --top $(2) -nospecify +define+FUNCTIONAL --threads 2 --build-threads 2 $(4) > $(3) 2>&1 || (tail -20 $(3); false)
endef
