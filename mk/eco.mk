# Metal-only ECO trials on copies of the routed database: each trial is an RTL
# patch and a list of ECO points in eco/TRIAL/, and its layout goes to
# $(BUILD)/eco/TRIAL/layout. The synthesis, mapping and layout commands stand
# in tools/eco.mk.

ECO_TRIALS := metal_revision flush_start
ECO_REACH := 24
ECO_START_DEF := $(BUILD)/layout/6_final.def
ECO_START_ODB := $(BUILD)/layout/6_final.odb
ECO_RTL_SOURCES := $(shell sed -e '/^\s*$$/d' rtl/files.f)
ECO_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
ECO_LEFS = $(FLOW_LEFS)

.PHONY: eco-trials $(foreach trial,$(ECO_TRIALS),eco-$(trial) check-eco-$(trial))

eco-trials: $(foreach trial,$(ECO_TRIALS),eco-$(trial))

# the RTL copy with the trial's patch, its file list, and a design description that names it
$(BUILD)/eco/%/src/rtl/files.f: eco/%/rtl.patch rtl/files.f $(ECO_RTL_SOURCES) design.json
	rm -rf $(BUILD)/eco/$*/src
	mkdir -p $(BUILD)/eco/$*/src
	cp -r rtl $(BUILD)/eco/$*/src/rtl
	patch -s -p1 -d $(BUILD)/eco/$*/src < eco/$*/rtl.patch
	sed -e '/^\s*$$/d' -e 's:^rtl/:$(abspath $(BUILD))/eco/$*/src/rtl/:' rtl/files.f > $@.tmp
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [line.strip() for line in open(sys.argv[1]) if line.strip()]; \
	  open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")' $@.tmp $(BUILD)/eco/$*/src/design.json
	mv $@.tmp $@

# cones of the listed points, as plain logic for the mapping onto spare kinds
$(BUILD)/eco/%/cone.v $(BUILD)/eco/%/plan.json $(BUILD)/eco/%/kinds.txt &: $(BUILD)/eco/%/synth/$(TOP).v \
    eco/%/points.txt $(ECO_START_DEF) scripts/eco_spares.py scripts/verilog_netlist.py flow/settings.tcl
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

define eco_trial_rules
eco-$(1): $(BUILD)/eco/$(1)/layout/6_final.gds $(BUILD)/eco/$(1)/layout/eco_report.txt

# the trial's own sign-off, with its frozen base layers
signoff-eco-$(1): eco-$(1)
	signoff run signoff/$(TOP)_$(1).toml $$(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(TOP)_$(1)
endef
$(foreach trial,$(ECO_TRIALS),$(eval $(call eco_trial_rules,$(trial))))

# The metal revision trial reads 0x2101 on its routed netlist, where release
# 2.1's netlist reads 0x2100 and fails the same run.
check-eco-metal_revision: $(BUILD)/eco/metal_revision/layout/6_final.v $(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-revision REVISION_EXPECTED=00002101 \
	    REVISION_NETLIST=$(BUILD)/eco/metal_revision/layout/6_final.v CHECKS_DIR=$(BUILD)/eco/metal_revision/checks
	$(call expect_failure,revision_release_2_1,$(MAKE) --no-print-directory check-revision \
	    REVISION_EXPECTED=00002101 CHECKS_DIR=$(BUILD)/eco/metal_revision/checks_base,\
	    FAIL revision: REVISION reads 00002100)

.SECONDARY: $(foreach trial,$(ECO_TRIALS),$(BUILD)/eco/$(trial)/src/rtl/files.f $(BUILD)/eco/$(trial)/synth/$(TOP).v \
    $(BUILD)/eco/$(trial)/cone.v $(BUILD)/eco/$(trial)/mapped.v $(BUILD)/eco/$(trial)/patch.txt \
    $(BUILD)/eco/$(trial)/plan.json $(BUILD)/eco/$(trial)/kinds.txt $(BUILD)/eco/$(trial)/spares_used.tsv \
    $(BUILD)/eco/$(trial)/layout/6_final.odb)

# Sign-off configurations of the trials, made from the main one. Each holds
# the layers that its ECO report leaves untouched, so the change may touch
# only the others.
ECO_LAYERS_metal_revision := V3,M4,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9
ECO_BENCH_metal_revision := --bench 'revision_tb:tests/revision_tb.sv:+revision=00002101'
ECO_REASON_metal_revision := metal revision 1 of release 2.1, a change of the wiring of one revision strap alone

ECO_LAYERS_flush_start := V7,M8,V8,M9
ECO_BENCH_flush_start := --drop-source u_lane_buffer.u_follower.resetting \
    --drop-source u_dp_tx.u_read.u_flush_follower.resetting
ECO_REASON_flush_start := the resetting flag of each flush follower set by its reset at once, on spare registers with asynchronous set, in the metal of release 2.1

.PHONY: trial-configs

trial-configs: $(foreach trial,$(ECO_TRIALS),signoff/$(TOP)_$(trial).toml)

signoff/$(TOP)_%.toml: signoff/$(TOP).toml scripts/trial_config.py mk/eco.mk $(wildcard eco/*/signoff.toml)
	python3 scripts/trial_config.py $< --trial $* --start $(ECO_START_DEF) --layers $(ECO_LAYERS_$*) \
	    --reason '$(ECO_REASON_$*)' $(ECO_BENCH_$*) $(if $(wildcard eco/$*/signoff.toml),--extra eco/$*/signoff.toml) -o $@
