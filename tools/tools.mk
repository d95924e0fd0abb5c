# synthesis and layout commands; the scripts they run stand in tools/ and flow/

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SYNTH_SDC ?= $(firstword $(wildcard $(SDC_DIR)/flow.sdc) $(SDC_DIR)/func_A.sdc)
EQCHECK_DIR := $(BUILD)/eqcheck

export TOP PLATFORM_DIR THREADS SDC_DIR LAYOUT_DIR
export FLOW_HOOKS := tools/hooks
export NETLIST := $(SYNTH_DIR)/$(TOP).v

RTL_SOURCES := $(shell sed -e 's://.*::; s:#.*::' $(RTL_FILES) 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/modes.tcl flow/hooks.tcl flow/timing_report.tcl \
    $(wildcard tools/hooks/*.tcl) $(MODE_SDCS) $(SDC_SOURCES)
LAYPNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth floorplan place flow-check equivalence

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(RTL_FILES) $(RTL_SOURCES) $(SYNTH_SDC) $(SDC_SOURCES)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	MACROS="$(MACROS)" SYNTH_DIR=$(SYNTH_DIR) RTL_FILES=$(RTL_FILES) SYNTH_SDC=$(SYNTH_SDC) \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log \
	    | tee $(SYNTH_DIR)/cell_count.txt

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl flow/pdn.tcl flow/handoff_pins.tcl $(FLOW_COMMON)
	mkdir -p $(LAYOUT_DIR)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/1_floorplan.log; exit 1; }

place: $(LAYOUT_DIR)/2_3_placed.odb

$(LAYOUT_DIR)/2_1_global.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/global_place.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/2_1_global.log flow/global_place.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/2_1_global.log; exit 1; }

$(LAYOUT_DIR)/2_1_spares.odb: $(LAYOUT_DIR)/2_1_global.odb $(LAYOUT_DIR)/spare_sites.tsv flow/spare_cells.tcl \
    $(FLOW_COMMON)
	SPARE_SITES=$(LAYOUT_DIR)/spare_sites.tsv $(LAYPNR_RUN) -log $(LAYOUT_DIR)/2_1_spares.log flow/spare_cells.tcl \
	    > /dev/null || { tail -20 $(LAYOUT_DIR)/2_1_spares.log; exit 1; }
	grep '^spare cells' $(LAYOUT_DIR)/2_1_spares.log

$(LAYOUT_DIR)/2_2_stitched.odb: $(LAYOUT_DIR)/2_1_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/2_2_stitched.log flow/scan_stitch.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/2_2_stitched.log; exit 1; }

$(LAYOUT_DIR)/2_3_placed.odb: $(LAYOUT_DIR)/2_2_stitched.odb flow/place.tcl $(FLOW_COMMON)
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/2_3_placed.log flow/place.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/2_3_placed.log; exit 1; }

# constraints, macros and supplies of the stitched global placement
flow-check: $(LAYOUT_DIR)/2_2_stitched.odb flow/check_flow.tcl
	CHECK_DB=$(LAYOUT_DIR)/2_2_stitched.odb \
	    $(LAYPNR_RUN) -log $(LAYOUT_DIR)/flow_check.log flow/check_flow.tcl > /dev/null \
	    || { grep -E '^FAIL|^Error' $(LAYOUT_DIR)/flow_check.log; exit 1; }
	grep '^flow check' $(LAYOUT_DIR)/flow_check.log

$(LAYOUT_DIR)/2_2_stitched.v: $(LAYOUT_DIR)/2_2_stitched.odb
	echo 'read_db $(LAYOUT_DIR)/2_2_stitched.odb; write_verilog $@' > $(LAYOUT_DIR)/write_netlist.tcl
	$(LAYPNR_RUN) -log $(LAYOUT_DIR)/write_netlist.log $(LAYOUT_DIR)/write_netlist.tcl > /dev/null

# The stitched placement is proved equal to the RTL in two steps. The
# synthesized netlist is proved against the RTL, guided by the synthesis
# stages, and the stitched netlist against the synthesized one, register by
# register. A single proof from the RTL to the stitched netlist ran out of its
# 30 minutes, where the two steps take about a minute together.
#
# The checker refuses inputs in its working folder and paths through links,
# so each step runs in a real folder with its inputs one folder below. The
# scan outputs come off every design, and scan_en is held low. Both steps
# hold test_mode low as in function, and a third proves the stitched netlist
# against the synthesized one with test_mode high, where the root muxes pass
# scan_clk and the reset bypasses pass the reset ports. With test_mode free,
# the root muxes leave every clock and reset unknown. The stitched netlist has
# its lockup latches replaced by wires, since they feed only scan inputs and
# eqcheck finds no partner for them (INCONCLUSIVE, unmatched-registers). The
# reference has x where the RTL reads past the end of an array, so its x may
# take any value, and datapath registers without reset may start from any
# value.
EQCHECK_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQCHECK_CLOCKS := clk_core, frl_rx_clk, dp_tx_clk, pix_clk, hclk, scan_clk

# $(call eqcheck_job,GOLDEN,CANDIDATE,TEST_MODE): the lines that the job files share
define eqcheck_job
{ echo "input_paths:"; \
  echo "  - ['$(1)', 'in/ref.v.boxes']"; \
  echo "  - ['$(2)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBS)))]"; \
  echo "clock: [$(EQCHECK_CLOCKS)]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: $(3)}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 900"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; }
endef

equivalence: $(LAYOUT_DIR)/2_2_stitched.v $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/rtl/in $(EQCHECK_DIR)/layout/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/rtl/in/findings.txt -o $(EQCHECK_DIR)/rtl/in/ref.v $(RTL_SOURCES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 scripts/remove_output_port.py $(SYNTH_DIR)/$(TOP).v $(EQCHECK_DIR)/rtl/in/net.v \
	    --top $(TOP) --port scan_out
	python3 scripts/bypass_lockup_latches.py $(LAYOUT_DIR)/2_2_stitched.v $(EQCHECK_DIR)/layout/stitched.v
	python3 scripts/remove_spares.py $(EQCHECK_DIR)/layout/stitched.v $(EQCHECK_DIR)/layout/stitched.v
	python3 scripts/remove_output_port.py $(EQCHECK_DIR)/layout/stitched.v $(EQCHECK_DIR)/layout/in/net.v \
	    --top $(TOP) --port scan_out
	cp $(EQCHECK_DIR)/rtl/in/net.v $(EQCHECK_DIR)/layout/in/golden.v
	cp $(EQCHECK_DIR)/rtl/in/ref.v.boxes $(EQCHECK_DIR)/layout/in/ref.v.boxes
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/rtl/in/stages
	$(call eqcheck_job,in/ref.v,in/net.v,0) > $(EQCHECK_DIR)/rtl/job.yaml
	{ echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "coarse_cells: true"; \
	  echo "reset: {core_rst_n: 0, frl_rx_rst_n: 0, dp_tx_rst_n: 0, hresetn: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['in/stages']"; } >> $(EQCHECK_DIR)/rtl/job.yaml
	$(call eqcheck_job,in/golden.v,in/net.v,0) > $(EQCHECK_DIR)/layout/job.yaml
	echo "mode: strict" >> $(EQCHECK_DIR)/layout/job.yaml
	mkdir -p $(EQCHECK_DIR)/test_mode/in
	cp $(EQCHECK_DIR)/layout/in/* $(EQCHECK_DIR)/test_mode/in/
	$(call eqcheck_job,in/golden.v,in/net.v,1) > $(EQCHECK_DIR)/test_mode/job.yaml
	echo "mode: strict" >> $(EQCHECK_DIR)/test_mode/job.yaml
	cd $(realpath $(BUILD))/eqcheck/rtl && $(EQCHECK) --config job.yaml
	cd $(realpath $(BUILD))/eqcheck/layout && $(EQCHECK) --config job.yaml
	cd $(realpath $(BUILD))/eqcheck/test_mode && $(EQCHECK) --config job.yaml

include tools/backend.mk
include tools/eco.mk
include tools/checks.mk
include tools/rateswitch.mk
include tools/bench.mk
