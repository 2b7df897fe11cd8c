# Hand-off views of the routed block and their checks

# Choose the database and the parasitics
# The views are written from the database as it stands, which the target never rebuilds. The SPEF
# of each corner is sign-off's extraction. ASAP7 has one set of extraction rules, so the three
# corners' files are alike.
HANDOFF_DATABASE := $(FLOW_BUILD)/final.odb
HANDOFF_GDS := $(FLOW_BUILD)/final.gds
HANDOFF_PARASITICS ?= build/signoff/full/parasitics
HANDOFF_BUILD := $(FLOW_BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF_BUILD)/checks
HANDOFF_BAD := $(HANDOFF_BUILD)/bad_inputs
HANDOFF_VIEWS := handoff
HANDOFF_THREADS ?= 3

# Largest difference between the abstract's port slack and the flat one, about 1% of core_clk
HANDOFF_TOLERANCE_PS ?= 10
HANDOFF_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA ?= sta

# Committed views
HANDOFF_LEF := $(HANDOFF_VIEWS)/easterly_pme.lef
HANDOFF_PINS := $(HANDOFF_VIEWS)/easterly_pme_pins.csv
HANDOFF_SUMMARY := $(HANDOFF_VIEWS)/summary.rpt

# Settings passed to every generator
HANDOFF_ENV = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_DIR=$(HANDOFF_BUILD) \
  HANDOFF_ORIGIN="$$(cat $(HANDOFF_BUILD)/origin.txt)"

# Run one step with its log and run time
define handoff_step
	@mkdir -p $(HANDOFF_BUILD)/logs
	@echo "Running handoff $(1)"
	@/usr/bin/time -f "handoff $(1): %e s, %M kB" -o $(HANDOFF_BUILD)/logs/$(1).time $(2) > $(HANDOFF_BUILD)/logs/$(1).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_BUILD)/logs/$(1).log; echo "handoff $(1) failed, see $(HANDOFF_BUILD)/logs/$(1).log"; exit 1; }
	@grep '^Handoff:' $(HANDOFF_BUILD)/logs/$(1).log || true
	@cat $(HANDOFF_BUILD)/logs/$(1).time
endef

# Run one check, showing its progress and results as they come
define handoff_check
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "Running check $(1)"
	@start=$$(date +%s); \
	  { $(2); echo $$? > $(HANDOFF_CHECKS)/$(1).status; } 2>&1 | tee $(HANDOFF_CHECKS)/$(1).log | \
	    grep --line-buffered -E '^(PASS|FAIL|Checking|Running|Reusing|Worst|Error|\[ERROR|.* check( at \w+)?: )'; \
	  echo "check $(1): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_CHECKS)/$(1).time; \
	  exit $$(cat $(HANDOFF_CHECKS)/$(1).status)
endef

# Run one check on a bad input, which must fail with the line given
define handoff_bad_input
	@mkdir -p $(HANDOFF_BAD)
	@echo "Bad input: $(strip $(2))"
	@! { $(3); } > $(HANDOFF_BAD)/$(1).out 2>&1
	@grep -m 1 -E '$(strip $(4))' $(HANDOFF_BAD)/$(1).out > $(HANDOFF_BAD)/$(1).line || \
	  { tail -n 5 $(HANDOFF_BAD)/$(1).out; echo "bad input $(1) did not fail with '$(strip $(4))'"; exit 1; }
	@sed 's/^/  failed as it should: /' $(HANDOFF_BAD)/$(1).line
endef

.PHONY: handoff handoff_views handoff_checks handoff_bad_inputs \
  handoff_check_lef handoff_check_gds handoff_check_pins handoff_check_liberty_SS handoff_check_liberty_FF \
  handoff_check_sdf_SS handoff_check_sdf_FF

# Write the views, check them, show each check failing on a bad input, and summarize
# Every check and bad input runs even when an earlier one fails, and the target fails if any did.
handoff:
	@$(MAKE) --no-print-directory handoff_views
	@rm -rf $(HANDOFF_CHECKS) $(HANDOFF_BAD)
	@status=0; \
	  $(MAKE) --no-print-directory -k handoff_checks || status=1; \
	  $(MAKE) --no-print-directory -k handoff_bad_inputs || status=1; \
	  python3 scripts/check_handoff_summary.py --build $(HANDOFF_BUILD) --origin "$$(cat $(HANDOFF_BUILD)/origin.txt)" \
	    --report $(HANDOFF_SUMMARY) || status=1; \
	  exit $$status

