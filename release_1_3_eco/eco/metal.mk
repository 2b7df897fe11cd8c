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
ifneq ($(FLOW_BUILD),$(METAL_BUILD))
$(METAL_BUILD)/synth.v: $(METAL_SOURCE)/design.json flow/synth.tcl $(FLOW_SETUP)
	$(call run_stage,metal_synth,env FLOW_BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
endif

metal_synth: $(METAL_BUILD)/synth.v

METAL_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_*.lib.gz)))
METAL_EDIT := $(METAL_BUILD)/metal_edit.tcl
METAL_NETS := $(METAL_BUILD)/changed_nets.txt
METAL_FIX := eco/own_message_fix.txt
METAL_USED := $(METAL_BUILD)/used_spares.txt
METAL_AVOID := $(METAL_BUILD)/avoid.txt
METAL_LOGS := $(METAL_BUILD)/logs
METAL_PYTHON := $(OPENROAD) -python -no_init -no_splash -exit

# Settings of the patch script, the same in every round
METAL_PATCH_ARGUMENTS = --release $(ECO_BUILD)/synth.v --changed $(METAL_BUILD)/synth.v \
  --layout $(SPARE_BUILD)/final.v --def $(SPARE_BUILD)/final.def --fix $(METAL_FIX) \
  --scope u_pm_engine. u_register_file. --edit $(METAL_EDIT) --nets $(METAL_NETS) --used $(METAL_USED) \
  --proof $(METAL_BUILD)/reports/metal_proof --report $(METAL_BUILD)/reports/metal_patch.rpt \
  --lef $(SPARE_LEFS) --liberty $(METAL_LIBERTY)

.PHONY: metal_patch eco3

# Run the release's rules in the metal ECO's folder
METAL_MAKE = $(MAKE) FLOW_BUILD=$(METAL_BUILD) -o $(METAL_BUILD)/final.odb
ifneq ($(FLOW_BUILD),$(METAL_BUILD))

# Check the fix against the changed RTL and map it onto release 1.2's spares, as the first round does
metal_patch: $(METAL_BUILD)/synth.v $(ECO_BUILD)/synth.v $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.def
	@mkdir -p $(METAL_BUILD)/reports
	python3 eco/metal_patch.py $(METAL_PATCH_ARGUMENTS)

