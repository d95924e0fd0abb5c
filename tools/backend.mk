# clock trees, routing and fill; the stage scripts stand in flow/

BACKEND_COMMON := $(FLOW_COMMON) flow/layout_settings.tcl flow/hold_report.tcl flow/sram_keepout.tcl

.PHONY: cts route fill final

cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/5_routed.odb
fill: $(LAYOUT_DIR)/6_1_fill.odb
final: $(LAYOUT_DIR)/6_final.odb

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/2_3_placed.odb flow/cts.tcl flow/port_buffers.tcl $(BACKEND_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/3_cts.log flow/cts.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/3_cts.log; exit 1; }

$(LAYOUT_DIR)/4_global_route.odb: $(LAYOUT_DIR)/3_cts.odb flow/route.tcl flow/port_buffers.tcl $(BACKEND_COMMON)
	ROUTE_STEP=global $(LAYPNR_RUN) -log $(LAYOUT_DIR)/4_global_route.log flow/route.tcl > /dev/null \
	    || { grep -E '^FAIL|Error' $(LAYOUT_DIR)/4_global_route.log; exit 1; }

$(LAYOUT_DIR)/5_routed.odb: $(LAYOUT_DIR)/4_global_route.odb flow/route.tcl flow/port_buffers.tcl $(BACKEND_COMMON)
	ROUTE_STEP=detailed $(LAYPNR_RUN) -log $(LAYOUT_DIR)/5_routed.log flow/route.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/5_routed.log; exit 1; }

$(LAYOUT_DIR)/6_1_fill.odb: $(LAYOUT_DIR)/5_routed.odb flow/finish.tcl $(BACKEND_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/6_1_fill.log flow/finish.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/6_1_fill.log; exit 1; }

# post-route repair on extracted wires, with its changes routed and filled
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_1_fill.odb flow/eco.tcl flow/port_buffers.tcl $(BACKEND_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/6_final.log flow/eco.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/6_final.log; exit 1; }
	grep '^eco:' $(LAYOUT_DIR)/6_final.log


# hand-off views, each session on the routed database or on the views made from it
VIEW_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) $(LAYPNR_RUN)

$(VIEWS_WORK)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_lvs.v &: $(LAYOUT_DIR)/6_final.odb \
    flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEW_RUN) -log $(VIEWS_WORK)/netlists.log flow/views.tcl > /dev/null \
	    || { tail -20 $(VIEWS_WORK)/netlists.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_pins.csv $(VIEWS_DIR)/$(TOP)_pins.tcl &: $(LAYOUT_DIR)/6_final.odb flow/pin_order.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEW_RUN) -log $(VIEWS_WORK)/pin_order.log flow/pin_order.tcl > /dev/null \
	    || { tail -20 $(VIEWS_WORK)/pin_order.log; exit 1; }
	grep '^pin order' $(VIEWS_WORK)/pin_order.log

$(VIEWS_WORK)/%_written.sdc: $(SDC_DIR)/%.sdc $(SDC_SOURCES) $(LAYOUT_DIR)/6_final.odb \
    flow/view_constraints.tcl flow/libraries.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW_MODE=$* VIEW_SDC=$@ $(VIEW_RUN) -log $(VIEWS_WORK)/$*_constraints.log flow/view_constraints.tcl > /dev/null \
	    || { tail -20 $(VIEWS_WORK)/$*_constraints.log; exit 1; }

$(VIEWS_WORK)/$(TOP)_%.readback: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).v flow/view_readback.tcl
	VIEW_LIB=$< VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v $(VIEW_RUN) -log $@.log flow/view_readback.tcl > /dev/null \
	    || { tail -5 $@.log; exit 1; }
	grep '^model read back' $@.log | tee $@

