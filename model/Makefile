# Murphi models

BUILD := ../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off
pm_messages_DEADLOCK := stuttering
store_pipeline_DEADLOCK := stuck

MODELS := pm_messages store_pipeline

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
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

clean:
	rm -rf $(BUILD)
