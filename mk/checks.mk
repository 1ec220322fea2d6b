.PHONY: check-design check-design-fails check-spares check-spares-placed check-spares-fails

CHECK_DB ?= $(FLOW_DIR)/place.odb
CLOCK_TREE_BUILT ?= 0
CHECK_MODES := func shift capture
CHECK_CASES := tests/cases
CHECK_CASE_DIR = $(BUILD)/check_design_cases

# the inputs that the sign-off's crossing list declares as asynchronous resets
ASYNC_INPUTS := $(shell python3 -c 'import sys, tomllib; print(" ".join(p for c in tomllib.load(open(sys.argv[1], "rb")).get("crossing", []) if c["scheme"] == "reset" for p in c["from"]))' signoff/cme_engine.common.toml)

# The design check on a database: $(1) constraints or layout, $(2) report folder, $(3) database, $(4) log,
# $(5) more of the environment. A log without its closing verdict counts as a failure.
define CHECK_DESIGN
FLOW_OUT=$(2) DESIGN_DB=$(3) CHECK=$(1) $(5) $(PNR) flow/check_design.tcl > $(4) 2>&1 \
	&& grep -q '^CHECK PASS$$' $(4)
endef

# $(1) log, $(2) rules that must be named as failing
define CHECK_EXPECT
for rule in $(2); do \
	grep -q "^FAIL  $$rule:" $(1) || { echo "not detected in $(1): $$rule"; exit 1; }; \
done
endef

# constraints in every mode, then macros and supplies
check-design: $(FLOW_DIR)/place.def
	failed=0; \
	for mode in $(CHECK_MODES); do \
		$(call CHECK_DESIGN,constraints,$(FLOW_DIR),$(CHECK_DB),$(FLOW_DIR)/check_$$mode.log,MODE=$$mode SDC=constraints/cme_engine_$$mode.sdc CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) ASYNC_INPUTS="$(ASYNC_INPUTS)") \
			|| failed=1; \
		grep -E '^(PASS|FAIL)' $(FLOW_DIR)/check_$$mode.log || { tail -5 $(FLOW_DIR)/check_$$mode.log; failed=1; }; \
	done; \
	$(call CHECK_DESIGN,layout,$(FLOW_DIR),$(CHECK_DB),$(FLOW_DIR)/check_layout.log) || failed=1; \
	grep -E '^(PASS|FAIL)' $(FLOW_DIR)/check_layout.log || { tail -5 $(FLOW_DIR)/check_layout.log; failed=1; }; \
	exit $$failed

# Each rule must fail on a bad input and be named: three SDC files in shift mode, and two edited copies of
# the placed database.
check-design-fails: $(FLOW_DIR)/place.def
	rm -rf $(CHECK_CASE_DIR) && mkdir -p $(CHECK_CASE_DIR)
	for case in unconstrained unmatched sdc_error; do \
		if $(call CHECK_DESIGN,constraints,$(CHECK_CASE_DIR),$(FLOW_DIR)/place.odb,$(CHECK_CASE_DIR)/$$case.log,MODE=shift SDC=$(CHECK_CASES)/check_design_$$case.sdc); then \
			echo "check_design_$$case.sdc passed"; exit 1; \
		fi; \
	done
	$(call CHECK_EXPECT,$(CHECK_CASE_DIR)/unconstrained.log,"unconstrained endpoints (shift)" "timing setup (shift)")
	$(call CHECK_EXPECT,$(CHECK_CASE_DIR)/unmatched.log,"sdc unmatched (shift)" "sdc messages (shift)")
	$(call CHECK_EXPECT,$(CHECK_CASE_DIR)/sdc_error.log,"sdc errors (shift)")
	for case in macros supplies; do \
		DESIGN_DB=$(FLOW_DIR)/place.odb BAD_DB=$(CHECK_CASE_DIR)/$$case.odb \
			$(PNR) $(CHECK_CASES)/check_design_$$case.tcl > $(CHECK_CASE_DIR)/edit_$$case.log 2>&1 \
			|| { tail -5 $(CHECK_CASE_DIR)/edit_$$case.log; exit 1; }; \
		if $(call CHECK_DESIGN,layout,$(CHECK_CASE_DIR),$(CHECK_CASE_DIR)/$$case.odb,$(CHECK_CASE_DIR)/$$case.log); then \
			echo "check_design_$$case.tcl passed"; exit 1; \
		fi; \
	done
	$(call CHECK_EXPECT,$(CHECK_CASE_DIR)/macros.log,"macros fixed" "macros in core" "macro grid" "macro orientation" "macro spacing" "macro pins")
	$(call CHECK_EXPECT,$(CHECK_CASE_DIR)/supplies.log,"supply pins" "power grid VDD" "power grid VSS")
	grep -q '^FAIL  power grid VDD:.*Unconnected instance' $(CHECK_CASE_DIR)/supplies.log \
		|| { echo "not detected: a cell off the grid"; exit 1; }
	rm -f $(CHECK_CASE_DIR)/*.odb
	echo "every rule of the design check failed on its bad input"

# Spare clusters and revision tie cells: the routed layout against the placed one, where the spares were
# put, and the placed layout alone in CI.
REVISION := 0x01
SPARE_CHECK = python3 scripts/check_spares.py --settings flow/settings.tcl --revision $(REVISION)
SPARE_RULES := "spare clusters" "spare reach channel" "spare regions" "spare inputs tied" "spare outputs open" \
	"spares off scan chains" "spares off clock trees" "spares kept" "revision cells"

check-spares: $(FLOW_DIR)/final.def
	$(SPARE_CHECK) --def $(FLOW_DIR)/final.def --placed $(FLOW_DIR)/place.def

check-spares-placed: $(FLOW_DIR)/place.def
	$(SPARE_CHECK) --def $(FLOW_DIR)/place.def --placed $(FLOW_DIR)/place.def

# one placed layout that breaks every rule once, each of which must be named
check-spares-fails: $(FLOW_DIR)/place.def
	python3 tests/cases/spares_bad.py $(FLOW_DIR)/place.def $(BUILD)/spares_bad.def
	! $(SPARE_CHECK) --def $(BUILD)/spares_bad.def --placed $(FLOW_DIR)/place.def > $(BUILD)/spares_bad.txt
	for rule in $(SPARE_RULES); do \
		grep -q "^FAIL  $$rule:" $(BUILD)/spares_bad.txt || { echo "not detected: $$rule"; exit 1; }; \
	done
	rm -f $(BUILD)/spares_bad.def
	echo "every rule of the spare check failed on its bad input"
