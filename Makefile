SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS := 4
ROUTE_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build

# The project's sources build release 3.1, the compact derivative of the 1.2 GHz core_clk grade with the RTL
# mends after release 3.0, in $(BUILD)/r31. Releases 3.0 and 2.1 are built from the commit that signed them off,
# and releases 2.0 and 1.2 from theirs, each in a tree of its own beside the project (mk/releases.mk):
# make rebuild-X and signoff-X. The constraints take the core_clk period from CORE_PERIOD_PS.
PART ?= 3.1
ifeq ($(PART),3.1)
CORE_PERIOD_PS := 833.3
DESIGN := design_1200.json
SIGNOFF_CONFIG := signoff/cme_engine_3_1.toml
PART_DIR := $(BUILD)/r31
LAYOUT_DIR := $(PART_DIR)/flow
GRADE_DEF_SUM := eco/release_3_1_final_def.sha256
GRADE_GDS_SUM := eco/release_3_1_final_gds.sha256
PART_SETTINGS := flow/settings_1200.tcl flow/settings_compact.tcl
PICTURE := doc/layout_3_1.png
# the die area is the target, and utilization follows from it: 63 % of the core, within 3 points
METRICS_UTILIZATION := --target 63 --range 60 66
else ifneq ($(filter 3.0 2.1 2.0 1.2,$(PART)),)
$(error release $(PART) is built from its own sources: make rebuild-$(PART) or signoff-$(PART))
else
$(error PART is 3.1; releases 3.0, 2.1, 2.0 and 1.2 have targets of their own)
endif
export CORE_PERIOD_PS

# The flow's settings: flow/settings.tcl with the part's values in place, the grade's first and then the
# compact outline's (scripts/merge_settings.py). The flow's Tcl reads FLOW_SETTINGS, the checks --settings.
SETTINGS := $(PART_DIR)/settings.tcl
$(shell mkdir -p $(PART_DIR) && python3 scripts/merge_settings.py flow/settings.tcl $(PART_SETTINGS) --out $(SETTINGS).new \
	&& { cmp -s $(SETTINGS).new $(SETTINGS) && rm $(SETTINGS).new || mv $(SETTINGS).new $(SETTINGS); })
