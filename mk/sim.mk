SIM_DIR := $(BUILD)/sim
SIM_SOURCES = $(shell grep -v '^\s*$$' rtl/files.f)
MACRO_MODELS := $(sort $(wildcard models/*.v))
KIT_CELLS := $(SIM_DIR)/kit_cells.v
STDCELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
KIT_LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LIBERTY := $(sort $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(KIT_LIBERTY_DIR)/$(macro).lib)

.PHONY: sim-models rtl-lint design-files

sim-models: $(KIT_CELLS)

# the RTL names LVT cells, and the kit ships simulation models for RVT only
$(KIT_CELLS): rtl/files.f $(SIM_SOURCES) mk/kit_cells.awk
	@mkdir -p $(@D)
	set -o pipefail; \
	cells="$$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_L\b' $(SIM_SOURCES) | sort -u | sed 's/_L$$/_R/' | tr '\n' ' ')"; \
	awk -v cells="$$cells" -f mk/kit_cells.awk $(STDCELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@.tmp
	mv $@.tmp $@

# elaborate the top in both front ends, stopping on errors only
rtl-lint: $(KIT_CELLS)
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-SPECIFYIGN \
	  --top-module $(TOP) $(SIM_SOURCES) $(MACRO_MODELS) $(KIT_CELLS)
	yosys -q -p "read_liberty -lib $(KIT_LIBERTY); read_slang $(SIM_SOURCES) --top $(TOP); hierarchy -check -top $(TOP)"

# design.json names the same RTL as rtl/files.f, in the same order
design-files:
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["files"] = [line.strip() for line in open("rtl/files.f") if line.strip()]; \
	  open("design.json", "w").write(json.dumps(design, indent=2) + "\n")'
