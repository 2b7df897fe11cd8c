# Release 1.1, the wake resend change as an ECO on release 1.0's final database

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_CHANGE := eco/wake_resend.patch
ECO_CONFIG := signoff/easterly_pme_eco1.toml
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Setup repair moves that keep every cell's footprint, held in a variable since a comma would end
# an argument of the stage's call
ECO_SETUP_SEQUENCE := vt_swap,buffer

.PHONY: eco_source eco_function eco_hold_bad_input eco_synth eco_patch eco1 eco_checks eco_except eco_images

# Run the release's rules in the ECO's folder
# The make that this calls has the ECO's folder as its flow folder, so the ECO's own file rules
# stand only outside it.
ECO_MAKE = $(MAKE) FLOW_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final.odb
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# Copy the release's RTL and bench and apply the change
$(ECO_SOURCE)/design.json: $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_CHANGE) eco/design_json.py
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_CHANGE)
	python3 eco/design_json.py design.json $(ECO_SOURCE) $@

eco_source: $(ECO_SOURCE)/design.json

# Run the bench and its mutants on the changed RTL
eco_function: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco_function

# Synthesize the changed RTL with the release's script
$(ECO_BUILD)/synth.v: $(ECO_SOURCE)/design.json flow/synth.tcl $(FLOW_SETUP)
	$(call run_stage,eco_synth,env FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

eco_synth: $(ECO_BUILD)/synth.v

# Find the changed register cones and the layout nets that they can reuse
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.v eco/netlist_patch.py
	@mkdir -p $(ECO_BUILD)/reports
	python3 eco/netlist_patch.py --release $(FLOW_BUILD)/synth.v --changed $(ECO_BUILD)/synth.v \
	  --layout $(FLOW_BUILD)/final.v --scope u_pm_engine. --patch $@ --report $(ECO_BUILD)/reports/netlist_patch.rpt \
	  --lef $(foreach vt,L R SL,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ECO_LEF_DIR)/fakeram7_256x256.lef $(ECO_LEF_DIR)/fakeram7_256x32.lef \
	  --liberty $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_*.lib.gz)))

eco_patch: $(ECO_BUILD)/patch.tcl

# Run the ECO stage on a copy of the release's final database
# The stage's first round makes the change and repairs, later rounds repair until every path meets
# the margins, and each round is judged on its routed and extracted database. Setup repair only
# swaps threshold flavours and adds buffers, so that no release cell changes its footprint.
$(ECO_BUILD)/final.odb: $(FLOW_BUILD)/final.odb $(ECO_BUILD)/patch.tcl eco/apply_patch.tcl flow/eco.tcl flow/eco_procs.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	@rm -rf $(ECO_BUILD)/eco $(ECO_BUILD)/reports/eco.rpt
	@mkdir -p $(ECO_BUILD)/logs
	cp $(FLOW_BUILD)/final.odb $(ECO_BUILD)/route.odb
	$(call run_stage,eco_wake_resend,env FLOW_BUILD=$(ECO_BUILD) ECO_EDIT_SCRIPT=eco/apply_patch.tcl \
	  ECO_PATCH=$(ECO_BUILD)/patch.tcl ECO_MARGIN_EXIT=1 ECO_ROUNDS=3 ECO_SETUP_SEQUENCE=$(ECO_SETUP_SEQUENCE) \
	  $(OPENROAD) $(OPENROAD_ARGS) flow/eco.tcl)

# Write the ECO's GDS and netlist with the release's rules
$(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	$(ECO_MAKE) $@

endif

eco1: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v

# Run the project's checks on the ECO database
# The scan chains are the release's, since the change adds no register.
eco_checks:
	$(ECO_MAKE) -o $(ECO_BUILD)/final.v -j $(SIGNOFF_JOBS) -k SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt \
	  UNTOUCHED_FIRST_SPEF=$(ECO_BUILD)/route.spef scan_shift xcheck check_final skew_schedule cell_shares eco_untouched

# List the cells that the ECO removed, for the frozen check's exceptions
eco_except: $(ECO_BUILD)/final.odb
	python3 eco/frozen_except.py --release $(FLOW_BUILD)/final.def --changed $(ECO_BUILD)/final.def \
	  --output signoff/easterly_pme_eco1_except.toml

# Draw the ECO database with the new cells marked
eco_images:
	$(ECO_MAKE) -o $(ECO_BUILD)/final.gds IMAGES_TITLE="easterly_pme release 1.1" IMAGES_MARK=eco_wake_ images

# Show the head case failing on the changed RTL with the hold of a replaced queue head removed
# The copy takes the release's RTL and bench, the ECO's change and the mutation, and the sign-off command's bench
# check runs the head case alone on it. The target passes only when that run fails first with the case's message.
ECO_HOLD_BUILD := build/eco_hold
ECO_HOLD_SOURCE := $(ECO_HOLD_BUILD)/source
ECO_HOLD_LOG := $(ECO_HOLD_BUILD)/signoff/bench/run.test=pm_counterexamples,part=head.log
ECO_HOLD_EXPECTED := Head: wake request [0-9]+, the target resend, never left tun_out, and [0-9]+, the number that it replaced at the queue head, did

eco_hold_bad_input: $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_CHANGE) eco/design_json.py tests/cases/wake_hold_removed.patch
	@rm -rf $(ECO_HOLD_BUILD)
	@mkdir -p $(ECO_HOLD_SOURCE)
	cp -r rtl tb $(ECO_HOLD_SOURCE)/
	patch -d $(ECO_HOLD_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_CHANGE)
	patch -d $(ECO_HOLD_SOURCE) -p1 --no-backup-if-mismatch < tests/cases/wake_hold_removed.patch
	python3 eco/design_json.py design.json $(ECO_HOLD_SOURCE) $(ECO_HOLD_SOURCE)/design.json "+test=pm_counterexamples +part=head"
	signoff run tests/cases/eco_hold_bad_input.toml --only design,bench -j $(SIGNOFF_CORES) --out $(ECO_HOLD_BUILD)/signoff \
	  > $(ECO_HOLD_BUILD)/signoff.log 2>&1 || true
	@grep -E "^(PASS|FAIL) " $(ECO_HOLD_BUILD)/signoff.log
	@grep -E "pm_counterexamples: Head: (trial|wake requests after)" $(ECO_HOLD_LOG) || true
	@grep -q -E "^FAIL +bench" $(ECO_HOLD_BUILD)/signoff.log || { echo "bad input eco_hold_bad_input: the bench check did not fail"; exit 1; }
	@grep -m 1 "BENCH FAIL" $(ECO_HOLD_LOG) > $(ECO_HOLD_BUILD)/failure.line || true
	@grep -q -E '$(ECO_HOLD_EXPECTED)' $(ECO_HOLD_BUILD)/failure.line || \
	  { tail -n 5 $(ECO_HOLD_LOG); echo "bad input eco_hold_bad_input did not fail with '$(ECO_HOLD_EXPECTED)'"; exit 1; }
	@sed 's/^/  failed as it should: /' $(ECO_HOLD_BUILD)/failure.line