# Map, wire and route in rounds until the fix's nets route clean
# Each round wires the spares on a copy of release 1.2's final database, takes the wires off the
# changed nets and routes those alone with every other wire held (flow/eco_route_changed.tcl).
$(METAL_BUILD)/routed.odb: $(METAL_BUILD)/synth.v $(ECO_BUILD)/synth.v $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.def \
  $(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.spef $(METAL_FIX) eco/metal_rounds.sh eco/metal_patch.py eco/metal_avoid.py \
  eco/netlist_patch.py eco/spare_plan.py flow/eco_metal.tcl flow/eco_route_changed.tcl flow/eco_route_wires.py \
  flow/eco_procs.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	@rm -rf $(METAL_BUILD)/eco $(METAL_BUILD)/route $(METAL_LOGS)
	@mkdir -p $(METAL_BUILD)/reports $(METAL_LOGS)
	$(call run_stage,metal_rounds,env FLOW_BUILD=$(METAL_BUILD) METAL_ROUNDS=3 METAL_AVOID=$(METAL_AVOID) \
	  METAL_LOGS=$(METAL_LOGS) METAL_ROUND_FILE=$(METAL_BUILD)/eco/round.txt OPENROAD="$(OPENROAD)" OPENROAD_ARGS="$(OPENROAD_ARGS)" \
	  METAL_PATCH_ARGUMENTS="$(METAL_PATCH_ARGUMENTS)" \
	  METAL_AVOID_ARGUMENTS="--def $(SPARE_BUILD)/final.def --lef $(SPARE_LEFS)" \
	  ECO_START_DB=$(SPARE_BUILD)/final.odb ECO_START_SPEF=$(SPARE_BUILD)/final.spef ECO_EDIT_SCRIPT=$(METAL_EDIT) \
	  ECO_CHANGED_NETS=$(METAL_NETS) ECO_EDIT_DB=$(METAL_BUILD)/edited.odb \
	  ECO_ROUTE_INPUT=$(METAL_BUILD)/edited.odb ECO_ROUTE_NETS=$(METAL_NETS) ECO_ROUTE_OUTPUT=$@ \
	  ECO_ROUTE_WORK=$(METAL_BUILD)/route eco/metal_rounds.sh)
	@grep -E "^(Metal round|PASS|FAIL|ECO:|eco_route:|Leaving out)" $(FLOW_LOGS)/metal_rounds.log

# Extract the routed database with the stage's rules
$(METAL_BUILD)/routed.spef: $(METAL_BUILD)/routed.odb flow/eco.tcl
	$(call run_stage,metal_extract,env FLOW_BUILD=$(METAL_BUILD) ECO_STEP=extract ECO_DB=$< ECO_SPEF=$@ \
	  $(OPENROAD) $(OPENROAD_ARGS) flow/eco.tcl)

# Time the routed database against the margins and write it as the final one
$(METAL_BUILD)/final.odb: $(METAL_BUILD)/routed.odb $(METAL_BUILD)/routed.spef flow/eco_metal.tcl
	$(call run_stage,metal_time,env FLOW_BUILD=$(METAL_BUILD) ECO_STEP=time ECO_ROUTED_DB=$(METAL_BUILD)/routed.odb \
	  ECO_SPEF=$(METAL_BUILD)/routed.spef ECO_CHANGED_NETS=$(METAL_NETS) ECO_AVOID=$(METAL_AVOID) \
	  $(OPENROAD) $(OPENROAD_ARGS) flow/eco_metal.tcl)

# Write the database's GDS and netlist with the release's rules
$(METAL_BUILD)/final.gds $(METAL_BUILD)/final.v: $(METAL_BUILD)/final.odb
	$(METAL_MAKE) $@

endif

eco3: $(METAL_BUILD)/final.gds $(METAL_BUILD)/final.v

# Show that the bench catches each mutation of the changed lines
# The sign-off command's own draw of mutants may miss the new lines, so each mutation in tests/cases is applied to a
# copy of the release's RTL and bench after both changes, and the command's bench check runs the one run that must
# catch it. A mutant passes only when that run fails first with its expected message, and the outstanding case's
# mutants must also fail in the round built for them.
METAL_MUTANT_BUILD := build/metal_mutants
METAL_MUTANTS := own_evict_stuck_low own_evict_index_at_tail own_evict_wake_replace_dropped own_evict_full_weakened \
  metal_revision_zero
METAL_MUTANT_TARGETS := $(addprefix metal_mutant_,$(METAL_MUTANTS))

METAL_OUTSTANDING_RUN := +test=pm_counterexamples +part=outstanding
METAL_RUN_own_evict_stuck_low := $(METAL_OUTSTANDING_RUN)
METAL_RUN_own_evict_index_at_tail := $(METAL_OUTSTANDING_RUN)
METAL_RUN_own_evict_wake_replace_dropped := $(METAL_OUTSTANDING_RUN)
METAL_RUN_own_evict_full_weakened := $(METAL_OUTSTANDING_RUN)
METAL_RUN_metal_revision_zero := +test=apb

METAL_EXPECTED_own_evict_stuck_low := Outstanding: no wake request after the release carries the latest number [0-9]+, the one that the engine waits for
METAL_EXPECTED_own_evict_index_at_tail := Outstanding: round 3 sent .* after the release, expected .* first, with .* lost
METAL_EXPECTED_own_evict_wake_replace_dropped := far end: wake request carries request number [0-9]+, expected [0-9]+
METAL_EXPECTED_own_evict_full_weakened := far end: wake request carries request number [0-9]+, expected [0-9]+
METAL_EXPECTED_metal_revision_zero := apb: register 000 reads 504d0001, expected 504d1001

METAL_ROUND_own_evict_stuck_low := 3
METAL_ROUND_own_evict_index_at_tail := 3
METAL_ROUND_own_evict_wake_replace_dropped := 2
METAL_ROUND_own_evict_full_weakened := 1

.PHONY: metal_mutants $(METAL_MUTANT_TARGETS)

metal_mutants: $(METAL_MUTANT_TARGETS)

$(METAL_MUTANT_TARGETS): metal_mutant_%: $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_CHANGE) $(METAL_CHANGE) \
  eco/design_json.py tests/cases/%.patch tests/cases/metal_mutant.toml
	@rm -rf $(METAL_MUTANT_BUILD)/$*
	@mkdir -p $(METAL_MUTANT_BUILD)/$*/source
	@echo "mutant $*: $(METAL_RUN_$*)"
	cp -r rtl tb $(METAL_MUTANT_BUILD)/$*/source/
	patch -s -d $(METAL_MUTANT_BUILD)/$*/source -p1 --no-backup-if-mismatch < $(ECO_CHANGE)
	patch -s -d $(METAL_MUTANT_BUILD)/$*/source -p1 --no-backup-if-mismatch < $(METAL_CHANGE)
	patch -d $(METAL_MUTANT_BUILD)/$*/source -p1 --no-backup-if-mismatch < tests/cases/$*.patch
	python3 eco/design_json.py design.json $(METAL_MUTANT_BUILD)/$*/source $(METAL_MUTANT_BUILD)/$*/source/design.json "$(METAL_RUN_$*)"
	signoff run tests/cases/metal_mutant.toml -D mutant=$* --only design,bench -j $(SIGNOFF_CORES) \
	  --out $(METAL_MUTANT_BUILD)/$*/signoff > $(METAL_MUTANT_BUILD)/$*/signoff.log 2>&1 || true
	@grep -E "^(PASS|FAIL) " $(METAL_MUTANT_BUILD)/$*/signoff.log
	@grep -q -E "^FAIL +bench" $(METAL_MUTANT_BUILD)/$*/signoff.log || { echo "mutant $*: the bench check did not fail, a survivor"; exit 1; }
	@grep -h -m 1 "BENCH FAIL" $(METAL_MUTANT_BUILD)/$*/signoff/bench/run.*.log > $(METAL_MUTANT_BUILD)/$*/failure.line || true
	@grep -q -E '$(METAL_EXPECTED_$*)' $(METAL_MUTANT_BUILD)/$*/failure.line || \
	  { tail -n 5 $(METAL_MUTANT_BUILD)/$*/signoff/bench/run.*.log; echo "mutant $* did not fail with '$(METAL_EXPECTED_$*)'"; exit 1; }
	@awk '/BENCH FAIL/ { exit } /Outstanding: round [0-9]+, tun_out_ready low/ { round = $$5 } END { print round }' \
	  $(METAL_MUTANT_BUILD)/$*/signoff/bench/run.*.log | tr -d , > $(METAL_MUTANT_BUILD)/$*/failure.round
	@test -z "$(METAL_ROUND_$*)" || test "$$(cat $(METAL_MUTANT_BUILD)/$*/failure.round)" = "$(METAL_ROUND_$*)" || \
	  { echo "mutant $* failed in round '$$(cat $(METAL_MUTANT_BUILD)/$*/failure.round)' of the outstanding case, not in round $(METAL_ROUND_$*)"; exit 1; }
	@sed 's/^/  caught as it should: /' $(METAL_MUTANT_BUILD)/$*/failure.line

