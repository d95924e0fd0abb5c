# Metal-only ECOs on a copy of release 2.1's routed database: each is an RTL
# patch and a list of ECO points in eco/NAME/, and its layout goes to
# $(BUILD)/eco/NAME/layout. The synthesis, mapping and layout commands stand
# in tools/eco.mk.

ECOS := release_2_1_1
ECO_REACH := 24
ECO_START_DIR := $(BUILD)/layout
ECO_START_DEF := $(ECO_START_DIR)/6_final.def
ECO_START_ODB := $(ECO_START_DIR)/6_final.odb
ECO_RTL_SOURCES := $(shell sed -e '/^\s*$$/d' rtl/files.f)
ECO_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
ECO_LEFS = $(FLOW_LEFS)

# Release 2.1's base build from main's files must give its release run's
# final DEF (at 8 threads), or no ECO starts from it.
RELEASE_2_1_STAMP := $(ECO_START_DIR)/6_final.sha256

.PHONY: release-2-1 $(foreach eco,$(ECOS),eco-$(eco))

release-2-1: $(RELEASE_2_1_STAMP)

$(RELEASE_2_1_STAMP): $(ECO_START_ODB) runs/release_2_1.sha256
	@expected=$$(awk '$$2 == "6_final.def" { print $$1 }' runs/release_2_1.sha256); \
	actual=$$(sha256sum $(ECO_START_DEF) | awk '{ print $$1 }'); \
	if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
	    echo "release 2.1: FAIL final DEF sha256 $$actual, expected $${expected:-none}"; exit 1; fi; \
	echo "$$actual  6_final.def" > $@; \
	echo "release 2.1: PASS final DEF sha256 $$actual"

# the RTL copy with the ECO's patch, its file list, and a design description that names it
$(BUILD)/eco/%/src/rtl/files.f: eco/%/rtl.patch rtl/files.f $(ECO_RTL_SOURCES) design.json
	rm -rf $(BUILD)/eco/$*/src
	mkdir -p $(BUILD)/eco/$*/src
	cp -r rtl $(BUILD)/eco/$*/src/rtl
	patch -s -p1 -d $(BUILD)/eco/$*/src --no-backup-if-mismatch < eco/$*/rtl.patch
	sed -e '/^\s*$$/d' -e 's:^rtl/:$(abspath $(BUILD))/eco/$*/src/rtl/:' rtl/files.f > $@.tmp
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [line.strip() for line in open(sys.argv[1]) if line.strip()]; \
	  open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")' $@.tmp $(BUILD)/eco/$*/src/design.json
	mv $@.tmp $@

# cones of the listed points, as plain logic for the mapping onto spare kinds
$(BUILD)/eco/%/cone.v $(BUILD)/eco/%/plan.json $(BUILD)/eco/%/kinds.txt &: $(BUILD)/eco/%/synth/$(TOP).v \
    eco/%/points.txt $(RELEASE_2_1_STAMP) scripts/eco_spares.py scripts/verilog_netlist.py flow/settings.tcl
	python3 scripts/eco_spares.py cones $< $(ECO_START_DEF) --points eco/$*/points.txt --top $(TOP) \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	    --settings flow/settings.tcl --cone $(BUILD)/eco/$*/cone.v --plan $(BUILD)/eco/$*/plan.json \
	    --kinds $(BUILD)/eco/$*/kinds.txt

# each mapped gate and new register on the nearest free spare of its kind
$(BUILD)/eco/%/patch.txt $(BUILD)/eco/%/spares_used.tsv &: $(BUILD)/eco/%/mapped.v $(BUILD)/eco/%/plan.json \
    scripts/eco_spares.py
	python3 scripts/eco_spares.py assign $(ECO_START_DEF) --plan $(BUILD)/eco/$*/plan.json --mapped $< \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --settings flow/settings.tcl --reach $(ECO_REACH) \
	    --out $(BUILD)/eco/$*/patch.txt --report $(BUILD)/eco/$*/spares_used.tsv

$(BUILD)/eco/%/layout/6_final.gds: $(BUILD)/eco/%/layout/6_final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py $(BUILD)/eco/$*/layout/6_final.def $@ --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS),--cells $(gds)) --allow-empty 'fake.*'

# spares used, nets rerouted and the masks that change
$(BUILD)/eco/%/layout/eco_report.txt: $(BUILD)/eco/%/layout/6_final.odb $(BUILD)/eco/%/spares_used.tsv \
    scripts/eco_report.py
	python3 scripts/eco_report.py $(ECO_START_DEF) $(BUILD)/eco/$*/layout/6_final.def \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) --used $(BUILD)/eco/$*/spares_used.tsv --out $@

$(foreach eco,$(ECOS),$(eval eco-$(eco): $(BUILD)/eco/$(eco)/layout/6_final.gds $(BUILD)/eco/$(eco)/layout/eco_report.txt))

.NOTINTERMEDIATE: $(foreach eco,$(ECOS),$(BUILD)/eco/$(eco)/src/rtl/files.f $(BUILD)/eco/$(eco)/synth/$(TOP).v \
    $(BUILD)/eco/$(eco)/cone.v $(BUILD)/eco/$(eco)/mapped.v $(BUILD)/eco/$(eco)/patch.txt \
    $(BUILD)/eco/$(eco)/plan.json $(BUILD)/eco/$(eco)/kinds.txt $(BUILD)/eco/$(eco)/spares_used.tsv \
    $(BUILD)/eco/$(eco)/layout/6_final.odb)

