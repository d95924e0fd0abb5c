# The scan enable in a shift-to-capture change: scan_shift's constraints with
# scan_en free, timed from the port to every clock gate's test enable and
# every scan flip-flop's enable on the routed layout, one corner a session.
SCAN_ENABLE_DIR := $(CHECKS_DIR)/scan_enable
SCAN_ENABLE_DEF ?= $(BUILD)/layout/6_final.def
SCAN_ENABLE_SPEF ?= $(BUILD)/layout/6_final.spef
SCAN_ENABLE_EXTRA ?=

.PHONY: check-scan-enable

$(SCAN_ENABLE_DIR)/scan_capture.sdc: $(SDC_DIR)/scan_shift.sdc constraints/cyllene_pcon.tcl
	@mkdir -p $(@D)
	test $$(grep -c 'set_case_analysis .*\[get_ports scan_en\]' constraints/cyllene_pcon.tcl) -eq 1 \
	    || { echo "FAIL scan_enable: the constraints do not hold scan_en by one case analysis"; exit 1; }
	{ echo 'source $(abspath $(SDC_DIR))/scan_shift.sdc'; echo 'unset_case_analysis [get_ports scan_en]'; \
	  $(if $(SCAN_ENABLE_EXTRA),echo '$(SCAN_ENABLE_EXTRA)';) } > $@.tmp
	mv $@.tmp $@

$(SCAN_ENABLE_DIR)/scan_enable_%.tsv: $(SCAN_ENABLE_DIR)/scan_capture.sdc $(SCAN_ENABLE_DEF) $(SCAN_ENABLE_SPEF) \
    scripts/scan_enable_timing.tcl
	CORNER=$* SCAN_ENABLE_DEF=$(SCAN_ENABLE_DEF) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	    SCAN_ENABLE_SDC=$< PLATFORM_DIR=$(PLATFORM_DIR) SCAN_ENABLE_REPORT=$@.tmp \
	    openroad -threads 2 -no_splash -exit scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_DIR)/scan_enable_$*.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(SCAN_ENABLE_DIR)/scan_enable_$*.log || tail -5 $(SCAN_ENABLE_DIR)/scan_enable_$*.log; exit 1; }
	mv $@.tmp $@

check-scan-enable: $(SCAN_ENABLE_DIR)/scan_enable_SS.tsv $(SCAN_ENABLE_DIR)/scan_enable_FF.tsv scripts/check_scan_enable.py
	python3 scripts/check_scan_enable.py $(filter %.tsv,$^)
