# Release 1.2, spare cell groups as an ECO on release 1.1's final database

SPARE_BUILD := build/spares
SPARE_CONFIG := signoff/easterly_pme_eco2.toml
SPARE_LEFS := $(foreach vt,L R SL,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ECO_LEF_DIR)/fakeram7_256x256.lef $(ECO_LEF_DIR)/fakeram7_256x32.lef

# Guard of the stage's hold repairs over its 8 ps margin, in ps
SPARE_HOLD_GUARD := 1

.PHONY: eco2 spare_plan spare_checks spare_reach spare_reach_bad_input spare_scan_bad_input spare_floorplan_bad_input spare_signoff_run spare_handoff spare_images

# Run the release's rules in the spares' folder
SPARE_MAKE = $(MAKE) FLOW_BUILD=$(SPARE_BUILD) -o $(SPARE_BUILD)/final.odb
ifeq ($(filter $(FLOW_BUILD),$(ECO_BUILD) $(SPARE_BUILD)),)

# Plan the groups on release 1.1's layout
$(SPARE_BUILD)/spare_groups.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v eco/spare_plan.py
	@mkdir -p $(SPARE_BUILD)/reports
	python3 eco/spare_plan.py plan --netlist $(ECO_BUILD)/final.v --def $(ECO_BUILD)/final.def \
	  --lef $(SPARE_LEFS) --patch $(ECO_BUILD)/patch.tcl --groups $@ --report $(SPARE_BUILD)/reports/spare_plan.rpt

spare_plan: $(SPARE_BUILD)/spare_groups.txt

# Run the ECO stage on a copy of release 1.1's final database
# The first round adds the groups and repairs, later rounds repair until every path meets the
# margins, and the stage keeps its best routed round. Setup repair keeps every footprint.
$(SPARE_BUILD)/final.odb: $(ECO_BUILD)/final.odb $(SPARE_BUILD)/spare_groups.txt eco/add_spares.tcl flow/eco.tcl flow/eco_procs.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	@rm -rf $(SPARE_BUILD)/eco $(SPARE_BUILD)/reports/eco.rpt $(SPARE_BUILD)/eco_routed_*.odb
	@mkdir -p $(SPARE_BUILD)/logs
	cp $(ECO_BUILD)/final.odb $(SPARE_BUILD)/route.odb
	$(call run_stage,eco_spares,env FLOW_BUILD=$(SPARE_BUILD) ECO_EDIT_SCRIPT=eco/add_spares.tcl \
	  ECO_SPARES=$(SPARE_BUILD)/spare_groups.txt ECO_MARGIN_EXIT=1 ECO_ROUNDS=4 ECO_KEEP_BEST=1 \
	  ECO_HOLD_GUARD=$(SPARE_HOLD_GUARD) ECO_SETUP_SEQUENCE=$(ECO_SETUP_SEQUENCE) \
	  $(OPENROAD) $(OPENROAD_ARGS) flow/eco.tcl)

# Write the database's GDS and netlist with the release's rules
$(SPARE_BUILD)/final.gds $(SPARE_BUILD)/final.v: $(SPARE_BUILD)/final.odb
	$(SPARE_MAKE) $@

endif

eco2: $(SPARE_BUILD)/final.gds $(SPARE_BUILD)/final.v

# Run the project's checks on the spares' database
# The scan chains are the release's, since no spare flop joins a chain.
spare_checks:
	@status=0; \
	  $(SPARE_MAKE) -o $(SPARE_BUILD)/final.v -j $(SIGNOFF_JOBS) -k SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt \
	    UNTOUCHED_FIRST_SPEF=$(SPARE_BUILD)/route.spef scan_shift xcheck check_final skew_schedule cell_shares eco_untouched || status=1; \
	  $(MAKE) spare_reach || status=1; \
	  $(MAKE) spare_reach_bad_input || status=1; \
	  $(MAKE) spare_scan_bad_input || status=1; \
	  $(MAKE) spare_floorplan_bad_input || status=1; \
	  exit $$status

# Show the scan shift check failing on a spare flop whose scan enable is on scan_en
spare_scan_bad_input:
	@mkdir -p $(SPARE_BUILD)/bad_inputs
	@flop=$$(grep -o -m 1 'spare_[0-9]*_[0-9]*_flop_1' $(SPARE_BUILD)/final.v); \
	  echo "Bad input: spare flop $$flop with its SE on scan_en"; \
	  sed -E "/ $$flop /,/;/ s/\.SE\([^)]*\)/.SE(scan_en)/" $(SPARE_BUILD)/final.v > $(SPARE_BUILD)/bad_inputs/spare_enable.v; \
	  ! python3 scripts/scan_shift.py --netlist $(SPARE_BUILD)/bad_inputs/spare_enable.v --chains $(FLOW_BUILD)/reports/scan_chains.txt \
	    --work $(SPARE_BUILD)/bad_inputs/spare_enable > $(SPARE_BUILD)/bad_inputs/spare_enable.out 2>&1 && \
	  grep "trace: spare flop $$flop/SE is driven by" $(SPARE_BUILD)/bad_inputs/spare_enable.out