.PHONY: metal_route_trial

# Prove the step on a toy edit of release 1.2's final database
# The toy edit moves a spare buffer onto a signal net and drives a spare inverter from it. The
# held-wire check must pass against the edited input and against the release with only the
# three changed nets differing, and fail on a copy of the output whose clock net beside the new
# wires has lost its wire and on one whose neighbour net has one point moved by 1 nm. The
# release database is named and not made, since its rule rebuilds every release before it.
METAL_TRIAL := $(METAL_BUILD)/route_trial
METAL_TRIAL_BASE ?= $(SPARE_BUILD)/final.odb
METAL_TRIAL_CLOCK := u_t2h_store.egress.entry\[2\].entry_clk_clone62
METAL_TRIAL_NEIGHBOUR := _21424_

metal_route_trial: FLOW_LOGS := $(METAL_TRIAL)/logs
metal_route_trial:
	@test -f $(METAL_TRIAL_BASE) || { echo "no release database $(METAL_TRIAL_BASE)"; exit 1; }
	@rm -rf $(METAL_TRIAL)
	@mkdir -p $(METAL_TRIAL)/logs
	$(call run_stage,metal_trial_edit,env TOY_DATABASE=$(METAL_TRIAL_BASE) TOY_OUTPUT=$(METAL_TRIAL)/edited.odb \
	  TOY_NETS=$(METAL_TRIAL)/changed_nets.txt $(OPENROAD) $(OPENROAD_ARGS) tests/cases/eco_route_toy_edit.tcl)
	$(call run_stage,metal_trial_route,env ECO_ROUTE_INPUT=$(METAL_TRIAL)/edited.odb ECO_ROUTE_NETS=$(METAL_TRIAL)/changed_nets.txt \
	  ECO_ROUTE_OUTPUT=$(METAL_TRIAL)/routed.odb ECO_ROUTE_WORK=$(METAL_TRIAL)/route \
	  $(OPENROAD) $(OPENROAD_ARGS) flow/eco_route_changed.tcl)
	$(call run_stage,metal_trial_check_input,$(METAL_PYTHON) scripts/check_held_wires.py $(METAL_TRIAL)/edited.odb \
	  $(METAL_TRIAL)/routed.odb --changed $(METAL_TRIAL)/changed_nets.txt --neighbours 60 --report $(METAL_TRIAL)/check_input.rpt)
	$(call run_stage,metal_trial_check_release,$(METAL_PYTHON) scripts/check_held_wires.py $(METAL_TRIAL_BASE) \
	  $(METAL_TRIAL)/routed.odb --changed $(METAL_TRIAL)/changed_nets.txt --report $(METAL_TRIAL)/check_release.rpt)
	$(call run_stage,metal_trial_clock_destroyed,env CASE_DATABASE=$(METAL_TRIAL)/routed.odb \
	  CASE_OUTPUT=$(METAL_TRIAL)/clock_destroyed.odb CASE_NET='$(METAL_TRIAL_CLOCK)' \
	  $(OPENROAD) $(OPENROAD_ARGS) tests/cases/held_wire_destroyed.tcl)
	@! $(METAL_PYTHON) scripts/check_held_wires.py $(METAL_TRIAL)/edited.odb $(METAL_TRIAL)/clock_destroyed.odb \
	  --changed $(METAL_TRIAL)/changed_nets.txt > $(METAL_TRIAL)/logs/check_clock_destroyed.log 2>&1
	@grep -F 'differs: $(METAL_TRIAL_CLOCK):' $(METAL_TRIAL)/logs/check_clock_destroyed.log
	@grep "FAIL: 1 nets outside" $(METAL_TRIAL)/logs/check_clock_destroyed.log
	$(call run_stage,metal_trial_point_moved,env CASE_DATABASE=$(METAL_TRIAL)/routed.odb \
	  CASE_OUTPUT=$(METAL_TRIAL)/point_moved.odb CASE_NET='$(METAL_TRIAL_NEIGHBOUR)' \
	  $(METAL_PYTHON) tests/cases/held_wire_shifted.py)
	@! $(METAL_PYTHON) scripts/check_held_wires.py $(METAL_TRIAL)/edited.odb $(METAL_TRIAL)/point_moved.odb \
	  --changed $(METAL_TRIAL)/changed_nets.txt > $(METAL_TRIAL)/logs/check_point_moved.log 2>&1
	@grep -F 'differs: $(METAL_TRIAL_NEIGHBOUR):' $(METAL_TRIAL)/logs/check_point_moved.log
	@grep "FAIL: 1 nets outside" $(METAL_TRIAL)/logs/check_point_moved.log
	@echo "metal_route_trial: the changed nets routed, the held wires unchanged, and both bad inputs failed"

