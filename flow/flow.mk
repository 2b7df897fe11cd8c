# Physical flow stages

FLOW_BUILD ?= build/flow
export FLOW_BUILD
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

# Remove a stage's output when the stage fails, so that a stage stopped by a timing gate runs again
.DELETE_ON_ERROR:

.PHONY: synth floorplan place spares repair clock post_clock scan_hold global_route route eco eco_inputs gds images check_floorplan scan_shift

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb
spares: $(FLOW_BUILD)/spares.odb
repair: $(FLOW_BUILD)/repair.odb
clock: $(FLOW_BUILD)/clock.odb
post_clock: $(FLOW_BUILD)/post_clock.odb
scan_hold: $(FLOW_BUILD)/scan_hold.odb
global_route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/synth.v: $(RTL_FILES) flow/synth.tcl $(FLOW_SETUP)
	$(call run_stage,synth,env RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/scan.tcl flow/power.tcl flow/pins.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,floorplan,$(OPENROAD) $(OPENROAD_ARGS) flow/floorplan.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/floorplan.odb flow/place.tcl flow/port_registers.tcl flow/scan_chains.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,place,$(OPENROAD) $(OPENROAD_ARGS) flow/place.tcl)

$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/place.odb flow/spares.tcl scripts/spare_plan.py $(FLOW_SETUP)
	$(call run_stage,spares,$(OPENROAD) $(OPENROAD_ARGS) flow/spares.tcl)

$(FLOW_BUILD)/repair.odb: $(FLOW_BUILD)/spares.odb flow/repair.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,repair,$(OPENROAD) $(OPENROAD_ARGS) flow/repair.tcl)

$(FLOW_BUILD)/clock.odb: $(FLOW_BUILD)/repair.odb flow/clock.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,clock,$(OPENROAD) $(OPENROAD_ARGS) flow/clock.tcl)

$(FLOW_BUILD)/post_clock.odb: $(FLOW_BUILD)/clock.odb flow/post_clock.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,post_clock,$(OPENROAD) $(OPENROAD_ARGS) flow/post_clock.tcl)

$(FLOW_BUILD)/scan_hold.odb: $(FLOW_BUILD)/post_clock.odb flow/scan_hold.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,scan_hold,$(OPENROAD) $(OPENROAD_ARGS) flow/scan_hold.tcl)

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/scan_hold.odb flow/global_route.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,global_route,$(OPENROAD) $(OPENROAD_ARGS) flow/global_route.tcl)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/global_route.odb flow/route.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,route,$(OPENROAD) $(OPENROAD_ARGS) flow/route.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/route.odb flow/eco.tcl flow/eco_procs.tcl flow/spare_pins.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)
	$(call run_stage,eco,$(OPENROAD) $(OPENROAD_ARGS) flow/eco.tcl)

# Show the ECO stage's marker and guide readers failing on bad inputs
eco_inputs: flow/eco_procs.tcl tests/eco_inputs.tcl
	ECO_INPUTS_WORK=$(FLOW_BUILD)/eco_inputs tclsh tests/eco_inputs.tcl

# Stream the routed DEF with the kit's cells as instances
# The layer map is the platform's. LEF paths in the technology file count from the DEF's folder.
# The fakeram macros have no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	@echo "Running gds"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=easterly_pme -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 || \
	  { tail -n 20 $(FLOW_LOGS)/gds.log; echo "gds failed, see $(FLOW_LOGS)/gds.log"; exit 1; }

# Layout pictures and worst paths
# The pictures and the path excerpt go to IMAGES_DIR, the box files and logs to IMAGES_WORK, so
# that a finished run's folder is only read. Every step runs on two threads.
IMAGES_WORK ?= $(FLOW_BUILD)/images
IMAGES_DIR ?= runs/images
IMAGES_SPEF ?= $(FLOW_BUILD)/final.spef
IMAGES_OPENROAD := $(OPENROAD) -no_init -no_splash -exit -threads 2
IMAGES_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
IMAGES_TITLE ?= easterly_pme routed
IMAGES_MARK ?=
IMAGES_MARK_LABEL ?= ECO cells
IMAGES_USED ?=
IMAGES_USED_LABEL ?= Used cells

# Run one picture step with its log in IMAGES_WORK, and show its progress lines
define run_picture_step
	@echo "Running $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(IMAGES_WORK)/$(1).time $(2) > $(IMAGES_WORK)/$(1).log 2>&1 || \
	  { tail -n 20 $(IMAGES_WORK)/$(1).log; echo "$(1) failed, see $(IMAGES_WORK)/$(1).log"; exit 1; }
	@grep -E '^(Boxes|Picture|Paths):' $(IMAGES_WORK)/$(1).log
	@cat $(IMAGES_WORK)/$(1).time
endef

# Draw the routed block and excerpt its worst paths
# One corner is loaded per session, SS for the setup paths and then FF for the hold paths.
images: $(FLOW_BUILD)/final.odb flow/images.tcl scripts/layout_boxes.tcl scripts/layout_picture.py
	@mkdir -p $(IMAGES_WORK) $(IMAGES_DIR)
	$(call run_picture_step,final_boxes,env PICTURE_DATABASE=$(FLOW_BUILD)/final.odb \
	  PICTURE_BOXES=$(IMAGES_WORK)/final_boxes.txt $(IMAGES_OPENROAD) scripts/layout_boxes.tcl)
	$(call run_picture_step,final_picture,$(IMAGES_PYTHON) scripts/layout_picture.py $(IMAGES_WORK)/final_boxes.txt \
	  $(IMAGES_DIR)/final.png --title "$(IMAGES_TITLE)" $(if $(IMAGES_MARK),--mark $(IMAGES_MARK) --mark-label "$(IMAGES_MARK_LABEL)") \
	  $(if $(IMAGES_USED),--used $(IMAGES_USED) --used-label "$(IMAGES_USED_LABEL)"))
	$(call run_picture_step,paths_slow,env IMAGES_CORNER=slow IMAGES_DATABASE=$(FLOW_BUILD)/final.odb \
	  IMAGES_SPEF=$(IMAGES_SPEF) IMAGES_PATHS=$(IMAGES_DIR)/final_paths.txt IMAGES_WORK=$(IMAGES_WORK) \
	  $(IMAGES_OPENROAD) flow/images.tcl)
	$(call run_picture_step,paths_fast,env IMAGES_CORNER=fast IMAGES_DATABASE=$(FLOW_BUILD)/final.odb \
	  IMAGES_SPEF=$(IMAGES_SPEF) IMAGES_PATHS=$(IMAGES_DIR)/final_paths.txt IMAGES_WORK=$(IMAGES_WORK) \
	  $(IMAGES_OPENROAD) flow/images.tcl)

check_floorplan: $(FLOW_BUILD)/place.odb scripts/check_floorplan.tcl
	$(OPENROAD) $(OPENROAD_ARGS) scripts/check_floorplan.tcl

# Gate netlist of the final database, for the scan shift simulation
$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb scripts/scan_shift_netlist.tcl
	$(call run_stage,final_netlist,env SCAN_DATABASE=$< SCAN_NETLIST=$@ $(OPENROAD) $(OPENROAD_ARGS) scripts/scan_shift_netlist.tcl)

# Shift a pattern through every scan chain of a gate netlist
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
scan_shift: $(SCAN_NETLIST) scripts/scan_shift.py tests/scan_shift_bench.sv tests/scan_shift_clock_gate.sv
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(FLOW_BUILD)/scan_shift

include flow/spares.mk
