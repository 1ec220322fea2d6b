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
DRC_SEEDS ?= $(shell ls -d $(DRC_DRAWS_DIR)/seed* 2>/dev/null | sed 's/.*seed//' | grep -x '[0-9][0-9]*' | sort -n)
DRC_DRAWS_DIR = $(PART_DIR)/drc_draws
DRC_DEFAULT_DIR ?= $(DRC_DRAWS_DIR)/default
DRC_UNCOVERED = $(DRC_DRAWS_DIR)/uncovered.txt
DRC_MACRO_LEFS = $(foreach macro,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN)),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
DRC_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DRC_JOBS ?= 2
DRC_COUNT = python3 scripts/drc_windows.py --def $(FLOW_DIR)/final.def --jobs $(DRC_JOBS)
DRC_LEF_OPTIONS = $(foreach lef,$(DRC_MACRO_LEFS) $(DRC_CELL_LEFS),--lef $(lef))
DRC_WINDOWS = $(DRC_COUNT) --cache $(DRC_DRAWS_DIR)/boxes $(DRC_LEF_OPTIONS)
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))

# $(1) seed option, $(2) run folder; fails unless the draw passed
define DRC_DRAW
{ run_status=0; signoff run $(SIGNOFF_CONFIG) --only drc $(1) --out $(2) > $(2).log 2>&1 || run_status=1; \
	grep -E "^(PASS|FAIL|ERROR) +drc" $(2).log || tail -3 $(2).log; \
	test $$run_status = 0 && grep -qE "^PASS +drc" $(2).log; }
endef

.PHONY: drc-draws drc-windows drc-windows-fails drc-draws-until
drc-draws:
	test -n "$(strip $(DRC_SEEDS))" || { echo "no seeds to draw: give DRC_SEEDS"; exit 1; }
	mkdir -p $(DRC_DRAWS_DIR)
	status=0; for seed in $(DRC_SEEDS); do \
		$(call DRC_DRAW,--seed $$seed,$(DRC_DRAWS_DIR)/seed$$seed) || status=1; \
	done; exit $$status

drc-windows:
	$(DRC_WINDOWS) --uncovered $(DRC_UNCOVERED) $(DRC_DEFAULT_DIR) $(addprefix $(DRC_DRAWS_DIR)/seed,$(DRC_SEEDS))

# Seed after seed, counting after each draw, until 90 % of the die's windows are covered or five draws in a
# row have each added fewer than five. A seed whose folder holds a report is counted without a new draw, and
# DRC_UNTIL_DRY=1 draws nothing, so it replays the stopping rule on the draws that exist.
DRC_UNTIL_PERCENT ?= 90
DRC_UNTIL_STALL ?= 5 5
DRC_UNTIL_TABLE = $(DRC_DRAWS_DIR)/until.txt
drc-draws-until:
	mkdir -p $(DRC_DRAWS_DIR)
	test -f $(DRC_DEFAULT_DIR)/report.json || { test -z "$(DRC_UNTIL_DRY)" || { echo "no default draw in $(DRC_DEFAULT_DIR)"; exit 1; }; \
		$(call DRC_DRAW,,$(DRC_DEFAULT_DIR)) || exit 1; }
	folders=$(DRC_DEFAULT_DIR); seed=0; \
	while :; do \
		$(DRC_COUNT) --cache $(DRC_DRAWS_DIR)/boxes --until $(DRC_UNTIL_PERCENT) --stall $(DRC_UNTIL_STALL) --table $(DRC_UNTIL_TABLE) $$folders \
			> $(DRC_DRAWS_DIR)/until.log 2>&1 || { cat $(DRC_DRAWS_DIR)/until.log; exit 1; }; \
		tail -1 $(DRC_DRAWS_DIR)/until.log; \
		if grep -q "^stop after" $(DRC_UNTIL_TABLE); then break; fi; \
		seed=$$((seed + 1)); folder=$(DRC_DRAWS_DIR)/seed$$seed; \
		if [ ! -f $$folder/report.json ]; then \
			if [ -n "$(DRC_UNTIL_DRY)" ]; then echo "seed $$seed has no draw and would be drawn next"; break; fi; \
			$(call DRC_DRAW,--seed $$seed,$$folder) || exit 1; \
		fi; \
		folders="$$folders $$folder"; \
	done
	cat $(DRC_UNTIL_TABLE)

# The count must fail on each bad draw below, made from a one-window copy of the default draw that passes.
# The list of windows left out must fail on a DEF cut off in its components, which the count also refuses
# as another layout than the draws'.
DRC_BAD_DIR = $(DRC_DRAWS_DIR)/bad
DRC_BAD_REPORT = $(DRC_BAD_DIR)/one/report.json

# $(1) case, $(2) run folders, $(3) words of the message
define DRC_MUST_FAIL
! $(DRC_COUNT) $(2) > $(DRC_BAD_DIR)/$(1).log 2>&1
grep -F -- "$(3)" $(DRC_BAD_DIR)/$(1).log
endef