.PHONY: metal_checks metal_reach metal_reach_bad_input metal_held_wires metal_held_wires_bad_input metal_masks \
  metal_masks_bad_input metal_signoff_run metal_handoff metal_images

# Run the project's checks on the metal ECO's database
# The scan chains are the release's, since the fix adds no register, and the paths left alone are
# held to 1 ps of release 1.2, since no neighbour may be rerouted. With every other wire held, a net
# can move only by its coupling to the fix's new wires, and a step of 0.1 fF names those apart.
metal_checks:
	@status=0; \
	  $(METAL_MAKE) -o $(METAL_BUILD)/final.v -j $(SIGNOFF_JOBS) -k SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt \
	    UNTOUCHED_FIRST_SPEF=$(SPARE_BUILD)/final.spef UNTOUCHED_TOLERANCE=1 UNTOUCHED_CAPACITANCE_STEP=0.1 \
	    UNTOUCHED_MOVED_LABEL="net coupled to a new wire of the fix" UNTOUCHED_LIST_MOVED=1 \
	    scan_shift xcheck check_final skew_schedule cell_shares eco_untouched || status=1; \
	  $(MAKE) metal_reach || status=1; \
	  $(MAKE) metal_reach_bad_input || status=1; \
	  $(MAKE) metal_held_wires || status=1; \
	  $(MAKE) metal_held_wires_bad_input || status=1; \
	  $(MAKE) metal_masks || status=1; \
	  $(MAKE) metal_masks_bad_input || status=1; \
	  $(MAKE) metal_patch_bad_inputs || status=1; \
	  exit $$status

