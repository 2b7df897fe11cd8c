# Easterly-PME build

SIGNOFF_CONFIG := signoff/easterly_pme.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/reports.mk
include tests/formal/formal.mk
include flow/handoff.mk
include eco/eco.mk
include eco/spares.mk
include eco/metal.mk

.PHONY: test placement_checks function early model picture clean signoff signoff_release signoff_run \
  signoff_eco1 signoff_eco2 eco_signoff_run eco_handoff xcheck check_final release_1_3

# Continuous-integration test
# The function checks of the three changed RTLs run beside the flow through placement and its checks,
# four cores each beside the placer's eight. The bad inputs of the head case and the mutants of release
# 1.3's changed lines follow as jobs come free.
CI_JOBS ?= 3
test:
	$(MAKE) -j $(CI_JOBS) SIGNOFF_CORES=4 function eco_function metal_function placement_checks eco_hold_bad_input metal_mutants

placement_checks: early check_floorplan

# Run the bench and its mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Judge the placed database's constraints and taps
early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Model-check the PM messages and the store pipeline, outside CI
model:
	$(MAKE) -C model model

clean:
	rm -rf build/flow build/eco build/spares build/metal build/signoff build/model

# Draw the layout picture of the repaired placement for the README
picture: $(FLOW_BUILD)/repair.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	@mkdir -p $(IMAGES_WORK) $(IMAGES_DIR)
	$(call run_picture_step,place_boxes,env PICTURE_DATABASE=$(FLOW_BUILD)/repair.odb \
	  PICTURE_BOXES=$(IMAGES_WORK)/place_boxes.txt $(IMAGES_OPENROAD) scripts/layout_boxes.tcl)
	$(call run_picture_step,place_picture,$(IMAGES_PYTHON) scripts/layout_picture.py $(IMAGES_WORK)/place_boxes.txt \
	  $(IMAGES_DIR)/place.png --title "easterly_pme placed")

# Rebuild release 1.0 to GDS, make the release 1.1 ECO on it, the release 1.2 spares on that and the
# release 1.3 metal-only fix on those, and sign off the fix's database
# Every check runs even when an earlier one fails, and the target fails if any did. The checks run
# beside the sign-off command, and the hand-off views follow it, since they take its parasitics.
SIGNOFF_JOBS ?= 3
signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v eco1 eco2 eco3
	@status=0; \
	  $(MAKE) -j $(SIGNOFF_JOBS) -k metal_signoff_run metal_checks || status=1; \
	  $(MAKE) metal_handoff || status=1; \
	  exit $$status

# Rebuild release 1.2 and sign off the spares' database
signoff_eco2: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v eco1 eco2
	@status=0; \
	  $(MAKE) -j $(SIGNOFF_JOBS) -k spare_signoff_run spare_checks || status=1; \
	  $(MAKE) spare_handoff || status=1; \
	  exit $$status

# Rebuild release 1.1 and sign off its ECO database
signoff_eco1: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v eco1
	@status=0; \
	  $(MAKE) -j $(SIGNOFF_JOBS) -k eco_signoff_run eco_checks || status=1; \
	  $(MAKE) eco_handoff || status=1; \
	  exit $$status

# Give SIGNOFF_RECORD=--record to write a configuration's figures into runs/signoff.csv, as its first
# run must, so that later runs are held to them
SIGNOFF_RECORD ?=
eco_signoff_run:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/eco1

eco_handoff:
	$(ECO_MAKE) -o $(ECO_BUILD)/final.gds HANDOFF_PARASITICS=build/signoff/eco1/parasitics handoff

# Rebuild release 1.0 to GDS and sign it off
signoff_release: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v
	@status=0; \
	  $(MAKE) -j $(SIGNOFF_JOBS) -k signoff_run scan_shift xcheck check_final skew_schedule cell_shares eco_untouched || status=1; \
	  $(MAKE) handoff || status=1; \
	  exit $$status

signoff_run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full

# Four-state check of the control outputs on the final netlist
xcheck: $(FLOW_BUILD)/final.v
	NETLIST=$(FLOW_BUILD)/final.v XCHECK_OUT=$(FLOW_BUILD)/xcheck scripts/xcheck.sh

# Floorplan and scan targets, utilization and aspect ratio on the final database
check_final: $(FLOW_BUILD)/final.odb
	CHECK_STAGE=final CHECK_DATABASE=$(FLOW_BUILD)/final.odb $(OPENROAD) $(OPENROAD_ARGS) scripts/check_floorplan.tcl

# Rebuild release 1.3 from its release commit
# The release commit's own make signoff runs unchanged in a clone under build/. Run 22's recorded figures
# are put beside it, so that its record check compares them, and the four final databases must have run
# 22's checksums.
RELEASE_1_3_COMMIT := 8e29a6f1137980fa977400438ad16ccce482ac47
RELEASE_1_3_RECORD := 1ecb2c5e9d036a22c703adac222010c20a3871a0
RELEASE_1_3_DIR := build/release_1_3
release_1_3:
	rm -rf $(RELEASE_1_3_DIR)
	git clone --quiet --no-checkout . $(RELEASE_1_3_DIR)
	git -C $(RELEASE_1_3_DIR) checkout --quiet --detach $(RELEASE_1_3_COMMIT)
	git show $(RELEASE_1_3_RECORD):runs/signoff.csv > $(RELEASE_1_3_DIR)/runs/signoff.csv
	cd $(RELEASE_1_3_DIR) && env -u FLOW_BUILD -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES make signoff
	cd $(RELEASE_1_3_DIR) && md5sum -c $(CURDIR)/runs/release_1_3/checksums.md5
