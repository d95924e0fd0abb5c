# release 1.1: the functional ECO on release 1.0 rebuilt from its own commit, and its patched RTL copy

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
	bash scripts/rebuild_release.sh $(RELEASE_COMMIT) runs/release_1_0.sha256 $(RELEASE_DIR) \
	    layout/6_final.odb layout/6_final.def $(RELEASE_THREADS)

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH_FILE := eco/flush_handshake.patch
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL_FILES := $(ECO_SRC)/files.f
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_LAYOUT := $(ECO_DIR)/layout

# Sign-off, the project checks and the views judge release 1.1 unless
# RELEASE=1.0, in a make of their own whose folders all lie under ECO_DIR.
RELEASE ?= 1.1
ECO_DELEGATE := $(and $(filter 1.1,$(RELEASE)),$(filter-out command line,$(origin LAYOUT_DIR)))
ECO_MAKE_ARGS := LAYOUT_DIR=$(ECO_LAYOUT) SYNTH_DIR=$(ECO_DIR)/synth VIEWS_DIR=$(ECO_DIR)/views \
    CHECKS_DIR=$(ECO_DIR)/checks RATE_SWITCH_DIR=$(ECO_DIR)/rate_switch \
    SIGNOFF_CONFIG=signoff/$(TOP)_1_1.toml SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_1_1 \
    -o $(ECO_LAYOUT)/6_final.odb -o $(ECO_NETLIST)

.PHONY: eco-src eco-synth

eco-src: $(ECO_DESIGN)

# The copy is made afresh each time, since a half-applied patch cannot be
# applied again. The file list and the design description name the copy from
# the project's root, as sign-off and the bench read them.
$(ECO_DESIGN) $(ECO_RTL_FILES) &: $(ECO_PATCH_FILE) design.json rtl/files.f $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH_FILE)
	sed -E '/^\s*$$/d; s:^:$(ECO_SRC)/:' rtl/files.f > $(ECO_RTL_FILES)
	python3 -c 'import json, sys; design = json.load(open("design.json")); src = sys.argv[1]; \
	  design["files"] = [f"{src}/{path}" if path.startswith("rtl/") else path for path in design["files"]]; \
	  design["bench"]["files"] = [f"{src}/{path}" if path.startswith("tb/") else path for path in design["bench"]["files"]]; \
	  open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")' $(ECO_SRC) $(ECO_DESIGN)

eco-synth: $(ECO_NETLIST)

# the frozen synthesis rule and settings, on the copy's file list
ifneq ($(origin SYNTH_DIR),command line)
$(ECO_NETLIST): $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory SYNTH_DIR=$(@D) RTL_FILES=$(ECO_RTL_FILES) $@
endif

ECO_REGISTERS := flow/eco_registers.txt
ECO_CONES := $(ECO_LAYOUT)/6_3_eco_patch.txt

.PHONY: eco-patch

eco-patch: $(ECO_CONES)

# cones of the changed registers from the resynthesized netlist, tied to the release database
$(ECO_CONES): $(ECO_NETLIST) $(RELEASE_STAMP) $(ECO_REGISTERS) scripts/eco_cones.py scripts/verilog_netlist.py
	mkdir -p $(@D)
	python3 scripts/eco_cones.py $< $(RELEASE_LAYOUT)/6_final.def --registers $(ECO_REGISTERS) --top $(TOP) \
	    $(foreach lef,$(FLOW_LEFS),--lef $(lef)) -o $@

.PHONY: eco-layout eco-gds

eco-layout: $(ECO_LAYOUT)/6_final.odb

eco-gds: $(ECO_LAYOUT)/6_final.gds

# the frozen GDS rule stands for the ECO's layout when LAYOUT_DIR points at it
ifneq ($(origin LAYOUT_DIR),command line)
$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb scripts/merge_gds.py
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) -o $< $@
endif
