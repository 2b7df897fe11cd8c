# Skew-schedule and cell-share reports

FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
PYTHON ?= python3

# Choose the database and parasitics
# The SPEF is the final stage's. For a database from before routing, give REPORT_SPEF= so that
# placement estimates are used, and REPORT_AFTER_HOLD_REPAIR=0 before post_clock.
REPORT_DATABASE ?= $(FLOW_BUILD)/final.odb
REPORT_SPEF ?= $(FLOW_BUILD)/final.spef
REPORT_DIR ?= $(FLOW_BUILD)/reports
REPORT_AFTER_HOLD_REPAIR ?= 1
REPORT_THREADS ?= 4

# Choose the ECO's round records and its first extraction for the untouched-path check
UNTOUCHED_ROUNDS ?= $$(ls $(FLOW_BUILD)/eco/round_*.txt)
UNTOUCHED_FIRST_SPEF ?= $(FLOW_BUILD)/route.spef

# Choose a tree database for bad inputs
REPORT_CASE_DATABASE ?= $(FLOW_BUILD)/clock.odb
REPORT_CASE_DIR ?= $(REPORT_DIR)/bad_inputs

.PHONY: skew_schedule cell_shares eco_untouched report_bad_inputs

# Report the skew schedule at SS and FF
# The targets judge the database as it stands and never rebuild it.
skew_schedule:
	$(PYTHON) scripts/skew_schedule.py --database $(REPORT_DATABASE) --spef "$(REPORT_SPEF)" \
	  --report $(REPORT_DIR)/skew_schedule.rpt --openroad $(OPENROAD) --threads $(REPORT_THREADS)

# Report the hold-buffer and SLVT shares
cell_shares:
	@mkdir -p $(REPORT_DIR)
	@echo "Running cell_shares on $(REPORT_DATABASE)"
	@SHARES_DATABASE=$(REPORT_DATABASE) SHARES_AFTER_HOLD_REPAIR=$(REPORT_AFTER_HOLD_REPAIR) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/cell_shares.tcl > $(REPORT_DIR)/cell_shares.log 2>&1; \
	  status=$$?; \
	  grep -E '^(Cell shares|PASS|FAIL|Error|\[ERROR)' $(REPORT_DIR)/cell_shares.log | tee $(REPORT_DIR)/cell_shares.rpt; \
	  exit $$status

