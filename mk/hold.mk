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
	$(HOLD_BREAKDOWN) --sessions $(METRICS_DIR)/hold_breakdown --def $(METRICS_DEF) --settings $(SETTINGS) \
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

# Hold at one output port, timed as the hold table times it and with the sign-off's parasitics, its reading
# order (parasitics before constraints) and its constraints as read, each in turn. The sign-off's inputs are
# taken from its run folder. HOLD_TRACE_TIMER, HOLD_TRACE_DB and HOLD_TRACE_SEQ_DIR put the same sessions on
# another timer, a DEF and other sequential Liberty.
HOLD_TRACE_PORT ?= rp0_data[31]
HOLD_TRACE_MODE ?= shift
HOLD_TRACE_CORNER ?= FF
HOLD_TRACE_SIGNOFF ?= $(BUILD)/signoff/cme_engine
HOLD_TRACE_TIMER ?= $(PNR)
HOLD_TRACE_DB ?= $(METRICS_ODB)
HOLD_TRACE_SEQ_DIR ?= $(PLATFORM)/lib/NLDM
HOLD_TRACE_DIR ?= $(METRICS_DIR)/hold_trace_$(HOLD_TRACE_MODE)_$(HOLD_TRACE_CORNER)
HOLD_TRACE_SIGNOFF_SPEF = $(HOLD_TRACE_SIGNOFF)/parasitics/$(HOLD_TRACE_CORNER).spef
HOLD_TRACE_SIGNOFF_SDC = $(HOLD_TRACE_SIGNOFF)/timing/$(HOLD_TRACE_MODE)/$(HOLD_TRACE_CORNER)/effective.sdc
HOLD_TRACE_SDC = constraints/cme_engine_$(HOLD_TRACE_MODE).sdc

# setup: parasitics, constraints, time unit of the constraints, reading order
HOLD_TRACE_SETUPS = \
	table:$(METRICS_SPEF):$(HOLD_TRACE_SDC):ps:constraints_first \
	parasitics_first:$(METRICS_SPEF):$(HOLD_TRACE_SDC):ps:parasitics_first \
	signoff_spef:$(HOLD_TRACE_SIGNOFF_SPEF):$(HOLD_TRACE_SDC):ps:constraints_first \
	signoff_spef_parasitics_first:$(HOLD_TRACE_SIGNOFF_SPEF):$(HOLD_TRACE_SDC):ps:parasitics_first \
	signoff_constraints:$(METRICS_SPEF):$(HOLD_TRACE_SIGNOFF_SDC):ns:parasitics_first \
	signoff_all:$(HOLD_TRACE_SIGNOFF_SPEF):$(HOLD_TRACE_SIGNOFF_SDC):ns:parasitics_first

# $(1): session folder, $(2): port, $(3): mode, $(4): setups
define hold_trace_sessions
	( rm -rf $(1) && mkdir -p $(1); \
	for setup in $(4); do \
		IFS=: read -r name spef sdc unit order <<< "$$setup"; \
		TRACE_PORT='$(2)' TRACE_MODE=$(3) TRACE_CORNER=$(HOLD_TRACE_CORNER) TRACE_DB=$(HOLD_TRACE_DB) \
			TRACE_SPEF=$$spef TRACE_SDC=$$sdc TRACE_SDC_UNIT=$$unit TRACE_ORDER=$$order \
			TRACE_SEQ_DIR=$(HOLD_TRACE_SEQ_DIR) TRACE_OUT=$(1)/$$name.tsv \
			$(HOLD_TRACE_TIMER) scripts/port_hold_trace.tcl > $(1)/$$name.log 2>&1 \
			|| { rm -f $(1)/$$name.tsv; tail -n 3 $(1)/$$name.log; echo "$$name: session stopped"; status=1; }; \
	done; exit $${status:-0} )
endef

.PHONY: hold-port-trace hold-port-trace-fails

hold-port-trace:
	$(call hold_trace_sessions,$(HOLD_TRACE_DIR),$(HOLD_TRACE_PORT),$(HOLD_TRACE_MODE),$(HOLD_TRACE_SETUPS))
	printf '%-30s %8s %8s %8s %8s  %s\n' setup slack reference crpr at_mean "reference pin" > $(HOLD_TRACE_DIR)/summary.txt
	for setup in $(HOLD_TRACE_SETUPS); do \
		awk -F'\t' -v setup="$${setup%%:*}" '{ value[$$1] = $$2 } END { \
			printf "%-30s %8s %8s %8s %8s  %s\n", setup, value["slack_ps"], value["reference_arrival_ps"], \
				value["crpr_ps"], value["slack_at_mean_ps"], value["reference_pin"] }' \
			$(HOLD_TRACE_DIR)/$${setup%%:*}.tsv >> $(HOLD_TRACE_DIR)/summary.txt || exit 1; \
	done
	cat $(HOLD_TRACE_DIR)/summary.txt

# A session must stop, not report, on a port that no hold path reaches (scan_out[0] in func, held by
# scan_en) and on parasitics that do not exist.
HOLD_TRACE_BAD = $(METRICS_DIR)/hold_trace_bad
hold-port-trace-fails:
	! $(call hold_trace_sessions,$(HOLD_TRACE_BAD)/held,scan_out[0],func,held:$(METRICS_SPEF):constraints/cme_engine_func.sdc:ps:parasitics_first)
	! $(call hold_trace_sessions,$(HOLD_TRACE_BAD)/absent,$(HOLD_TRACE_PORT),$(HOLD_TRACE_MODE),absent:$(HOLD_TRACE_BAD)/absent.spef:$(HOLD_TRACE_SDC):ps:parasitics_first)
	for expected in "held/held.log:no hold path to scan_out\[0\] in func" "absent/absent.log:no such file: .*absent.spef"; do \
		grep -q "$${expected#*:}" $(HOLD_TRACE_BAD)/$${expected%%:*} || { echo "not detected: $$expected"; exit 1; }; \
		test ! -e $(HOLD_TRACE_BAD)/$${expected%%.log:*}.tsv || { echo "a stopped session left a table: $$expected"; exit 1; }; \
	done
	echo "the port hold trace stopped on every bad input for the reason expected"
