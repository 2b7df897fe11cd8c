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
