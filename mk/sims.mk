include tools/sim.mk

# rule targets below are expanded as they are read
ifeq ($(and $(BUILD),$(FLOW_DIR)),)
$(error include mk/sims.mk after BUILD and FLOW_DIR are set)
endif

SIM_DIR := $(BUILD)/sims
MACRO_MODELS := $(wildcard macros/*.sv)
RESET_TB := tb/reset/reset_check_tb.sv
RESET_NETLIST ?= $(FLOW_DIR)/place.v
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_TB := tb/scan/scan_flush_tb.sv
SCAN_DIR := $(SIM_DIR)/scan
SCAN_SEED ?= 1

.PHONY: reset-check reset-check-netlist reset-check-fails scan-chains scan-flush scan-flush-fails

# the kit's cell models under every threshold voltage's name
$(SIM_DIR)/cells.v: scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(SIM_CELL_MODELS) --out $@

# One run of the reset check, which passes only on exit 0 with its pass line.
# $(1): run folder, $(2): simulator variable, $(3): design files
define reset_run
	rm -rf $(1) && mkdir -p $(1)
	{ $(SIM_VERSION); } > $(1)/version.txt 2>&1
	start=$$(date +%s%N); \
	$(call $(2),reset_check_tb,$(SIM_DIR)/cells.v $(MACRO_MODELS) $(3) $(RESET_TB)) > $(1)/sim.log 2>&1 \
		|| { tail -30 $(1)/sim.log; echo "reset check failed, log in $(1)/sim.log"; exit 1; }; \
	echo "run took $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(1)/sim.log
	grep -q '^RESET CHECK PASS$$' $(1)/sim.log || { tail -30 $(1)/sim.log; echo "no pass line in $(1)/sim.log"; exit 1; }
	sed -n '/^reset held/,$$p' $(1)/sim.log
endef

# four-state reset check on the RTL
reset-check: $(SIM_DIR)/cells.v
	$(call reset_run,$(SIM_DIR)/reset_rtl,SIM_RTL,$(RTL))

# the same on a netlist, copied first since the flow may rewrite it
reset-check-netlist: $(SIM_DIR)/cells.v $(RESET_NETLIST)
	mkdir -p $(SIM_DIR)/reset_netlist_in
	cp $(RESET_NETLIST) $(SIM_DIR)/reset_netlist_in/netlist.v
	$(call reset_run,$(SIM_DIR)/reset_netlist,SIM_NETLIST,$(SIM_DIR)/reset_netlist_in/netlist.v)

# The check must fail on an RTL copy whose apb_pslverr register has lost its reset, and for that reason.
RESET_BAD := $(SIM_DIR)/reset_bad
reset-check-fails: $(SIM_DIR)/cells.v
	rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	sed -f tests/cases/sims_reset_pslverr.sed rtl/cme_apb_regs.sv > $(RESET_BAD)/cme_apb_regs.sv
	test "$$(diff rtl/cme_apb_regs.sv $(RESET_BAD)/cme_apb_regs.sv | grep -c '^<')" = 1 \
		|| { echo "the recipe did not remove exactly one line"; exit 1; }
	! $(call SIM_RTL,reset_check_tb,$(SIM_DIR)/cells.v $(MACRO_MODELS) \
		$(filter-out rtl/cme_apb_regs.sv,$(RTL)) $(RESET_BAD)/cme_apb_regs.sv $(RESET_TB)) > $(RESET_BAD)/sim.log 2>&1
	grep -q 'apb_pslverr is x' $(RESET_BAD)/sim.log && grep -q 'RESET CHECK FAIL' $(RESET_BAD)/sim.log \
		|| { tail -30 $(RESET_BAD)/sim.log; echo "the bad RTL failed for another reason"; exit 1; }
	echo "the reset check failed on the RTL without the apb_pslverr reset, as it must"

# chain trace of the netlist, on a copy since the flow may rewrite it
scan-chains: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	python3 scripts/scan_chains.py $(SCAN_DIR)/netlist.v --table $(SCAN_DIR)/chains.txt \
		--stages $(SCAN_DIR)/stages.txt > $(SCAN_DIR)/trace.txt || { cat $(SCAN_DIR)/trace.txt; exit 1; }
	cat $(SCAN_DIR)/trace.txt

# One flush of every chain, which passes only on exit 0 with its pass line.
# $(1): run folder, $(2): netlist
define scan_run
	rm -rf $(1) && mkdir -p $(1)
	{ $(SIM_VERSION); } > $(1)/version.txt 2>&1
	start=$$(date +%s%N); \
	$(call SIM_NETLIST,scan_flush_tb,$(SIM_DIR)/cells.v $(MACRO_MODELS) $(2) $(SCAN_TB),\
		+chains=$(SCAN_DIR)/chains.txt +seed=$(SCAN_SEED)) > $(1)/sim.log 2>&1 \
		|| { grep -v ' 0 wrong$$' $(1)/sim.log | tail -30; echo "scan flush failed, log in $(1)/sim.log"; exit 1; }; \
	echo "run took $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(1)/sim.log
	grep -q '^SCAN FLUSH PASS$$' $(1)/sim.log || { tail -30 $(1)/sim.log; echo "no pass line in $(1)/sim.log"; exit 1; }
	sed -n '/bits a chain shifted/,$$p' $(1)/sim.log
endef

# every chain flushed with a pattern longer than itself, against the traced length and inversion
scan-flush: scan-chains $(SIM_DIR)/cells.v
	$(call scan_run,$(SCAN_DIR)/flush,$(SCAN_DIR)/netlist.v)

# Both the trace and the flush must fail on a copy with one SI pin moved to another chain, and name the chain.
# The trace alone must fail on a copy whose first lockup latch of chain 10 is bypassed, which a flush without
# delays cannot see.
SCAN_BAD := $(SCAN_DIR)/bad
scan-flush-fails: scan-chains $(SIM_DIR)/cells.v
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	python3 scripts/scan_break.py $(SCAN_DIR)/netlist.v tests/cases/sims_scan_si_moved.txt --out $(SCAN_BAD)/netlist.v
	test "$$(diff $(SCAN_DIR)/netlist.v $(SCAN_BAD)/netlist.v | grep -c '^<')" = 1 \
		|| { echo "the recipe did not change exactly one line"; exit 1; }
	! python3 scripts/scan_chains.py $(SCAN_BAD)/netlist.v > $(SCAN_BAD)/trace.txt
	grep -q '^FAIL  chain 3 begins at scan_in\[5\]' $(SCAN_BAD)/trace.txt \
		|| { cat $(SCAN_BAD)/trace.txt; echo "the trace failed for another reason"; exit 1; }
	! $(call SIM_NETLIST,scan_flush_tb,$(SIM_DIR)/cells.v $(MACRO_MODELS) $(SCAN_BAD)/netlist.v $(SCAN_TB),\
		+chains=$(SCAN_DIR)/chains.txt +seed=$(SCAN_SEED)) > $(SCAN_BAD)/sim.log 2>&1
	grep -q 'SCAN FLUSH FAIL' $(SCAN_BAD)/sim.log && grep -Eq '^chain 3: .* [1-9][0-9]* wrong$$' $(SCAN_BAD)/sim.log \
		&& test "$$(grep -Ec '^chain [0-9]+: .* [1-9][0-9]* wrong$$' $(SCAN_BAD)/sim.log)" = 1 \
		|| { tail -30 $(SCAN_BAD)/sim.log; echo "the flush failed for another reason"; exit 1; }
	grep '^chain 3: ' $(SCAN_BAD)/sim.log
	echo "the trace and the flush failed on the netlist with a moved SI pin, as they must"
	python3 scripts/scan_break.py $(SCAN_DIR)/netlist.v tests/cases/sims_scan_no_lockup.txt --out $(SCAN_BAD)/no_lockup.v
	! python3 scripts/scan_chains.py $(SCAN_BAD)/no_lockup.v > $(SCAN_BAD)/no_lockup.txt
	grep '^FAIL  chain 10: no lockup latch between' $(SCAN_BAD)/no_lockup.txt \
		|| { cat $(SCAN_BAD)/no_lockup.txt; echo "the trace missed the bypassed lockup latch"; exit 1; }
	echo "the trace failed on the netlist with a bypassed lockup latch, as it must"
