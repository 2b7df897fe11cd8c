# Period study

# Build the release RTL through placement and its repair at another core_clk period
# Only the period changes, in synthesis and in the functional constraints. The floorplan, the port
# budgets and every other setting are the release's, and each period builds in a folder of its own.
PERIOD_STUDY_PERIODS := 941 889 800
PERIOD_STUDY_THREADS ?= 4
PERIOD_STUDY_TARGETS := $(addprefix period_,$(PERIOD_STUDY_PERIODS))
PERIOD_PATHS_TARGETS := $(addprefix period_paths_,$(PERIOD_STUDY_PERIODS))

.PHONY: period_study $(PERIOD_STUDY_TARGETS) $(PERIOD_PATHS_TARGETS)

period_study: $(PERIOD_PATHS_TARGETS)

$(PERIOD_STUDY_TARGETS): period_%:
	env CORE_PERIOD_PS=$* $(MAKE) FLOW_BUILD=build/period/$* \
	  OPENROAD_ARGS="-no_init -no_splash -exit -threads $(PERIOD_STUDY_THREADS)" build/period/$*/repair.odb

# Read each period's path classes at SS into build/period/paths
$(PERIOD_PATHS_TARGETS): period_paths_%: period_%
	env CORE_PERIOD_PS=$* $(OPENROAD) -no_init -no_splash -exit -threads $(PERIOD_STUDY_THREADS) scripts/period_paths.tcl

# Read the release's path classes after placement repair and after the tree
# Both readings take the release's own period and databases, so that each stage of a release run
# has its record by class. They judge the databases as they stand and never rebuild them.
STAGE_PATHS_DIR ?= $(FLOW_BUILD)/paths
STAGE_PATHS_PERIOD := 889
STAGE_PATHS_OPENROAD := $(OPENROAD) -no_init -no_splash -exit -threads 4

.PHONY: stage_paths

stage_paths:
	env CORE_PERIOD_PS=$(STAGE_PATHS_PERIOD) PATHS_DATABASE=$(FLOW_BUILD)/repair.odb \
	  PATHS_REPORT_DIR=$(STAGE_PATHS_DIR)/repair $(STAGE_PATHS_OPENROAD) scripts/period_paths.tcl > $(STAGE_PATHS_DIR)_repair.log 2>&1 || \
	  { tail -n 5 $(STAGE_PATHS_DIR)_repair.log; exit 1; }
	env CORE_PERIOD_PS=$(STAGE_PATHS_PERIOD) PATHS_STAGE=post_clock PATHS_DATABASE=$(FLOW_BUILD)/post_clock.odb \
	  PATHS_REPORT_DIR=$(STAGE_PATHS_DIR)/post_clock $(STAGE_PATHS_OPENROAD) scripts/period_paths.tcl > $(STAGE_PATHS_DIR)_post_clock.log 2>&1 || \
	  { tail -n 5 $(STAGE_PATHS_DIR)_post_clock.log; exit 1; }
	@grep -h "^Paths: worst slack" $(STAGE_PATHS_DIR)_repair.log $(STAGE_PATHS_DIR)_post_clock.log