# Sign-off configuration of each ECO, made from the main one. It holds the
# layers that the ECO report leaves untouched, so the change may touch only
# the others.
ECO_CONFIG_release_2_1_1 := signoff/$(TOP)_2_1_1.toml
ECO_LAYERS_release_2_1_1 := V7,M8,V8,M9
ECO_ARGS_release_2_1_1 := --bench 'revision_tb:tests/revision_tb.sv:+revision=00002101' \
    --drop-source u_lane_buffer.u_follower.resetting --drop-source u_dp_tx.u_read.u_flush_follower.resetting
ECO_REASON_release_2_1_1 := release 2.1.1, metal revision 1 of release 2.1: the resetting flag of each flush follower set by its reset at once on spare registers with asynchronous set (design review, F13), and bit 0 of the metal revision on its tie-high cell

.PHONY: eco-configs

eco-configs: $(foreach eco,$(ECOS),$(ECO_CONFIG_$(eco)))

define eco_config_rule
$(ECO_CONFIG_$(1)): signoff/$(TOP).toml scripts/eco_config.py mk/eco.mk eco/$(1)/signoff.toml
	python3 scripts/eco_config.py $$< --eco $(1) --start $(ECO_START_DEF) --layers $(ECO_LAYERS_$(1)) \
	    --reason '$(ECO_REASON_$(1))' $(ECO_ARGS_$(1)) --extra eco/$(1)/signoff.toml -o $$@
endef
$(foreach eco,$(ECOS),$(eval $(call eco_config_rule,$(eco))))

# Sign-off, the project checks, the views and the power runs judge release
# 2.1.1 unless RELEASE=2.1, in a make of their own whose folders all lie under
# the ECO's. The ECO's routed database and netlist are held as built there.
RELEASE ?= 2.1.1
RELEASE_ECO_2.1.1 := release_2_1_1
RELEASE_ECO := $(RELEASE_ECO_$(RELEASE))
ifeq ($(filter 2.1 2.1.1,$(RELEASE)),)
$(error RELEASE is $(RELEASE); this tree builds 2.1.1 and 2.1)
endif
ECO_DELEGATE := $(and $(RELEASE_ECO),$(filter-out command line,$(origin LAYOUT_DIR)))
ECO_DIR := $(BUILD)/eco/$(RELEASE_ECO)
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_BASE_NETLIST := $(BUILD)/checks/release_2_1/6_final.v
ECO_MAKE_ARGS = LAYOUT_DIR=$(ECO_LAYOUT) SYNTH_DIR=$(ECO_DIR)/synth VIEWS_DIR=$(ECO_DIR)/views \
    CHECKS_DIR=$(ECO_DIR)/checks RATE_SWITCH_DIR=$(ECO_DIR)/rate_switch POWER_DIR=$(ECO_DIR)/power \
    SIGNOFF_CONFIG=$(ECO_CONFIG_$(RELEASE_ECO)) SIGNOFF_OUT=$(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG_$(RELEASE_ECO)))) \
    POWER_DESIGN=$(ECO_DIR)/src/design.json POWER_SYNTH=$(ECO_DIR)/synth POWER_LAYOUT=$(ECO_LAYOUT) \
    POWER_B_OUT=$(BUILD)/signoff/power_b_2_1_1 POWER_A_OUT=$(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG_$(RELEASE_ECO)))) \
    CHECK_DEF=$(ECO_START_DIR)/2_2_stitched.def SPARES_DEF=$(ECO_LAYOUT)/6_final.def \
    SPARES_USED=$(ECO_DIR)/spares_used.tsv SCAN_ENABLE_DEF=$(ECO_LAYOUT)/6_final.def \
    SCAN_ENABLE_SPEF=$(ECO_LAYOUT)/6_final.spef REVISION_EXPECTED=00002101 \
    FLUSH_RTL_FILES=$(ECO_DIR)/src/rtl/files.f FLUSH_DIR=$(ECO_DIR)/bench_flush \
    EXTRA_PROJECT_CHECKS='check-flush-start-early check-flush-start-netlist check-eco-base-fails' \
    -o $(ECO_LAYOUT)/6_final.odb -o $(ECO_DIR)/synth/$(TOP).v -o $(ECO_DIR)/src/rtl/files.f
ECO_DELEGATED := signoff project-checks views check-views routed-image spare-image power-b power-scan \
    power-breakdown clock-generation-report
ECO_READY = release-2-0 eco-$(RELEASE_ECO) $(ECO_CONFIG_$(RELEASE_ECO)) $(ECO_BASE_NETLIST)

# The flush start check and the revision read of 2.1.1 each fail on release
# 2.1's routed netlist.
.PHONY: check-eco-base-fails

check-eco-base-fails: $(ECO_BASE_NETLIST)
	$(call expect_failure,flush_start_release_2_1,$(MAKE) --no-print-directory check-flush-start-netlist \
	    FLUSH_START_NETLIST=$(ECO_BASE_NETLIST) FLUSH_START_DIR=$(CHECKS_DIR)/flush_start_release_2_1,\
	    FAIL flush_start_early: at)
	$(call expect_failure,revision_release_2_1,$(MAKE) --no-print-directory check-revision \
	    REVISION_NETLIST=$(ECO_BASE_NETLIST) CHECKS_DIR=$(CHECKS_DIR)/revision_release_2_1,\
	    FAIL revision: REVISION reads 00002100)
