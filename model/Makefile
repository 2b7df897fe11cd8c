# Murphi models

BUILD := ../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off
pm_messages_DEADLOCK := stuttering
pm_far_requests_DEADLOCK := stuttering
pm_old_rule_DEADLOCK := stuttering
store_pipeline_DEADLOCK := stuck

MODELS := pm_messages pm_far_requests store_pipeline

# Far end with three requests outstanding, whose answers fill the queue of three
# Its TLPs are left out to keep the liveness proof within the limit.
FAR_REQUESTS_CONSTANTS := FAR_REQUESTS:3 STORE_DEPTH:0

# The same far end with release 1.2's queue, which must fail this invariant
OLD_RULE_CONSTANTS := $(FAR_REQUESTS_CONSTANTS) FIX_OWN_PLACE:false
OLD_RULE_INVARIANT := the wake request that the engine waits for is on its way

.PHONY: model old_rule clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

# Write a copy of the PM model with the listed constants set
# A constant that matches no line fails, so that a renamed constant cannot leave the copy unchanged.
define set_constants
	@mkdir -p $(BUILD)
	@echo "writing $@ with $(1)"
	@cp $< $@.tmp
	@for setting in $(1); do \
	  name=$${setting%%:*}; \
	  value=$${setting#*:}; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $@.tmp; \
	  if ! grep -q "^  $$name : $$value;" $@.tmp; then echo "FAIL $@: no constant $$name"; rm -f $@.tmp; exit 1; fi; \
	done
	@mv $@.tmp $@
endef

$(BUILD)/pm_far_requests.m: pm_messages.m Makefile
	$(call set_constants,$(FAR_REQUESTS_CONSTANTS))

$(BUILD)/pm_old_rule.m: pm_messages.m Makefile
	$(call set_constants,$(OLD_RULE_CONSTANTS))

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@echo "rumur $<"
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $($*_DEADLOCK) $< --output $@

$(BUILD)/%.c: $(BUILD)/%.m
	@echo "rumur $<"
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $($*_DEADLOCK) $< --output $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	@echo "gcc $<"
	$(CC) $(CFLAGS) $< -o $@ -lpthread

# Check one model, a time-out or any error fails
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "checking $* (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	tail -n 4 $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "FAIL $*: time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL $*: exit status $$status, see $(BUILD)/$*.log"; exit 1; fi; \
	if ! grep -q "No error found" $(BUILD)/$*.log; then echo "FAIL $*: no result line"; exit 1; fi; \
	echo "PASS $* in $$((end - start)) s"; \
	touch $@

# Check that release 1.2's rule drops the wake request that the engine waits for
# The verifier must stop on exactly that invariant. Any other error, a pass or a time-out fails.
old_rule: $(BUILD)/pm_old_rule.verifier
	@echo "checking pm_old_rule (limit $(TIME_LIMIT) s), expecting invariant \"$(OLD_RULE_INVARIANT)\" to fail"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/pm_old_rule.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	sed -n "/error trace for the error/{n;n;p;q}" $(BUILD)/pm_old_rule.log; \
	tail -n 2 $(BUILD)/pm_old_rule.log; \
	if [ $$status -eq 124 ]; then echo "FAIL pm_old_rule: time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if grep -q "No error found" $(BUILD)/pm_old_rule.log; then echo "FAIL pm_old_rule: no error found"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL pm_old_rule: exit status $$status, see $(BUILD)/pm_old_rule.log"; exit 1; fi; \
	if ! grep -q "invariant \"$(OLD_RULE_INVARIANT)\" failed" $(BUILD)/pm_old_rule.log; then \
	  echo "FAIL pm_old_rule: another error, see $(BUILD)/pm_old_rule.log"; exit 1; \
	fi; \
	echo "PASS pm_old_rule: the invariant fails in $$((end - start)) s, trace in $(BUILD)/pm_old_rule.log"

clean:
	rm -rf $(BUILD)
