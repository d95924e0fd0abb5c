# power of the routed database: func_B by sign-off, scan_shift measured by the project, and the breakdowns

POWER_DIR ?= $(BUILD)/power
POWER_THREADS := 4
POWER_DESIGN ?= $(GRADE_DESIGN)
POWER_SYNTH ?= $(BUILD)/synth
POWER_LAYOUT ?= $(BUILD)/layout
POWER_B_OUT ?= $(BUILD)/signoff/power_b_$(GRADE)
POWER_A_OUT ?= $(SIGNOFF_OUT)

.PHONY: power-b power-scan power-breakdown gated-share

ifeq ($(RELEASE_TREE),)
power-b:
	signoff run signoff/$(TOP)_power_b.toml -j $(POWER_THREADS) -D design=$(POWER_DESIGN) -D grade=$(GRADE) \
	    -D layout=$(POWER_LAYOUT) -D synth=$(POWER_SYNTH) --only power --out $(POWER_B_OUT)
endif

# scan shift activity: the check-scan bench on the routed netlist, with a dump of the cell pins
POWER_SCAN_DIR := $(POWER_DIR)/scan
POWER_SCAN_VCD := $(POWER_SCAN_DIR)/scan_shift.vcd
POWER_SPEF ?= $(POWER_LAYOUT)/6_final.spef
POWER_ODB ?= $(POWER_LAYOUT)/6_final.odb

$(POWER_SCAN_VCD): $(CHECKS_DIR)/scan/scan_chains.svh $(CHECKS_DIR)/scan/cell_models.v \
    tests/scan_shift_power_tb.sv tests/scan_shift_tb.sv
	@mkdir -p $(@D)
	cp $< $(@D)/scan_chains.svh
	echo '`define POWER_VCD_FILE "$(abspath $@)"' > $(@D)/power_vcd.svh
	$(call run_bench,scan_shift,scan_shift_power_tb,tests/scan_shift_power_tb.sv tests/scan_shift_tb.sv \
	    $(SCAN_NETLIST) $(CHECKS_DIR)/scan/cell_models.v $(CHECK_MACRO_MODELS),$(@D))
	grep '^scan power' $(@D)/scan_shift.log
POWER_DEF ?= $(POWER_LAYOUT)/6_final.def
POWER_SCAN_SCOPE := scan_shift_power_tb/bench/dut

# The timer takes a bracket in a scope name for a bus index and would leave every register
# whose name holds one unannotated, so the brackets of the cell scopes are escaped.
$(POWER_SCAN_DIR)/scan_shift_escaped.vcd: $(POWER_SCAN_VCD)
	sed -e '/^\$$scope module/ s/\([][]\)/\\\1/g' $< > $@

ifeq ($(RELEASE_TREE),)
power-scan: $(POWER_SCAN_DIR)/scan_shift_escaped.vcd scripts/power_scan.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_DIR=$(SDC_DIR) POWER_OUT=$(POWER_SCAN_DIR) POWER_DEF=$(POWER_DEF) \
	    POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=$(POWER_SCAN_SCOPE) POWER_VCD=$< \
	    openroad -threads $(POWER_THREADS) -no_splash -exit scripts/power_scan.tcl > $(POWER_SCAN_DIR)/power.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(POWER_SCAN_DIR)/power.log || tail -5 $(POWER_SCAN_DIR)/power.log; exit 1; }
	grep -E '^scan power' $(POWER_SCAN_DIR)/scan_shift.log
	grep -E '^(annotated|scan_shift at SS)' $(POWER_SCAN_DIR)/power.log

endif

# breakdowns of the func_A sign-off, the func_B run and, once measured, scan_shift
POWER_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
power_breakdown = python3 scripts/power_breakdown.py $(1) --def $(POWER_DEF) $(foreach lef,$(POWER_LEFS),--lef $(lef)) \
    $(if $(3),--config $(3)) --title $(2)

ifeq ($(RELEASE_TREE),)
power-breakdown:
	$(call power_breakdown,$(POWER_A_OUT),func_A,signoff/$(TOP).limits.toml)
	$(call power_breakdown,$(POWER_B_OUT),func_B,signoff/$(TOP)_power_b.toml)
	$(if $(wildcard $(POWER_SCAN_DIR)/report.json),$(call power_breakdown,$(POWER_SCAN_DIR),scan_shift))
endif

# flip-flops and SRAM clock pins behind a functional clock gate, by unit, from the synthesized netlist
gated-share: $(POWER_SYNTH)/$(TOP).v scripts/gated_share.py
	python3 scripts/gated_share.py $<