# Compare the paths that the ECO left alone with their recorded slack
eco_untouched:
	@mkdir -p $(REPORT_DIR)
	@echo "Running eco_untouched on $(REPORT_DATABASE)"
	@UNTOUCHED_ROUNDS="$(UNTOUCHED_ROUNDS)" UNTOUCHED_FIRST_SPEF=$(UNTOUCHED_FIRST_SPEF) \
	  UNTOUCHED_DATABASE=$(REPORT_DATABASE) UNTOUCHED_SPEF=$(REPORT_SPEF) UNTOUCHED_REPORT=$(REPORT_DIR)/eco_untouched.rpt FLOW_THREADS=$(REPORT_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(REPORT_THREADS) scripts/eco_untouched.tcl > $(REPORT_DIR)/eco_untouched.log 2>&1; \
	  status=$$?; \
	  grep -E '^(Untouched paths|PASS|FAIL|Error|\[ERROR)' $(REPORT_DIR)/eco_untouched.log; \
	  exit $$status

# Show each report failing on a bad input
# Each run must fail with the line named after it, and the target fails if one passes.
report_bad_inputs:
	@mkdir -p $(REPORT_CASE_DIR)
	@echo "Bad input: skew schedule with a macro offset 60 ps off the plan"
	@! $(PYTHON) scripts/skew_schedule.py --database $(REPORT_CASE_DATABASE) --spef "" \
	  --plan tests/cases/skew_wrong_offset.tcl --report $(REPORT_CASE_DIR)/wrong_offset.rpt \
	  --openroad $(OPENROAD) --threads $(REPORT_THREADS) > $(REPORT_CASE_DIR)/wrong_offset.out 2>&1
	@grep '^FAIL core_macros offset from its plan' $(REPORT_CASE_DIR)/wrong_offset.out
	@echo "Bad input: skew schedule with no group for the SRAM clock pins"
	@! $(PYTHON) scripts/skew_schedule.py --database $(REPORT_CASE_DATABASE) --spef "" \
	  --plan tests/cases/skew_missing_group.tcl --report $(REPORT_CASE_DIR)/missing_group.rpt \
	  --openroad $(OPENROAD) --threads $(REPORT_THREADS) > $(REPORT_CASE_DIR)/missing_group.out 2>&1
	@grep 'is in no group' $(REPORT_CASE_DIR)/missing_group.out
	@echo "Bad input: spoilt skew-schedule figures"
	@$(PYTHON) tests/cases/skew_figures.py
	@echo "Bad input: cell shares on a database from before hold repair, judged as one after it"
	@! SHARES_DATABASE=$(REPORT_CASE_DATABASE) SHARES_AFTER_HOLD_REPAIR=1 \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/cell_shares.tcl > $(REPORT_CASE_DIR)/no_hold.out 2>&1
	@grep '^FAIL hold buffers present after hold repair' $(REPORT_CASE_DIR)/no_hold.out
	@echo "Bad input: cell shares with the SLVT limit tightened to 5%"
	@! SHARES_DATABASE=$(REPORT_CASE_DATABASE) SHARES_AFTER_HOLD_REPAIR=0 SHARES_SLVT_LIMIT=5 \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/cell_shares.tcl > $(REPORT_CASE_DIR)/slvt_limit.out 2>&1
	@grep '^FAIL SLVT' $(REPORT_CASE_DIR)/slvt_limit.out
	@echo "Bad input: cell shares with the SLVT limit loosened to 50%"
	@! SHARES_DATABASE=$(REPORT_CASE_DATABASE) SHARES_AFTER_HOLD_REPAIR=0 SHARES_SLVT_LIMIT=50 \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/cell_shares.tcl > $(REPORT_CASE_DIR)/slvt_loose.out 2>&1
	@grep 'SHARES_SLVT_LIMIT is 50' $(REPORT_CASE_DIR)/slvt_loose.out
	@echo "Bad input: untouched ECO paths from a record that names a missing endpoint"
	@! UNTOUCHED_ROUNDS=tests/cases/eco_round_missing_endpoint.txt UNTOUCHED_FIRST_SPEF=$(UNTOUCHED_FIRST_SPEF) \
	  UNTOUCHED_DATABASE=$(REPORT_DATABASE) \
	  UNTOUCHED_SPEF=$(REPORT_SPEF) UNTOUCHED_REPORT=$(REPORT_CASE_DIR)/untouched_missing.rpt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(REPORT_THREADS) scripts/eco_untouched.tcl > $(REPORT_CASE_DIR)/untouched_missing.out 2>&1
	@grep 'has no startpoint or endpoint' $(REPORT_CASE_DIR)/untouched_missing.out
	@echo "Bad input: untouched ECO paths judged with no change allowed"
	@! UNTOUCHED_ROUNDS="$(UNTOUCHED_ROUNDS)" UNTOUCHED_FIRST_SPEF=$(UNTOUCHED_FIRST_SPEF) \
	  UNTOUCHED_DATABASE=$(REPORT_DATABASE) UNTOUCHED_SPEF=$(REPORT_SPEF) UNTOUCHED_REPORT=$(REPORT_CASE_DIR)/untouched_strict.rpt UNTOUCHED_TOLERANCE=0 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(REPORT_THREADS) scripts/eco_untouched.tcl > $(REPORT_CASE_DIR)/untouched_strict.out 2>&1
	@grep '^FAIL untouched paths lost more than 0' $(REPORT_CASE_DIR)/untouched_strict.out
	@echo "Every bad input failed as it should"

# Report the worst input's setup at SS and hold at FF on the final database
# One corner is read per session, as sign-off reads them.
.PHONY: port_timing
port_timing:
	@mkdir -p $(REPORT_DIR)
	@for corner in slow fast; do \
	  echo "Running port_timing at $$corner on $(REPORT_DATABASE)"; \
	  PORT_DATABASE=$(REPORT_DATABASE) PORT_SPEF=$(REPORT_SPEF) PORT_CORNER=$$corner \
	    PORT_REPORT=$(REPORT_DIR)/port_timing_$$corner.rpt $(OPENROAD) -no_init -no_splash -exit -threads $(REPORT_THREADS) \
	    scripts/port_timing.tcl > $(REPORT_DIR)/port_timing_$$corner.log 2>&1 || \
	    { tail -n 5 $(REPORT_DIR)/port_timing_$$corner.log; exit 1; }; \
	  grep '^Port timing: .* inputs' $(REPORT_DIR)/port_timing_$$corner.log; \
	done
