# layout flow: directories, checks and the layout picture; the tools' own command lines stand in tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
# the layout is built and repaired against the 1.35 GHz grade, and the other grade is judged on it
LAYOUT_GRADE := 1350
SDC_DIR ?= constraints/$(LAYOUT_GRADE)
# the one source that every grade's and mode's constraints read
SDC_SOURCES := $(wildcard constraints/*.tcl)
RTL_FILES ?= rtl/files.f
MODES := func_A func_B scan_shift
MODE_SDCS := $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)
MACROS := fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_DEF ?= $(LAYOUT_DIR)/2_2_stitched.def
IMAGE_DEF ?= $(LAYOUT_DIR)/2_3_placed.def

.PHONY: ci-flow check-floorplan test-flow layout-image signoff-early

# synthesis, floorplan, global placement and scan stitching, held to the flow checks
ci-flow: test-flow flow-check check-floorplan

check-floorplan: $(CHECK_DEF:.def=.odb)
	python3 scripts/check_floorplan.py $(CHECK_DEF) --settings flow/settings.tcl --pending signoff/pending \
	    $(foreach lef,$(FLOW_LEFS),--lef $(lef)) $(CHECK_FLOORPLAN_ARGS)

# spare cell clusters, from the global placement
$(LAYOUT_DIR)/spare_sites.tsv: $(LAYOUT_DIR)/2_1_global.odb scripts/spare_sites.py flow/settings.tcl
	python3 scripts/spare_sites.py $(LAYOUT_DIR)/2_1_global.def --settings flow/settings.tcl --out $@.tmp
	mv $@.tmp $@

test-flow:
	python3 -m pytest -q tests/flow

layout-image: $(LAYOUT_DIR)/2_3_placed.odb scripts/layout_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(IMAGE_DEF) \
	    IMAGE_FILE=$(CURDIR)/doc/images/placed.png IMAGE_RESOLUTION=0.25 \
	    openroad -exit scripts/layout_image.tcl > $(LAYOUT_DIR)/layout_image.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/layout_image.log; exit 1; }

signoff-early: $(LAYOUT_DIR)/2_2_stitched.odb $(GRADE_CONFIG_1350) $(GRADE_DESIGN_1350)
	signoff run $(GRADE_CONFIG_1350) --early $(LAYOUT_DIR)/2_2_stitched.def