# For each corner: a timing model of each mode, then the port timing of that
# model and of the flat netlist with its parasitics, each in a fresh session.
define view_corner_rules
$(VIEWS_DIR)/$(TOP)_%_$(1).lib: $(VIEWS_WORK)/%_model.sdc $(LAYOUT_DIR)/6_final.odb flow/view_model.tcl \
    flow/view_libraries.tcl
	VIEW_MODE=$$* VIEW_CORNER=$(1) VIEW_SDC=$$< VIEW_LIB=$$@ \
	    $$(VIEW_RUN) -log $(VIEWS_WORK)/$$*_$(1)_model.log flow/view_model.tcl > /dev/null \
	    || { tail -20 $(VIEWS_WORK)/$$*_$(1)_model.log; exit 1; }

$(VIEWS_WORK)/%_$(1)_flat.tsv $(VIEWS_WORK)/%_$(1)_latency.tsv $(VIEWS_WORK)/%_$(1)_power.tsv: \
    $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef flow/port_timing.tcl flow/view_libraries.tcl
	VIEW_MODE=$$* VIEW_CORNER=$(1) PORT_VIEW=flat VIEW_SDC=$$< VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    VIEW_SPEF=$(VIEWS_DIR)/$(TOP).spef PORT_TIMING=$(VIEWS_WORK)/$$*_$(1)_flat.tsv \
	    CLOCK_LATENCY=$(VIEWS_WORK)/$$*_$(1)_latency.tsv VIEW_POWER=$(VIEWS_WORK)/$$*_$(1)_power.tsv \
	    $$(VIEW_RUN) -log $(VIEWS_WORK)/$$*_$(1)_flat_ports.log flow/port_timing.tcl > /dev/null \
	    || { tail -20 $(VIEWS_WORK)/$$*_$(1)_flat_ports.log; exit 1; }

$(VIEWS_WORK)/%_$(1)_model.tsv: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP)_%_$(1).lib $(VIEWS_DIR)/$(TOP).v \
    flow/port_timing.tcl flow/view_libraries.tcl
	VIEW_MODE=$$* VIEW_CORNER=$(1) PORT_VIEW=model VIEW_SDC=$$< VIEW_LIB=$(VIEWS_DIR)/$(TOP)_$$*_$(1).lib \
	    VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v PORT_TIMING=$$@ \
	    $$(VIEW_RUN) -log $(VIEWS_WORK)/$$*_$(1)_model_ports.log flow/port_timing.tcl > /dev/null \
	    || { tail -20 $(VIEWS_WORK)/$$*_$(1)_model_ports.log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(corner))))

# Revision straps drawn on a copy of the global route (flow/revision_straps.tcl)
# and routed in detail, after which every strap must keep its drawn wiring.
STRAP_TRIAL_DIR := $(BUILD)/strap_trial

.PHONY: strap-trial

strap-trial: $(LAYOUT_DIR)/4_global_route.odb flow/revision_straps.tcl flow/route.tcl
	rm -rf $(STRAP_TRIAL_DIR)
	mkdir -p $(STRAP_TRIAL_DIR)
	cp $< $(STRAP_TRIAL_DIR)/
	LAYOUT_DIR=$(STRAP_TRIAL_DIR) STRAP_STEP=draw $(LAYPNR_RUN) -log $(STRAP_TRIAL_DIR)/4_straps.log \
	    flow/revision_straps.tcl > /dev/null || { grep -E '^Error' $(STRAP_TRIAL_DIR)/4_straps.log; exit 1; }
	grep '^revision strap' $(STRAP_TRIAL_DIR)/4_straps.log
	LAYOUT_DIR=$(STRAP_TRIAL_DIR) ROUTE_STEP=detailed ROUTE_START=4_straps.odb STRAP_CHECK=1 \
	    $(LAYPNR_RUN) -log $(STRAP_TRIAL_DIR)/5_routed.log flow/route.tcl > /dev/null \
	    || { grep -E '^Error' $(STRAP_TRIAL_DIR)/5_routed.log; echo "FAIL strap trial: a strap lost its drawn wiring"; exit 1; }
	echo "PASS strap trial: every revision strap kept its drawn wiring through the detailed route"