# Show the floorplan and scan check failing on a spare flop whose scan enable is on scan_en
spare_floorplan_bad_input:
	@mkdir -p $(SPARE_BUILD)/bad_inputs
	@CASE_DATABASE=$(SPARE_BUILD)/final.odb CASE_OUTPUT=$(SPARE_BUILD)/bad_inputs/spare_enable.odb \
	  $(OPENROAD) $(OPENROAD_ARGS) tests/cases/spare_enable_on_scan.tcl > $(SPARE_BUILD)/bad_inputs/spare_enable_odb.log 2>&1
	@grep "^Bad input" $(SPARE_BUILD)/bad_inputs/spare_enable_odb.log
	@! CHECK_STAGE=final CHECK_DATABASE=$(SPARE_BUILD)/bad_inputs/spare_enable.odb $(OPENROAD) $(OPENROAD_ARGS) \
	  scripts/check_floorplan.tcl > $(SPARE_BUILD)/bad_inputs/spare_floorplan.out 2>&1
	@grep "^FAIL .* spare flops with the scan enable off scan_en: 1 on it" $(SPARE_BUILD)/bad_inputs/spare_floorplan.out

# Show the spares within reach of each control unit
spare_reach:
	@mkdir -p $(SPARE_BUILD)/reports
	python3 eco/spare_plan.py reach --netlist $(SPARE_BUILD)/final.v --def $(SPARE_BUILD)/final.def \
	  --lef $(SPARE_LEFS) --patch $(ECO_BUILD)/patch.tcl --report $(SPARE_BUILD)/reports/spare_reach.rpt --strict

# Show the reach check failing when the reach is cut to 5 um, and on a floating spare input
spare_reach_bad_input:
	@mkdir -p $(SPARE_BUILD)/bad_inputs
	@echo "Bad input: spare reach of 5 um"
	@! python3 eco/spare_plan.py reach --netlist $(SPARE_BUILD)/final.v --def $(SPARE_BUILD)/final.def \
	  --lef $(SPARE_LEFS) --reach 5 --report $(SPARE_BUILD)/bad_inputs/reach_5.rpt --strict > $(SPARE_BUILD)/bad_inputs/reach_5.out 2>&1
	@grep "units have cells beyond 5 um" $(SPARE_BUILD)/bad_inputs/reach_5.out
	@echo "Bad input: a spare input taken off its tie"
	@sed -E '0,/\.B\(spare_[^)]*_tie_high_net\)/s//.B()/' $(SPARE_BUILD)/final.v > $(SPARE_BUILD)/bad_inputs/floating.v
	@! python3 eco/spare_plan.py reach --netlist $(SPARE_BUILD)/bad_inputs/floating.v --def $(SPARE_BUILD)/final.def \
	  --lef $(SPARE_LEFS) --report $(SPARE_BUILD)/bad_inputs/floating.rpt --strict > $(SPARE_BUILD)/bad_inputs/floating.out 2>&1
	@grep "spare_reach: floating input spare_.*/B" $(SPARE_BUILD)/bad_inputs/floating.out

spare_signoff_run:
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/eco2

spare_handoff:
	$(SPARE_MAKE) -o $(SPARE_BUILD)/final.gds HANDOFF_PARASITICS=build/signoff/eco2/parasitics handoff

# Draw the spares' database with the spares marked
spare_images:
	$(SPARE_MAKE) -o $(SPARE_BUILD)/final.gds IMAGES_TITLE="easterly_pme release 1.2" IMAGES_MARK=spare_ IMAGES_MARK_LABEL="Spare cells" images

.PHONY: spare_margins spare_margins_rule

# Count the datapath groups with no datapath register within reach
# Release 1.2's plan gives a datapath group to any checkerboard tile with a placed cell, so six groups sit among
# port and repair buffers only. The check fails on them, and no placed spare changes. The rule's own list, with
# groups only on tiles that hold datapath registers, must pass.
spare_margins:
	@mkdir -p $(SPARE_BUILD)/reports
	python3 eco/spare_margins.py --netlist $(ECO_BUILD)/final.v --def $(ECO_BUILD)/final.def --lef $(SPARE_LEFS) \
	  --groups $(SPARE_BUILD)/spare_groups.txt --placed-def $(SPARE_BUILD)/final.def \
	  --report $(SPARE_BUILD)/reports/spare_margins.rpt --rule-groups $(SPARE_BUILD)/reports/rule_groups.txt --strict

spare_margins_rule:
	python3 eco/spare_margins.py --netlist $(ECO_BUILD)/final.v --def $(ECO_BUILD)/final.def --lef $(SPARE_LEFS) \
	  --groups $(SPARE_BUILD)/reports/rule_groups.txt --report $(SPARE_BUILD)/reports/spare_margins_rule.rpt --strict
