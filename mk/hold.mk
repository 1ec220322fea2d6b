# hold buffers by path class and by the corner and mode that need them
HOLD_BREAKDOWN = python3 scripts/hold_breakdown.py
HOLD_SESSIONS = $(foreach corner,SS TT FF,$(foreach mode,func shift capture,$(corner)_$(mode)))
HOLD_CASES := tests/cases/hold_breakdown

.PHONY: hold-breakdown hold-breakdown-fails

# One session per corner and mode, two at a time. A session that stops leaves no output, and the summary
# then fails with the session's own error.
# $(1): session folder, $(2): sessions, $(3): parasitics
define hold_sessions
	rm -rf $(1) && mkdir -p $(1)
	started=$$(date +%s); \
	printf '%s\n' $(2) | xargs -P 2 -n 1 $(SHELL) -c 'begun=$$(date +%s); \
		METRICS_CORNER=$${0%_*} METRICS_MODE=$${0#*_} METRICS_ODB=$(METRICS_ODB) METRICS_SPEF=$(3) \
		METRICS_OUT=$(1)/$$0.tsv $(PNR) scripts/hold_breakdown.tcl > $(1)/$$0.log 2>&1 \
			|| rm -f $(1)/$$0.tsv $(1)/$$0.tsv.part; \
		echo "$$0: $$(( $$(date +%s) - begun )) s"'; \
	echo "hold sessions: $$(( $$(date +%s) - started )) s"
endef

# the databases saved before the routed one, which tell the stage that added each buffer
HOLD_STAGE_DEFS ?= $(addprefix $(dir $(METRICS_DEF)),place.def cts.def route.def)

hold-breakdown:
	$(call hold_sessions,$(METRICS_DIR)/hold_breakdown,$(HOLD_SESSIONS),$(METRICS_SPEF))
	$(HOLD_BREAKDOWN) --sessions $(METRICS_DIR)/hold_breakdown --def $(METRICS_DEF) --settings flow/settings.tcl \
		--stage-defs $(HOLD_STAGE_DEFS) --out $(METRICS_DIR)/hold_breakdown.txt

# The summary must pass on three small sessions of one traced buffer against a DEF that holds only that
# buffer, and fail on the same sessions against a DEF with a second hold buffer, on eight sessions, on a
# line that does not parse and on a session that stops for want of parasitics.
HOLD_BAD = $(METRICS_DIR)/hold_breakdown_bad
HOLD_CASE = $(HOLD_BREAKDOWN) --def tests/cases/metrics_bad.def --settings flow/settings.tcl --worst 3
hold-breakdown-fails:
	rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)
	sed -e '/- hold2 /d' -e 's/^COMPONENTS 10 ;/COMPONENTS 9 ;/' tests/cases/metrics_bad.def > $(HOLD_BAD)/one_buffer.def
	$(HOLD_BREAKDOWN) --sessions $(HOLD_CASES)/traced_one --def $(HOLD_BAD)/one_buffer.def \
		--settings flow/settings.tcl --worst 3 --out $(HOLD_BAD)/consistent.txt > /dev/null
	! $(HOLD_CASE) --sessions $(HOLD_CASES)/traced_one --out $(HOLD_BAD)/short.txt > /dev/null
	! $(HOLD_CASE) --sessions $(HOLD_CASES)/eight_sessions --out $(HOLD_BAD)/absent.txt > /dev/null
	cp -r $(HOLD_CASES)/traced_one $(HOLD_BAD)/unparsed
	printf 'buffer\thold1\tBUFx2_ASAP7_75t_SL\n' >> $(HOLD_BAD)/unparsed/TT_func.tsv
	! $(HOLD_CASE) --sessions $(HOLD_BAD)/unparsed --out $(HOLD_BAD)/unparsed.txt > /dev/null
	$(call hold_sessions,$(HOLD_BAD)/stopped,SS_func,$(HOLD_BAD)/absent.spef)
	cp $(filter-out %/SS_func.tsv,$(wildcard $(HOLD_CASES)/traced_one/*.tsv)) $(HOLD_BAD)/stopped
	! $(HOLD_CASE) --sessions $(HOLD_BAD)/stopped --out $(HOLD_BAD)/stopped.txt > /dev/null
	for expected in "consistent.txt:PASS" "short.txt:FAIL  cannot run: 2 hold buffers in metrics_bad.def, 1 traced" \
			"absent.txt:FAIL  cannot run: no session output .*FF_capture.tsv" \
			"unparsed.txt:FAIL  cannot run: .*unparsed line" "stopped.txt:FAIL  cannot run: .*no parasitics"; do \
		grep -q "^$${expected#*:}" $(HOLD_BAD)/$${expected%%:*} || { echo "not detected: $$expected"; exit 1; }; \
	done
	echo "the hold-buffer summary failed on every bad input for the reason expected"
