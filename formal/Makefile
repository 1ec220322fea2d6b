BUILD ?= ../build/formal
THREADS ?= 4
TIMEOUT ?= 300
RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS = -O2 -mcx16
MODELS = protocol release_pipeline

.PHONY: model mutants FORCE

model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD) $(BUILD)/mutants:
	mkdir -p $@

# verifier build

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when it ends by itself, reports no error and prints its
# summary. A time-out is a failure.
$(BUILD)/%.pass: $(BUILD)/%.bin FORCE
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$*: exit $$status after $$((end - start)) s"; \
	grep -E "states, .* rules fired|error|not hit|deadlock" $(BUILD)/$*.log | head -n 5; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, no result within $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
		echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# deliberately broken copies, each of which must be rejected

MUTANT_protocol_link = /^rule "dut reset"$$/,/^end;/ s/dut_link := WAIT_ASSERT;/dut_link := WAIT_RELEASE;/
MUTANT_protocol_set_sync = /^rule "core samples set toggle"$$/,/^end;/ s/dut_link = RUN & //
MUTANT_protocol_no_epoch = /^rule "scatter takes a return"$$/,/^end;/ s/if current(r) then/if true then/
MUTANT_protocol_epoch_bit = s/  return m.age = 0;/  return m.age % 2 = 0;/
MUTANT_protocol_drain_epoch = s/^  outbound.item\[outbound.count\] := drain.item;/&\n  outbound.item[outbound.count].age := 0;/
MUTANT_protocol_keep_slot = /^rule "dut reset"$$/,/^end;/ s/has_slot := false;/has_slot := true;/
MUTANT_protocol_no_pending = /^rule "core clears the request"$$/,/^end;/ s/ & forall s: site_t do !pending\[s\] end//
MUTANT_release_pipeline_not_ready = s/queue\[t\].count > 0 & queue\[t\].entry\[0\].ready & /queue[t].count > 0 \& /
MUTANT_release_pipeline_sequence = s/ - outstanding\[t\] - queue\[t\].count) % SEQS;/ - outstanding[t]) % SEQS;/
MUTANT_release_pipeline_macro = s/    & free_in(m) & !(reading() & read_macro() = m);/    \& free_in(m);/

MUTANTS = $(patsubst MUTANT_%,%,$(filter MUTANT_%,$(.VARIABLES)))

mutants: $(MUTANTS:%=$(BUILD)/mutants/%.rejected)

$(BUILD)/mutants/%.rejected: FORCE | $(BUILD)/mutants
	@rm -f $@
	@base=$$(echo $* | sed -E 's/^(protocol|release_pipeline)_.*/\1/'); \
	sed -e '$(MUTANT_$*)' $$base.m > $(BUILD)/mutants/$*.m; \
	if cmp -s $$base.m $(BUILD)/mutants/$*.m; then echo "$*: FAIL, edit did not apply"; exit 1; fi; \
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/mutants/$*.c $(BUILD)/mutants/$*.m > /dev/null && \
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/mutants/$*.bin $(BUILD)/mutants/$*.c -lpthread || exit 1; \
	timeout $(TIMEOUT) $(BUILD)/mutants/$*.bin > $(BUILD)/mutants/$*.log 2>&1; status=$$?; \
	reason=$$(grep -A 2 "error trace for" $(BUILD)/mutants/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ] || [ $$status -eq 0 ] || [ -z "$$reason" ]; then \
		echo "$*: FAIL, broken model not rejected"; exit 1; fi; \
	echo "$*: rejected, $$reason"
	@touch $@

FORCE:

.SECONDARY:
