# layout metrics that the sign-off command does not measure
METRICS_ODB ?= $(LAYOUT_DIR)/final.odb
METRICS_DEF ?= $(LAYOUT_DIR)/final.def
METRICS_SPEF ?= $(LAYOUT_DIR)/final.spef
METRICS_DIR ?= $(PART_DIR)/metrics
METRICS = python3 scripts/metrics.py

.PHONY: metrics metrics-clock metrics-hold metrics-slvt metrics-utilization metrics-fails

metrics: metrics-clock metrics-hold metrics-slvt metrics-utilization

# One timing session per corner and mode. A session that stops leaves no output, and the table then fails
# with the session's own error.
# $(1): report script, $(2): session folder, $(3): corners, $(4): modes, $(5): parasitics
define metrics_sessions
	rm -rf $(2) && mkdir -p $(2)
	for corner in $(3); do \
		for mode in $(4); do \
			session=$(2)/$${corner}_$${mode}; \
			METRICS_CORNER=$$corner METRICS_MODE=$$mode METRICS_ODB=$(METRICS_ODB) METRICS_SPEF=$(5) \
				METRICS_OUT=$$session.tsv $(PNR) $(1) > $$session.log 2>&1 || rm -f $$session.tsv; \
		done; \
	done
endef

# skew and insertion per clock and corner, and scan_clk per domain in capture
metrics-clock:
	$(call metrics_sessions,scripts/clock_report.tcl,$(METRICS_DIR)/clock,SS TT FF,func capture,$(METRICS_SPEF))
	$(METRICS) clock --sessions $(METRICS_DIR)/clock --out $(METRICS_DIR)/clock_tree.txt

# worst hold slack per corner and mode, and the area share of the hold buffers
metrics-hold:
	$(call metrics_sessions,scripts/hold_report.tcl,$(METRICS_DIR)/hold,SS TT FF,func shift capture,$(METRICS_SPEF))
	$(METRICS) hold --sessions $(METRICS_DIR)/hold --def $(METRICS_DEF) --out $(METRICS_DIR)/hold.txt

metrics-slvt:
	$(METRICS) slvt --def $(METRICS_DEF) --out $(METRICS_DIR)/slvt.txt

metrics-utilization:
	$(METRICS) utilization --def $(METRICS_DEF) $(METRICS_UTILIZATION) --out $(METRICS_DIR)/utilization.txt

# Each metric must fail on a bad input and name the reason. The timing sessions are seen to stop on a
# missing parasitics file.
METRICS_BAD = $(METRICS_DIR)/bad
metrics-fails:
	rm -rf $(METRICS_BAD) && mkdir -p $(METRICS_BAD)
	! $(METRICS) clock --sessions tests/cases/metrics_clock --out $(METRICS_BAD)/clock_tree.txt > /dev/null
	! $(METRICS) hold --sessions tests/cases/metrics_hold --def tests/cases/metrics_bad.def \
		--out $(METRICS_BAD)/hold.txt > /dev/null
	! $(METRICS) slvt --def tests/cases/metrics_bad.def --out $(METRICS_BAD)/slvt.txt > /dev/null
	! $(METRICS) utilization --def tests/cases/metrics_bad.def --out $(METRICS_BAD)/utilization.txt > /dev/null
	cp -r tests/cases/metrics_clock $(METRICS_BAD)/clock_sessions
	printf 'core\tflop\t3\t12.5\n' >> $(METRICS_BAD)/clock_sessions/TT_func.tsv
	! $(METRICS) clock --sessions $(METRICS_BAD)/clock_sessions --out $(METRICS_BAD)/clock_unparsed.txt > /dev/null
	head -n 12 tests/cases/metrics_bad.def > $(METRICS_BAD)/cut.def
	! $(METRICS) slvt --def $(METRICS_BAD)/cut.def --out $(METRICS_BAD)/slvt_cut.txt > /dev/null
	$(call metrics_sessions,scripts/hold_report.tcl,$(METRICS_BAD)/absent,SS,func,$(METRICS_BAD)/absent.spef)
	! $(METRICS) hold --sessions $(METRICS_BAD)/absent --def tests/cases/metrics_bad.def \
		--out $(METRICS_BAD)/hold_absent.txt > /dev/null
	for expected in "clock_tree.txt:FAIL  insertion:" "clock_tree.txt:FAIL  skew:" \
			"clock_tree.txt:FAIL  clock sinks:" "hold.txt:FAIL  hold slack:" "hold.txt:FAIL  hold-buffer share:" \
			"slvt.txt:FAIL  SLVT share:" "utilization.txt:FAIL  utilization:" \
			"clock_unparsed.txt:FAIL  cannot run: .*unparsed line" "slvt_cut.txt:FAIL  cannot run: .*COMPONENTS" \
			"hold_absent.txt:FAIL  cannot run: .*no parasitics"; do \
		grep -q "^$${expected#*:}" $(METRICS_BAD)/$${expected%%:*} || { echo "not detected: $$expected"; exit 1; }; \
	done
	echo "every metric failed on its bad input for the reason expected"

