# Physical flow stages

FLOW_BUILD ?= build/flow
FLOW_LOGS := $(FLOW_BUILD)/logs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SETUP := flow/setup.tcl
FLOW_CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/easterly_pme.sdc
YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_ARGS := -no_init -no_splash -exit -threads 8

# Run one stage with its log, run time and memory
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "Running $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(FLOW_LOGS)/$(1).time $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || \
	  { tail -n 20 $(FLOW_LOGS)/$(1).log; echo "$(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
	@cat $(FLOW_LOGS)/$(1).time
endef

.PHONY: synth floorplan place check_floorplan

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/synth.v: $(RTL_FILES) flow/synth.tcl $(FLOW_SETUP)
	$(call run_stage,synth,env RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/scan.tcl flow/power.tcl flow/pins.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,floorplan,$(OPENROAD) $(OPENROAD_ARGS) flow/floorplan.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/floorplan.odb flow/place.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,place,$(OPENROAD) $(OPENROAD_ARGS) flow/place.tcl)

check_floorplan: $(FLOW_BUILD)/place.odb scripts/check_floorplan.tcl
	$(OPENROAD) $(OPENROAD_ARGS) scripts/check_floorplan.tcl
