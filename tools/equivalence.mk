# Equivalence of release 1.2's routed ECO netlist, included by tools.mk.

ECO_NETLIST ?= $(BUILD)/layout/final.v
BASE_NETLIST ?= $(BUILD)/base/src/build/flow/final.v
SYNTH_NETLIST ?= $(BUILD)/synth/cme_engine.v
ECO_CHANGES ?=
EQV_ECO_DIR ?= $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence_eco

# keys of both jobs
EQV_ECO_JOB = "verilog_design1_top: 'cme_engine'" \
	"verilog_design2_top: 'cme_engine'" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]" \
	"clock: [core_clk, host_clk, dut_clk, apb_clk, scan_clk]" \
	"constants: {scan_en: 0}" \
	"threads: $(THREADS)" \
	"budget_wall_s: 2400" \
	"report_json: report.json" \
	"log_file: eqcheck.log"

# the candidate: the ECO netlist, with the change lists of ECO_CHANGES on top for the test inputs
define eco_candidate
	test -f $(ECO_NETLIST) || { echo "no ECO netlist $(ECO_NETLIST): make layout"; exit 1; }
	$(if $(strip $(ECO_CHANGES)),python3 scripts/netlist_change.py --netlist $(ECO_NETLIST) --out $(1) $(ECO_CHANGES),cp $(ECO_NETLIST) $(1))
endef

# One job in folder $(1), with its verdict and diagnosis lines shown and its exit code kept in $(1)/exit_code.
define run_eqcheck
cd $(1) && { eqcheck --config job.yaml > eqcheck.out 2>&1 && echo 0 > exit_code || echo $$? > exit_code; } \
	&& { grep -h -e '\] diagnosis:' -e '\] Found difference for PO:' -e '\] Verdict:' eqcheck.out | cut -d ' ' -f 4- | cut -c 1-400 \
	|| { tail -5 eqcheck.out; echo "no verdict in $(1)/eqcheck.out"; exit 1; }; }
endef

.PHONY: equivalence-eco equivalence-eco-synth equivalence-eco-fails

# Job 1: the ECO netlist against release 1.1's routed netlist with the RTL's change written in, register by
# register under their names. A strict run pairs registers by name and value, so it cannot prove a change
# whose spare flop, having only QN, holds the inverse of the golden's register. A strict run that proves
# nothing is followed by a run in mode settled, with the registers free, and that run's verdict stands:
# EQUIVALENT, or NOT-EQUIVALENT with the trace. INCONCLUSIVE in both fails.
EQV_BASE_DIR = $(EQV_ECO_DIR)/base
equivalence-eco:
	test -f $(BASE_NETLIST) || { echo "no base netlist $(BASE_NETLIST): make base"; exit 1; }
	rm -rf $(EQV_BASE_DIR) && mkdir -p $(EQV_BASE_DIR)/in $(EQV_BASE_DIR)/trace/in
	python3 scripts/stop_ack_golden.py --base $(BASE_NETLIST) --rtl rtl/cme_apb_regs.sv -o $(EQV_BASE_DIR)/golden.v

# spare cells drive nothing, and only --all-boxes keeps them, so that the registers pair by name
	gatesyn ref --top cme_engine $(addprefix --lib ,$(SLOW_LIBS)) --all-boxes --findings $(EQV_BASE_DIR)/findings.txt \
		-o $(EQV_BASE_DIR)/in/golden.v $(EQV_BASE_DIR)/golden.v > $(EQV_BASE_DIR)/reference.log 2>&1
	$(call eco_candidate,$(EQV_BASE_DIR)/in/eco.v)

# the proof
	printf '%s\n' "input_paths:" "  - ['in/golden.v', 'in/golden.v.boxes']" "  - ['in/eco.v', 'in/golden.v.boxes']" \
		$(EQV_ECO_JOB) "registers: paired" "mode: strict" "coarse_cells: true" "control_rule: on" > $(EQV_BASE_DIR)/job.yaml
	$(call run_eqcheck,$(EQV_BASE_DIR))

