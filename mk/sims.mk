include tools/sim.mk

# rule targets below are expanded as they are read
ifeq ($(and $(BUILD),$(FLOW_DIR)),)
$(error include mk/sims.mk after BUILD and FLOW_DIR are set)
endif

SIM_DIR := $(PART_DIR)/sims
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

# the same on a netlist, copied first since the flow may rewrite it; the copy is a prerequisite, because the
# simulator's options are read from it when the recipe is expanded
RESET_NETLIST_COPY := $(SIM_DIR)/reset_netlist_in/netlist.v
$(RESET_NETLIST_COPY): $(RESET_NETLIST) FORCE
	mkdir -p $(@D)
	cp $(RESET_NETLIST) $@

reset-check-netlist: $(SIM_DIR)/cells.v $(RESET_NETLIST_COPY)
	$(call reset_run,$(SIM_DIR)/reset_netlist,SIM_NETLIST,$(RESET_NETLIST_COPY))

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

# The stop_req merge rules, checked by a wrapper around the testbench, which the sign-off's bench may not
# be. Every run of design.json's bench passes through it, with the RTL's own assertions evaluated. A run
# passes only with exit 0, both pass lines and no error line, and each failed RTL assertion is listed by its
# place with its count.
RULES_TB := tb/rules/stop_rules_tb.sv
RULES_DIR ?= $(SIM_DIR)/stop_rules
RULES_RTL_DIR ?= rtl
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)
RULES_RUNS ?= $(BENCH_RUNS)
RULES_RTL = $(patsubst rtl/%,$(RULES_RTL_DIR)/%,$(RTL))
RULES_ASSERT = $(SIM_ERROR) ([^ :]*/)?rtl/[a-z0-9_]+\.sv:[0-9]+:

.PHONY: stop-rules stop-rules-fails stop-rules-assert-fails

# $(1): run folder, $(2): plusargs with commas; the exit status is kept beside the log
define rules_run
	$(call SIM_RTL,stop_rules_tb,-I tb $(SIM_DIR)/cells.v $(MACRO_MODELS) $(RULES_RTL) $(BENCH_FILES) $(RULES_TB),\
		$(subst $(comma), ,$(2)) +period_ns=0.9411) > $(1)/$(subst +,,$(2)).log 2>&1 \
		&& echo 0 > $(1)/$(subst +,,$(2)).status || echo $$? > $(1)/$(subst +,,$(2)).status
endef
comma := ,

stop-rules: $(SIM_DIR)/cells.v
	rm -rf $(RULES_DIR) && mkdir -p $(RULES_DIR)
	test -n "$(strip $(RULES_RUNS))" || { echo "no bench runs read from design.json"; exit 1; }
	{ $(SIM_VERSION); } > $(RULES_DIR)/version.txt 2>&1
	@start=$$(date +%s%N); \
	$(foreach run,$(RULES_RUNS),$(call rules_run,$(RULES_DIR),$(run));) \
	echo "runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(RULES_DIR)/summary.txt
	@status=0; \
	for run in $(subst +,,$(RULES_RUNS)); do \
		log=$(RULES_DIR)/$$run.log; \
		line=$$(grep -h '^STOP RULES [0-9]' $$log || echo 'STOP RULES no result'); \
		exit_status=$$(cat $(RULES_DIR)/$$run.status || echo unknown); \
		asserts=$$(grep -Ec '$(RULES_ASSERT)' $$log || true); \
		errors=$$(grep -c '$(SIM_ERROR)' $$log || true); \
		grep -h 'STOP RULE [0-9]' $$log | head -5 || true; \
		verdict=FAIL; \
		if [ "$$exit_status" = 0 ] && [ "$$errors" = 0 ] && grep -q '^BENCH PASS$$' $$log \
			&& grep -q '^STOP RULES PASS$$' $$log; then verdict=pass; else status=1; fi; \
		echo "$$verdict  $$run: $$line, exit $$exit_status, $$asserts RTL assertion failures" | tee -a $(RULES_DIR)/summary.txt; \
		grep -E '$(RULES_ASSERT)' $$log | grep -Eo 'rtl/[a-z0-9_]+\.sv:[0-9]+' | sort | uniq -c \
			| awk '{ print "    " $$2 ", " $$1 " failures" }' | tee -a $(RULES_DIR)/summary.txt || true; \
	done; \
	head -1 $(RULES_DIR)/summary.txt; \
	exit $$status

