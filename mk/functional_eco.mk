# release 1.0 rebuilt from its own commit, the start of the functional ECO of release 1.1

# This file is read before mk/flow.mk, so paths that rules depend on are built
# from BUILD here rather than from the flow's variables.
RELEASE_COMMIT := 280eeba
RELEASE_DIR := $(BUILD)/release_1_0
RELEASE_LAYOUT := $(RELEASE_DIR)/build/layout
RELEASE_STAMP := $(RELEASE_DIR)/6_final.sha256
# the release ran at 8 threads, and its routed DEF is reproduced only at that count
RELEASE_THREADS := 8

.PHONY: release-1-0

# fails unless the routed DEF matches the release run's checksum
release-1-0: $(RELEASE_STAMP)

$(RELEASE_STAMP): runs/release_1_0.sha256 scripts/rebuild_release.sh
	bash scripts/rebuild_release.sh $(RELEASE_COMMIT) runs/release_1_0.sha256 $(RELEASE_DIR) $(RELEASE_THREADS)
