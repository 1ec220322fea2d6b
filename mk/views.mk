# rule targets below are expanded as they are read
ifeq ($(and $(BUILD),$(LAYOUT_DIR),$(PNR)),)
$(error include mk/views.mk after BUILD, LAYOUT_DIR and the tools' make include)
endif

VIEWS_DIR := $(LAYOUT_DIR)/views
HANDOFF_DIR := $(PART_DIR)/handoff
MODEL_CHECK_DIR := $(PART_DIR)/check_models
ROUTE_CHECK_DIR := $(PART_DIR)/check_abstract_route
VIEW_MODES := func shift capture
VIEW_CORNERS := SS TT FF
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEW_SESSION := flow/views_setup.tcl
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cme_engine_$(mode)_$(call lower,$(corner)).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/cme_engine_$(mode).sdc)
VIEW_ABSTRACT := $(VIEWS_DIR)/cme_engine.lef
VIEW_FILES := $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_ABSTRACT)

.PHONY: handoff check-models check-models-fails check-abstract check-abstract-fails check-abstract-route check-abstract-route-fails
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/arrivals_$(mode).tsv $(VIEWS_DIR)/model_$(mode).sdc)

# reference pins and mean register clock arrivals of each mode, at the three corners
$(VIEWS_DIR)/arrivals_%.tsv: $(LAYOUT_DIR)/final.def flow/arrivals.tcl $(VIEW_SESSION) $(VIEW_CONSTRAINTS)
	mkdir -p $(@D)
	FLOW_OUT=$(LAYOUT_DIR) VIEW_MODE=$* $(PNR) flow/arrivals.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

# each mode's constraints standing alone, and a copy without input drivers for the timing models
$(VIEWS_DIR)/cme_engine_%.sdc: $(VIEWS_DIR)/arrivals_%.tsv scripts/handoff_sdc.py $(VIEW_CONSTRAINTS)
	python3 scripts/handoff_sdc.py --core-period $(CORE_PERIOD_PS) --sdc constraints/cme_engine_$*.sdc --arrivals $< --out $@ \
		--title "$* mode of cme_engine, written by scripts/handoff_sdc.py from constraints/cme_engine_$*.sdc and the routed layout"

$(VIEWS_DIR)/model_%.sdc: $(VIEWS_DIR)/arrivals_%.tsv scripts/handoff_sdc.py $(VIEW_CONSTRAINTS)
	python3 scripts/handoff_sdc.py --core-period $(CORE_PERIOD_PS) --sdc constraints/cme_engine_$*.sdc --arrivals $< --out $@ --without '^set_driving_cell '

# one timing model for each mode and corner, each in a session of its own
define model_rule
$(VIEWS_DIR)/cme_engine_$(1)_$(call lower,$(2)).lib: $(VIEWS_DIR)/model_$(1).sdc $(LAYOUT_DIR)/final.def flow/views.tcl $(VIEW_SESSION)
	FLOW_OUT=$(LAYOUT_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$< $(PNR) flow/views.tcl > $$(@:.lib=.log) 2>&1 \
		|| { tail -20 $$(@:.lib=.log); exit 1; }
	grep -q 'library (cme_engine_$(1)_$(call lower,$(2)))' $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# the abstract, with every reserved M7 track open
$(VIEW_ABSTRACT): $(LAYOUT_DIR)/final.def scripts/abstract_lef.py $(SETTINGS)
	mkdir -p $(@D)
	python3 scripts/abstract_lef.py --def $< --settings $(SETTINGS) --out $@ > $(@:.lef=.log)
	cat $(@:.lef=.log)

# the layout and its views in one folder, with a list of the files
HANDOFF_LAYOUT := $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef
handoff: $(VIEW_FILES) $(HANDOFF_LAYOUT)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	for file in $(HANDOFF_LAYOUT); do cp $$file $(HANDOFF_DIR)/cme_engine.$${file##*.}; done
	cp $(VIEW_FILES) $(HANDOFF_DIR)/
	commit=$$(git rev-parse --short HEAD); \
	changed=$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes' || true); \
	{ \
		echo "views of commit $$commit$$changed"; \
		echo "layout: $$(cat $(LAYOUT_DIR)/source.txt)"; \
		echo; \
		cd $(HANDOFF_DIR); \
		for file in $$(ls | grep -v '^files.txt$$'); do \
			printf '%-28s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c 1-16); \
		done; \
	} > $(HANDOFF_DIR)/files.txt
	cat $(HANDOFF_DIR)/files.txt

