# The workload's power of a release split by group, kind and unit, from the folder of its full sign-off run.
# Release 2.0 by default (run signoff_2_0, commit 8ed7fe5, layout and sources in the releases' tree); releases
# 2.1 and 3.0 with POWER_RELEASE=2.1 or 3.0 (their tree, mk/releases.mk), release 3.1 with POWER_RELEASE=3.1.
POWER_RELEASE ?= 2.0
RELEASES_TREE ?= $(abspath ..)/cme-release-2.0
RELEASES_3_0_TREE ?= $(abspath ..)/cme-release-3.0
ifeq ($(POWER_RELEASE),2.1)
POWER_DIR ?= $(BUILD)/power21
POWER_SIGNOFF ?= $(RELEASES_3_0_TREE)/build/signoff/cme_engine_2_1
POWER_NETLIST ?= $(RELEASES_3_0_TREE)/build/r21/flow/final.v
POWER_SOURCES ?= $(RELEASES_3_0_TREE)
POWER_RUN ?= signoff_2_1
endif
ifeq ($(POWER_RELEASE),3.0)
POWER_DIR ?= $(BUILD)/power30
POWER_SIGNOFF ?= $(RELEASES_3_0_TREE)/build/signoff/cme_engine_3_0
POWER_NETLIST ?= $(RELEASES_3_0_TREE)/build/r30/flow/final.v
POWER_SOURCES ?= $(RELEASES_3_0_TREE)
POWER_RUN ?= signoff_3_0
POWER_LIMITS ?= signoff/cme_engine_compact.limits.toml
endif
ifeq ($(POWER_RELEASE),3.1)
POWER_DIR ?= $(BUILD)/power31
POWER_SIGNOFF ?= $(BUILD)/signoff/cme_engine_3_1
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_SOURCES ?= .
POWER_RUN ?= signoff_3_1
POWER_LIMITS ?= signoff/cme_engine_compact.limits.toml
endif
POWER_DIR ?= $(BUILD)/power20
POWER_SIGNOFF ?= $(BUILD)/signoff/cme_engine_1200
POWER_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_ODB ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_SDC ?= $(POWER_SIGNOFF)/power/ports.sdc
POWER_MACRO_LIBS ?= $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)
POWER_LIMITS ?= signoff/cme_engine_1200.limits.toml
POWER_NETLIST ?= $(RELEASES_TREE)/build/g1200/flow/final.v
POWER_SOURCES ?= $(RELEASES_TREE)
POWER_RUN ?= signoff_2_0 of commit 8ed7fe5
POWER_STA ?= openroad -no_splash -no_init -threads 1 -exit
POWER_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the kit's libraries of a corner in the order the sign-off reads them, then the macros
power_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(POWER_NLDM)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(POWER_MACRO_LIBS)

# One power session. $(1): corner, $(2): parasitics, $(3): output stem, $(4): 1 to split the clock pins,
# $(5): activity variables
define power_session
	mkdir -p $(dir $(3))
	POWER_LIBS="$(call power_libs,$(1))" POWER_ODB=$(POWER_ODB) POWER_SPEF=$(2) POWER_SDC=$(POWER_SDC) \
		POWER_OUT=$(abspath $(3)) POWER_SPLIT=$(4) $(5) \
		$(POWER_STA) scripts/power_breakdown.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	grep -q '^POWER TABLES WRITTEN$$' $(3).log || { tail -20 $(3).log; echo "no end line in $(3).log"; exit 1; }
endef

.PHONY: power-breakdown power-sessions power-idle power-rtl-flops power-breakdown-fails

power-sessions:
	$(call power_session,TT,$(POWER_SIGNOFF)/parasitics/TT.spef,$(POWER_DIR)/tt/instances,1,POWER_ACTIVITY=$(POWER_ACTIVITY))
	$(call power_session,FF,$(POWER_SIGNOFF)/parasitics/FF.spef,$(POWER_DIR)/ff/instances,0,POWER_ACTIVITY=$(POWER_ACTIVITY))

# Gate-level idle run of the routed netlist: clocks at their rates, resets released, no traffic, and a VCD of
# 2.5 us after reset for the power session.
POWER_IDLE_DIR = $(POWER_DIR)/idle
POWER_IDLE_CLOCKS = core_clk 0.8333 host_clk 1.0 dut_clk 2.0 apb_clk 10.0
# The netlist copy is a prerequisite, because the simulator's options are read from it when the recipe is expanded.
$(POWER_IDLE_DIR)/netlist.v: $(POWER_NETLIST) FORCE
	rm -rf $(POWER_IDLE_DIR) && mkdir -p $(POWER_IDLE_DIR)
	cp $(POWER_NETLIST) $@