# The worst core_clk setup paths at func SS by class (scripts/path_classes.py), on one stage's database:
# PATH_STAGE=place or cts with parasitics estimated from placement, final with the extracted ones.
PATH_STAGE ?= place
PATHS_DIR = $(METRICS_DIR)/paths
.PHONY: path-classes path-classes-fails
path-classes:
	mkdir -p $(PATHS_DIR)
	METRICS_CORNER=SS METRICS_MODE=func METRICS_ODB=$(FLOW_DIR)/$(PATH_STAGE).odb \
		METRICS_SPEF=$(if $(filter final,$(PATH_STAGE)),$(FLOW_DIR)/final.spef,estimate) \
		METRICS_OUT=$(PATHS_DIR)/$(PATH_STAGE).tsv $(PNR) scripts/path_classes.tcl > $(PATHS_DIR)/$(PATH_STAGE).log 2>&1 \
		|| { tail -5 $(PATHS_DIR)/$(PATH_STAGE).log; exit 1; }
	python3 scripts/path_classes.py $(PATHS_DIR)/$(PATH_STAGE).tsv --out $(PATHS_DIR)/$(PATH_STAGE)_classes.txt

# The grouping must fail on a table with a line that does not parse and on one with too few paths.
path-classes-fails:
	mkdir -p $(PATHS_DIR)/bad
	printf 'slack_ps\tcells\n12.0\t3\n' > $(PATHS_DIR)/bad/unparsed.tsv
	! python3 scripts/path_classes.py $(PATHS_DIR)/bad/unparsed.tsv --out $(PATHS_DIR)/bad/unparsed.txt 2> $(PATHS_DIR)/bad/unparsed.err
	grep -q "unparsed line" $(PATHS_DIR)/bad/unparsed.err
	printf '12.0\t3\t100.0\t2.0\tcore_clk\ta/QN\tb/D\tDFFHQNx1_ASAP7_75t_R\tDFFHQNx1_ASAP7_75t_R\tINVx1_ASAP7_75t_R\n' > $(PATHS_DIR)/bad/short.tsv
	! python3 scripts/path_classes.py $(PATHS_DIR)/bad/short.tsv --out $(PATHS_DIR)/bad/short.txt 2> $(PATHS_DIR)/bad/short.err
	grep -q "fewer than 100" $(PATHS_DIR)/bad/short.err
	echo "the path classes failed on a line that does not parse and on too few paths"

# The resolution time of each two-flop synchronizer into core_clk at SS on the routed layout
# (scripts/sync_resolution.tcl); it must fail to run without parasitics.
.PHONY: sync-resolution sync-resolution-fails
sync-resolution:
	mkdir -p $(METRICS_DIR)/sync
	METRICS_CORNER=SS METRICS_MODE=func METRICS_ODB=$(METRICS_ODB) METRICS_SPEF=$(METRICS_SPEF) \
		METRICS_OUT=$(METRICS_DIR)/sync/resolution.tsv $(PNR) scripts/sync_resolution.tcl > $(METRICS_DIR)/sync/resolution.log 2>&1 \
		|| { tail -5 $(METRICS_DIR)/sync/resolution.log; exit 1; }
	{ grep '^#' $(METRICS_DIR)/sync/resolution.tsv; grep -v '^#' $(METRICS_DIR)/sync/resolution.tsv | sort -n | head -6; } \
		| tee $(METRICS_DIR)/sync/resolution.txt

