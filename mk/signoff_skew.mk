# The clock and register pair behind sign-off's clock_skew figure: every
# clock's sink spread in one mode at SS, on sign-off's own extraction and its
# copies of the Liberty, which keep the scan clock through clock gates held
# open. The widest spread has been scan_clk's in scan_shift in every release.
SKEW_PAIR_OUT ?= $(SIGNOFF_OUT)
SKEW_PAIR_MODE ?= scan_shift
SKEW_PAIR_DIR ?= $(CHECKS_DIR)/skew_pair
SKEW_PAIR_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: signoff-skew-pair

signoff-skew-pair:
	@mkdir -p $(SKEW_PAIR_DIR)
	@test -f $(SKEW_PAIR_OUT)/parasitics/SS.spef || { echo "FAIL skew pair: no SS extraction in $(SKEW_PAIR_OUT)"; exit 1; }
	liberty="$$(for lib in $(SKEW_PAIR_LIBS); do copy=$(SKEW_PAIR_OUT)/liberty$${lib%.gz}; \
	    if [ -f $$copy ]; then echo $$copy; else echo $$lib; fi; done)"; \
	LIBERTY="$$liberty" PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS DEF=$(FINAL_DEF) SPEF=$(SKEW_PAIR_OUT)/parasitics/SS.spef \
	    SDC=$(SDC_DIR)/$(SKEW_PAIR_MODE).sdc openroad -threads 2 -no_splash -exit scripts/signoff_skew_pair.tcl \
	    > $(SKEW_PAIR_DIR)/$(SKEW_PAIR_MODE)_SS.log 2>&1 || { grep -E '^Error' $(SKEW_PAIR_DIR)/$(SKEW_PAIR_MODE)_SS.log; exit 1; }
	grep -E '^(clock|widest)' $(SKEW_PAIR_DIR)/$(SKEW_PAIR_MODE)_SS.log
