# Command lines of the project's tools. The Makefile names only the variables below.

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SLOW_LIBS = $(foreach vt,L R SL,$(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(PLATFORM)/lib/NLDM/$(macro).lib)

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# synthesis: OUT_DIR TOP SDC RTL...
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl
# A constraint line that synthesis cannot run is only a warning there (SDC-002): any such line fails the stage.
# $(1): the synthesis log
SYNTH_LOG_CHECK = ! grep -H "SDC-002" $(1)

# the router's Tcl shell, for the flow's stage scripts
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_ROUTE = laypnr -threads $(ROUTE_THREADS) -no_splash -exit

# the simulator
SIMULATE = poppy sim

# Equivalence of a netlist with the RTL, in functional mode with scan_en low. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder with its inputs one level down.
# $(1): work folder, $(2): netlist, $(3): RTL files, $(4): stages folder of synthesis
define EQUIVALENCE
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top cme_engine $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		-o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1
	python3 tools/netlist_without_ports.py scan_out < $(2) > $(1)/in/netlist.v
	cp -r $(4) $(1)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: 'cme_engine'" \
		"verilog_design2_top: 'cme_engine'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"control_rule: off" \
		"clock: [core_clk, host_clk, dut_clk, apb_clk, scan_clk]" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1200" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml
endef
comma := ,
space := $(subst ,, )
include tools/equivalence.mk

# The log check must fail on a synthesis log excerpt with one failed constraint line (tools/logs).
.PHONY: synth-log-check-fails
synth-log-check-fails:
	! $(call SYNTH_LOG_CHECK,tools/logs/synth_sdc_002.log) > /dev/null
	echo "the synthesis log check failed on a log with a failed constraint line"
