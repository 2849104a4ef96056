KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
PYTHON_EXE ?= python3

.PHONY: decks-extra-tcdemod decks-drc-tcdemod decks-antenna-tcdemod decks-antenna-margin-tcdemod decks-antenna-bad

# EXTRA DECKS
# The kit's DRC deck with its extra rules and a stricter copy of its antenna
# deck, both on the whole merged GDS of the top (partitions and SRAMs drawn
# in), which sign-off's own runs leave out at this size. Each writes its
# report database, log and a one-line summary in DECKS_OUT. Another layout
# can be named, such as DECKS_GDS=path/6_final.gds DECKS_OUT=path/decks.
DECKS_GDS ?= $(TOP)/6_final.gds
DECKS_CELL ?= tcdemod
DECKS_OUT ?= $(TOP)/decks

# The extra rules run on one core whatever the count, and the tables share
# the rest.
DECKS_PARTS ?= 3

decks-extra-tcdemod: decks-drc-tcdemod decks-antenna-tcdemod

# KIT DRC
# Density is left out as in sign-off's own runs, because the layout has no
# metal fill.
decks-drc-tcdemod: $(DECKS_GDS) scripts/decks.py
	rm -rf $(DECKS_OUT)/drc
	mkdir -p $(DECKS_OUT)/drc
	$(PYTHON_EXE) scripts/decks.py input --gds $(DECKS_GDS) --top $(DECKS_CELL)
	start=$$(date +%s); \
	$(PYTHON_EXE) $(KIT_DRC)/run_drc.py --path=$(abspath $(DECKS_GDS)) --topcell=$(DECKS_CELL) \
		--run_dir=$(abspath $(DECKS_OUT)/drc/run) --mp=$(DECKS_PARTS) --density_thr=1 --no_density \
		> $(DECKS_OUT)/drc/drc.log 2>&1; \
	$(PYTHON_EXE) scripts/decks.py drc --run $(DECKS_OUT)/drc/run --runner-log $(DECKS_OUT)/drc/drc.log \
		--gds $(DECKS_GDS) --top $(DECKS_CELL) --seconds $$(( $$(date +%s) - start )) --out $(DECKS_OUT)/drc/summary.txt

# STRICT ANTENNA DECK
# The kit's antenna deck counts a net as protected when any diode joins it,
# even one that only a higher metal reaches. This copy counts each layer's
# ratio only until a diode joins the net, and is made from the installed
# deck at run time. Its rule values still come from the kit's folder.
KIT_ANTENNA := $(KIT_DRC)/rule_decks/antenna.drc

# $(call strict_antenna,deck): the copy differs from the kit's deck in
# exactly four lines, or the kit's deck has changed under the edit.
define strict_antenna
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $(KIT_ANTENNA) > $(1)
test $$(diff $(KIT_ANTENNA) $(1) | grep -c '^>') -eq 4
endef

# $(call antenna_run,deck,gds,cell,folder,summary options)
define antenna_run
start=$$(date +%s); \
klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4))/antenna.lyrdb \
	-rd threads=1 > $(4)/antenna.log 2>&1; \
status=$$?; \
python3 scripts/decks.py antenna --report $(4)/antenna.lyrdb --log $(4)/antenna.log --status $$status \
	--top $(3) --seconds $$(( $$(date +%s) - start )) --out $(4)/summary.txt $(5)
endef

decks-antenna-tcdemod: $(DECKS_GDS) scripts/decks.py
	rm -rf $(DECKS_OUT)/antenna
	mkdir -p $(DECKS_OUT)/antenna
	$(PYTHON_EXE) scripts/decks.py input --gds $(DECKS_GDS) --top $(DECKS_CELL)
	$(call strict_antenna,$(DECKS_OUT)/antenna/strict.drc)
	$(call antenna_run,$(DECKS_OUT)/antenna/strict.drc,$(DECKS_GDS),$(DECKS_CELL),$(DECKS_OUT)/antenna)

# ANTENNA MARGIN DECK
# The strict copy with its metal limit lowered to what the flow's antenna
# repair keeps to, 20% under the kit's 200. It flags every gate that the
# kit allows but the margin does not, with its ratio. A lower ratio, such
# as ANTENNA_MARGIN_RATIO=60, lists the ratios of more gates.
ANTENNA_MARGIN_RATIO ?= 160

# $(call margin_antenna,deck): the strict copy and one more line
define margin_antenna
$(call strict_antenna,$(1).strict)
sed -e "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f.*/ant_b_ratio = $(ANTENNA_MARGIN_RATIO)/" $(1).strict > $(1)
test $$(diff $(1).strict $(1) | grep -c '^>') -eq 1
endef

decks-antenna-margin-tcdemod: $(DECKS_GDS) scripts/decks.py
	rm -rf $(DECKS_OUT)/antenna_margin
	mkdir -p $(DECKS_OUT)/antenna_margin
	$(PYTHON_EXE) scripts/decks.py input --gds $(DECKS_GDS) --top $(DECKS_CELL)
	$(call margin_antenna,$(DECKS_OUT)/antenna_margin/margin.drc)
	$(call antenna_run,$(DECKS_OUT)/antenna_margin/margin.drc,$(DECKS_GDS),$(DECKS_CELL),$(DECKS_OUT)/antenna_margin,--allowed-ratio 0)

# KNOWN BAD INPUT
# Two NMOS gates on 800 um of Metal2, one with no diode on its net and one
# whose driver joins only on Metal3, and a third on 116 um (a ratio of
# about 180). The target passes only when the strict deck flags the first
# two and the margin deck all three. The kit's own deck is run beside them
# for comparison and does not judge.
BAD_ANTENNA := $(BUILD)/decks/antenna_bad

decks-antenna-bad: tests/cases/antenna_bad.py scripts/decks.py
	rm -rf $(BAD_ANTENNA)
	mkdir -p $(BAD_ANTENNA)/strict $(BAD_ANTENNA)/margin $(BAD_ANTENNA)/kit
	$(PYTHON_EXE) tests/cases/antenna_bad.py --lyp $(KIT_LYP) --out $(BAD_ANTENNA)/antenna_bad.gds
	$(call strict_antenna,$(BAD_ANTENNA)/strict/strict.drc)
	$(call antenna_run,$(KIT_ANTENNA),$(BAD_ANTENNA)/antenna_bad.gds,antenna_bad,$(BAD_ANTENNA)/kit,--report-only)
	$(call antenna_run,$(BAD_ANTENNA)/strict/strict.drc,$(BAD_ANTENNA)/antenna_bad.gds,antenna_bad,$(BAD_ANTENNA)/strict,--expect-gates 2)
	$(call margin_antenna,$(BAD_ANTENNA)/margin/margin.drc)
	$(call antenna_run,$(BAD_ANTENNA)/margin/margin.drc,$(BAD_ANTENNA)/antenna_bad.gds,antenna_bad,$(BAD_ANTENNA)/margin,--allowed-ratio 0 --expect-gates 3)
