# rule targets below are expanded as they are read
ifeq ($(and $(BUILD),$(FLOW_DIR),$(PNR)),)
$(error include mk/views.mk after BUILD, FLOW_DIR and the tools' make include)
endif

VIEWS_DIR := $(FLOW_DIR)/views
VIEW_MODES := func shift capture
VIEW_CORNERS := SS TT FF
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEW_SESSION := flow/views_setup.tcl
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cme_engine_$(mode)_$(call lower,$(corner)).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/cme_engine_$(mode).sdc)
VIEW_ABSTRACT := $(VIEWS_DIR)/cme_engine.lef
VIEW_FILES := $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_ABSTRACT)

.PHONY: check-abstract check-abstract-fails
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/arrivals_$(mode).tsv $(VIEWS_DIR)/model_$(mode).sdc)

# reference pins and mean register clock arrivals of each mode, at the three corners
$(VIEWS_DIR)/arrivals_%.tsv: $(FLOW_DIR)/final.def flow/arrivals.tcl $(VIEW_SESSION) $(VIEW_CONSTRAINTS)
	mkdir -p $(@D)
	FLOW_OUT=$(FLOW_DIR) VIEW_MODE=$* $(PNR) flow/arrivals.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

# each mode's constraints standing alone, and a copy without input drivers for the timing models
$(VIEWS_DIR)/cme_engine_%.sdc: $(VIEWS_DIR)/arrivals_%.tsv scripts/handoff_sdc.py $(VIEW_CONSTRAINTS)
	python3 scripts/handoff_sdc.py --sdc constraints/cme_engine_$*.sdc --arrivals $< --out $@ \
		--title "$* mode of cme_engine, written by scripts/handoff_sdc.py from constraints/cme_engine_$*.sdc and the routed layout"

$(VIEWS_DIR)/model_%.sdc: $(VIEWS_DIR)/arrivals_%.tsv scripts/handoff_sdc.py $(VIEW_CONSTRAINTS)
	python3 scripts/handoff_sdc.py --sdc constraints/cme_engine_$*.sdc --arrivals $< --out $@ --without '^set_driving_cell '

# one timing model for each mode and corner, each in a session of its own
define model_rule
$(VIEWS_DIR)/cme_engine_$(1)_$(call lower,$(2)).lib: $(VIEWS_DIR)/model_$(1).sdc $(FLOW_DIR)/final.def flow/views.tcl $(VIEW_SESSION)
	FLOW_OUT=$(FLOW_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$< $(PNR) flow/views.tcl > $$(@:.lib=.log) 2>&1 \
		|| { tail -20 $$(@:.lib=.log); exit 1; }
	grep -q 'library (cme_engine_$(1)_$(call lower,$(2)))' $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# the abstract, with every reserved M7 track open
$(VIEW_ABSTRACT): $(FLOW_DIR)/final.def scripts/abstract_lef.py flow/settings.tcl
	mkdir -p $(@D)
	python3 scripts/abstract_lef.py --def $< --settings flow/settings.tcl --out $@ > $(@:.lef=.log)
	cat $(@:.lef=.log)

# the reserved tracks of the abstract, as part of the floorplan check
check-floorplan: check-abstract
check-floorplan-fails: check-abstract-fails

check-abstract: $(VIEW_ABSTRACT)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --settings flow/settings.tcl --abstract $(VIEW_ABSTRACT)

# The rule must fail on an abstract that obstructs all of M7, and on one that is missing.
check-abstract-fails:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		--abstract tests/cases/abstract_bloated.lef > $(BUILD)/abstract_bad.txt
	grep -q '^FAIL  abstract reserved tracks:' $(BUILD)/abstract_bad.txt \
		|| { cat $(BUILD)/abstract_bad.txt; echo "not detected: abstract reserved tracks"; exit 1; }
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		--abstract $(BUILD)/no_such_abstract.lef > $(BUILD)/abstract_missing.txt 2>&1
	grep -q 'no_such_abstract.lef' $(BUILD)/abstract_missing.txt \
		|| { cat $(BUILD)/abstract_missing.txt; echo "a missing abstract was not refused"; exit 1; }
	echo "the abstract rule failed on an abstract that obstructs all of M7, and on a missing one"