# Show the free spares within reach of each control unit
metal_reach:
	@mkdir -p $(METAL_BUILD)/reports
	python3 eco/spare_plan.py reach --free-only --netlist $(METAL_BUILD)/final.v --def $(METAL_BUILD)/final.def \
	  --lef $(SPARE_LEFS) --report $(METAL_BUILD)/reports/spare_reach.rpt --strict

# Show the reach check failing on a used spare's input taken off its net
metal_reach_bad_input:
	@mkdir -p $(METAL_BUILD)/bad_inputs
	@spare=$$(head -n 1 $(METAL_USED)); \
	  echo "Bad input: input A of the used spare $$spare left floating"; \
	  sed -E "/ $$spare /,/;/ s/\.A\([^)]*\)/.A()/" $(METAL_BUILD)/final.v > $(METAL_BUILD)/bad_inputs/floating.v; \
	  ! python3 eco/spare_plan.py reach --free-only --netlist $(METAL_BUILD)/bad_inputs/floating.v --def $(METAL_BUILD)/final.def \
	    --lef $(SPARE_LEFS) --report $(METAL_BUILD)/bad_inputs/floating.rpt --strict > $(METAL_BUILD)/bad_inputs/floating.out 2>&1 && \
	  grep "spare_reach: floating input $$spare/A" $(METAL_BUILD)/bad_inputs/floating.out

# Compare every net's wires with release 1.2's
# Only the fix's nets may differ, and the report lists the layers that their new wires use.
metal_held_wires:
	@mkdir -p $(METAL_BUILD)/reports
	$(METAL_PYTHON) scripts/check_held_wires.py $(SPARE_BUILD)/final.odb $(METAL_BUILD)/final.odb \
	  --changed $(METAL_NETS) --neighbours 60 --report $(METAL_BUILD)/reports/held_wires.rpt

# Show the wire check failing on a copy whose clock leaf next to the fix has lost its wire
METAL_HELD_CLOCK := core_clk_leaf_339
metal_held_wires_bad_input:
	@mkdir -p $(METAL_BUILD)/bad_inputs
	@echo "Bad input: the wire of $(METAL_HELD_CLOCK) destroyed"
	@CASE_DATABASE=$(METAL_BUILD)/final.odb CASE_OUTPUT=$(METAL_BUILD)/bad_inputs/clock_destroyed.odb CASE_NET='$(METAL_HELD_CLOCK)' \
	  $(OPENROAD) $(OPENROAD_ARGS) tests/cases/held_wire_destroyed.tcl > $(METAL_BUILD)/bad_inputs/clock_destroyed.log 2>&1
	@! $(METAL_PYTHON) scripts/check_held_wires.py $(SPARE_BUILD)/final.odb $(METAL_BUILD)/bad_inputs/clock_destroyed.odb \
	  --changed $(METAL_NETS) > $(METAL_BUILD)/bad_inputs/held_wires.out 2>&1
	@grep -F 'differs: $(METAL_HELD_CLOCK):' $(METAL_BUILD)/bad_inputs/held_wires.out
	@rm -f $(METAL_BUILD)/bad_inputs/clock_destroyed.odb

