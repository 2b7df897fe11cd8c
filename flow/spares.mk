# Spare cell checks

SPARE_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SPARE_DIR := $(FLOW_BUILD)/spares
SPARE_BAD := $(SPARE_DIR)/bad_inputs
OPENROAD_PYTHON := $(OPENROAD) -python -no_init -no_splash -exit

# Netlist and DEF for the reach check, the spare stage's own by default
SPARE_REACH_NETLIST ?= $(SPARE_DIR)/spares.v
SPARE_REACH_DEF ?= $(SPARE_DIR)/spares.def

# Routed database for the pin check, the final one by default
SPARE_PINS_DATABASE ?= $(FLOW_BUILD)/final.odb

# Database with spares for the flop forms
SPARE_FORMS_DATABASE ?= $(FLOW_BUILD)/spares.odb

.PHONY: spare_plan spare_reach spare_reach_bad_input spare_pins spare_pins_bad_input spare_forms \
  spare_forms_bad_input spare_checks

# Show the plan that the spare stage made
spare_plan: $(FLOW_BUILD)/spares.odb
	@cat $(FLOW_BUILD)/reports/spare_plan.rpt

# Show the spares of each kind within reach of each control unit and of each datapath group's flop
spare_reach: $(FLOW_BUILD)/spares.odb
	python3 scripts/spare_plan.py reach --netlist $(SPARE_REACH_NETLIST) --def $(SPARE_REACH_DEF) \
	  --lef $(SPARE_LEFS) --report $(FLOW_BUILD)/reports/spare_reach.rpt --strict

# Show the reach check failing with a reach of 5 um and with one spare input taken off its tie
spare_reach_bad_input: $(FLOW_BUILD)/spares.odb
	@mkdir -p $(SPARE_BAD)
	@echo "Bad input: spare reach of 5 um"
	@! python3 scripts/spare_plan.py reach --netlist $(SPARE_REACH_NETLIST) --def $(SPARE_REACH_DEF) \
	  --lef $(SPARE_LEFS) --reach 5 --report $(SPARE_BAD)/reach_5.rpt --strict > $(SPARE_BAD)/reach_5.out 2>&1
	@grep "units have cells beyond 5 um" $(SPARE_BAD)/reach_5.out
	@echo "Bad input: a spare input taken off its tie"
	@sed -E '0,/\.B\(spare_[^)]*_tie_high_net\)/s//.B()/' $(SPARE_REACH_NETLIST) > $(SPARE_BAD)/floating.v
	@! python3 scripts/spare_plan.py reach --netlist $(SPARE_BAD)/floating.v --def $(SPARE_REACH_DEF) \
	  --lef $(SPARE_LEFS) --report $(SPARE_BAD)/floating.rpt --strict > $(SPARE_BAD)/floating.out 2>&1
	@grep "spare_reach: floating input spare_.*/B" $(SPARE_BAD)/floating.out

# Count the spares with a pin under another net's wire on a routed database
spare_pins: $(SPARE_PINS_DATABASE)
	@mkdir -p $(FLOW_BUILD)/reports
	$(OPENROAD_PYTHON) scripts/check_spare_pins.py $(SPARE_PINS_DATABASE) --report $(FLOW_BUILD)/reports/spare_pins.rpt

# Show the pin check failing on a copy with one wire of another net over a spare's output
spare_pins_bad_input: $(SPARE_PINS_DATABASE)
	@mkdir -p $(SPARE_BAD)
	@CASE_DATABASE=$(SPARE_PINS_DATABASE) CASE_OUTPUT=$(SPARE_BAD)/pin_covered.odb \
	  $(OPENROAD) $(OPENROAD_ARGS) tests/cases/spare_pin_covered.tcl > $(SPARE_BAD)/pin_covered_case.log 2>&1 || \
	  { tail -n 5 $(SPARE_BAD)/pin_covered_case.log; exit 1; }
	@grep "^Bad input" $(SPARE_BAD)/pin_covered_case.log
	@! $(OPENROAD_PYTHON) scripts/check_spare_pins.py $(SPARE_BAD)/pin_covered.odb > $(SPARE_BAD)/pin_covered.out 2>&1
	@grep "^FAIL check_spare_pins: .* spares have a pin under another net's wire" $(SPARE_BAD)/pin_covered.out
	@grep "/Y output: case_cover_net on M2" $(SPARE_BAD)/pin_covered.out

# Build the load-enable and reset forms on a sample of spare flops and simulate them
spare_forms: $(SPARE_FORMS_DATABASE) scripts/spare_flop_forms.tcl
	FORMS_DATABASE=$(SPARE_FORMS_DATABASE) FORMS_WORK=$(SPARE_DIR)/forms \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/spare_flop_forms.tcl

# Show the forms failing when the AO22 holds QN in place of the true state
spare_forms_bad_input: $(SPARE_FORMS_DATABASE) scripts/spare_flop_forms.tcl
	@mkdir -p $(SPARE_BAD)
	@echo "Bad input: load-enable form with QN fed back to the AO22"
	@! FORMS_MISTAKE=qn_feedback FORMS_DATABASE=$(SPARE_FORMS_DATABASE) FORMS_WORK=$(SPARE_BAD)/forms \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/spare_flop_forms.tcl > $(SPARE_BAD)/forms.out 2>&1
	@grep -m 1 "^FORM FAIL form_enable_" $(SPARE_BAD)/forms.out
	@grep "^FAIL spare_flop_forms: .* forms do not behave as their flop" $(SPARE_BAD)/forms.out

# Run every spare check, each even when an earlier one fails
spare_checks:
	@status=0; \
	  for target in spare_reach spare_reach_bad_input spare_pins spare_pins_bad_input spare_forms spare_forms_bad_input; do \
	    $(MAKE) $$target || status=1; \
	  done; \
	  exit $$status
