# tau and T0 of the synchronizer flip-flops at SS from the kit's extracted cells, and the block MTBF of a
# grade-paths synchronizer table: make metastability [METASTABILITY_SYNCHRONIZERS=FILE METASTABILITY_DEF=FILE]
METASTABILITY_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/asap7
METASTABILITY_DIR ?= $(BUILD)/metastability
METASTABILITY_THREADS ?= 3
METASTABILITY_TARGET_YEARS ?= 1000
METASTABILITY_TAU_SCALE ?= 1
METASTABILITY_SYNCHRONIZERS ?= $(wildcard $(GRADE_PLAN_DIR)/synchronizers.tsv)
METASTABILITY_DEF ?= $(GRADE_PLAN_DEF)
METASTABILITY_LABEL ?=
METASTABILITY_MTBF ?= $(METASTABILITY_DIR)/mtbf.tsv

.PHONY: metastability

$(METASTABILITY_DIR)/fits/tau.tsv: tests/metastability/characterize.py
	@command -v ngspice > /dev/null || { echo "FAIL metastability: ngspice not found on PATH"; exit 1; }
	@rm -rf $(@D).tmp
	@mkdir -p $(@D).tmp
	set -o pipefail; python3 tests/metastability/characterize.py --kit $(METASTABILITY_KIT) \
	    --threads $(METASTABILITY_THREADS) --out $(@D).tmp | tee $(@D).log
	@rm -rf $(@D)
	mv $(@D).tmp $(@D)

metastability: $(METASTABILITY_DIR)/fits/tau.tsv scripts/metastability.py
	@if [ -z "$(METASTABILITY_SYNCHRONIZERS)" ]; then \
	    echo "metastability: fits only, no synchronizer table (give METASTABILITY_SYNCHRONIZERS and METASTABILITY_DEF)"; \
	else \
	    python3 scripts/metastability.py --synchronizers $(METASTABILITY_SYNCHRONIZERS) \
	        --tau $(METASTABILITY_DIR)/fits/tau.tsv --def $(METASTABILITY_DEF) \
	        $(foreach vt,L SL R,--kit-netlist $(METASTABILITY_KIT)/netlist/asap7sc7p5t_28_$(vt).sp) \
	        --target-years $(METASTABILITY_TARGET_YEARS) --tau-scale $(METASTABILITY_TAU_SCALE) \
	        $(if $(METASTABILITY_LABEL),--label "$(METASTABILITY_LABEL)") --out $(METASTABILITY_MTBF); \
	fi