# List the layers whose shapes differ from release 1.2's GDS, which must all be the signal layers M2 to M7, their
# vias, and M1 for the router's pin patches
METAL_MASKS_ALLOWED := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
metal_masks:
	@mkdir -p $(METAL_BUILD)/reports
	$(IMAGES_PYTHON) scripts/mask_diff.py $(SPARE_BUILD)/final.gds $(METAL_BUILD)/final.gds --layers $(HANDOFF_LAYERS) \
	  --allowed $(METAL_MASKS_ALLOWED) --report $(METAL_BUILD)/reports/masks.rpt --threads 4

# Show the layer check failing on release 1.1 against release 1.2, whose base layers differ
metal_masks_bad_input:
	@mkdir -p $(METAL_BUILD)/bad_inputs
	@echo "Bad input: release 1.2's GDS against release 1.1's"
	@! $(IMAGES_PYTHON) scripts/mask_diff.py $(ECO_BUILD)/final.gds $(SPARE_BUILD)/final.gds --layers $(HANDOFF_LAYERS) \
	  --allowed $(METAL_MASKS_ALLOWED) --report $(METAL_BUILD)/bad_inputs/masks.rpt --threads 4 > $(METAL_BUILD)/bad_inputs/masks.out 2>&1
	@grep "^FAIL layers outside" $(METAL_BUILD)/bad_inputs/masks.out

metal_signoff_run:
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/eco3

metal_handoff:
	$(METAL_MAKE) -o $(METAL_BUILD)/final.gds HANDOFF_PARASITICS=build/signoff/eco3/parasitics handoff

# Draw the metal ECO's database with the spares marked, the used ones apart
metal_images:
	$(METAL_MAKE) -o $(METAL_BUILD)/final.gds IMAGES_TITLE="easterly_pme release 1.3" IMAGES_MARK=spare_ \
	  IMAGES_MARK_LABEL="Free spare cells" IMAGES_USED=$(METAL_USED) IMAGES_USED_LABEL="Spares used by the fix" images

.PHONY: metal_patch_bad_inputs

# Show the patch script failing on a fix that the patterns pass but the proof does not, and on a floating input
METAL_BAD_PATCH = python3 eco/metal_patch.py $(filter-out --fix $(METAL_FIX) --edit $(METAL_EDIT) --nets $(METAL_NETS) \
  --used $(METAL_USED) --proof $(METAL_BUILD)/reports/metal_proof --report $(METAL_BUILD)/reports/metal_patch.rpt,$(METAL_PATCH_ARGUMENTS))
metal_patch_bad_inputs:
	@mkdir -p $(METAL_BUILD)/bad_inputs
	@echo "Bad input: the eviction held off when the staged number is 0xA5 and entry 0 holds 0x5A"
	@! $(METAL_BAD_PATCH) --fix tests/cases/metal_fix_rare_miss.txt $(foreach item,edit nets used report,--$(item) $(METAL_BUILD)/bad_inputs/rare_$(item).txt) \
	  --proof $(METAL_BUILD)/bad_inputs/rare_proof > $(METAL_BUILD)/bad_inputs/rare.out 2>&1
	@grep "^PASS the patched layout equals the changed netlist at every pin" $(METAL_BUILD)/bad_inputs/rare.out
	@grep "^FAIL the proof of the fix failed" $(METAL_BUILD)/bad_inputs/rare.out
	@grep "SAT proof finished - model found: FAIL" $(METAL_BUILD)/bad_inputs/rare_proof.log
	@echo "Bad input: an input of the fix on a net that nothing drives"
	@! $(METAL_BAD_PATCH) --fix tests/cases/metal_fix_floating.txt $(foreach item,edit nets used report,--$(item) $(METAL_BUILD)/bad_inputs/floating_$(item).txt) \
	  --proof $(METAL_BUILD)/bad_inputs/floating_proof > $(METAL_BUILD)/bad_inputs/floating_fix.out 2>&1
	@grep "^FAIL gate own_bit10_3: input net _01506x_ has no driver" $(METAL_BUILD)/bad_inputs/floating_fix.out
