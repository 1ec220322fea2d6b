# rule targets below are expanded as they are read
ifeq ($(and $(BUILD),$(STAMPS),$(PNR)),)
$(error include mk/metal_eco.mk after BUILD, STAMPS and the tools' make include)
endif

METAL_ECO_TARGETS := metal-eco check-base-layers check-base-layers-fails eco-masks check-spares-eco
ifneq ($(filter $(METAL_ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO)),)
$(error give the change list as ECO=eco/NAME.txt)
endif
endif

# The base is release 1.1's signed-off layout, unpacked from the archive (mk/releases.mk) into a folder of
# its own, because release 1.1 rebuilt from its sources (make base, in ECO_BASE_SRC) need not route the
# same. The archive keeps its final.def, place.def and database, and the GDS is merged from final.def as
# make gds does. The database is kept, because one read back from final.def lacks the base's global routes
# and the ECO's routes then differ (run record Rebuild trace of release 2.0). The stage never names this
# tree's flow rules, which would rebuild the base from the current RTL.
ECO_BASE_SRC ?= $(BUILD)/base/src
ECO_BASE_ARCHIVED := $(BUILD)/archive/1.1
ECO_BASE_DIR ?= $(ECO_BASE_ARCHIVED)
ECO_BASE_FILES := final.odb final.def final.gds place.def

METAL_ECO_NAME := $(basename $(notdir $(ECO)))
METAL_ECO_DIR := $(BUILD)/metal_eco/$(METAL_ECO_NAME)
METAL_ECO_STAMP := $(STAMPS)/metal_eco_$(METAL_ECO_NAME)
METAL_ECO_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/rc.tcl flow/modes.tcl flow/cell_placement.tcl flow/metal_eco.tcl
METAL_ECO_BAD := $(METAL_ECO_DIR)/bad
METAL_ECO_CASES := tests/cases

.PHONY: $(METAL_ECO_TARGETS) metal-eco-fails metal-eco-base eco-masks-fails archived-base

archived-base: $(addprefix $(ECO_BASE_ARCHIVED)/,$(ECO_BASE_FILES))

$(ECO_BASE_ARCHIVED)/final.gds: $(ECO_BASE_ARCHIVED)/final.def scripts/merge_gds.py
	$(call merge_layout,$<,$@)

# every file of the base that the targets below read
metal-eco-base: $(if $(filter $(ECO_BASE_ARCHIVED),$(ECO_BASE_DIR)),archived-base)
	@for file in $(ECO_BASE_FILES); do \
		test -f $(ECO_BASE_DIR)/$$file || { echo "METAL ECO FAIL: no base $(ECO_BASE_DIR)/$$file"; exit 1; }; \
	done

# a routed DEF to GDS, as make gds does: $(1) DEF, $(2) GDS
define merge_layout
python3 scripts/merge_gds.py --def $(1) --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(CELL_LEFS) \
	--cells $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty fake \
	--top cme_engine --out $(2)
endef

# The stage runs on $(THREADS) threads rather than the routing stages' eight, so that it can share the
# machine.
metal-eco: $(METAL_ECO_DIR)/eco.gds

$(METAL_ECO_STAMP): FORCE | metal-eco-base
	$(call content_stamp,$(ECO_BASE_DIR)/final.odb $(ECO) $(METAL_ECO_SCRIPTS) $(MODE_SDCS))

$(METAL_ECO_DIR)/eco.def: private ROUTE_THREADS := $(THREADS)
$(METAL_ECO_DIR)/eco.def: $(METAL_ECO_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_OUT=$(@D) ECO_BASE=$(ECO_BASE_DIR) ECO_LIST=$(ECO) $(PNR_ROUTE) flow/metal_eco.tcl > $(@D)/metal_eco.log 2>&1 \
		|| { tail -20 $(@D)/metal_eco.log; exit 1; }
	grep -E '^eco (list|net|layers|route|placement)' $(@D)/metal_eco.log
	cat $(@D)/timing.rpt

$(METAL_ECO_DIR)/eco.gds: $(METAL_ECO_DIR)/eco.def scripts/merge_gds.py
	$(call merge_layout,$<,$@)

# Every bad list must be refused for the reason given in its first line, and leave no database. A route
# that the router cannot keep to M2 alone must be refused too.
METAL_ECO_LISTS_BAD := $(BUILD)/metal_eco/bad_lists
metal-eco-fails: | metal-eco-base
	rm -rf $(METAL_ECO_LISTS_BAD) && mkdir -p $(METAL_ECO_LISTS_BAD)
	for list in $(METAL_ECO_CASES)/metal_eco_bad_*.txt; do \
		name=$$(basename $$list .txt); \
		log=$(METAL_ECO_LISTS_BAD)/$$name.log; \
		reason=$$(sed -n '1s/^# refused: //p' $$list); \
		test -n "$$reason" || { echo "$$list gives no reason in its first line"; exit 1; }; \
		if FLOW_OUT=$(METAL_ECO_LISTS_BAD)/$$name ECO_BASE=$(ECO_BASE_DIR) ECO_LIST=$$list \
				$(PNR) flow/metal_eco.tcl > $$log 2>&1; then \
			echo "$$list was accepted"; exit 1; \
		fi; \
		grep -q "^METAL ECO FAIL: .*$$reason" $$log || { tail -5 $$log; echo "$$list failed for another reason"; exit 1; }; \
		test ! -e $(METAL_ECO_LISTS_BAD)/$$name/eco.odb || { echo "$$list left a database"; exit 1; }; \
		grep '^METAL ECO FAIL' $$log; \
	done
	echo "the stage refused every bad change list"
	FLOW_OUT=$(METAL_ECO_LISTS_BAD)/layers ECO_BASE=$(ECO_BASE_DIR) ECO_LIST=$(METAL_ECO_CASES)/metal_eco_layers.txt ECO_TOP_LAYER=M2 \
		$(PNR) flow/metal_eco.tcl > $(METAL_ECO_LISTS_BAD)/layers.log 2>&1 && { echo "a route above M2 was accepted"; exit 1; } || true
	grep '^METAL ECO FAIL: net .* has wire on M3, outside M2-M2' $(METAL_ECO_LISTS_BAD)/layers.log \
		|| { tail -5 $(METAL_ECO_LISTS_BAD)/layers.log; echo "the range M2-M2 failed for another reason"; exit 1; }
	test ! -e $(METAL_ECO_LISTS_BAD)/layers/eco.odb || { echo "the range M2-M2 left a database"; exit 1; }
	echo "the stage refused wire outside the ECO's layer range"

# the layers below V1, M1 and the supply layers, base against ECO
check-base-layers: $(METAL_ECO_DIR)/eco.gds | metal-eco-base
	python3 scripts/check_base_layers.py --base $(ECO_BASE_DIR)/final.gds --eco $(METAL_ECO_DIR)/eco.gds \
		| tee $(METAL_ECO_DIR)/base_layers.txt

# The check must fail on three bad layouts made from the ECO's database (a cell moved by one site, a cell
# resized and a cell added), on a missing file, on an unreadable one and on another top cell. The stage's
# placement comparison must also see each of the three edits.
check-base-layers-fails: $(METAL_ECO_DIR)/eco.gds | metal-eco-base
	rm -rf $(METAL_ECO_BAD) && mkdir -p $(METAL_ECO_BAD)
	for case in moved resized added; do \
		DESIGN_DB=$(METAL_ECO_DIR)/eco.odb BAD_DEF=$(METAL_ECO_BAD)/$$case.def \
			$(PNR) $(METAL_ECO_CASES)/metal_eco_$$case.tcl > $(METAL_ECO_BAD)/$$case.log 2>&1 \
			|| { tail -5 $(METAL_ECO_BAD)/$$case.log; exit 1; }; \
		grep -q '^placement changes: [1-9]' $(METAL_ECO_BAD)/$$case.log \
			|| { tail -5 $(METAL_ECO_BAD)/$$case.log; echo "the placement comparison missed the $$case cell"; exit 1; }; \
		$(call merge_layout,$(METAL_ECO_BAD)/$$case.def,$(METAL_ECO_BAD)/$$case.gds); \
		if python3 scripts/check_base_layers.py --base $(ECO_BASE_DIR)/final.gds --eco $(METAL_ECO_BAD)/$$case.gds \
				> $(METAL_ECO_BAD)/$$case.txt; then \
			cat $(METAL_ECO_BAD)/$$case.txt; echo "the $$case layout passed"; exit 1; \
		fi; \
		tail -1 $(METAL_ECO_BAD)/$$case.txt | grep -q '^BASE LAYERS FAIL$$' \
			&& grep -q '^FAIL  [0-9]*/[0-9]* .* XOR [0-9.]*[1-9][0-9.]* um2' $(METAL_ECO_BAD)/$$case.txt \
			|| { cat $(METAL_ECO_BAD)/$$case.txt; echo "the $$case layout failed for another reason"; exit 1; }; \
		echo "$$case:"; grep '^FAIL' $(METAL_ECO_BAD)/$$case.txt; \
	done
	echo not a layout > $(METAL_ECO_BAD)/unreadable.gds
	python3 -c 'import klayout.db as db; layout = db.Layout(); layout.create_cell("other_top"); layout.write("$(METAL_ECO_BAD)/other_top.gds")'
	for case in no_such unreadable other_top; do \
		if python3 scripts/check_base_layers.py --base $(ECO_BASE_DIR)/final.gds --eco $(METAL_ECO_BAD)/$$case.gds \
				> $(METAL_ECO_BAD)/$$case.txt; then \
			echo "$$case.gds passed"; exit 1; \
		fi; \
		tail -1 $(METAL_ECO_BAD)/$$case.txt | grep -q '^BASE LAYERS FAIL$$' || { cat $(METAL_ECO_BAD)/$$case.txt; exit 1; }; \
		grep '^FAIL' $(METAL_ECO_BAD)/$$case.txt; \
	done
	grep -q '^FAIL  cannot read .*no_such.gds' $(METAL_ECO_BAD)/no_such.txt \
		&& grep -q '^FAIL  cannot read .*unreadable.gds' $(METAL_ECO_BAD)/unreadable.txt \
		&& grep -q '^FAIL  top cell: cme_engine .* other_top ' $(METAL_ECO_BAD)/other_top.txt \
		|| { echo "a missing or unreadable file or another top cell was not refused"; exit 1; }
	echo "the base-layer check failed on the moved, resized and added cell, on a missing and an unreadable file and on another top cell"

# Every layer and datatype of the ECO's GDS against the base's, by XOR, with the masks that changed: the
# record that prices the change.
eco-masks: $(METAL_ECO_DIR)/masks.txt

$(METAL_ECO_DIR)/masks.txt: $(METAL_ECO_DIR)/eco.gds scripts/eco_masks.py | metal-eco-base
	python3 scripts/eco_masks.py --base $(ECO_BASE_DIR)/final.gds --eco $< --layers $(PLATFORM)/KLayout/asap7.lyp \
		--threads $(THREADS) --out $@ > $(@D)/masks.log || { tail -3 $(@D)/masks.log; exit 1; }
	grep -E '^(changed|MASKS)' $@

# A missing and an unreadable GDS must fail the record and leave none.
METAL_ECO_MASKS_BAD := $(BUILD)/metal_eco/bad_masks
eco-masks-fails: | metal-eco-base
	rm -rf $(METAL_ECO_MASKS_BAD) && mkdir -p $(METAL_ECO_MASKS_BAD)
	echo not a layout > $(METAL_ECO_MASKS_BAD)/unreadable.gds
	for case in no_such unreadable; do \
		if python3 scripts/eco_masks.py --base $(ECO_BASE_DIR)/final.gds --eco $(METAL_ECO_MASKS_BAD)/$$case.gds \
				--layers $(PLATFORM)/KLayout/asap7.lyp --out $(METAL_ECO_MASKS_BAD)/$$case.txt > $(METAL_ECO_MASKS_BAD)/$$case.log; then \
			echo "$$case.gds gave a record"; exit 1; \
		fi; \
		grep -q "^MASKS FAIL: cannot read .*$$case.gds" $(METAL_ECO_MASKS_BAD)/$$case.log \
			|| { cat $(METAL_ECO_MASKS_BAD)/$$case.log; echo "$$case.gds failed for another reason"; exit 1; }; \
		test ! -e $(METAL_ECO_MASKS_BAD)/$$case.txt || { echo "$$case.gds left a record"; exit 1; }; \
		cat $(METAL_ECO_MASKS_BAD)/$$case.log; \
	done
	echo "the mask record failed on a missing and an unreadable GDS"
