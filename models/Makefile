# Murphi models of the directory, log and host-port protocols

BUILD ?= $(abspath ../build/model)
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC := gcc
CFLAGS ?= -O2 -mcx16

MODELS := ctx_messages ctx_pipeline ctx_pipeline_wake

# The pipeline model steps every clock with an idle cycle, so it uses
# stuttering detection; the message model has no idle rule.
DEADLOCK_ctx_messages := stuck
DEADLOCK_ctx_pipeline := stuttering
DEADLOCK_ctx_pipeline_wake := stuttering

.PHONY: model clean
.DELETE_ON_ERROR:

model: $(MODELS:%=$(BUILD)/%.result)

$(BUILD)/%.c: %.m | $(BUILD)
	@echo "rumur $<"
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) \
	  --counterexample-trace diff --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	@echo "rumur $<"
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) \
	  --counterexample-trace diff --output $@ $<

# Size the pipeline model for the wake rules: one fill, three credits and
# lookups, two updates. Stop if any of the four constants is not found.
$(BUILD)/ctx_pipeline_wake.m: ctx_pipeline.m | $(BUILD)
	@echo "sizes $@"
	sed -e 's/^  FILLS: .*;/  FILLS: 1;/' \
	  -e 's/^  CREDITS: .*;/  CREDITS: 3;/' \
	  -e 's/^  LOOKUP_BUDGET: .*;/  LOOKUP_BUDGET: 3;/' \
	  -e 's/^  UPDATE_BUDGET: .*;/  UPDATE_BUDGET: 2;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

$(BUILD)/%: $(BUILD)/%.c
	@echo "gcc $*"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.result: $(BUILD)/%
	@echo "run $* (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log; \
	echo "$* took $$((end - start)) s, exit status $$status"; \
	if [ $$status -eq 124 ]; then echo "$* FAIL: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -m 3 -E 'failed|violated|deadlock|undefined|error' $(BUILD)/$*.log; \
	  echo "$* FAIL: see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$* PASS"; \
	echo "$* $$((end - start)) s" > $@

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(BUILD)/ctx_pipeline_wake.m \
	  $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.result)
