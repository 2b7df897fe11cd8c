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
pm_rule_1_3_DEADLOCK := stuttering
pm_answer_drop_rule_DEADLOCK := stuttering
pm_far_requests_window_3_DEADLOCK := stuttering
store_pipeline_DEADLOCK := stuck

MODELS := pm_messages pm_far_requests store_pipeline

# Far end with three requests outstanding, whose answers fill the queue of three
# Its TLPs are left out, and a request of the engine sees at most two newer numbers in flight, to keep the liveness
# proof within the limit. With a window of three it took 279 s and 295 s on two threads and once ran past 300 s,
# so make far_requests_window_3 runs that window apart, with a limit of an hour.
FAR_REQUESTS_CONSTANTS := FAR_REQUESTS:3 STORE_DEPTH:0 ANSWER_WINDOW:2

# The same far end with release 1.2's queue, which must fail this invariant
OLD_RULE_CONSTANTS := $(FAR_REQUESTS_CONSTANTS) FIX_OWN_PLACE:false FIX_POP_PLACE:false
OLD_RULE_ERROR := invariant "the wake request that the engine waits for is on its way" failed

# The same far end with release 1.3's queue, which must fail this assertion
RULE_1_3_CONSTANTS := $(FAR_REQUESTS_CONSTANTS) FIX_POP_PLACE:false
RULE_1_3_ERROR := Assertion failed: .*: an own message evicts an entry only from a queue that stays full

# The same far end with release 2.0's rule for own messages and release 1.3's for answers, which must fail this assertion
ANSWER_DROP_RULE_CONSTANTS := $(FAR_REQUESTS_CONSTANTS) FIX_ANSWER_POP_PLACE:false
ANSWER_DROP_RULE_ERROR := Assertion failed: .*: an answer is dropped only when it meets a full queue in a step in which no entry leaves

# The same far end with a window of three, outside make model
WINDOW_3_CONSTANTS := FAR_REQUESTS:3 STORE_DEPTH:0 ANSWER_WINDOW:3
WINDOW_3_TIME_LIMIT := 3600
WINDOW_3_MEMORY_KB := 12000000

.PHONY: model old_rule rule_1_3 answer_drop_rule far_requests_window_3 clean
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

$(BUILD)/pm_rule_1_3.m: pm_messages.m Makefile
	$(call set_constants,$(RULE_1_3_CONSTANTS))

$(BUILD)/pm_answer_drop_rule.m: pm_messages.m Makefile
	$(call set_constants,$(ANSWER_DROP_RULE_CONSTANTS))

$(BUILD)/pm_far_requests_window_3.m: pm_messages.m Makefile
	$(call set_constants,$(WINDOW_3_CONSTANTS))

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

# Check that a model stops on one error, given as an extended regular expression
# Any other error, a pass or a time-out fails. The verifier runs on one thread, since several threads can stop
# on a longer trace first.
$(BUILD)/pm_old_rule.c $(BUILD)/pm_rule_1_3.c $(BUILD)/pm_answer_drop_rule.c: RUMUR_FLAGS := --threads 1 --pack-state off

define expect_error
	@echo 'checking $(1) (limit $(TIME_LIMIT) s), expecting $(2)'
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	sed -n "/error trace for the error/{n;n;p;q}" $(BUILD)/$(1).log; \
	echo "error trace of $$(grep -c '^Rule .* fired\.$$' $(BUILD)/$(1).log) rules after the start state"; \
	tail -n 2 $(BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if grep -q "No error found" $(BUILD)/$(1).log; then echo "FAIL $(1): no error found"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL $(1): exit status $$status, see $(BUILD)/$(1).log"; exit 1; fi; \
	if ! grep -qE '$(2)' $(BUILD)/$(1).log; then \
	  echo "FAIL $(1): another error, see $(BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "PASS $(1): the expected error in $$((end - start)) s, trace in $(BUILD)/$(1).log"
endef

# Check that release 1.2's rule drops the wake request that the engine waits for
old_rule: $(BUILD)/pm_old_rule.verifier
	$(call expect_error,pm_old_rule,$(OLD_RULE_ERROR))

# Check that release 1.3's rule evicts an entry in a cycle in which the head leaves
rule_1_3: $(BUILD)/pm_rule_1_3.verifier
	$(call expect_error,pm_rule_1_3,$(RULE_1_3_ERROR))

# Check that release 1.3's rule for answers drops an answer in a cycle in which the head leaves
answer_drop_rule: $(BUILD)/pm_answer_drop_rule.verifier
	$(call expect_error,pm_answer_drop_rule,$(ANSWER_DROP_RULE_ERROR))

# Check the far end with several requests and a window of three, with its peak memory
# The run is too long for make model. A verifier stopped at the memory limit fails.
far_requests_window_3: $(BUILD)/pm_far_requests_window_3.verifier
	@echo "checking pm_far_requests_window_3 (limit $(WINDOW_3_TIME_LIMIT) s and $(WINDOW_3_MEMORY_KB) kB)"
	@start=$$(date +%s); \
	( ulimit -v $(WINDOW_3_MEMORY_KB); /usr/bin/time -v timeout $(WINDOW_3_TIME_LIMIT) $< ) > $(BUILD)/pm_far_requests_window_3.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep "states explored" $(BUILD)/pm_far_requests_window_3.log | tail -n 1; \
	grep -E "rules fired in|No error found|failed|out of memory|Maximum resident set size|Elapsed .wall clock" $(BUILD)/pm_far_requests_window_3.log; \
	if [ $$status -eq 124 ]; then echo "FAIL pm_far_requests_window_3: time-out after $(WINDOW_3_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL pm_far_requests_window_3: exit status $$status, see $(BUILD)/pm_far_requests_window_3.log"; exit 1; fi; \
	if ! grep -q "No error found" $(BUILD)/pm_far_requests_window_3.log; then echo "FAIL pm_far_requests_window_3: no result line"; exit 1; fi; \
	echo "PASS pm_far_requests_window_3 in $$((end - start)) s"

clean:
	rm -rf $(BUILD)
