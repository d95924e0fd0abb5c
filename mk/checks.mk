# project checks of the targets that sign-off does not measure, with the simulator and
# place-and-route command lines in tools/checks.mk

# This file is read before mk/flow.mk, so paths that rules depend on are built
# from BUILD here rather than from the flow's variables.
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_MACRO_MODELS := $(wildcard models/*.v)

# the routed layout with its extraction, else the clock tree stage, else a
# scratch tree of the placement
SCRATCH_TREE_DEF := $(CHECKS_DIR)/scratch_cts.def
CLOCK_TREE_DEF ?= $(firstword $(wildcard $(BUILD)/layout/6_final.def $(BUILD)/layout/3_cts.def) $(SCRATCH_TREE_DEF))
CLOCK_SPEF ?= $(if $(filter %/6_final.def,$(CLOCK_TREE_DEF)),$(BUILD)/layout/6_final.spef)
CLOCK_REPORTS := $(CHECKS_DIR)/clock_SS.tsv $(CHECKS_DIR)/clock_FF.tsv

# the latest layout stage, by the flow's stage numbers
VT_DEF ?= $(lastword $(sort $(wildcard $(BUILD)/layout/[0-9]_*.def)))

# the routed netlist once there is one, else the stitched placement's
FINAL_NETLIST := $(CHECKS_DIR)/6_final.v
SCAN_NETLIST ?= $(if $(wildcard $(BUILD)/layout/6_final.odb),$(FINAL_NETLIST),$(BUILD)/layout/2_2_stitched.v)
XPROP_NETLIST ?= $(SCAN_NETLIST)

# macros of the scan shift bench, such as SCAN_RESET_PULSE for its bad case
SCAN_DEFINES ?=

SELFTEST_CASES := tests/cases/checks
SELFTEST_DIR := $(CHECKS_DIR)/selftest

.PHONY: checks check-skew check-insertion check-vt check-scan check-xprop check-selftest check-spares \
    check-revision check-revision-rtl check-flush-start-netlist

checks: check-skew check-insertion check-vt check-scan check-xprop

# clock latency at every register and SRAM clock pin, one session for each corner
$(CHECKS_DIR)/clock_%.tsv: $(CLOCK_TREE_DEF) $(CLOCK_SPEF) scripts/clock_latency.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	CORNER=$* CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) SPEF=$(CLOCK_SPEF) SDC_DIR=$(SDC_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    CLOCK_REPORT=$@.tmp CLOCK_PATHS=$(CHECKS_DIR)/clock_$*_paths.rpt \
	    openroad -threads 2 -no_splash -exit scripts/clock_latency.tcl > $(CHECKS_DIR)/clock_$*.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/clock_$*.log; exit 1; }
	mv $@.tmp $@

check-skew: $(CLOCK_REPORTS)
	python3 scripts/check_clock_tree.py skew $^

check-insertion: $(CHECKS_DIR)/clock_SS.tsv
	python3 scripts/check_clock_tree.py insertion $^

check-vt:
	python3 scripts/check_vt_mix.py $(VT_DEF) $(foreach lef,$(FLOW_LEFS),--lef $(lef))

# chain lengths and inversions, and cell models, from the netlist under test
$(CHECKS_DIR)/scan/scan_chains.svh: $(SCAN_NETLIST) scripts/scan_chains.py scripts/verilog_netlist.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< --include $@.tmp > $(@D)/scan_chains.log \
	    || { grep -E '^FAIL' $(@D)/scan_chains.log; exit 1; }
	tail -1 $(@D)/scan_chains.log
	mv $@.tmp $@

define write_cell_models
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $< --kit-dir $(PLATFORM_DIR)/verilog/stdcell -o $@
endef

$(CHECKS_DIR)/scan/cell_models.v: $(SCAN_NETLIST) scripts/cell_models.py scripts/verilog_netlist.py
	$(write_cell_models)

$(CHECKS_DIR)/xprop/cell_models.v: $(XPROP_NETLIST) scripts/cell_models.py scripts/verilog_netlist.py
	$(write_cell_models)

# $(call run_bench,NAME,TOP,FILES,DIR): a run passes only with exit 0 and its PASS line
define run_bench
	$(if $(simulate),,$(error no simulator command: tools/checks.mk is not included))
	@mkdir -p $(4)
	@$(call simulate,$(2),$(3),$(4),$(4)/$(1).log); status=$$?; \
	    grep -E '^(PASS|FAIL) $(1)' $(4)/$(1).log || echo "FAIL $(1): no verdict, see $(4)/$(1).log"; \
	    test $$status -eq 0 && grep -q '^PASS $(1)' $(4)/$(1).log
endef

check-scan: $(CHECKS_DIR)/scan/scan_chains.svh $(CHECKS_DIR)/scan/cell_models.v
	$(call run_bench,scan_shift,scan_shift_tb,$(foreach name,$(SCAN_DEFINES),-D $(name)) tests/scan_shift_tb.sv $(SCAN_NETLIST) \
	    $(CHECKS_DIR)/scan/cell_models.v $(CHECK_MACRO_MODELS),$(CHECKS_DIR)/scan)

check-xprop: $(CHECKS_DIR)/xprop/cell_models.v
	$(call run_bench,xprop,xprop_tb,tests/xprop_tb.sv $(XPROP_NETLIST) \
	    $(CHECKS_DIR)/xprop/cell_models.v $(CHECK_MACRO_MODELS),$(CHECKS_DIR)/xprop)

# spare cells of the final layout: the mix of every cluster, its tie-offs and its reach, with the
# spares that an ECO used taken out
SPARES_DEF ?= $(BUILD)/layout/6_final.def

SPARES_USED ?=

check-spares:
	python3 scripts/check_spares.py $(SPARES_DEF) --settings flow/settings.tcl $(if $(SPARES_USED),--used $(SPARES_USED))

# The revision register read through the port, on the routed netlist and on
# the RTL. A metal revision changes the expected value.
REVISION_EXPECTED ?= 00003100
REVISION_NETLIST ?= $(FINAL_NETLIST)

$(CHECKS_DIR)/revision/cell_models.v: $(REVISION_NETLIST) scripts/cell_models.py scripts/verilog_netlist.py
	$(write_cell_models)

check-revision: $(CHECKS_DIR)/revision/cell_models.v
	$(call run_bench,revision,revision_tb,tests/revision_tb.sv $(REVISION_NETLIST) \
	    $(CHECKS_DIR)/revision/cell_models.v $(CHECK_MACRO_MODELS) +revision=$(REVISION_EXPECTED),$(CHECKS_DIR)/revision)

check-revision-rtl: $(BUILD)/sim/kit_cells.v
	$(call run_bench,revision,revision_tb,tests/revision_tb.sv $$(sed '/^\s*$$/d' rtl/files.f) \
	    $(BUILD)/sim/kit_cells.v $(CHECK_MACRO_MODELS) +revision=$(REVISION_EXPECTED),$(CHECKS_DIR)/revision_rtl)

# The flush start check on the routed netlist, with its probes read from the
# flush registers' cells.
FLUSH_START_NETLIST ?= $(FINAL_NETLIST)
FLUSH_START_DIR ?= $(CHECKS_DIR)/flush_start

$(FLUSH_START_DIR)/flush_probe.svh: $(FLUSH_START_NETLIST) scripts/flush_probe.py scripts/verilog_netlist.py
	@mkdir -p $(@D)
	python3 scripts/flush_probe.py $< -o $@.tmp
	mv $@.tmp $@

$(FLUSH_START_DIR)/cell_models.v: $(FLUSH_START_NETLIST) scripts/cell_models.py scripts/verilog_netlist.py
	$(write_cell_models)

check-flush-start-netlist: $(FLUSH_START_DIR)/flush_probe.svh $(FLUSH_START_DIR)/cell_models.v
	$(call run_bench,flush_start_early,flush_start_early_tb,-D FLUSH_PROBE_NETLIST tests/flush_start_early_tb.sv \
	    tests/xprop_tb.sv $(FLUSH_START_NETLIST) $(FLUSH_START_DIR)/cell_models.v $(CHECK_MACRO_MODELS),$(FLUSH_START_DIR))

# The same check fails on release 2.1's routed netlist, whose followers lack
# the change (design review, F13).
RELEASE_2_1_NETLIST := $(CHECKS_DIR)/release_2_1/6_final.v

.PHONY: check-flush-start-base-fails

check-flush-start-base-fails: $(RELEASE_2_1_NETLIST)
	$(call expect_failure,flush_start_release_2_1,$(MAKE) --no-print-directory check-flush-start-netlist \
	    FLUSH_START_NETLIST=$(RELEASE_2_1_NETLIST) FLUSH_START_DIR=$(CHECKS_DIR)/flush_start_release_2_1,\
	    FAIL flush_start_early: at)

# $(call expect_failure,CASE,COMMAND,MESSAGE): the check must fail, and say why
define expect_failure
	@mkdir -p $(SELFTEST_DIR)
	@if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	    echo "FAIL selftest: $(1) passed"; exit 1; fi
	@grep -q -e '$(strip $(3))' $(SELFTEST_DIR)/$(1).log \
	    || { echo "FAIL selftest: $(1) failed without '$(strip $(3))'"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$(grep -E '^FAIL' $(SELFTEST_DIR)/$(1).log | tail -1)"
endef

# every check on a bad input, which it must reject
check-selftest:
	python3 scripts/check_clock_tree.py skew $(SELFTEST_CASES)/clock_good_SS.tsv $(SELFTEST_CASES)/clock_good_FF.tsv
	$(call expect_failure,skew_100ps,python3 scripts/check_clock_tree.py skew \
	    $(SELFTEST_CASES)/clock_good_SS.tsv $(SELFTEST_CASES)/clock_skew_100ps_FF.tsv,FAIL skew: hclk 100.0 ps)
	$(call expect_failure,skew_missing_mode,python3 scripts/check_clock_tree.py skew \
	    $(SELFTEST_CASES)/clock_good_SS.tsv,no report of func_A at FF)
	$(call expect_failure,insertion_func_B,python3 scripts/check_clock_tree.py insertion \
	    $(SELFTEST_CASES)/clock_insertion_484ps_SS.tsv,FAIL insertion: clk_core_mux 484.0 ps in func_B)
	$(call expect_failure,vt_30pct,python3 scripts/check_vt_mix.py $(SELFTEST_CASES)/vt_mix_30pct.def \
	    $(foreach lef,$(FLOW_LEFS),--lef $(lef)),FAIL vt_mix: 30 SLVT of 100 cells)
	python3 scripts/cell_kinds.py $(SELFTEST_CASES)/cell_kinds_synth.v $(SELFTEST_CASES)/cell_kinds_good.def \
	    $(foreach lef,$(FLOW_LEFS),--lef $(lef))
	$(call expect_failure,cell_kinds_twice,python3 scripts/cell_kinds.py $(SELFTEST_CASES)/cell_kinds_synth.v \
	    $(SELFTEST_CASES)/cell_kinds_twice.def $(foreach lef,$(FLOW_LEFS),--lef $(lef)),\
	    FAIL cell kinds: 8 added less 0 not placed is +8. and the counts differ by +9)
	$(call expect_failure,scan_broken_chain,$(MAKE) --no-print-directory check-scan \
	    SCAN_NETLIST=$(SELFTEST_CASES)/scan_broken_chain.v CHECKS_DIR=$(SELFTEST_DIR)/scan_broken_chain,\
	    FAIL scan chains: chain 6)
	$(call expect_failure,scan_tied_enable,$(MAKE) --no-print-directory check-scan \
	    SCAN_NETLIST=$(SELFTEST_CASES)/scan_tied_enable.v CHECKS_DIR=$(SELFTEST_DIR)/scan_tied_enable,\
	    FAIL scan_shift: 1 of 16 chains)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SELFTEST_CASES)/scan_lockup.v \
	    CHECKS_DIR=$(SELFTEST_DIR)/scan_lockup
	$(call expect_failure,scan_no_lockup,$(MAKE) --no-print-directory check-scan \
	    SCAN_NETLIST=$(SELFTEST_CASES)/scan_no_lockup.v CHECKS_DIR=$(SELFTEST_DIR)/scan_no_lockup,\
	    FAIL scan_shift: 1 of 16 chains)
	$(call expect_failure,scan_lockup_high,$(MAKE) --no-print-directory check-scan \
	    SCAN_NETLIST=$(SELFTEST_CASES)/scan_lockup_high.v CHECKS_DIR=$(SELFTEST_DIR)/scan_lockup_high,\
	    FAIL scan_shift: 1 of 16 chains)
	$(call expect_failure,scan_reset_pulse,$(MAKE) --no-print-directory check-scan \
	    SCAN_NETLIST=$(SELFTEST_CASES)/scan_lockup.v SCAN_DEFINES=SCAN_RESET_PULSE \
	    CHECKS_DIR=$(SELFTEST_DIR)/scan_reset_pulse,FAIL scan_shift: core_rst_n changed 2 times in shift)
	$(call expect_failure,xprop_unreset,$(MAKE) --no-print-directory check-xprop \
	    XPROP_NETLIST=$(SELFTEST_CASES)/xprop_unreset.v CHECKS_DIR=$(SELFTEST_DIR)/xprop_unreset,\
	    FAIL xprop: .*register port)
	python3 scripts/check_macros.py $(SELFTEST_CASES)/macros_good.def $(SELFTEST_CASES)/macros_release.def \
	    $(MACRO_CHECK_ARGS)
	$(call expect_failure,macros_moved,python3 scripts/check_macros.py $(SELFTEST_CASES)/macros_moved.def \
	    $(SELFTEST_CASES)/macros_release.def $(MACRO_CHECK_ARGS),FAIL macros: u_chunk_fifo.*u_bank1.*at .100.117)
	$(call expect_failure,macros_flipped,python3 scripts/check_macros.py $(SELFTEST_CASES)/macros_flipped.def \
	    $(SELFTEST_CASES)/macros_release.def $(MACRO_CHECK_ARGS),\
	    FAIL macros: u_lane_buffer.*2.*fakeregfile_128x64 at .* N. release .* FN)
	python3 scripts/check_macros.py $(SELFTEST_CASES)/macros_narrow.def $(SELFTEST_CASES)/macros_release.def \
	    $(MACRO_CHECK_ARGS)
	$(call expect_failure,macros_narrow_far,python3 scripts/check_macros.py $(SELFTEST_CASES)/macros_narrow_far.def \
	    $(SELFTEST_CASES)/macros_release.def $(MACRO_CHECK_ARGS),FAIL macros: u_dp_tx.*3.*at .214.1)
	$(call expect_failure,macros_narrow_low,python3 scripts/check_macros.py $(SELFTEST_CASES)/macros_narrow_low.def \
	    $(SELFTEST_CASES)/macros_release.def $(MACRO_CHECK_ARGS),FAIL macros: u_dp_tx.*3.*at .214.382. 83.994)
	python3 scripts/check_spares.py $(SELFTEST_CASES)/spares_good.def --settings flow/settings.tcl
	$(call expect_failure,spares_far,python3 scripts/check_spares.py $(SELFTEST_CASES)/spares_far.def \
	    --settings flow/settings.tcl,FAIL spares: a logic cell at .55.00. 10.80. is)
	$(call expect_failure,spares_untied,python3 scripts/check_spares.py $(SELFTEST_CASES)/spares_untied.def \
	    --settings flow/settings.tcl,FAIL spares: spare_c00_nand2/B is on _net_)
	$(call expect_failure,spares_used_tied,python3 scripts/check_spares.py $(SELFTEST_CASES)/spares_good.def \
	    --settings flow/settings.tcl --used $(SELFTEST_CASES)/spares_used_tied.tsv,\
	    FAIL spares: used spare spare_c00_inv_0 is still on the tie-offs)
	python3 scripts/eco_report.py $(SELFTEST_CASES)/eco_start.def $(SELFTEST_CASES)/eco_start.def $(ECO_REPORT_CASE_ARGS)
	$(call expect_failure,eco_moved,python3 scripts/eco_report.py $(SELFTEST_CASES)/eco_start.def \
	    $(SELFTEST_CASES)/eco_moved.def $(ECO_REPORT_CASE_ARGS),FAIL eco report: cells: 2, 0 added, 0 removed, 1 moved)
	$(MAKE) --no-print-directory check-revision-rtl
	$(call expect_failure,revision_metal_1,$(MAKE) --no-print-directory check-revision-rtl \
	    REVISION_EXPECTED=00003101 CHECKS_DIR=$(SELFTEST_DIR)/revision_metal_1,\
	    FAIL revision: REVISION reads 00003100)
	$(MAKE) --no-print-directory bench-decoder-output-selftest
	python3 scripts/gated_share.py $(SELFTEST_CASES)/gated_share_good.v
	$(call expect_failure,gated_share_no_gclk,python3 scripts/gated_share.py \
	    $(SELFTEST_CASES)/gated_share_no_gclk.v,FAIL gated share: clock gate u_rs_decoder/u_gate/u_icg lacks)
	@mkdir -p $(SELFTEST_DIR)
	$(call view_ports,good)
	$(call expect_failure,ports_driver_3ps,$(call view_ports,driver_3ps),\
	    FAIL port timing: func_B FF byp_in.99. input setup: the model is +3.34 ps off)
	@echo "PASS check-selftest: every check rejected its bad input"

ECO_REPORT_CASE_ARGS = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --used $(SELFTEST_CASES)/eco_used_none.tsv \
    --out $(SELFTEST_DIR)/eco_report.txt

# $(call view_ports,CASE): the port timing check on one case of a flat and a model table
view_ports = python3 scripts/view_report.py $(SELFTEST_CASES)/ports_$(1)_FF_flat.tsv \
    $(SELFTEST_CASES)/ports_$(1)_FF_model.tsv --latency $(SELFTEST_CASES)/ports_latency_FF.tsv \
    --power $(SELFTEST_CASES)/ports_power_FF.tsv --port-table $(SELFTEST_DIR)/ports_$(1).rst \
    --latency-table $(SELFTEST_DIR)/ports_$(1)_latency.rst --power-table $(SELFTEST_DIR)/ports_$(1)_power.rst \
    --enforce-limit
