# Release 1.2 is the routed layout of release 1.1 with a metal-only change on top. The RTL has changed since
# release 1.1, so the base is built from release 1.1's own sources, in a folder of its own, and its final.def
# must equal the one that release 1.1 signed off before the change is applied.
BASE_COMMIT := 1a1ca86de2c373407c2601ca38c09e13aabac024
BASE_SRC := $(ECO_BASE_SRC)
BASE_FLOW := $(ECO_BASE_DIR)
BASE_DEF_SUM := eco/base_final_def.sha256

.PHONY: base base-sources check-base-def layout

# step 1: release 1.1's sources, and its flow run in them
# The base's own make must not see this make's variables, or it would build into another folder.
base-sources:
	if test "$$(cat $(BASE_SRC)/.commit 2>/dev/null)" != $(BASE_COMMIT); then \
		git cat-file -e $(BASE_COMMIT)^{commit} || { echo "the clone does not hold commit $(BASE_COMMIT)"; exit 1; }; \
		rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC); \
		git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC); \
		echo $(BASE_COMMIT) > $(BASE_SRC)/.commit; \
	fi

base: base-sources
	cd $(BASE_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make final gds
	$(MAKE) --no-print-directory check-base-def

# step 2: the base equals release 1.1
check-base-def:
	test -f $(BASE_FLOW)/final.def || { echo "no base layout: make base"; exit 1; }
	echo "$$(cut -d ' ' -f 1 $(BASE_DEF_SUM))  $(BASE_FLOW)/final.def" | sha256sum --check --strict

# Releases 2.1 and 3.0 are laid out in full from their own synthesis. A final.def is the base of any later
# metal change, so its SHA-256 (GRADE_DEF_SUM) is committed, and a clean clone must rebuild it equal at the pinned
# thread counts (THREADS, ROUTE_THREADS). Where GRADE_GDS_SUM is given, final.gds, written without timestamps,
# must equal it too. The base targets above serve release 1.2's rebuild in its own tree.
.PHONY: check-final-def
layout: $(FLOW_DIR)/final.gds
	echo "release $(PART), the 1.2 GHz grade, laid out in full from synthesis at a core_clk period of $(CORE_PERIOD_PS) ps" > $(LAYOUT_DIR)/source.txt

check-final-def:
	test -f $(FLOW_DIR)/final.def || { echo "no layout: make layout"; exit 1; }
	test -f $(GRADE_DEF_SUM) || { echo "no committed SHA-256 in $(GRADE_DEF_SUM)"; exit 1; }
	echo "$$(cut -d ' ' -f 1 $(GRADE_DEF_SUM))  $(FLOW_DIR)/final.def" | sha256sum --check --strict
ifneq ($(GRADE_GDS_SUM),)
	test -f $(FLOW_DIR)/final.gds || { echo "no GDS: make gds"; exit 1; }
	echo "$$(cut -d ' ' -f 1 $(GRADE_GDS_SUM))  $(FLOW_DIR)/final.gds" | sha256sum --check --strict
endif

# The change adds no flop to a chain and moves none: every stage of the 16 chains must stand in the same
# order as in the base. The flops off the chains are listed by kind.
SCAN_COMPARE_DIR := $(BUILD)/scan_compare
.PHONY: scan-chains-unchanged scan-chains-unchanged-fails unscanned-flops

define chain_stages
	python3 scripts/scan_chains.py $(1) --stages $(2) > $(2:.txt=_trace.txt) || { cat $(2:.txt=_trace.txt); exit 1; }
endef

scan-chains-unchanged:
	rm -rf $(SCAN_COMPARE_DIR) && mkdir -p $(SCAN_COMPARE_DIR)
	$(call chain_stages,$(BASE_FLOW)/final.v,$(SCAN_COMPARE_DIR)/base.txt)
	$(call chain_stages,$(LAYOUT_DIR)/final.v,$(SCAN_COMPARE_DIR)/layout.txt)
	cmp $(SCAN_COMPARE_DIR)/base.txt $(SCAN_COMPARE_DIR)/layout.txt
	echo "$$(wc -l < $(SCAN_COMPARE_DIR)/layout.txt) chain stages, in the same order as release 1.1's"

# A layout netlist with one SI pin moved to another chain must differ.
scan-chains-unchanged-fails:
	mkdir -p $(SCAN_COMPARE_DIR)/bad
	python3 scripts/scan_break.py $(LAYOUT_DIR)/final.v tests/cases/sims_scan_si_moved.txt --out $(SCAN_COMPARE_DIR)/bad/netlist.v
	! python3 scripts/scan_chains.py $(SCAN_COMPARE_DIR)/bad/netlist.v --stages $(SCAN_COMPARE_DIR)/bad/stages.txt \
		> $(SCAN_COMPARE_DIR)/bad/trace.txt || ! cmp -s $(SCAN_COMPARE_DIR)/base.txt $(SCAN_COMPARE_DIR)/bad/stages.txt
	echo "a netlist with one SI pin moved does not pass as unchanged"

unscanned-flops: scan-chains-unchanged
	python3 scripts/unscanned_flops.py $(LAYOUT_DIR)/final.v --stages $(SCAN_COMPARE_DIR)/layout.txt \
		--out $(SCAN_COMPARE_DIR)/unscanned.txt

# Routing repeated from one clock-tree database: the route stage of a flow folder run again in two folders at
# once, at the pinned thread count, and each route compared with the folder's own. ROUTE_REPEAT_FLOW is the
# flow folder (release 1.1's base by default), ROUTE_REPEAT_SCRIPTS the folder of its stage scripts.
ROUTE_REPEAT_FLOW ?= $(BASE_FLOW)
ROUTE_REPEAT_SCRIPTS ?= $(BASE_SRC)/flow
ROUTE_REPEAT_DIR ?= $(PART_DIR)/route_repeat
.PHONY: route-repeat
route-repeat:
	test -f $(ROUTE_REPEAT_FLOW)/cts.odb && test -f $(ROUTE_REPEAT_FLOW)/route.def
	rm -rf $(ROUTE_REPEAT_DIR) && mkdir -p $(ROUTE_REPEAT_DIR)/a $(ROUTE_REPEAT_DIR)/b
	for run in a b; do cp $(ROUTE_REPEAT_FLOW)/cts.odb $(ROUTE_REPEAT_DIR)/$$run/; done
	for run in a b; do \
		( FLOW_OUT=$(ROUTE_REPEAT_DIR)/$$run $(PNR_ROUTE) $(ROUTE_REPEAT_SCRIPTS)/route.tcl > $(ROUTE_REPEAT_DIR)/$$run/route.log 2>&1; \
			echo $$? > $(ROUTE_REPEAT_DIR)/$$run/exit_code ) & \
	done; wait
	for run in a b; do test "$$(cat $(ROUTE_REPEAT_DIR)/$$run/exit_code)" = 0 || { tail -5 $(ROUTE_REPEAT_DIR)/$$run/route.log; exit 1; }; done
	cd $(ROUTE_REPEAT_DIR) && { \
		for run in a b; do \
			echo "$$run: $$(sha256sum < $$run/route.def | cut -c 1-16), $$(diff $(abspath $(ROUTE_REPEAT_FLOW))/route.def $$run/route.def | grep -c '^[<>]') lines differ from the flow's route.def"; \
		done; \
		echo "a against b: $$(diff a/route.def b/route.def | grep -c '^[<>]') lines differ"; \
		echo "flow: $$(sha256sum < $(abspath $(ROUTE_REPEAT_FLOW))/route.def | cut -c 1-16)"; \
		echo "logs a against b, without run times and folder names: $$(diff <(sed -e '/wall\|cpu\|peak\|Runtime\|[0-9]s |/d' -e 's|route_repeat/a|route_repeat/RUN|' a/route.log) \
			<(sed -e '/wall\|cpu\|peak\|Runtime\|[0-9]s |/d' -e 's|route_repeat/b|route_repeat/RUN|' b/route.log) | grep -c '^[<>]') lines differ"; \
	} | tee $(abspath $(ROUTE_REPEAT_DIR))/summary.txt
