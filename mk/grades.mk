# Speed grades: the layout is built against the 1.35 GHz grade, and each
# grade is judged on it with its own constraints, sign-off configuration and
# design description. The 1.35 GHz grade's configuration and design
# description are generated from the 1.125 GHz grade's.

GRADES := 1350 1125
GRADE ?= 1350
GRADE_PERIOD_1125 := 0.88889
GRADE_PERIOD_1350 := 0.74074
GRADE_CONFIG_1125 := signoff/$(TOP).toml
GRADE_CONFIG_1350 := signoff/$(TOP)_1350.toml
GRADE_DESIGN_1125 := design.json
GRADE_DESIGN_1350 := design_1350.json
GRADE_CONFIG = $(GRADE_CONFIG_$(GRADE))
GRADE_DESIGN = $(GRADE_DESIGN_$(GRADE))

.PHONY: grade-configs

grade-configs: $(GRADE_CONFIG_1350) $(GRADE_DESIGN_1350)

$(GRADE_CONFIG_1350) $(GRADE_DESIGN_1350) &: $(GRADE_CONFIG_1125) $(GRADE_DESIGN_1125) scripts/grade_config.py
	python3 scripts/grade_config.py $(GRADE_CONFIG_1125) $(GRADE_DESIGN_1125) --grade 1350 \
	    --period $(GRADE_PERIOD_1350) --config $(GRADE_CONFIG_1350) --design $(GRADE_DESIGN_1350)

# The checks whose figures follow the clock run at each grade on the one
# routed database. The other grade's run is a make of its own with its own
# folders, which holds the layout's stages as built.
GRADE_CHECKS := check-skew check-insertion check-scan-enable check-rate-switch check-rate-switch-reset
grade_args = GRADE=$(1) SDC_DIR=constraints/$(1) SIGNOFF_CONFIG=$(GRADE_CONFIG_$(1)) \
    SIGNOFF_OUT=$(BUILD)/signoff/$(basename $(notdir $(GRADE_CONFIG_$(1)))) CHECKS_DIR=$(BUILD)/checks_$(1) \
    RATE_SWITCH_DIR=$(BUILD)/rate_switch_$(1) VIEWS_DIR=$(BUILD)/views_$(1) POWER_DIR=$(BUILD)/power_$(1) \
    POWER_B_OUT=$(BUILD)/signoff/power_b_$(1) POWER_DESIGN=$(GRADE_DESIGN_$(1))

# Releases 3.0, 2.1.1 and 2.1 are judged in a clone of the last commit that
# built them (mk/release.mk); this tree builds release 3.1.
RELEASE ?= 3.1
ifeq ($(filter 3.1 3.0 2.1.1 2.1,$(RELEASE)),)
$(error RELEASE is $(RELEASE); this tree judges 3.1, 3.0, 2.1.1 and 2.1)
endif
RELEASE_TREE := $(filter 3.0 2.1.1 2.1,$(RELEASE))

# Power of every mode at each grade: func_B by sign-off's power run, scan_shift
# by the project's measurement, and every mode by instance, with func_A from
# each grade's sign-off run. The layout is held as built in these makes, so
# their folders are emptied first.
.PHONY: power-grades

power-grades:
	rm -rf $(foreach grade,$(GRADES),$(BUILD)/power_$(grade) $(BUILD)/checks_$(grade)/scan $(BUILD)/checks_$(grade)/6_final.v \
	    $(BUILD)/power_cells/$(grade))
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory $(call grade_args,$(grade)) $(FINAL_HOLD) power-b power-scan && \
	    $(foreach mode,func_A func_B scan_shift,$(MAKE) --no-print-directory $(call grade_args,$(grade)) $(FINAL_HOLD) \
	        power-cells POWER_CELLS_MODE=$(mode) &&)) true
