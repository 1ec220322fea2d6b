# coupling delay on the hold ends against their slack, from the extraction and timing of the part's
# sign-off run (COUPLING_SIGNOFF=build/signoff/cme_engine_1200 for release 2.0's)
COUPLING_SIGNOFF ?= $(BUILD)/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))
COUPLING_ODB ?= $(COUPLING_SIGNOFF)/layout/final.odb
COUPLING_SPEF ?= $(COUPLING_SIGNOFF)/parasitics/FF.spef
COUPLING_TIMING ?= $(COUPLING_SIGNOFF)/timing
COUPLING_PERIOD_PS ?= 833.3
COUPLING_MODES ?= func shift capture
# every end, or a number of the worst ends of each mode
COUPLING_COUNT ?= all
COUPLING_DIR ?= $(PART_DIR)/coupling_hold
COUPLING_SEQ_DIR ?= $(COUPLING_SIGNOFF)/liberty$(PLATFORM)/lib/NLDM
COUPLING_TIMER ?= openroad -threads $(THREADS) -no_splash -exit
COUPLING_LIBERTY = $(foreach vt,L R SL,$(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(PLATFORM)/lib/NLDM/$(macro).lib)
COUPLING = python3 scripts/coupling_hold.py

.PHONY: coupling-hold coupling-hold-fails

# One timing session per mode lists the drivers on the path of each end. A session that stops leaves no
# output, and the table then fails for want of it.
# $(1): output folder, $(2): parasitics, $(3): sign-off timing folder
define coupling_table
	rm -rf $(1) && mkdir -p $(1)
	for mode in $(COUPLING_MODES); do \
		$(COUPLING) ends --facts $(3)/$$mode/FF/sta.tsv --count $(COUPLING_COUNT) --out $(1)/$$mode.ends || exit 2; \
		CORE_PERIOD_PS=$(COUPLING_PERIOD_PS) COUPLING_MODE=$$mode COUPLING_ODB=$(COUPLING_ODB) COUPLING_SPEF=$(2) \
			COUPLING_SEQ_DIR=$(COUPLING_SEQ_DIR) COUPLING_ENDS=$(1)/$$mode.ends COUPLING_OUT=$(1)/$$mode.tsv \
			$(COUPLING_TIMER) scripts/coupling_hold.tcl > $(1)/$$mode.log 2>&1 || rm -f $(1)/$$mode.tsv; \
	done
	$(COUPLING) table --timing $(3) --paths $(1) --spef $(2) --liberty $(COUPLING_LIBERTY) \
		--modes $(COUPLING_MODES) --count $(COUPLING_COUNT) --out $(1)/coupling_hold.txt
endef

coupling-hold:
	$(call coupling_table,$(COUPLING_DIR),$(COUPLING_SPEF),$(COUPLING_TIMING))

# The check must stop on parasitics without coupling entries and on an end that the timing session left out,
# and fail on an end whose slack is cut below its estimated delta. The cases take the paths and table of an
# earlier coupling-hold of every end in COUPLING_DIR. Two ends are cut in func: the one with the most slack,
# to -20 ps, and the one of largest delta beyond the COUPLING_FAR worst, to halfway between its delta and the
# slack of the COUPLING_FAR-th end, so that a check of the worst COUPLING_FAR ends alone would not see it.
COUPLING_BAD = $(COUPLING_DIR)_bad
COUPLING_FAR ?= 400
coupling-hold-fails:
	test -f $(COUPLING_DIR)/coupling_hold.txt || { echo "no coupling-hold run in $(COUPLING_DIR)"; exit 1; }
	grep -q "^# slack: .*every end of each mode" $(COUPLING_DIR)/coupling_hold.txt \
		|| { echo "the coupling-hold run in $(COUPLING_DIR) is not of every end"; exit 1; }
	rm -rf $(COUPLING_BAD) && mkdir -p $(COUPLING_BAD)/timing/func/FF $(COUPLING_BAD)/far/func/FF $(COUPLING_BAD)/short

	# no coupling entries
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' $(COUPLING_SPEF) > $(COUPLING_BAD)/grounded.spef
	! $(COUPLING) table --timing $(COUPLING_TIMING) --paths $(COUPLING_DIR) --spef $(COUPLING_BAD)/grounded.spef \
		--liberty $(COUPLING_LIBERTY) --modes $(COUPLING_MODES) --count all \
		--out $(COUPLING_BAD)/grounded.txt > /dev/null
	grep -q "^FAIL  cannot run: .*no coupling capacitance entries" $(COUPLING_BAD)/grounded.txt \
		|| { echo "not detected: parasitics without coupling entries"; exit 1; }

	# an end left out of the paths
	end=$$(tail -n 1 $(COUPLING_DIR)/func.ends); \
	awk -F'\t' -v end="$$end" '$$2 != end' $(COUPLING_DIR)/func.tsv > $(COUPLING_BAD)/short/func.tsv; \
	! $(COUPLING) table --timing $(COUPLING_TIMING) --paths $(COUPLING_BAD)/short --spef $(COUPLING_SPEF) \
		--liberty $(COUPLING_LIBERTY) --modes func --count all --out $(COUPLING_BAD)/short.txt > /dev/null \
		&& grep -qF "FAIL  cannot run: func: 1 ends not timed, such as $$end" $(COUPLING_BAD)/short.txt \
		|| { echo "not detected: $$end left out of the timing session"; exit 1; }

	# the end with the most slack cut to -20 ps
	end=$$(tail -n 1 $(COUPLING_DIR)/func.ends); \
	awk -F'\t' -v OFS='\t' -v end="$$end" '$$1 == "slack" && $$2 == "min" && $$6 == end { $$5 = "-0.020000" } 1' \
		$(COUPLING_TIMING)/func/FF/sta.tsv > $(COUPLING_BAD)/timing/func/FF/sta.tsv; \
	! $(COUPLING) table --timing $(COUPLING_BAD)/timing --paths $(COUPLING_DIR) --spef $(COUPLING_SPEF) \
		--liberty $(COUPLING_LIBERTY) --modes func --count all --out $(COUPLING_BAD)/cut.txt > /dev/null \
		&& grep -qF "ends whose estimated coupling delta exceeds their hold slack, worst $$end in func" $(COUPLING_BAD)/cut.txt \
		|| { echo "not detected: an end cut to -20 ps"; exit 1; }

	# a far end with a large delta cut below it
	floor=$$(sed -n '$(COUPLING_FAR)p' $(COUPLING_DIR)/func.ends | awk -F'\t' 'NR == FNR { end = $$0; next } \
		$$1 == "slack" && $$2 == "min" && $$6 == end { print $$5 * 1000 }' - $(COUPLING_TIMING)/func/FF/sta.tsv); \
	read end cut <<< "$$(awk -v floor="$$floor" 'NF == 9 && $$2 == "func" && $$3 > floor && $$8 > delta { delta = $$8; end = $$1 } \
		END { if (delta > floor + 0.02) printf "%s %.6f\n", end, (delta + floor) / 2000 }' $(COUPLING_DIR)/coupling_hold.txt)"; \
	test -n "$$end" || { echo "no end beyond the $(COUPLING_FAR) worst of func has a delta above $$floor ps"; exit 1; }; \
	awk -F'\t' -v OFS='\t' -v end="$$end" -v cut="$$cut" '$$1 == "slack" && $$2 == "min" && $$6 == end { $$5 = cut } 1' \
		$(COUPLING_TIMING)/func/FF/sta.tsv > $(COUPLING_BAD)/far/func/FF/sta.tsv; \
	$(COUPLING) ends --facts $(COUPLING_BAD)/far/func/FF/sta.tsv --count $(COUPLING_FAR) --out $(COUPLING_BAD)/far.ends; \
	! grep -qxF "$$end" $(COUPLING_BAD)/far.ends || { echo "$$end is among the $(COUPLING_FAR) worst once cut"; exit 1; }; \
	! $(COUPLING) table --timing $(COUPLING_BAD)/far --paths $(COUPLING_DIR) --spef $(COUPLING_SPEF) \
		--liberty $(COUPLING_LIBERTY) --modes func --count all --out $(COUPLING_BAD)/far.txt > /dev/null \
		&& awk -v end="$$end" '$$1 == end && $$2 == "func" && $$9 < 0 { found = 1 } END { exit !found }' $(COUPLING_BAD)/far.txt \
		&& grep -q "^FAIL  .* ends whose estimated coupling delta exceeds their hold slack" $(COUPLING_BAD)/far.txt \
		|| { echo "not detected: $$end, beyond the $(COUPLING_FAR) worst, cut to $$cut ns"; exit 1; }
	echo "the coupling check failed on every bad input for the reason expected"

# The ECO stage's guard: the ends of a coupling-hold run whose estimated delta exceeds their slack, with the
# hold each needs (flow/eco.tcl pads them). It is written from the layout before the guard and committed.
COUPLING_GUARD ?= flow/coupling_guard.tcl
.PHONY: coupling-guard
coupling-guard:
	test -f $(COUPLING_DIR)/coupling_hold.txt || { echo "no coupling-hold run in $(COUPLING_DIR)"; exit 1; }
	$(COUPLING) table --timing $(COUPLING_TIMING) --paths $(COUPLING_DIR) --spef $(COUPLING_SPEF) --liberty $(COUPLING_LIBERTY) \
		--modes $(COUPLING_MODES) --count $(COUPLING_COUNT) --out $(COUPLING_DIR)/guard_table.txt --guard $(COUPLING_GUARD) \
		|| test $$? = 1
	cat $(COUPLING_GUARD)
