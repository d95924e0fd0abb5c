# GDS, the routed layout picture and the full sign-off run; the layout stages stand in tools/

FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_GDS := $(LAYOUT_DIR)/6_final.gds
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SIGNOFF_CONFIG ?= $(GRADE_CONFIG)
SIGNOFF_OUT ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
PROJECT_CHECKS := check-floorplan $(if $(wildcard mk/checks.mk),check-skew check-insertion \
    check-vt check-scan check-xprop check-scan-enable check-spares check-revision check-flush-start-early \
    check-flush-start-netlist check-flush-start-base-fails)

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS FF
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_SCENES := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS := $(foreach scene,$(VIEW_SCENES),$(VIEWS_DIR)/$(TOP)_$(scene).lib)
VIEW_READBACKS := $(foreach scene,$(VIEW_SCENES),$(VIEWS_WORK)/$(TOP)_$(scene).readback)
PORT_TIMINGS := $(foreach scene,$(VIEW_SCENES),$(foreach view,flat model,$(VIEWS_WORK)/$(scene)_$(view).tsv))
CLOCK_LATENCIES := $(foreach scene,$(VIEW_SCENES),$(VIEWS_WORK)/$(scene)_latency.tsv)
VIEW_POWERS := $(foreach scene,$(VIEW_SCENES),$(VIEWS_WORK)/$(scene)_power.tsv)
.SECONDARY: $(foreach mode,$(MODES),$(VIEWS_WORK)/$(mode)_written.sdc $(VIEWS_WORK)/$(mode)_model.sdc)

.PHONY: gds routed-image spare-image signoff views

gds: $(FINAL_GDS)

# the SRAMs have no layout in the kit and go out as empty cells
$(FINAL_GDS): $(LAYOUT_DIR)/6_final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py $(FINAL_DEF) $@ --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(FLOW_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--cells $(gds)) --allow-empty 'fake.*'

ifeq ($(RELEASE_TREE),)
# Hand-off views for the level above, all from the routed database: GDS,
# abstract, netlists with and without fill and taps, parasitics, the
# constraints of every mode, timing models of every mode at SS and FF, each
# read back, the pin order, and the models' port timing against the flat
# netlist's.
# The layout's grade makes the other grade's views in a make of its own,
# which holds the layout as built and so would not see it change: those
# views are made anew each time.
views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_lvs.v \
    $(VIEWS_DIR)/$(TOP).spef $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_READBACKS) $(VIEWS_DIR)/$(TOP)_pins.csv \
    $(VIEWS_DIR)/port_timing.rst
ifeq ($(GRADE),$(LAYOUT_GRADE))
	rm -rf $(BUILD)/views_1125
	$(MAKE) --no-print-directory $(call grade_args,1125) $(FINAL_HOLD) views
endif

endif

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).spef: $(LAYOUT_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/6_final.spef $@

# the supply pins on M9 stay reachable from above, and every other layer is blocked
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $< $@ --netlist $(VIEWS_DIR)/$(TOP).v --top $(TOP) \
	    --supply-layer M9 --blocked-layers M1,M2,M3,M4,M5,M6,M7,M8

# plain SDC for the level above, and the same without driving cells for the timing models
$(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_WORK)/%_model.sdc: $(VIEWS_WORK)/%_written.sdc scripts/handoff_sdc.py \
    scripts/check_sdc.tcl
	python3 scripts/handoff_sdc.py $< $(VIEWS_DIR)/$(TOP)_$*.sdc $(VIEWS_WORK)/$*_model.sdc \
	    --top $(TOP) --mode $* --source $(SDC_DIR)/$*.sdc
	tclsh scripts/check_sdc.tcl $(VIEWS_DIR)/$(TOP)_$*.sdc $(VIEWS_WORK)/$*_model.sdc \
	    || { rm -f $(VIEWS_DIR)/$(TOP)_$*.sdc $(VIEWS_WORK)/$*_model.sdc; exit 1; }

# the models' port timing against the flat netlist's, and the clock latency and power of every mode
$(VIEWS_DIR)/port_timing.rst $(VIEWS_DIR)/clock_latency.rst $(VIEWS_DIR)/power.rst &: $(PORT_TIMINGS) \
    $(CLOCK_LATENCIES) $(VIEW_POWERS) scripts/view_report.py
	python3 scripts/view_report.py $(PORT_TIMINGS) --latency $(CLOCK_LATENCIES) --power $(VIEW_POWERS) \
	    --port-table $(VIEWS_DIR)/port_timing.rst --latency-table $(VIEWS_DIR)/clock_latency.rst \
	    --power-table $(VIEWS_DIR)/power.rst

ifeq ($(RELEASE_TREE),)
# the models against the flat netlist, held to the comparison's limit
.PHONY: check-views
check-views: $(VIEWS_DIR)/port_timing.rst
	python3 scripts/view_report.py $(PORT_TIMINGS) --latency $(CLOCK_LATENCIES) --power $(VIEW_POWERS) \
	    --port-table $(VIEWS_WORK)/port_timing_check.rst --latency-table $(VIEWS_WORK)/clock_latency_check.rst \
	    --power-table $(VIEWS_WORK)/power_check.rst --enforce-limit
ifeq ($(GRADE),$(LAYOUT_GRADE))
	$(MAKE) --no-print-directory $(call grade_args,1125) $(FINAL_HOLD) check-views
endif

# the final placement with the spare clusters and the revision straps marked
spare-image: $(LAYOUT_DIR)/6_final.odb scripts/spare_image.py
	mkdir -p doc/images
	python3 scripts/spare_image.py $(FINAL_DEF) $(foreach lef,$(filter-out %tech_1x_201209.lef,$(FLOW_LEFS)),--lef $(lef)) \
	    -o doc/images/spares.png

routed-image: $(LAYOUT_DIR)/6_final.odb scripts/routed_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(FINAL_DEF) \
	    IMAGE_FILE=$(CURDIR)/doc/images/routed.png IMAGE_RESOLUTION=0.4 \
	    openroad -exit scripts/routed_image.tcl > $(LAYOUT_DIR)/routed_image.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/routed_image.log; exit 1; }