# $(1) case, $(2) edit of the one-window report
define DRC_BAD_DRAW
mkdir -p $(DRC_BAD_DIR)/$(1)/drc
ln -s $(abspath $(DRC_DEFAULT_DIR))/drc/window0.gds $(DRC_BAD_DIR)/$(1)/drc/window0.gds
sed $(2) $(DRC_BAD_REPORT) > $(DRC_BAD_DIR)/$(1)/report.json
endef

drc-windows-fails:
	rm -rf $(DRC_BAD_DIR) && mkdir -p $(DRC_BAD_DIR)/one/drc
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); drc = report["checks"]["drc"]; \
		drc["notes"] = [re.sub(r"ran on \d+ of", "ran on 1 of", note) for note in drc["notes"]]; \
		json.dump(report, open(sys.argv[2], "w"), indent=1)' $(DRC_DEFAULT_DIR)/report.json $(DRC_BAD_REPORT)
	ln -s $(abspath $(DRC_DEFAULT_DIR))/drc/window0.gds $(DRC_BAD_DIR)/one/drc/window0.gds
	$(DRC_COUNT) $(DRC_BAD_DIR)/one | tee $(DRC_BAD_DIR)/one.log
	$(call DRC_BAD_DRAW,outside,-e '')
	rm $(DRC_BAD_DIR)/outside/drc/window0.gds
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.transform(db.Trans(layout.top_cell().bbox().width(), 0)); layout.write(sys.argv[2])' \
		$(DRC_DEFAULT_DIR)/drc/window0.gds $(DRC_BAD_DIR)/outside/drc/window0.gds
	$(call DRC_MUST_FAIL,outside,$(DRC_BAD_DIR)/outside,lies outside the die)
	$(call DRC_BAD_DRAW,astride,-e '')
	rm $(DRC_BAD_DIR)/astride/drc/window0.gds
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.transform(db.Trans(round(5.0 / layout.dbu), 0)); layout.write(sys.argv[2])' \
		$(DRC_DEFAULT_DIR)/drc/window0.gds $(DRC_BAD_DIR)/astride/drc/window0.gds
	$(call DRC_MUST_FAIL,astride,$(DRC_BAD_DIR)/astride,holds no one window of the die)
	$(call DRC_BAD_DRAW,empty,-e '')
	rm $(DRC_BAD_DIR)/empty/drc/window0.gds
	$(call DRC_MUST_FAIL,empty,$(DRC_BAD_DIR)/empty,no DRC windows)
	$(call DRC_BAD_DRAW,extra,-e '')
	ln -s $(abspath $(DRC_DEFAULT_DIR))/drc/window1.gds $(DRC_BAD_DIR)/extra/drc/window1.gds
	$(call DRC_MUST_FAIL,extra,$(DRC_BAD_DIR)/extra,the drc folder holds 2 window GDS files)
	$(call DRC_BAD_DRAW,unnoted,-e '/the deck ran on/d')
	$(call DRC_MUST_FAIL,unnoted,$(DRC_BAD_DIR)/unnoted,0 notes on the deck's windows)
	$(call DRC_BAD_DRAW,unparsed,-e 's/ of the die.s \([0-9]*\) windows;/ windows of \1;/')
	$(call DRC_MUST_FAIL,unparsed,$(DRC_BAD_DIR)/unparsed,unparsed note on windows)
	$(call DRC_BAD_DRAW,total,-e "s/die's \([0-9]*\) windows/die's 1\1 windows/")
	$(call DRC_MUST_FAIL,total,$(DRC_BAD_DIR)/total,windows on the die)
	$(call DRC_BAD_DRAW,failed,-e 's/"status": "pass"/"status": "fail"/')
	$(call DRC_MUST_FAIL,failed,$(DRC_BAD_DIR)/failed,is 'fail')
	$(call DRC_BAD_DRAW,inputs,-E -e 's/(final\.gds": ")[0-9a-f]+/\1other/')
	$(call DRC_MUST_FAIL,inputs,$(DRC_BAD_DIR)/one $(DRC_BAD_DIR)/inputs,checked other inputs than)
	sed '/^END COMPONENTS/Q' $(FLOW_DIR)/final.def > $(DRC_BAD_DIR)/cut.def
	! python3 scripts/drc_windows.py --def $(DRC_BAD_DIR)/cut.def $(DRC_LEF_OPTIONS) --uncovered $(DRC_BAD_DIR)/cut.txt \
		$(DRC_BAD_DIR)/one > $(DRC_BAD_DIR)/cut.log 2>&1
	grep -F "ends before END COMPONENTS" $(DRC_BAD_DIR)/cut.log
	! python3 scripts/drc_windows.py --def $(DRC_BAD_DIR)/cut.def $(DRC_BAD_DIR)/one > $(DRC_BAD_DIR)/layout.log 2>&1
	grep -F "is not the layout that the draws checked" $(DRC_BAD_DIR)/layout.log
	rm -f $(DRC_BAD_DIR)/cut.def
	echo "the count failed on a window outside the die, one shifted by half a window, a draw without windows or with one the report does not name, a report without its note on windows, with an unparsed or wrong one, a failed draw, draws of other inputs and a DEF of another layout; the list failed on a cut DEF"
