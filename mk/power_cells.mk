# standard-cell, SRAM and spare power by instance, on a layout with the Liberty, parasitics and
# activity of one power run: the func_A sign-off, the func_B run or the scan_shift measurement

POWER_CELLS_THREADS := 4
POWER_CELLS_MODE ?= func_B
POWER_CELLS_LAYOUT ?= $(BUILD)/layout
power_cells_runs = func_A=$(POWER_A_OUT) func_B=$(POWER_B_OUT) scan_shift=$(POWER_SCAN_DIR)
POWER_CELLS_RUN ?= $(patsubst $(POWER_CELLS_MODE)=%,%,$(filter $(POWER_CELLS_MODE)=%,$(power_cells_runs)))
POWER_CELLS_OUT ?= $(BUILD)/power_cells/$(GRADE)/$(POWER_CELLS_MODE)
# empty: the run's own extraction
POWER_CELLS_SPEF ?=

.PHONY: power-cells

ifeq ($(RELEASE_TREE),)
power-cells: scripts/power_cells.tcl scripts/power_cells.py
	@test -n "$(POWER_CELLS_RUN)" || { echo "FAIL power-cells: no run folder for mode $(POWER_CELLS_MODE)"; exit 1; }
	@mkdir -p $(POWER_CELLS_OUT)
	POWER_CELLS_LAYOUT=$(POWER_CELLS_LAYOUT) POWER_CELLS_RUN=$(POWER_CELLS_RUN) POWER_CELLS_MODE=$(POWER_CELLS_MODE) \
	    POWER_CELLS_OUT=$(POWER_CELLS_OUT) POWER_CELLS_MACROS="$(MACROS)" POWER_CELLS_SCOPE=$(POWER_SCAN_SCOPE) \
	    POWER_CELLS_SPEF=$(POWER_CELLS_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) SDC_DIR=$(SDC_DIR) \
	    openroad -threads $(POWER_CELLS_THREADS) -no_splash -exit scripts/power_cells.tcl \
	    > $(POWER_CELLS_OUT)/power.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(POWER_CELLS_OUT)/power.log || tail -5 $(POWER_CELLS_OUT)/power.log; exit 1; }
	@grep -q '^power-cells: ' $(POWER_CELLS_OUT)/power.log \
	    || { grep -E '^(FAIL|Error)' $(POWER_CELLS_OUT)/power.log || tail -5 $(POWER_CELLS_OUT)/power.log; exit 1; }
	python3 scripts/power_cells.py $(POWER_CELLS_OUT) --run $(POWER_CELLS_RUN) --mode $(POWER_CELLS_MODE) \
	    --def $(POWER_CELLS_LAYOUT)/6_final.def $(foreach macro,$(MACROS),--macro $(macro)) \
	    --table $(POWER_CELLS_OUT)/power_cells.rst
endif
