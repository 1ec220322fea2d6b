# rule targets below are expanded as they are read
ifeq ($(and $(BUILD),$(FLOW_DIR),$(STAMPS),$(PNR)),)
$(error include mk/metal_eco.mk after BUILD, FLOW_DIR, STAMPS and the tools' make include)
endif

METAL_ECO_TARGETS := metal-eco
ifneq ($(filter $(METAL_ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO)),)
$(error give the change list as ECO=eco/NAME.txt)
endif
endif

METAL_ECO_NAME := $(basename $(notdir $(ECO)))
METAL_ECO_DIR := $(BUILD)/metal_eco/$(METAL_ECO_NAME)
METAL_ECO_STAMP := $(STAMPS)/metal_eco_$(METAL_ECO_NAME)
METAL_ECO_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/rc.tcl flow/modes.tcl flow/cell_placement.tcl flow/metal_eco.tcl
METAL_ECO_CASES := tests/cases

.PHONY: $(METAL_ECO_TARGETS) metal-eco-fails

# a routed DEF to GDS, as make gds does: $(1) DEF, $(2) GDS
define merge_layout
python3 scripts/merge_gds.py --def $(1) --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(CELL_LEFS) \
	--cells $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty fake \
	--top cme_engine --out $(2)
endef

# The stage runs on $(THREADS) threads rather than the routing stages' eight, so that it can share the
# machine. The setting is private to the stage, because the stamps of the base's stages record their own
# thread counts and would otherwise be renewed, which rebuilds the base.
metal-eco: $(METAL_ECO_DIR)/eco.gds

$(METAL_ECO_STAMP): $(FLOW_DIR)/final.def FORCE
	$(call content_stamp,$(FLOW_DIR)/final.odb $(ECO) $(METAL_ECO_SCRIPTS) $(MODE_SDCS))

$(METAL_ECO_DIR)/eco.def: private ROUTE_THREADS := $(THREADS)
$(METAL_ECO_DIR)/eco.def: $(METAL_ECO_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_OUT=$(@D) ECO_BASE=$(FLOW_DIR) ECO_LIST=$(ECO) $(PNR_ROUTE) flow/metal_eco.tcl > $(@D)/metal_eco.log 2>&1 \
		|| { tail -20 $(@D)/metal_eco.log; exit 1; }
	grep -E '^eco (list|net|route|placement)' $(@D)/metal_eco.log
	cat $(@D)/timing.rpt

$(METAL_ECO_DIR)/eco.gds: $(METAL_ECO_DIR)/eco.def scripts/merge_gds.py
	$(call merge_layout,$<,$@)

# Every bad list must be refused for the reason given in its first line, and leave no database.
METAL_ECO_LISTS_BAD := $(BUILD)/metal_eco/bad_lists
metal-eco-fails: $(FLOW_DIR)/final.def
	rm -rf $(METAL_ECO_LISTS_BAD) && mkdir -p $(METAL_ECO_LISTS_BAD)
	for list in $(METAL_ECO_CASES)/metal_eco_bad_*.txt; do \
		name=$$(basename $$list .txt); \
		log=$(METAL_ECO_LISTS_BAD)/$$name.log; \
		reason=$$(sed -n '1s/^# refused: //p' $$list); \
		test -n "$$reason" || { echo "$$list gives no reason in its first line"; exit 1; }; \
		if FLOW_OUT=$(METAL_ECO_LISTS_BAD)/$$name ECO_BASE=$(FLOW_DIR) ECO_LIST=$$list \
				$(PNR) flow/metal_eco.tcl > $$log 2>&1; then \
			echo "$$list was accepted"; exit 1; \
		fi; \
		grep -q "^METAL ECO FAIL: .*$$reason" $$log || { tail -5 $$log; echo "$$list failed for another reason"; exit 1; }; \
		test ! -e $(METAL_ECO_LISTS_BAD)/$$name/eco.odb || { echo "$$list left a database"; exit 1; }; \
		grep '^METAL ECO FAIL' $$log; \
	done
	echo "the stage refused every bad change list"
