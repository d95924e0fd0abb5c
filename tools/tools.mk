# synthesis and layout commands; the scripts they run stand in tools/ and flow/

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
SDC_DIR ?= constraints
SYNTH_SDC ?= $(firstword $(wildcard $(SDC_DIR)/flow.sdc) $(SDC_DIR)/func_A.sdc)
RTL_FILES ?= rtl/files.f
MACROS := fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64
MODE_SDCS := $(foreach mode,func_A func_B scan_shift,$(SDC_DIR)/$(mode).sdc)

export TOP PLATFORM_DIR THREADS SDC_DIR LAYOUT_DIR
export FLOW_HOOKS := tools/hooks
export NETLIST := $(SYNTH_DIR)/$(TOP).v

RTL_SOURCES := $(shell sed -e 's://.*::; s:#.*::' $(RTL_FILES) 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/modes.tcl flow/hooks.tcl flow/timing_report.tcl \
    $(wildcard tools/hooks/*.tcl) $(MODE_SDCS)
LAYPNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit

.PHONY: synth floorplan place

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(RTL_FILES) $(RTL_SOURCES) $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	MACROS="$(MACROS)" SYNTH_DIR=$(SYNTH_DIR) RTL_FILES=$(RTL_FILES) SYNTH_SDC=$(SYNTH_SDC) \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log \
	    | tee $(SYNTH_DIR)/cell_count.txt

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON)
	mkdir -p $(LAYOUT_DIR)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/1_floorplan.log; exit 1; }

place: $(LAYOUT_DIR)/2_3_placed.odb

$(LAYOUT_DIR)/2_1_global.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/global_place.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/2_1_global.log flow/global_place.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/2_1_global.log; exit 1; }

$(LAYOUT_DIR)/2_2_stitched.odb: $(LAYOUT_DIR)/2_1_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/2_2_stitched.log flow/scan_stitch.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/2_2_stitched.log; exit 1; }

$(LAYOUT_DIR)/2_3_placed.odb: $(LAYOUT_DIR)/2_2_stitched.odb flow/place.tcl $(FLOW_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/2_3_placed.log flow/place.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/2_3_placed.log; exit 1; }