# the trace of a failed proof
	if [ "$$(cat $(EQV_BASE_DIR)/exit_code)" != 0 ]; then \
		cp -l $(EQV_BASE_DIR)/in/* $(EQV_BASE_DIR)/trace/in/; \
		sed -e '/^registers:/d' -e 's/^mode: strict/mode: settled/' -e 's/^control_rule: on/control_rule: off/' \
			$(EQV_BASE_DIR)/job.yaml > $(EQV_BASE_DIR)/trace/job.yaml; \
		echo "trace_vcd: difference.vcd" >> $(EQV_BASE_DIR)/trace/job.yaml; \
		echo "the strict run proved nothing; the run in mode settled:"; \
	fi
	if [ "$$(cat $(EQV_BASE_DIR)/exit_code)" != 0 ]; then $(call run_eqcheck,$(EQV_BASE_DIR)/trace); fi
	verdict=$$(cat $(EQV_BASE_DIR)/exit_code); \
	if [ $$verdict != 0 ]; then verdict=$$(cat $(EQV_BASE_DIR)/trace/exit_code); fi; \
	test $$verdict = 0 || { echo "EQUIVALENCE ECO FAIL (exit $$verdict)"; exit 1; }
	echo "EQUIVALENCE ECO PASS"

# Job 2: the ECO netlist against the netlist synthesised from the changed RTL, without scan_out, which
# synthesis ties low. The spare flops of the change and the scan lockup latches have no partner by name, so
# the registers are left free (mode settled); several clocks then need the control rule off.
EQV_SYNTH_DIR = $(EQV_ECO_DIR)/synth
equivalence-eco-synth:
	test -f $(SYNTH_NETLIST) || { echo "no synthesised netlist $(SYNTH_NETLIST): make synth"; exit 1; }
	rm -rf $(EQV_SYNTH_DIR) && mkdir -p $(EQV_SYNTH_DIR)/in
	python3 tools/netlist_without_ports.py scan_out < $(SYNTH_NETLIST) > $(EQV_SYNTH_DIR)/in/synth.v
	$(call eco_candidate,$(EQV_SYNTH_DIR)/eco.v)
	python3 tools/netlist_without_ports.py scan_out < $(EQV_SYNTH_DIR)/eco.v > $(EQV_SYNTH_DIR)/in/eco.v
	printf '%s\n' "input_paths: [in/synth.v, in/eco.v]" $(EQV_ECO_JOB) "mode: settled" "control_rule: off" \
		"trace_vcd: difference.vcd" > $(EQV_SYNTH_DIR)/job.yaml
	$(call run_eqcheck,$(EQV_SYNTH_DIR))
	test "$$(cat $(EQV_SYNTH_DIR)/exit_code)" = 0 || { echo "EQUIVALENCE ECO SYNTH FAIL (exit $$(cat $(EQV_SYNTH_DIR)/exit_code))"; exit 1; }
	echo "EQUIVALENCE ECO SYNTH PASS"

# Both jobs pass on the ECO netlist, and each fails on every bad case made from that netlist, with a port
# difference at the port that the case's first line names. EQV_MEND names change lists applied to every
# candidate of the cases first, if any.
EQV_MEND ?=
EQV_BAD_CASES := tests/cases/equivalence_eco_aoi21_swapped.txt tests/cases/equivalence_eco_one_stage.txt
EQV_CASES_DIR = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence_eco_cases
equivalence-eco-fails:
	rm -rf $(EQV_CASES_DIR) && mkdir -p $(EQV_CASES_DIR)
	$(MAKE) --no-print-directory equivalence-eco equivalence-eco-synth ECO_CHANGES="$(EQV_MEND)" EQV_ECO_DIR=$(EQV_CASES_DIR)/good
	for case in $(EQV_BAD_CASES); do \
		name=$$(basename $$case .txt); \
		port=$$(sed -n '1s/^# differs at port //p' $$case); \
		test -n "$$port" || { echo "$$case names no port on its first line"; exit 1; }; \
		for job in equivalence-eco equivalence-eco-synth; do \
			if $(MAKE) --no-print-directory $$job ECO_CHANGES="$(EQV_MEND) $$case" EQV_ECO_DIR=$(EQV_CASES_DIR)/$$name \
				> $(EQV_CASES_DIR)/$$name.$$job.log 2>&1; then \
				echo "$$job passed on $$case"; exit 1; \
			fi; \
			out=$(EQV_CASES_DIR)/$$name/$$([ $$job = equivalence-eco ] && echo base/trace || echo synth)/eqcheck.out; \
			grep -q '\] Verdict: NOT-EQUIVALENT (exit 1)' $$out && grep -qF "] Found difference for PO: $$port " $$out \
				|| { tail -20 $(EQV_CASES_DIR)/$$name.$$job.log; echo "$$job did not fail on $$case at port $$port"; exit 1; }; \
			echo "$$job fails on $$name at port $$port, as it must"; \
		done; \
	done