ifeq ($(wildcard $(SETTINGS)),)
$(error the part's settings could not be merged into $(SETTINGS))
endif
FLOW_SETTINGS := $(abspath $(SETTINGS))
export FLOW_SETTINGS
SYNTH_DIR := $(PART_DIR)/synth
FLOW_DIR := $(PART_DIR)/flow
STAMPS := $(PART_DIR)/stamps

RELEASE_ECO := eco/stop_ack_status.txt
ECO ?= $(RELEASE_ECO)

include tools/tools.mk
include mk/host.mk
include mk/checks.mk
include mk/metrics.mk
include mk/hold.mk
include mk/sims.mk
include mk/views.mk
include mk/metal_eco.mk
include mk/eco_trial.mk
include mk/release.mk
include mk/releases.mk
include mk/power.mk
include mk/coupling.mk
include mk/congestion.mk

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
FUNC_SDC := constraints/cme_engine_func.sdc
COMMON_SCRIPTS := flow/setup.tcl $(SETTINGS) flow/rc.tcl
FLOORPLAN_SCRIPTS := $(COMMON_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/grid.tcl flow/reserve.tcl
PLACE_SCRIPTS := $(COMMON_SCRIPTS) flow/place.tcl flow/spares.tcl flow/revision.tcl
CTS_SCRIPTS := $(COMMON_SCRIPTS) flow/modes.tcl flow/cts.tcl flow/stitch.tcl
ROUTE_SCRIPTS := $(COMMON_SCRIPTS) flow/modes.tcl flow/route.tcl
ECO_SCRIPTS := $(COMMON_SCRIPTS) flow/modes.tcl flow/eco.tcl $(wildcard flow/coupling_guard.tcl)
FINAL_SCRIPTS := $(COMMON_SCRIPTS) flow/modes.tcl flow/final.tcl
MODE_SDCS := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place cts route eco final gds views picture coverage signoff equivalence early check-floorplan check-floorplan-fails bench model-tests model ci clean FORCE

all: place

# A stage is redone when the content of its inputs changes, not their dates: each stamp holds the hashes of
# the stage's inputs, without their paths, and the tools' versions, and is rewritten only when these differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo "threads $(strip $(THREADS) $(2))"; echo "core_clk $(CORE_PERIOD_PS) ps"; { $(TOOL_VERSIONS); } 2>&1 | grep -v '^Note'; } > $@.new
	@if sed '/^$(HOST_MARKER)$$/,$$d' $@ 2>/dev/null | cmp -s $@.new -; then rm $@.new; \
	else { echo '$(HOST_MARKER)'; $(HOST_FACTS); } >> $@.new && mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(DESIGN) $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(STAMPS)/floorplan: $(SYNTH_DIR)/cme_engine.v FORCE
	$(call content_stamp,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/place: $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_stamp,$< $(PLACE_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/cts: $(FLOW_DIR)/place.def FORCE
	$(call content_stamp,$(FLOW_DIR)/place.odb $(CTS_SCRIPTS) $(MODE_SDCS))

$(STAMPS)/route: $(FLOW_DIR)/cts.def FORCE
	$(call content_stamp,$(FLOW_DIR)/cts.odb $(ROUTE_SCRIPTS) $(MODE_SDCS),$(ROUTE_THREADS))

$(STAMPS)/eco: $(FLOW_DIR)/route.def FORCE
	$(call content_stamp,$(FLOW_DIR)/route.odb $(ECO_SCRIPTS) $(MODE_SDCS),$(ROUTE_THREADS))

$(STAMPS)/final: $(FLOW_DIR)/eco.def FORCE
	$(call content_stamp,$(FLOW_DIR)/eco.odb $(FINAL_SCRIPTS) $(MODE_SDCS),$(ROUTE_THREADS))

# synthesis
synth: $(SYNTH_DIR)/cme_engine.v
$(SYNTH_DIR)/cme_engine.v: $(STAMPS)/synth
	@test -n "$(RTL)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) cme_engine $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call SYNTH_LOG_CHECK,$(SYNTH_DIR)/synth.log) || { echo "a constraint line failed in synthesis"; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# floorplan: outline, macros, taps, pins, scan flops, power grid, reserved tracks
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(FLOW_DIR)
	FLOW_OUT=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/cme_engine.v SDC=$(FUNC_SDC) RESET_SYNC_LIST=$(SYNTH_DIR)/reset_sync_instances.txt \
		$(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

# placement with timing repair at the slow corner
place: $(FLOW_DIR)/place.def
$(FLOW_DIR)/place.def: $(STAMPS)/place
	FLOW_OUT=$(FLOW_DIR) SDC=$(FUNC_SDC) \
		$(PNR) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	grep -E "^(worst slack|tns|cells)" $(FLOW_DIR)/place.log

# clock trees, with setup and hold repair in every mode
cts: $(FLOW_DIR)/cts.def
$(FLOW_DIR)/cts.def: $(STAMPS)/cts
	FLOW_OUT=$(FLOW_DIR) $(PNR) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	grep -E "^(worst slack|tns|macro clock)" $(FLOW_DIR)/cts.log

# global and detailed routing
route: $(FLOW_DIR)/route.def
$(FLOW_DIR)/route.def: $(STAMPS)/route
	FLOW_OUT=$(FLOW_DIR) $(PNR_ROUTE) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	grep -E "^(worst slack|tns)" $(FLOW_DIR)/route.log

# setup and hold repair on the extracted routed design, and the changed nets routed again
eco: $(FLOW_DIR)/eco.def
$(FLOW_DIR)/eco.def: $(STAMPS)/eco
	FLOW_OUT=$(FLOW_DIR) $(PNR_ROUTE) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	grep -E "^(worst slack|tns)" $(FLOW_DIR)/eco.log

# extraction, final reports and the netlist
final: $(FLOW_DIR)/final.def
$(FLOW_DIR)/final.def: $(STAMPS)/final
	FLOW_OUT=$(FLOW_DIR) $(PNR_ROUTE) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	grep -E "^(worst slack|tns)" $(FLOW_DIR)/final.log

# the GDS, with the cells' layouts; the macros are abstracts and have none
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(CELL_LEFS) \
		--cells $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty fake \
		--top cme_engine --out $@

# hand-off views: the abstract, a timing model for each mode and corner, and each mode's constraints standing
# alone (mk/views.mk)
views: $(VIEW_FILES)

# The README's picture of the floorplan, drawn from the routed DEF, since the macros have no layout in the
# GDS. The reserved tracks come from the DEF's tracks and the flow's settings.
picture: $(LAYOUT_DIR)/final.def scripts/layout_picture.py $(SETTINGS)
	python3 scripts/layout_picture.py --def $< --lef $(CELL_LEFS) --settings $(SETTINGS) --out $(PICTURE)

# the placed netlist against the RTL
EQUIVALENCE_DIR = $(shell mkdir -p $(PART_DIR) && readlink -f $(PART_DIR))/equivalence
equivalence: $(FLOW_DIR)/place.def
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR),$(FLOW_DIR)/place.v,$(RTL),$(SYNTH_DIR)/stages)

# sign-off's early checks of the constraints and taps on the placed layout
early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

# the floorplan and scan targets, on the placed layout and the flow's settings
check-floorplan: $(FLOW_DIR)/place.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --settings $(SETTINGS) \
		--reset-syncs $(SYNTH_DIR)/reset_sync_instances.txt

# The check must fail on a small floorplan that breaks its rules, and name each broken rule.
check-floorplan-fails:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		--reset-syncs tests/cases/floorplan_bad_reset_syncs.txt > $(BUILD)/floorplan_bad.txt
	for rule in outline "macro orientation" "macro halos" "cells clear of macros" "pin sides" \
			"core_clk mid-height" "signal wiring" "reserved tracks" "scan flops"; do \
		grep -q "^FAIL  $$rule:" $(BUILD)/floorplan_bad.txt || { echo "not detected: $$rule"; exit 1; }; \
	done
	echo "every broken rule of tests/cases/floorplan_bad.def was detected"

# the testbench on the RTL, with mutants, by the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

# line and branch coverage of the bench on the RTL
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# The full sign-off on the signed-off layout (make layout), then the project's own checks of what it does not
# measure. Every check runs, and the target fails if any of them does.
# RECORD=1 renews the figures of runs/signoff.csv, which are otherwise compared.
SIGNOFF_OWN := check-final-def metrics hold-breakdown coupling-hold check-spares scan-chains scan-flush reset-check \
	reset-check-netlist id-read status-read equivalence check-abstract check-abstract-route check-models
signoff:
	$(MAKE) --no-print-directory synth layout
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(if $(RECORD),--record) || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

# the project's own checks of the part's layout alone
.PHONY: signoff-own
signoff-own:
	$(MAKE) -k $(SIGNOFF_OWN) RESET_NETLIST=$(LAYOUT_DIR)/final.v SCAN_NETLIST=$(LAYOUT_DIR)/final.v \
		ID_DESIGN=$(LAYOUT_DIR)/final.v STATUS_DESIGN=$(LAYOUT_DIR)/final.v

# the reference model's own tests
model-tests:
	python3 -m pytest -q tests/test_model.py

# the protocol models, outside CI
model:
	$(MAKE) -C formal model

ci: model-tests bench coverage place equivalence early check-floorplan check-floorplan-fails check-spares-placed check-spares-fails check-design check-design-fails \
	metrics-fails hold-breakdown-fails reset-check reset-check-fails id-read id-read-fails status-read status-read-fails return-hold-fails stop-rules stop-rules-fails stop-rules-assert-fails

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(PART_DIR)/equivalence

FORCE:

# The reach of each combinational spare at SS, from which the specification's spare spacing is derived:
# a fix may add an eighth of the core_clk period.
SPARE_LOGIC := NAND2x1 NOR2x1 INVx1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 BUFx3
spare-reach:
	python3 scripts/spare_reach.py --period $(CORE_PERIOD_PS) --share 0.125 $(addsuffix _ASAP7_75t_R,$(SPARE_LOGIC))