# One flat and one model session for each mode and corner, both with the budgets as plain numbers against
# the clock ports. The model side keeps the derates, since the models carry delays without them, but not
# the lines that name the macros' cells, which are inside the model. A session that stops leaves no table,
# and the comparison then fails as unable to run.
# $(1): session folder, $(2): modes, $(3): corners, $(4): corner of the models, when not the session's own
define model_sessions
	rm -rf $(1) && mkdir -p $(1)
	for mode in $(2); do \
		for corner in $(3); do \
			session=$(1)/$${mode}_$${corner}; \
			model=$(VIEWS_DIR)/cme_engine_$${mode}_$$(echo $(or $(4),$$corner) | tr A-Z a-z).lib; \
			python3 scripts/handoff_sdc.py --core-period $(CORE_PERIOD_PS) --sdc constraints/cme_engine_$$mode.sdc --arrivals $(VIEWS_DIR)/arrivals_$$mode.tsv \
				--corner $$corner --out $${session}_flat.sdc; \
			python3 scripts/handoff_sdc.py --core-period $(CORE_PERIOD_PS) --sdc constraints/cme_engine_$$mode.sdc --arrivals $(VIEWS_DIR)/arrivals_$$mode.tsv \
				--corner $$corner --without 'get_lib_cells' --out $${session}_model.sdc; \
			FLOW_OUT=$(LAYOUT_DIR) CHECK_SIDE=flat CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$${session}_flat.sdc \
				CHECK_OUT=$${session}_flat.tsv $(PNR) scripts/port_slack.tcl > $${session}_flat.log 2>&1 || rm -f $${session}_flat.tsv; \
			CHECK_SIDE=model CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$${session}_model.sdc CHECK_MODEL=$$model \
				CHECK_NETLIST=$(LAYOUT_DIR)/final.v CHECK_OUT=$${session}_model.tsv $(PNR) scripts/port_slack.tcl \
				> $${session}_model.log 2>&1 || rm -f $${session}_model.tsv; \
		done; \
	done
endef