sync-resolution-fails:
	mkdir -p $(METRICS_DIR)/sync/bad
	! METRICS_CORNER=SS METRICS_MODE=func METRICS_ODB=$(METRICS_ODB) METRICS_SPEF=$(METRICS_DIR)/sync/bad/absent.spef \
		METRICS_OUT=$(METRICS_DIR)/sync/bad/resolution.tsv $(PNR) scripts/sync_resolution.tcl > $(METRICS_DIR)/sync/bad/resolution.log 2>&1
	grep -q "no parasitics" $(METRICS_DIR)/sync/bad/resolution.log
	test ! -f $(METRICS_DIR)/sync/bad/resolution.tsv
	echo "the resolution report stopped without parasitics and wrote no table"

# The worst setup and hold of the macros' inputs and outputs at SS and FF in func mode on the routed layout
# (scripts/macro_slack.tcl), which tell what the macro clock lead buys; it must fail to run without parasitics.
.PHONY: macro-slack macro-slack-fails
macro-slack:
	mkdir -p $(METRICS_DIR)/macro
	for corner in SS FF; do \
		METRICS_CORNER=$$corner METRICS_MODE=func METRICS_ODB=$(METRICS_ODB) METRICS_SPEF=$(METRICS_SPEF) \
			METRICS_OUT=$(METRICS_DIR)/macro/$$corner.tsv $(PNR) scripts/macro_slack.tcl > $(METRICS_DIR)/macro/$$corner.log 2>&1 \
			|| { tail -5 $(METRICS_DIR)/macro/$$corner.log; exit 1; }; \
		grep -v '^#' $(METRICS_DIR)/macro/$$corner.tsv | sed "s/^/$$corner\t/"; \
	done | tee $(METRICS_DIR)/macro/slack.txt

macro-slack-fails:
	mkdir -p $(METRICS_DIR)/macro/bad
	! METRICS_CORNER=SS METRICS_MODE=func METRICS_ODB=$(METRICS_ODB) METRICS_SPEF=$(METRICS_DIR)/macro/bad/absent.spef \
		METRICS_OUT=$(METRICS_DIR)/macro/bad/SS.tsv $(PNR) scripts/macro_slack.tcl > $(METRICS_DIR)/macro/bad/SS.log 2>&1
	grep -q "no parasitics" $(METRICS_DIR)/macro/bad/SS.log
	test ! -f $(METRICS_DIR)/macro/bad/SS.tsv
	echo "the macro slack report stopped without parasitics and wrote no table"

# Two releases side by side, release 3.0 (its tree, mk/releases.mk) against release 3.1 by default: setup and hold in every mode and
# corner and the worst path of each path group from two sign-off run folders, and the recorded layout
# figures (scripts/compare_parts.py). It must fail on a setup report that does not parse.
COMPARE_BEFORE ?= $(abspath ..)/cme-release-3.0/build/signoff/cme_engine_3_0
COMPARE_AFTER ?= $(BUILD)/signoff/cme_engine_3_1
COMPARE_LABELS ?= "release 3.0" "release 3.1"
COMPARE_NAMES ?= cme_engine_3_0 cme_engine_3_1
COMPARE_POWER ?= runs/power_3_0 runs/power_3_1
.PHONY: compare-parts compare-parts-fails
compare-parts:
	python3 scripts/compare_parts.py --before $(COMPARE_BEFORE) --after $(COMPARE_AFTER) --labels $(COMPARE_LABELS) \
		--names $(COMPARE_NAMES) --figures runs/signoff.csv --power $(COMPARE_POWER) --out $(BUILD)/compare_parts.rst

compare-parts-fails:
	rm -rf $(BUILD)/compare_bad && mkdir -p $(BUILD)/compare_bad/timing/func/SS
	cp $(COMPARE_AFTER)/report.json $(BUILD)/compare_bad/
	echo "Startpoint: x without an end" > $(BUILD)/compare_bad/timing/func/SS/setup.rpt
	! python3 scripts/compare_parts.py --before $(BUILD)/compare_bad --after $(COMPARE_AFTER) --names $(COMPARE_NAMES) \
		--figures runs/signoff.csv --out $(BUILD)/compare_bad/table.rst 2> $(BUILD)/compare_bad/err.txt
	grep -q "unparsed path" $(BUILD)/compare_bad/err.txt
	echo "the comparison failed on a setup report that does not parse"