endif

# The project checks judge the routed trees on extracted wires, and every
# stage is held as sign-off saw it, so that a change made meanwhile starts no
# rebuild under them.
FINAL_STAGES := $(SYNTH_DIR)/$(TOP).v $(foreach stage,1_floorplan 2_1_global 2_2_stitched 2_3_placed \
    3_cts 4_global_route 5_routed 6_1_fill 6_final,$(LAYOUT_DIR)/$(stage).odb)
FINAL_CHECKS_DIR := $(CHECKS_DIR)/final
FINAL_CHECK_ARGS := $(addprefix -o ,$(FINAL_STAGES)) CHECKS_DIR=$(FINAL_CHECKS_DIR) \
    RATE_SWITCH_NETLIST=$(FINAL_CHECKS_DIR)/6_final.v SCAN_NETLIST=$(FINAL_CHECKS_DIR)/6_final.v \
    CLOCK_TREE_DEF=$(FINAL_DEF) CLOCK_SPEF=$(LAYOUT_DIR)/6_final.spef VT_DEF=$(FINAL_DEF)

# One whole sign-off run at a time: each grade's run takes 10 to 20 minutes
# and up to 36 GB. With RECORD=1 each writes its main figures to
# runs/signoff.csv, and otherwise compares them with that file. The project's
# checks run even when sign-off fails, and any failure fails the target.
# Their folders are emptied first, since the stages are held old and nothing
# derived from them would be remade. Release 2.1 is rebuilt first, since the
# frozen check of both grades compares the hand-off with its final DEF.
SIGNOFF_RECORD := $(if $(RECORD),--record)

# make -n still runs a recipe line that calls $(MAKE), so under -n the
# sign-off command and the removal of the check folders are only printed. A
# dry run of signoff RECORD=1 once rewrote runs/signoff.csv.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

# every stage held as sign-off saw it, for the other grade's make
FINAL_HOLD = $(addprefix -o ,$(FINAL_STAGES))

ifeq ($(RELEASE_TREE),)
.PHONY: project-checks

signoff: release-2-1 $(FINAL_GDS) $(GRADE_CONFIG_1350) $(GRADE_DESIGN_1350)
	@status=0; \
	for config in $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade))); do \
	    $(if $(DRY_RUN),echo )signoff run $$config $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$$(basename $$config .toml) \
	        || status=1; \
	done; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory $(call grade_args,$(grade)) clock-generation-report \
	    || status=1;) \
	exit $$status

# Every project check on the final layout, each run to its end, and those
# whose figures follow the clock again at the other grade.
project-checks:
	@status=0; \
	$(if $(DRY_RUN),echo )rm -rf $(FINAL_CHECKS_DIR) $(RATE_SWITCH_DIR); \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $(FINAL_CHECK_ARGS) $$check || { echo "project check $$check: FAIL"; status=1; }; \
	done; \
	$(if $(filter $(LAYOUT_GRADE),$(GRADE)),$(MAKE) --no-print-directory $(call grade_args,1125) \
	    PROJECT_CHECKS='$(GRADE_CHECKS)' project-checks || status=1;) \
	exit $$status

# enable, divider and pulse-width slacks of the clock generation cells, from sign-off's tables
CLOCK_GENERATION_REPORT := $(CHECKS_DIR)/clock_generation.tsv

.PHONY: clock-generation-report

clock-generation-report:
	@mkdir -p $(dir $(CLOCK_GENERATION_REPORT))
	python3 scripts/clock_generation_report.py $(SIGNOFF_OUT) > $(CLOCK_GENERATION_REPORT)
	column -t $(CLOCK_GENERATION_REPORT)
endif