power-idle: $(POWER_IDLE_DIR)/netlist.v
	python3 scripts/cell_models.py --kit $(SIM_CELL_MODELS) --out $(POWER_IDLE_DIR)/cells.v
	cd $(POWER_IDLE_DIR) && $(call SIM_NETLIST,power_idle_tb,$(abspath $(POWER_IDLE_DIR))/cells.v \
		$(abspath $(wildcard macros/*.sv)) $(abspath $(POWER_IDLE_DIR))/netlist.v \
		$(abspath scripts/power_idle_tb.sv)) > sim.log 2>&1 || { tail -30 sim.log; exit 1; }
	grep -q '^IDLE RUN PASS$$' $(POWER_IDLE_DIR)/sim.log || { tail -30 $(POWER_IDLE_DIR)/sim.log; exit 1; }
	$(call power_session,TT,$(POWER_SIGNOFF)/parasitics/TT.spef,$(POWER_IDLE_DIR)/instances,0,\
		POWER_VCD=$(abspath $(POWER_IDLE_DIR))/idle.vcd POWER_SCOPE=power_idle_tb/dut POWER_CLOCKS="$(POWER_IDLE_CLOCKS)")

# enable flops of the release's RTL, with the hand-placed cells and macros as black boxes
power-rtl-flops:
	mkdir -p $(POWER_DIR)/rtl
	yosys -q -l $(POWER_DIR)/rtl/yosys.log -p "read_slang --ignore-assertions scripts/power_blackboxes.sv \
		$(addprefix $(POWER_SOURCES)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
		$(POWER_SOURCES)/design_1200.json)) --top cme_engine; proc; opt; flatten; opt_clean; \
		select t:\$$*dff* t:ICGx1_ASAP7_75t_R w:*; write_json -selected $(POWER_DIR)/rtl/flops.json"

POWER_TABLES = python3 scripts/power_breakdown.py --report $(POWER_REPORT) --limits $(POWER_LIMITS) \
	--activity $(POWER_ACTIVITY) --netlist $(POWER_NETLIST) --run "$(POWER_RUN)" \
	--label $(subst .,_,$(POWER_RELEASE))

power-breakdown:
	$(POWER_TABLES) --instances $(POWER_INSTANCES) --clock-pins $(POWER_DIR)/tt/instances.clock_pins.tsv \
		--own $(POWER_DIR)/tt/instances.tsv --fast $(POWER_DIR)/ff/instances.tsv \
		$(if $(wildcard $(POWER_IDLE_DIR)/instances.tsv),--idle $(POWER_IDLE_DIR)/instances.tsv) \
		--rtl-flops $(POWER_DIR)/rtl/flops.json --out runs --tables $(POWER_DIR)/tables.txt

# The tables must fail on an instances table whose sum misses power_mw by more than 1 %, and on one without
# its leakage column.
POWER_BAD = $(POWER_DIR)/bad
power-breakdown-fails:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/runs
	awk -F '\t' -v OFS='\t' 'NR > 1 && $$2 ~ /^SDFH/ { $$6 = $$6 * 1.5 } 1' $(POWER_INSTANCES) > $(POWER_BAD)/high.tsv
	! $(POWER_TABLES) --instances $(POWER_BAD)/high.tsv --clock-pins $(POWER_DIR)/tt/instances.clock_pins.tsv \
		--out $(POWER_BAD)/runs > $(POWER_BAD)/high.log 2>&1
	grep -q 'POWER BREAKDOWN FAILED: .* from power_mw' $(POWER_BAD)/high.log \
		|| { cat $(POWER_BAD)/high.log; echo "the high table failed for another reason"; exit 1; }
	cut -f 1-4,6 $(POWER_INSTANCES) > $(POWER_BAD)/no_leakage.tsv
	! $(POWER_TABLES) --instances $(POWER_BAD)/no_leakage.tsv --clock-pins $(POWER_DIR)/tt/instances.clock_pins.tsv \
		--out $(POWER_BAD)/runs > $(POWER_BAD)/no_leakage.log 2>&1
	grep -q 'POWER BREAKDOWN FAILED: .*columns' $(POWER_BAD)/no_leakage.log \
		|| { cat $(POWER_BAD)/no_leakage.log; echo "the table without leakage failed for another reason"; exit 1; }
	echo "the tables failed on a sum 1 % off and on a missing column, as they must"