handoff_views:
	@test -f $(HANDOFF_DATABASE) || { echo "handoff: $(HANDOFF_DATABASE) does not exist"; exit 1; }
	@test -f $(HANDOFF_GDS) || { echo "handoff: $(HANDOFF_GDS) does not exist"; exit 1; }
	@for corner in SS TT FF; do test -f $(HANDOFF_PARASITICS)/$$corner.spef || \
	  { echo "handoff: $(HANDOFF_PARASITICS)/$$corner.spef does not exist"; exit 1; }; done
	@mkdir -p $(HANDOFF_BUILD) $(HANDOFF_VIEWS)
	@echo "$(HANDOFF_DATABASE) (md5 $$(md5sum < $(HANDOFF_DATABASE) | cut -c 1-32))" > $(HANDOFF_BUILD)/origin.txt
	@echo "Writing the hand-off views of $$(cat $(HANDOFF_BUILD)/origin.txt)"
	$(call handoff_step,netlist_lef_pins,env $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PINS=$(HANDOFF_PINS) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl)
	$(call handoff_step,gds,cp $(HANDOFF_GDS) $(HANDOFF_BUILD)/easterly_pme.gds)
	$(call handoff_step,spef,sh -c 'for corner in SS TT FF; do cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_BUILD)/easterly_pme_$$corner.spef; done')
	$(call handoff_step,sdc_func_SS,env $(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_PARASITICS)/SS.spef \
	  HANDOFF_SDC=$(HANDOFF_VIEWS)/easterly_pme_func.sdc HANDOFF_MODEL_SDC=$(HANDOFF_BUILD)/easterly_pme_func_SS_model.sdc \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	$(call handoff_step,sdc_shift_SS,env $(HANDOFF_ENV) HANDOFF_MODE=shift HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_PARASITICS)/SS.spef \
	  HANDOFF_SDC=$(HANDOFF_VIEWS)/easterly_pme_shift.sdc $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	$(call handoff_step,sdc_func_FF,env $(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_CORNER=fast HANDOFF_SPEF=$(HANDOFF_PARASITICS)/FF.spef \
	  HANDOFF_SDC=$(HANDOFF_BUILD)/easterly_pme_func_FF.sdc HANDOFF_MODEL_SDC=$(HANDOFF_BUILD)/easterly_pme_func_FF_model.sdc \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	$(call handoff_step,liberty_SS,env $(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_PARASITICS)/SS.spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_BUILD)/easterly_pme_func_SS_model.sdc HANDOFF_LIBERTY=$(HANDOFF_BUILD)/easterly_pme_SS.lib \
	  HANDOFF_EARLY_LIBERTY=$(HANDOFF_BUILD)/easterly_pme_SS_early.lib \
	  $(HANDOFF_OPENROAD) flow/handoff_model.tcl)
	$(call handoff_step,liberty_FF,env $(HANDOFF_ENV) HANDOFF_CORNER=fast HANDOFF_SPEF=$(HANDOFF_PARASITICS)/FF.spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_BUILD)/easterly_pme_func_FF_model.sdc HANDOFF_LIBERTY=$(HANDOFF_BUILD)/easterly_pme_FF.lib \
	  HANDOFF_EARLY_LIBERTY=$(HANDOFF_BUILD)/easterly_pme_FF_early.lib \
	  $(HANDOFF_OPENROAD) flow/handoff_model.tcl)

handoff_checks: handoff_check_lef handoff_check_gds handoff_check_pins handoff_check_liberty_SS handoff_check_liberty_FF \
  handoff_check_sdf_SS handoff_check_sdf_FF

# The LEF check first writes the database's pins for the GDS check, which runs after it
handoff_check_lef:
	$(call handoff_check,lef,env CHECK_DATABASE=$(HANDOFF_DATABASE) CHECK_LEF=$(HANDOFF_LEF) \
	  CHECK_DUMP=$(HANDOFF_CHECKS)/database_pins.tsv $(HANDOFF_OPENROAD) scripts/check_handoff_lef.tcl)

handoff_check_gds:
	$(call handoff_check,gds,$(PYTHON_EXE) scripts/check_handoff_gds.py --gds $(HANDOFF_BUILD)/easterly_pme.gds \
	  --database-pins $(HANDOFF_CHECKS)/database_pins.tsv --layers $(HANDOFF_LAYERS))

handoff_check_pins:
	$(call handoff_check,pins,python3 scripts/check_handoff_pins.py --order $(HANDOFF_PINS) --lef $(HANDOFF_LEF))

handoff_check_liberty_SS handoff_check_liberty_FF: handoff_check_liberty_%:
	$(call handoff_check,liberty_$*,python3 scripts/check_handoff_liberty.py --liberty $(HANDOFF_BUILD)/easterly_pme_$*.lib \
	  --early-liberty $(HANDOFF_BUILD)/easterly_pme_$*_early.lib \
	  --corner $(if $(filter SS,$*),slow,fast) --database $(HANDOFF_DATABASE) --spef $(HANDOFF_PARASITICS)/$*.spef \
	  --flat $(HANDOFF_CHECKS)/flat_$* --work $(HANDOFF_CHECKS)/wrapper_$* --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --openroad $(OPENROAD) --sta $(HANDOFF_STA) --threads $(HANDOFF_THREADS))

# The SDF check reads the late SDF of each abstract in OpenSTA, which lists every entry without an arc
handoff_check_sdf_SS handoff_check_sdf_FF: handoff_check_sdf_%:
	$(call handoff_check,sdf_$*,env CHECK_CORNER=$(if $(filter SS,$*),slow,fast) CHECK_SDF=$(HANDOFF_BUILD)/model_$*_late.sdf \
	  CHECK_NETLIST=$(HANDOFF_BUILD)/easterly_pme.v CHECK_SDC=$(HANDOFF_BUILD)/easterly_pme_func_$*_model.sdc \
	  CHECK_OUT=$(HANDOFF_CHECKS)/sdf_$* $(HANDOFF_STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/check_handoff_sdf.tcl)

# Bad inputs
# The Liberty cases reuse the flat timing of the SS check and time only the wrapper. OpenSTA pairs
# the late and early views arc by arc and refuses an arc that only one of them has.
handoff_bad_inputs:
	$(call handoff_bad_input,lef_pin_moved,LEF abstract with host_in_valid moved one M4 track north,\
	  rm -f $(HANDOFF_BAD)/lef_pin_moved.lef && \
	  patch -s -o - -r - $(HANDOFF_LEF) tests/cases/handoff_lef_pin_moved.patch > $(HANDOFF_BAD)/lef_pin_moved.lef && \
	  env CHECK_DATABASE=$(HANDOFF_DATABASE) CHECK_LEF=$(HANDOFF_BAD)/lef_pin_moved.lef $(HANDOFF_OPENROAD) scripts/check_handoff_lef.tcl,\
	  ^FAIL pin shapes and layers: 1 of)
	$(call handoff_bad_input,lef_hole,LEF abstract with a 1 um hole in its M2 obstruction,\
	  python3 tests/cases/handoff_lef_hole.py --lef $(HANDOFF_LEF) --out $(HANDOFF_BAD)/lef_hole.lef && \
	  env CHECK_DATABASE=$(HANDOFF_DATABASE) CHECK_LEF=$(HANDOFF_BAD)/lef_hole.lef $(HANDOFF_OPENROAD) scripts/check_handoff_lef.tcl,\
	  ^FAIL M2: .* 1.00 um2 open)
	$(call handoff_bad_input,gds_pin_moved,GDS with host_in_valid moved one M4 track north,\
	  $(PYTHON_EXE) tests/cases/handoff_gds_pin_moved.py --gds $(HANDOFF_BUILD)/easterly_pme.gds --out $(HANDOFF_BAD)/gds_pin_moved.gds && \
	  $(PYTHON_EXE) scripts/check_handoff_gds.py --gds $(HANDOFF_BAD)/gds_pin_moved.gds \
	    --database-pins $(HANDOFF_CHECKS)/database_pins.tsv --layers $(HANDOFF_LAYERS),\
	  ^FAIL pin shapes and layers: 1 of)
	$(call handoff_bad_input,pins_swapped,pin order with two east-edge rows swapped,\
	  rm -f $(HANDOFF_BAD)/pins_swapped.csv && \
	  patch -s -o - -r - $(HANDOFF_PINS) tests/cases/handoff_pins_swapped.patch > $(HANDOFF_BAD)/pins_swapped.csv && \
	  python3 scripts/check_handoff_pins.py --order $(HANDOFF_BAD)/pins_swapped.csv --lef $(HANDOFF_LEF),\
	  ^FAIL rows in order along their edges: 1 out of order)
	$(call handoff_bad_input,liberty_slowed,SS abstract with the clock-to-output arc of host_out_valid 300 ps slower,\
	  rm -f $(HANDOFF_BAD)/liberty_slowed.lib && \
	  python3 tests/cases/handoff_liberty_bad.py --case slowed --liberty $(HANDOFF_BUILD)/easterly_pme_SS.lib --out $(HANDOFF_BAD)/liberty_slowed.lib && \
	  python3 scripts/check_handoff_liberty.py --liberty $(HANDOFF_BAD)/liberty_slowed.lib \
	    --early-liberty $(HANDOFF_BUILD)/easterly_pme_SS_early.lib --corner slow \
	    --database $(HANDOFF_DATABASE) --spef $(HANDOFF_PARASITICS)/SS.spef --flat $(HANDOFF_CHECKS)/flat_SS \
	    --work $(HANDOFF_BAD)/liberty_slowed --tolerance-ps $(HANDOFF_TOLERANCE_PS) --openroad $(OPENROAD) --sta $(HANDOFF_STA) \
	    --threads $(HANDOFF_THREADS),\
	  ^FAIL host output setup)
	$(call handoff_bad_input,liberty_removed,early SS abstract without the hold arc of tun_in_data[22],\
	  rm -f $(HANDOFF_BAD)/liberty_removed.lib && \
	  python3 tests/cases/handoff_liberty_bad.py --case removed --liberty $(HANDOFF_BUILD)/easterly_pme_SS_early.lib --out $(HANDOFF_BAD)/liberty_removed.lib && \
	  python3 scripts/check_handoff_liberty.py --liberty $(HANDOFF_BUILD)/easterly_pme_SS.lib \
	    --early-liberty $(HANDOFF_BAD)/liberty_removed.lib --corner slow \
	    --database $(HANDOFF_DATABASE) --spef $(HANDOFF_PARASITICS)/SS.spef --flat $(HANDOFF_CHECKS)/flat_SS \
	    --work $(HANDOFF_BAD)/liberty_removed --tolerance-ps $(HANDOFF_TOLERANCE_PS) --openroad $(OPENROAD) --sta $(HANDOFF_STA) \
	    --threads $(HANDOFF_THREADS),\
	  ^Warning 1111: .*tun_in_data\[22\] timing group hold not found)
	$(call handoff_bad_input,sdf_cond_apart,late SS SDF with the delay conditions of one clock gate spelled with blanks,\
	  python3 tests/cases/handoff_sdf_cond_apart.py --sdf $(HANDOFF_BUILD)/model_SS_late.sdf --out $(HANDOFF_BAD)/sdf_cond_apart.sdf \
	    --instance 'u_h2t_store.bank_half[0].staging.slot[0].gate.gate' && \
	  env CHECK_CORNER=slow CHECK_SDF=$(HANDOFF_BAD)/sdf_cond_apart.sdf CHECK_NETLIST=$(HANDOFF_BUILD)/easterly_pme.v \
	    CHECK_SDC=$(HANDOFF_BUILD)/easterly_pme_func_SS_model.sdc CHECK_OUT=$(HANDOFF_BAD)/sdf_cond_apart \
	    $(HANDOFF_STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/check_handoff_sdf.tcl,\
	  ^FAIL entries without an arc on a port arc: 1 of 1)
	@echo "Every bad input failed as it should"
