# releases rebuilt from their own commits, each held to its release run's DEF checksum

# the releases ran at 8 threads, and their routed DEFs are reproduced only at that count
RELEASE_THREADS := 8

RELEASE_1_0_COMMIT := 280eeba
RELEASE_1_0_DIR := $(BUILD)/release_1_0
RELEASE_1_0_STAMP := $(RELEASE_1_0_DIR)/6_final.sha256

# release 1.1 is the functional ECO of its commit, which rebuilds release 1.0 inside its own tree
RELEASE_1_1_COMMIT := 57df580
RELEASE_1_1_DIR := $(BUILD)/release_1_1
RELEASE_1_1_STAMP := $(RELEASE_1_1_DIR)/6_final.sha256
RELEASE_1_1_DEF := $(RELEASE_1_1_DIR)/build/eco/layout/6_final.def

RELEASE_2_0_COMMIT := 05dd620
RELEASE_2_0_DIR := $(BUILD)/release_2_0
RELEASE_2_0_STAMP := $(RELEASE_2_0_DIR)/6_final.sha256
RELEASE_2_0_DEF := $(RELEASE_2_0_DIR)/build/layout/6_final.def

.PHONY: release-1-0 release-1-1 release-2-0

release-1-0: $(RELEASE_1_0_STAMP)

release-1-1: $(RELEASE_1_1_STAMP)

release-2-0: $(RELEASE_2_0_STAMP)

$(RELEASE_1_0_STAMP): runs/release_1_0.sha256 scripts/rebuild_release.sh
	bash scripts/rebuild_release.sh $(RELEASE_1_0_COMMIT) $< $(RELEASE_1_0_DIR) \
	    layout/6_final.odb layout/6_final.def $(RELEASE_THREADS)

$(RELEASE_1_1_STAMP): runs/release_1_1.sha256 scripts/rebuild_release.sh
	bash scripts/rebuild_release.sh $(RELEASE_1_1_COMMIT) $< $(RELEASE_1_1_DIR) \
	    eco/layout/6_final.odb eco/layout/6_final.def $(RELEASE_THREADS)

$(RELEASE_2_0_STAMP): runs/release_2_0.sha256 scripts/rebuild_release.sh
	bash scripts/rebuild_release.sh $(RELEASE_2_0_COMMIT) $< $(RELEASE_2_0_DIR) \
	    layout/6_final.odb layout/6_final.def $(RELEASE_THREADS)

# The top keeps release 2.0's macros, names, orientations and places. The
# frozen check of sign-off does not compare them, since its placement item
# also holds every cell.
MACRO_CHECK_DEF ?= $(LAYOUT_DIR)/6_final.def
MACRO_CHECK_ARGS = $(foreach macro,$(MACROS),--macro $(macro)) --track-pitch 0.048

PROJECT_CHECKS += check-macros

.PHONY: check-macros

check-macros: | $(RELEASE_2_0_STAMP)
	python3 scripts/check_macros.py $(MACRO_CHECK_DEF) $(RELEASE_2_0_DEF) $(MACRO_CHECK_ARGS)