# The rules must fail on an RTL copy whose dut side raises the request on the core's clear toggle itself.
RULES_BAD := $(SIM_DIR)/stop_rules_bad
RULES_FAULT := tests/faults/stop_set_before_clear_seen.patch
stop-rules-fails: $(SIM_DIR)/cells.v
	rm -rf $(RULES_BAD) && mkdir -p $(RULES_BAD)/copy
	cp -r rtl $(RULES_BAD)/copy/rtl
	patch -d $(RULES_BAD)/copy -p1 --quiet < $(RULES_FAULT)
	$(call SIM_RTL,stop_rules_tb,-I tb $(SIM_DIR)/cells.v $(MACRO_MODELS) \
		$(patsubst rtl/%,$(RULES_BAD)/copy/rtl/%,$(RTL)) $(BENCH_FILES) $(RULES_TB),+test=stop +seed=2 +period_ns=0.9411) \
		> $(RULES_BAD)/sim.log 2>&1 || true
	grep -q 'the set toggle moved before the dut side had seen the last clear' $(RULES_BAD)/sim.log \
		&& grep -q '^STOP RULES FAIL$$' $(RULES_BAD)/sim.log \
		|| { tail -20 $(RULES_BAD)/sim.log; echo "the stop rules did not fire on the planted fault"; exit 1; }
	grep -h '^BENCH \(PASS\|FAIL\)$$\|^STOP RULES [0-9]' $(RULES_BAD)/sim.log
	echo "the stop rules fired on the RTL with the planted fault, as they must"

# A run must fail on RTL copies in which an assertion fails in normal operation, and for that assertion:
# head_held on a copy whose queue heads are asked to change while they wait (the bench and the rules still
# pass there), and publish_one_step on a copy whose published pointer jumps a whole burst of writes.
RULES_ASSERT_BAD := $(SIM_DIR)/stop_rules_assert_bad
RULES_ASSERT_RUN := +test=shared_buffer,+seed=10

# $(1): copy, named as its patch in tests/faults; $(2): assertion that must fail
define rules_assert_copy
	mkdir -p $(RULES_ASSERT_BAD)/$(1)
	cp -r rtl $(RULES_ASSERT_BAD)/$(1)/rtl
	patch -d $(RULES_ASSERT_BAD)/$(1) -p1 --quiet < tests/faults/$(1).patch
	if $(MAKE) --no-print-directory stop-rules RULES_RTL_DIR=$(RULES_ASSERT_BAD)/$(1)/rtl RULES_DIR=$(RULES_ASSERT_BAD)/$(1)/run \
		RULES_RUNS=$(RULES_ASSERT_RUN) > $(RULES_ASSERT_BAD)/$(1)/make.log 2>&1; then \
		cat $(RULES_ASSERT_BAD)/$(1)/run/summary.txt; echo "the stop rules passed the $(1) copy"; exit 1; fi
	place=rtl/cme_async_fifo.sv:$$(grep -n '^ *$(2):' $(RULES_ASSERT_BAD)/$(1)/rtl/cme_async_fifo.sv | cut -d : -f 1); \
	grep -q '^FAIL  $(subst +,,$(RULES_ASSERT_RUN)): ' $(RULES_ASSERT_BAD)/$(1)/run/summary.txt \
		&& grep -q "^    $$place, [1-9][0-9]* failures$$" $(RULES_ASSERT_BAD)/$(1)/run/summary.txt \
		|| { tail -20 $(RULES_ASSERT_BAD)/$(1)/make.log; echo "the $(1) copy did not fail on $(2) at $$place"; exit 1; }
	grep -h '^FAIL\|^    rtl/' $(RULES_ASSERT_BAD)/$(1)/run/summary.txt
