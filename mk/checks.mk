.PHONY: check-design check-design-fails check-spares check-spares-placed check-spares-fails check-spares-eco check-spares-eco-fails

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
REVISION := 0x02
SPARE_CHECK = python3 scripts/check_spares.py --settings $(SETTINGS) --revision $(REVISION)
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

# The spares of a metal-only ECO on its layout. Those that the list names may be connected as it says, and
# every other spare keeps to the rules. REVISION is the revision that the ECO gives.
check-spares-eco:
	test -f $(METAL_ECO_DIR)/eco.def || { echo "no ECO layout: make metal-eco ECO=$(ECO) first"; exit 1; }
	$(SPARE_CHECK) --def $(METAL_ECO_DIR)/eco.def --placed $(ECO_BASE_DIR)/place.def --eco $(ECO)

# The list rule on the revision 0x02 trial: a list that leaves out a used twin and one that names a spare
# that the layout leaves tied must fail it for the reason in their first line. A spare inverter and NAND2
# connected on a copy of the base must pass with the list that names them and fail with the trial's list.
SPARE_ECO_DIR = $(BUILD)/spares_eco
TRIAL_SPARE_CHECK = python3 scripts/check_spares.py --settings $(SETTINGS) --revision 0x02 --placed $(ECO_BASE_DIR)/place.def

# $(1) case, $(2) layout
define SPARE_ECO_FAILS
reason=$$(sed -n '1s/^# fails: //p' $(CHECK_CASES)/spares_eco_$(1).txt); \
test -n "$$reason" || { echo "spares_eco_$(1).txt gives no reason in its first line"; exit 1; }; \
if $(TRIAL_SPARE_CHECK) --def $(2) --eco $(CHECK_CASES)/spares_eco_$(1).txt > $(SPARE_ECO_DIR)/$(1).txt; then \
	echo "spares_eco_$(1).txt passed"; exit 1; \
fi; \
grep -F -- "$$reason" $(SPARE_ECO_DIR)/$(1).txt | grep -q '^FAIL  eco list:' \
	|| { grep '^FAIL' $(SPARE_ECO_DIR)/$(1).txt; echo "spares_eco_$(1).txt failed for another reason"; exit 1; }; \
echo "spares_eco_$(1).txt:"; grep '^FAIL' $(SPARE_ECO_DIR)/$(1).txt
endef

check-spares-eco-fails:
	test -f $(TRIAL_DIR)/eco.def || { echo "no trial layout: make metal-eco ECO=$(TRIAL_ECO) first"; exit 1; }
	rm -rf $(SPARE_ECO_DIR) && mkdir -p $(SPARE_ECO_DIR)
	for case in unlisted unused; do \
		$(call SPARE_ECO_FAILS,$$case,$(TRIAL_DIR)/eco.def); \
	done
	python3 $(CHECK_CASES)/spares_eco_def.py $(CHECK_CASES)/spares_eco_inverter.txt $(ECO_BASE_DIR)/final.def $(SPARE_ECO_DIR)/inverter.def
	$(TRIAL_SPARE_CHECK) --def $(SPARE_ECO_DIR)/inverter.def --eco $(CHECK_CASES)/spares_eco_inverter.txt > $(SPARE_ECO_DIR)/inverter.txt \
		|| { grep '^FAIL' $(SPARE_ECO_DIR)/inverter.txt; echo "the inverter layout failed with its own list"; exit 1; }
	grep '^PASS  eco list:' $(SPARE_ECO_DIR)/inverter.txt
	$(call SPARE_ECO_FAILS,trial_only,$(SPARE_ECO_DIR)/inverter.def)
	rm -f $(SPARE_ECO_DIR)/inverter.def
	echo "the list rule failed on used spares left out of the list and on a listed spare that the layout leaves tied"

# Further draws of the sign-off's DRC windows on the layout, one run of --only drc for each seed, and the
# windows of the die that the default draw and these draws covered together, with those left out by location.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DRC_DRAWS_DIR = $(PART_DIR)/drc_draws
DRC_DEFAULT_DIR ?= $(DRC_DRAWS_DIR)/default
DRC_UNCOVERED = $(DRC_DRAWS_DIR)/uncovered.txt
DRC_MACRO_LEFS = $(foreach macro,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN)),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
DRC_WINDOWS = python3 scripts/drc_windows.py $(foreach lef,$(DRC_MACRO_LEFS),--lef $(lef))
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
.PHONY: drc-draws drc-windows drc-windows-fails
drc-draws:
	mkdir -p $(DRC_DRAWS_DIR)
	status=0; for seed in $(DRC_SEEDS); do \
		signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out $(DRC_DRAWS_DIR)/seed$$seed \
			> $(DRC_DRAWS_DIR)/seed$$seed.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|ERROR) +drc" $(DRC_DRAWS_DIR)/seed$$seed.log || { tail -3 $(DRC_DRAWS_DIR)/seed$$seed.log; status=1; }; \
	done; exit $$status

drc-windows:
	$(DRC_WINDOWS) $(DRC_DEFAULT_DIR) $(addprefix $(DRC_DRAWS_DIR)/seed,$(DRC_SEEDS)) \
		--def $(FLOW_DIR)/final.def --uncovered $(DRC_UNCOVERED)

# The count must fail on a run folder without DRC windows, and the list of windows left out on a DEF cut off
# in its components and on a DEF of another die.
DRC_BAD_DIR = $(DRC_DRAWS_DIR)/bad
drc-windows-fails:
	rm -rf $(DRC_BAD_DIR) && mkdir -p $(DRC_BAD_DIR)/drc
	! python3 scripts/drc_windows.py $(DRC_BAD_DIR) > $(DRC_BAD_DIR).txt 2>&1
	grep -q "no DRC windows" $(DRC_BAD_DIR).txt
	sed '/^END COMPONENTS/Q' $(FLOW_DIR)/final.def > $(DRC_BAD_DIR)/cut.def
	! $(DRC_WINDOWS) $(DRC_DEFAULT_DIR) --uncovered $(DRC_BAD_DIR)/cut.txt --def $(DRC_BAD_DIR)/cut.def > $(DRC_BAD_DIR)/cut.log 2>&1
	grep -q "ends before END COMPONENTS" $(DRC_BAD_DIR)/cut.log
	sed -e '/^DIEAREA/s/( \([0-9]*\) \([0-9]*\) ) ;/( \1 \20 ) ;/' -e '/^END COMPONENTS/q' $(FLOW_DIR)/final.def > $(DRC_BAD_DIR)/die.def
	! $(DRC_WINDOWS) $(DRC_DEFAULT_DIR) --uncovered $(DRC_BAD_DIR)/die.txt --def $(DRC_BAD_DIR)/die.def > $(DRC_BAD_DIR)/die.log 2>&1
	grep -q "is not the windows' die" $(DRC_BAD_DIR)/die.log
	rm -f $(DRC_BAD_DIR)/*.def
	echo "the window count failed on a run without DRC windows, and the list of windows left out on a cut DEF and on another die"
