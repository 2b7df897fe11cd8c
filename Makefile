# Easterly-PME build

SIGNOFF_CONFIG := signoff/easterly_pme.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/reports.mk
include tests/formal/formal.mk
include flow/handoff.mk
include tests/mutants.mk
include flow/period.mk

.PHONY: test placement_checks function early model picture clean signoff signoff_run xcheck check_final \
  release_1_3

# Continuous-integration test
# The function checks run beside the flow through placement and its checks, and the ten mutants of the
# folded lines and the read engine beside both. Each mutant is a bench build of some three minutes in three
# compile jobs, so four of them run at a time.
CI_JOBS ?= 6
test:
	$(MAKE) -j $(CI_JOBS) SIGNOFF_CORES=4 function placement_checks fold_mutants read_mutants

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
	rm -rf build/flow build/signoff build/model build/mutants build/period build/release_1_3

# Draw the layout picture of the repaired placement for the README
picture: $(FLOW_BUILD)/repair.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	@mkdir -p $(IMAGES_WORK) $(IMAGES_DIR)
	$(call run_picture_step,place_boxes,env PICTURE_DATABASE=$(FLOW_BUILD)/repair.odb \
	  PICTURE_BOXES=$(IMAGES_WORK)/place_boxes.txt $(IMAGES_OPENROAD) scripts/layout_boxes.tcl)
	$(call run_picture_step,place_picture,$(IMAGES_PYTHON) scripts/layout_picture.py $(IMAGES_WORK)/place_boxes.txt \
	  $(IMAGES_DIR)/place.png --title "easterly_pme placed")

# Rebuild release 2.0 to GDS and sign it off
# Every check runs even when an earlier one fails, and the target fails if any did. The checks run
# beside the sign-off command, the spare checks after them, and the hand-off views last, since they
# take the sign-off command's parasitics.
# Give SIGNOFF_RECORD=--record to write the configuration's figures into runs/signoff.csv, as its first
# run must, so that later runs are held to them.
SIGNOFF_JOBS ?= 3
SIGNOFF_RECORD ?=
signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v
	@status=0; \
	  $(MAKE) -j $(SIGNOFF_JOBS) -k signoff_run scan_shift xcheck check_final skew_schedule cell_shares eco_untouched \
	    port_timing stage_paths || status=1; \
	  $(MAKE) spare_checks || status=1; \
	  $(MAKE) handoff || status=1; \
	  exit $$status

signoff_run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/full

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
