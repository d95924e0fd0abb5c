# releases rebuilt from their own commits, each held to its release run's DEF checksum

# the releases ran at 8 threads, and their routed DEFs are reproduced only at that count
RELEASE_THREADS := 8

RELEASE_1_0_COMMIT := 280eeba
RELEASE_1_0_DIR := $(BUILD)/release_1_0
RELEASE_1_0_STAMP := $(RELEASE_1_0_DIR)/6_final.sha256

.PHONY: release-1-0

release-1-0: $(RELEASE_1_0_STAMP)

$(RELEASE_1_0_STAMP): runs/release_1_0.sha256 scripts/rebuild_release.sh
	bash scripts/rebuild_release.sh $(RELEASE_1_0_COMMIT) $< $(RELEASE_1_0_DIR) \
	    layout/6_final.odb layout/6_final.def $(RELEASE_THREADS)
