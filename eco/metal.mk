# Release 1.3, the own-message change as a metal-only ECO on release 1.2's spares

METAL_BUILD := build/metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_CHANGE := eco/own_message.patch
METAL_CONFIG := signoff/easterly_pme_eco3.toml
METAL_RTL_FILES = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))

.PHONY: metal_source metal_function metal_synth

# Copy the release's RTL and bench and apply both changes in order
$(METAL_SOURCE)/design.json: $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_CHANGE) $(METAL_CHANGE) eco/design_json.py
	@rm -rf $(METAL_SOURCE)
	@mkdir -p $(METAL_SOURCE)
	cp -r rtl tb $(METAL_SOURCE)/
	patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_CHANGE)
	patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < $(METAL_CHANGE)
	python3 eco/design_json.py design.json $(METAL_SOURCE) $@

metal_source: $(METAL_SOURCE)/design.json

# Run the bench and its mutants on the changed RTL
metal_function: $(METAL_SOURCE)/design.json
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/metal_function

# Synthesize the changed RTL with the release's script
$(METAL_BUILD)/synth.v: $(METAL_SOURCE)/design.json flow/synth.tcl $(FLOW_SETUP)
	$(call run_stage,metal_synth,env FLOW_BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

metal_synth: $(METAL_BUILD)/synth.v
