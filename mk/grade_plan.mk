# Paths, clock budget and synchronizers of a routed database at the new grade, with the released grade
# for reference: make grade-paths GRADE_PLAN_DEF=FILE GRADE_PLAN_SPEF=FILE
GRADE_PLAN_DEF ?=
GRADE_PLAN_SPEF ?=
GRADE_PLAN_DIR ?= $(BUILD)/grade_plan
GRADE_PLAN_MODE ?= func_A
GRADE_PLAN_CORNER ?= SS
GRADE_PLAN_REFERENCE_SDC_DIR ?= constraints/1125
GRADE_PLAN_PATHS ?= 2000
# a sign-off report.json of the same database, whose worst setup slack the reference run is compared with
GRADE_PLAN_SIGNOFF_REPORT ?=
GRADE_PLAN_INVERTER_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(GRADE_PLAN_CORNER)_nldm_*.lib*)

.PHONY: grade-paths

# plan/ at the grade of SDC_DIR, reference/ at the released grade
$(GRADE_PLAN_DIR)/%/records.tsv: scripts/grade_paths.tcl scripts/read_layout_libraries.tcl \
    $(wildcard $(GRADE_PLAN_DEF) $(GRADE_PLAN_SPEF) $(SDC_DIR)/* $(GRADE_PLAN_REFERENCE_SDC_DIR)/* constraints/*.tcl)
	@for input in "$(GRADE_PLAN_DEF)" "$(GRADE_PLAN_SPEF)" \
	    "$(if $(filter plan,$*),$(SDC_DIR),$(GRADE_PLAN_REFERENCE_SDC_DIR))/$(GRADE_PLAN_MODE).sdc"; do \
	    test -s "$$input" || { echo "FAIL grade paths: missing input '$$input' (give GRADE_PLAN_DEF and GRADE_PLAN_SPEF)"; exit 1; }; \
	done
	@rm -rf $(@D).tmp
	@mkdir -p $(@D).tmp
	MODE=$(GRADE_PLAN_MODE) CORNER=$(GRADE_PLAN_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SDC_DIR=$(if $(filter plan,$*),$(SDC_DIR),$(GRADE_PLAN_REFERENCE_SDC_DIR)) \
	    GRADE_DEF=$(GRADE_PLAN_DEF) GRADE_SPEF=$(GRADE_PLAN_SPEF) GRADE_OUT=$(@D).tmp \
	    GRADE_PATH_COUNT=$(GRADE_PLAN_PATHS) GRADE_DETAIL=$(if $(filter plan,$*),1,0) \
	    openroad -threads 2 -no_splash -exit scripts/grade_paths.tcl > $(@D).log 2>&1 \
	    || { tail -5 $(@D).log; echo "FAIL grade paths: timing session $* stopped, see $(@D).log"; exit 1; }
	@if grep -q -E "^(\[ERROR|Error)" $(@D).log; then \
	    grep -m3 -E "^(\[ERROR|Error)" $(@D).log; echo "FAIL grade paths: errors in $(@D).log"; exit 1; \
	fi
	@rm -rf $(@D)
	mv $(@D).tmp $(@D)

grade-paths: $(GRADE_PLAN_DIR)/plan/records.tsv $(GRADE_PLAN_DIR)/reference/records.tsv scripts/grade_paths.py
	python3 scripts/grade_paths.py --plan $(GRADE_PLAN_DIR)/plan --reference $(GRADE_PLAN_DIR)/reference \
	    --inverter-liberty $(firstword $(GRADE_PLAN_INVERTER_LIBERTY)) --paths $(GRADE_PLAN_PATHS) \
	    --mode $(GRADE_PLAN_MODE) --corner $(GRADE_PLAN_CORNER) \
	    $(if $(GRADE_PLAN_SIGNOFF_REPORT),--signoff-report $(GRADE_PLAN_SIGNOFF_REPORT)) --out $(GRADE_PLAN_DIR)
