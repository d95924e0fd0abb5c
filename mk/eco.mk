# Metal-only ECOs on a copy of release 3.1's routed database: each is an RTL
# patch and a list of ECO points in eco/NAME/, and its layout goes to
# $(BUILD)/eco/NAME/layout. The synthesis, mapping and layout commands stand
# in tools/eco.mk.

ECOS := revision_3_1_1
ECO_REACH := 24
ECO_START_DIR := $(BUILD)/layout
ECO_START_DEF := $(ECO_START_DIR)/6_final.def
ECO_START_ODB := $(ECO_START_DIR)/6_final.odb
ECO_RTL_SOURCES := $(shell sed -e '/^\s*$$/d' rtl/files.f)
ECO_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
ECO_LEFS = $(FLOW_LEFS)

.PHONY: $(foreach eco,$(ECOS),eco-$(eco))

# the RTL copy with the ECO's patch, its file list, and a design description that names it
$(BUILD)/eco/%/src/rtl/files.f: eco/%/rtl.patch rtl/files.f $(ECO_RTL_SOURCES) design_1350.json
	rm -rf $(BUILD)/eco/$*/src
	mkdir -p $(BUILD)/eco/$*/src
	cp -r rtl $(BUILD)/eco/$*/src/rtl
	patch -s -p1 -d $(BUILD)/eco/$*/src --no-backup-if-mismatch < eco/$*/rtl.patch
	sed -e '/^\s*$$/d' -e 's:^rtl/:$(abspath $(BUILD))/eco/$*/src/rtl/:' rtl/files.f > $@.tmp
	python3 -c 'import json, sys; design = json.load(open("design_1350.json")); \
	  design["files"] = [line.strip() for line in open(sys.argv[1]) if line.strip()]; \
	  open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")' $@.tmp $(BUILD)/eco/$*/src/design.json
	mv $@.tmp $@

# cones of the listed points, as plain logic for the mapping onto spare kinds
$(BUILD)/eco/%/cone.v $(BUILD)/eco/%/plan.json $(BUILD)/eco/%/kinds.txt &: $(BUILD)/eco/%/synth/$(TOP).v \
    eco/%/points.txt scripts/eco_spares.py scripts/verilog_netlist.py flow/settings.tcl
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

# Sign-off configuration of each ECO, made from the 1.35 GHz grade's. It
# holds the layers that the ECO report leaves untouched, so the change may
# touch only the others.
ECO_CONFIG_revision_3_1_1 := signoff/$(TOP)_3_1_1.toml
ECO_LAYERS_revision_3_1_1 := V3,M4,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9
ECO_ARGS_revision_3_1_1 := --bench 'revision_tb:tests/revision_tb.sv:+revision=00003101'
ECO_REASON_revision_3_1_1 := metal revision 1 of release 3.1, a trial: bit 0 of the metal revision moved to its tie-high cell by the router, on the layers that the ECO report names

.PHONY: eco-configs

eco-configs: $(foreach eco,$(ECOS),$(ECO_CONFIG_$(eco)))

define eco_config_rule
$(ECO_CONFIG_$(1)): signoff/$(TOP)_1350.toml scripts/eco_config.py mk/eco.mk eco/$(1)/signoff.toml
	python3 scripts/eco_config.py $$< --eco $(1) --start $(ECO_START_DEF) --layers $(ECO_LAYERS_$(1)) \
	    --reason '$(ECO_REASON_$(1))' $(ECO_ARGS_$(1)) --extra eco/$(1)/signoff.toml -o $$@
endef
$(foreach eco,$(ECOS),$(eval $(call eco_config_rule,$(eco))))

# Sign-off of each ECO, one whole run at a time, in a folder of its own
define eco_signoff_rule
.PHONY: signoff-eco-$(1)

signoff-eco-$(1): eco-$(1) $(ECO_CONFIG_$(1)) $(BUILD)/eco/$(1)/synth/$(TOP).v
	signoff run $(ECO_CONFIG_$(1)) $$(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG_$(1))))
endef
$(foreach eco,$(ECOS),$(eval $(call eco_signoff_rule,$(eco))))
