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

METAL_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_*.lib.gz)))
METAL_EDIT := $(METAL_BUILD)/metal_edit.tcl
METAL_NETS := $(METAL_BUILD)/changed_nets.txt
METAL_FIX := eco/own_message_fix.txt

.PHONY: metal_patch eco3

# Run the release's rules in the metal ECO's folder
METAL_MAKE = $(MAKE) FLOW_BUILD=$(METAL_BUILD) -o $(METAL_BUILD)/final.odb
ifneq ($(FLOW_BUILD),$(METAL_BUILD))

# Check the fix against the changed RTL and map it onto release 1.2's spares
$(METAL_EDIT): $(METAL_BUILD)/synth.v $(ECO_BUILD)/synth.v $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.def $(METAL_FIX) \
  eco/metal_patch.py eco/netlist_patch.py eco/spare_plan.py
	@mkdir -p $(METAL_BUILD)/reports
	python3 eco/metal_patch.py --release $(ECO_BUILD)/synth.v --changed $(METAL_BUILD)/synth.v \
	  --layout $(SPARE_BUILD)/final.v --def $(SPARE_BUILD)/final.def --fix $(METAL_FIX) \
	  --scope u_pm_engine. u_register_file. --edit $@ --nets $(METAL_NETS) \
	  --report $(METAL_BUILD)/reports/metal_patch.rpt --lef $(SPARE_LEFS) --liberty $(METAL_LIBERTY)

metal_patch: $(METAL_EDIT)

endif
