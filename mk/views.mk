# rule targets below are expanded as they are read
ifeq ($(and $(BUILD),$(FLOW_DIR),$(PNR)),)
$(error include mk/views.mk after BUILD, FLOW_DIR and the tools' make include)
endif

VIEWS_DIR := $(FLOW_DIR)/views
VIEW_ABSTRACT := $(VIEWS_DIR)/cme_engine.lef

.PHONY: check-abstract check-abstract-fails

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