check-models: $(VIEW_MODELS) $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/arrivals_$(mode).tsv) $(LAYOUT_DIR)/final.v
	$(call model_sessions,$(MODEL_CHECK_DIR),$(VIEW_MODES),$(VIEW_CORNERS))
	python3 scripts/model_check.py --sessions $(MODEL_CHECK_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
		--out $(MODEL_CHECK_DIR)/report.txt

# The check must fail on the SS models timed against the FF flat run, for slacks outside the limit. It must
# also fail on a table that lost a group, and, as unable to run, on a missing session and on a table
# with a line that it cannot read.
MODEL_CHECK_BAD := $(MODEL_CHECK_DIR)_bad
check-models-fails: $(VIEW_MODELS) $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/arrivals_$(mode).tsv) $(LAYOUT_DIR)/final.v
	$(call model_sessions,$(MODEL_CHECK_BAD)/corner,func,FF,SS)
	! python3 scripts/model_check.py --sessions $(MODEL_CHECK_BAD)/corner --modes func --corners FF \
		--out $(MODEL_CHECK_BAD)/corner.txt > /dev/null
	grep -q '^FAIL  func FF .* apart, limit' $(MODEL_CHECK_BAD)/corner.txt && grep -q '^MODEL CHECK FAIL' $(MODEL_CHECK_BAD)/corner.txt \
		|| { cat $(MODEL_CHECK_BAD)/corner.txt; echo "the SS models failed for another reason"; exit 1; }
	grep '^FAIL' $(MODEL_CHECK_BAD)/corner.txt
	mkdir -p $(MODEL_CHECK_BAD)/missing $(MODEL_CHECK_BAD)/unparsed $(MODEL_CHECK_BAD)/empty
	cp $(MODEL_CHECK_BAD)/corner/func_FF_flat.tsv $(MODEL_CHECK_BAD)/missing/
	cp $(MODEL_CHECK_BAD)/corner/func_FF_*.tsv $(MODEL_CHECK_BAD)/unparsed/
	printf 'west\tsetup\t12.5\n' >> $(MODEL_CHECK_BAD)/unparsed/func_FF_model.tsv
	cp $(MODEL_CHECK_BAD)/corner/func_FF_flat.tsv $(MODEL_CHECK_BAD)/empty/
	sed 's/^\(east\t[a-z]*\)\t.*/\1\tnone/' $(MODEL_CHECK_BAD)/empty/func_FF_flat.tsv > $(MODEL_CHECK_BAD)/empty/func_FF_model.tsv
	for case in missing unparsed empty; do \
		! python3 scripts/model_check.py --sessions $(MODEL_CHECK_BAD)/$$case --modes func --corners FF \
			--out $(MODEL_CHECK_BAD)/$$case.txt > /dev/null || exit 1; \
	done
	grep -q '^FAIL  cannot run: no session output' $(MODEL_CHECK_BAD)/missing.txt \
		&& grep -q '^FAIL  cannot run: .*unparsed line' $(MODEL_CHECK_BAD)/unparsed.txt \
		&& grep -q '^FAIL  func FF east setup: missing in the model' $(MODEL_CHECK_BAD)/empty.txt \
		|| { cat $(MODEL_CHECK_BAD)/missing.txt $(MODEL_CHECK_BAD)/unparsed.txt $(MODEL_CHECK_BAD)/empty.txt; \
			echo "a broken session was not refused"; exit 1; }
	echo "the model check failed on the SS models at FF, on a lost group, a missing session and an unparsed line, as it must"

# the reserved tracks of the abstract, as part of the floorplan check
check-floorplan-fails: check-abstract-fails

check-abstract: $(VIEW_ABSTRACT)
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/final.def --settings $(SETTINGS) --abstract $(VIEW_ABSTRACT)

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

# a small top routed against the abstract, across the block on the reserved tracks and to its edge pins
check-abstract-route: $(VIEW_ABSTRACT)
	ROUTE_ABSTRACT=$(VIEW_ABSTRACT) ROUTE_OUT=$(ROUTE_CHECK_DIR) $(PNR) scripts/abstract_route.tcl > $(ROUTE_CHECK_DIR).log 2>&1 \
		|| { grep -E '^(PASS|FAIL)' $(ROUTE_CHECK_DIR).log; tail -5 $(ROUTE_CHECK_DIR).log; exit 1; }
	grep -E '^(PASS|FAIL|ABSTRACT ROUTE)' $(ROUTE_CHECK_DIR).log

# The same top must fail on the router's own abstract of the block, which obstructs all of M7.
ROUTE_CHECK_BAD := $(ROUTE_CHECK_DIR)_bad
check-abstract-route-fails: $(LAYOUT_DIR)/final.def
	rm -rf $(ROUTE_CHECK_BAD) && mkdir -p $(ROUTE_CHECK_BAD)
	DESIGN_DB=$(LAYOUT_DIR)/final.odb BAD_LEF=$(ROUTE_CHECK_BAD)/bloated.lef $(PNR) tests/cases/abstract_router_bloated.tcl \
		> $(ROUTE_CHECK_BAD)/bloated.log 2>&1 || { tail -5 $(ROUTE_CHECK_BAD)/bloated.log; exit 1; }
	! ROUTE_ABSTRACT=$(ROUTE_CHECK_BAD)/bloated.lef ROUTE_OUT=$(ROUTE_CHECK_BAD) $(PNR) scripts/abstract_route.tcl > $(ROUTE_CHECK_BAD)/route.log 2>&1
	grep -q '^FAIL  abstract route' $(ROUTE_CHECK_BAD)/route.log \
		|| { tail -5 $(ROUTE_CHECK_BAD)/route.log; echo "the route failed for another reason"; exit 1; }
	grep '^FAIL' $(ROUTE_CHECK_BAD)/route.log
	echo "the top did not route across the router's own abstract, as it must not"