endef

stop-rules-assert-fails: $(SIM_DIR)/cells.v
	rm -rf $(RULES_ASSERT_BAD)
	$(call rules_assert_copy,head_held_changed,head_held)
	grep -q '^BENCH PASS$$' $(RULES_ASSERT_BAD)/head_held_changed/run/*.log \
		&& grep -q '^STOP RULES PASS$$' $(RULES_ASSERT_BAD)/head_held_changed/run/*.log \
		|| { echo "the head_held_changed copy failed the bench or the rules as well"; exit 1; }
	$(call rules_assert_copy,publish_after_burst,publish_one_step)
	echo "the stop rules failed each run on its RTL copy's assertion, as they must"

# The bench's reset_apb run, which reads and checks ID, on the RTL or on a netlist, with the revision byte
# that the design must give. It passes only with the bench's pass line.
ID_DESIGN ?= $(RTL)
ID_REVISION ?= 02
ID_DIR ?= $(SIM_DIR)/id_read
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
.PHONY: id-read id-read-fails
id-read: $(SIM_DIR)/cells.v
	rm -rf $(ID_DIR) && mkdir -p $(ID_DIR)
	$(call SIM_NETLIST,cme_engine_tb,+incdir+tb $(SIM_DIR)/cells.v $(MACRO_MODELS) $(ID_DESIGN) $(BENCH_FILES),\
		+test=reset_apb +seed=6 +period_ns=0.9411 +revision=$(ID_REVISION)) > $(ID_DIR)/sim.log 2>&1 \
		|| { grep -m5 -i 'error\|mismatch\|fail' $(ID_DIR)/sim.log; echo "ID read failed, log in $(ID_DIR)/sim.log"; exit 1; }
	grep -q '^BENCH PASS$$' $(ID_DIR)/sim.log || { tail -20 $(ID_DIR)/sim.log; echo "no pass line in $(ID_DIR)/sim.log"; exit 1; }
	grep -E '^(test|checks) ' $(ID_DIR)/sim.log

# the RTL, which gives revision 02, must fail a read that expects 01
id-read-fails: $(SIM_DIR)/cells.v
	! $(MAKE) --no-print-directory id-read ID_REVISION=01 ID_DIR=$(SIM_DIR)/id_read_bad > /dev/null 2>&1
	grep -q 'register 000 read 434d4502, expected 434d4501' $(SIM_DIR)/id_read_bad/sim.log
	echo "the ID read failed on the RTL against revision 01, as it must"

# The bench's status run on the RTL or on a netlist: STATUS read across each change of stop_ack in stops
# whose acknowledge comes at chosen points of the apb_clk cycle, in a stop whose acknowledge is held back for
# 1 us, and after an APB reset inside a stop. It passes only with the bench's pass line.
STATUS_DESIGN ?= $(RTL)
STATUS_REVISION ?= $(ID_REVISION)
STATUS_DIR ?= $(SIM_DIR)/status_read
.PHONY: status-read status-read-fails
status-read: $(SIM_DIR)/cells.v
	rm -rf $(STATUS_DIR) && mkdir -p $(STATUS_DIR)
	$(call SIM_NETLIST,cme_engine_tb,+incdir+tb $(SIM_DIR)/cells.v $(MACRO_MODELS) $(STATUS_DESIGN) $(BENCH_FILES),\
		+test=status +seed=13 +period_ns=0.9411 +revision=$(STATUS_REVISION)) > $(STATUS_DIR)/sim.log 2>&1 \
		|| { grep -m5 -i 'error\|mismatch\|fail' $(STATUS_DIR)/sim.log; echo "STATUS read failed, log in $(STATUS_DIR)/sim.log"; exit 1; }
	grep -q '^BENCH PASS$$' $(STATUS_DIR)/sim.log || { grep -m5 'BENCH ERROR' $(STATUS_DIR)/sim.log; tail -3 $(STATUS_DIR)/sim.log; \
		echo "no pass line in $(STATUS_DIR)/sim.log"; exit 1; }
	grep -E '^(test|checks|STATUS bit 3 checks|stop_ack|APB reset) ' $(STATUS_DIR)/sim.log

# The run must fail on RTL copies whose STATUS bit 3 is tied low, is taken from stop_ack without its
# synchronizer, or comes from a synchronizer without its reset, and for that reason.
STATUS_BAD := $(SIM_DIR)/status_read_bad

# $(1): copy, named as its recipe in tests/cases; $(2): what the failed run must report
define status_bad_run
	mkdir -p $(STATUS_BAD)/$(1)
	sed -f tests/cases/status_bit3_$(1).sed rtl/cme_apb_regs.sv > $(STATUS_BAD)/$(1)/cme_apb_regs.sv
	test "$$(diff rtl/cme_apb_regs.sv $(STATUS_BAD)/$(1)/cme_apb_regs.sv | grep -c '^<')" = 1 \
		|| { echo "the $(1) recipe did not change exactly one line"; exit 1; }
	! $(MAKE) --no-print-directory status-read STATUS_DIR=$(STATUS_BAD)/$(1)/run \
		STATUS_DESIGN="$(filter-out rtl/cme_apb_regs.sv,$(RTL)) $(STATUS_BAD)/$(1)/cme_apb_regs.sv" > $(STATUS_BAD)/$(1)/make.log 2>&1
	grep -q '^BENCH FAIL$$' $(STATUS_BAD)/$(1)/run/sim.log && grep -q '$(2)' $(STATUS_BAD)/$(1)/run/sim.log \
		|| { tail -20 $(STATUS_BAD)/$(1)/run/sim.log; echo "the $(1) copy failed for another reason"; exit 1; }
	grep -h -m1 '$(2)' $(STATUS_BAD)/$(1)/run/sim.log
endef

status-read-fails: $(SIM_DIR)/cells.v
	rm -rf $(STATUS_BAD)
	$(call status_bad_run,tied_low,STATUS bit 3 read 0. but stop_ack was 1 from)
	$(call status_bad_run,unsynchronized,STATUS bit 3 read 1. but stop_ack was 0 from)
	$(call status_bad_run,sync_no_reset,expected its reset value 0)
	echo "the STATUS read failed on each RTL copy, as it must"

# The bench's hold check of rpN_data and rpN_header between results must fail on an RTL copy whose return
# head register loads whenever it is free, in the reset_apb run of the ID read.
RETURN_BAD := $(SIM_DIR)/return_hold_bad
.PHONY: return-hold-fails
return-hold-fails: $(SIM_DIR)/cells.v
	rm -rf $(RETURN_BAD) && mkdir -p $(RETURN_BAD)
	sed -f tests/cases/return_head_load_idle.sed rtl/cme_return_port.sv > $(RETURN_BAD)/cme_return_port.sv
	test "$$(diff rtl/cme_return_port.sv $(RETURN_BAD)/cme_return_port.sv | grep -c '^<')" = 1 \
		|| { echo "the recipe did not change exactly one line"; exit 1; }
	! $(MAKE) --no-print-directory id-read ID_DIR=$(RETURN_BAD)/run \
		ID_DESIGN="$(filter-out rtl/cme_return_port.sv,$(RTL)) $(RETURN_BAD)/cme_return_port.sv" > $(RETURN_BAD)/make.log 2>&1
	grep -q '^BENCH FAIL$$' $(RETURN_BAD)/run/sim.log && grep -h -m1 'changed while idle' $(RETURN_BAD)/run/sim.log \
		|| { tail -20 $(RETURN_BAD)/run/sim.log; echo "the copy failed for another reason"; exit 1; }
	echo "the return ports' hold check failed on the copy, as it must"
