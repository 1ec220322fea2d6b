SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps

include tools/tools.mk

DESIGN := design.json
SIGNOFF_CONFIG := signoff/cme_engine.toml
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
FUNC_SDC := constraints/cme_engine_func.sdc
FLOW_SCRIPTS := $(wildcard flow/*.tcl)

.PHONY: all synth floorplan place equivalence early check-floorplan check-floorplan-fails bench model-tests model ci clean FORCE

all: place

# A stage is redone when the content of its inputs changes, not their dates: each stamp holds the hashes of
# the stage's inputs and the tools' versions, and is rewritten only when these differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); { $(TOOL_VERSIONS); } 2>&1 | grep -v '^Note'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(DESIGN) $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk Makefile)

$(STAMPS)/floorplan: $(SYNTH_DIR)/cme_engine.v FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/place: $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_stamp,$< $(FLOW_SCRIPTS) $(FUNC_SDC))

# synthesis
synth: $(SYNTH_DIR)/cme_engine.v
$(SYNTH_DIR)/cme_engine.v: $(STAMPS)/synth
	@test -n "$(RTL)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) cme_engine $(FUNC_SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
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

# the placed netlist against the RTL
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence
equivalence: $(FLOW_DIR)/place.def
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR),$(FLOW_DIR)/place.v,$(RTL),$(SYNTH_DIR)/stages)

# sign-off's early checks of the constraints and taps on the placed layout
early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

# the floorplan and scan targets, on the placed layout and the flow's settings
check-floorplan: $(FLOW_DIR)/place.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --settings flow/settings.tcl \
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

# the reference model's own tests
model-tests:
	python3 -m pytest -q tests/test_model.py

# the protocol models, outside CI
model:
	$(MAKE) -C formal model

ci: model-tests bench place equivalence early check-floorplan check-floorplan-fails

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(BUILD)/equivalence

FORCE:
