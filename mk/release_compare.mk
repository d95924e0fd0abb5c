# Clock spread and worst paths of two layouts, one mode and corner a session:
# make release-compare COMPARE_OLD=DIR COMPARE_NEW=DIR, two layout folders.
# An empty COMPARE_SPEF times a stage before routing on the placement.
COMPARE_OLD ?=
COMPARE_NEW ?=
COMPARE_DEF ?= 6_final.def
COMPARE_SPEF ?= 6_final.spef
COMPARE_DIR ?= $(BUILD)/release_compare
COMPARE_RUNS ?= func_B_SS scan_shift_SS scan_shift_FF
# clock pins whose clock paths are reported in both layouts
COMPARE_SINKS ?=

.PHONY: release-compare

# $(COMPARE_DIR)/old/func_B_SS.tsv and the like
$(COMPARE_DIR)/%.tsv: scripts/release_compare.tcl $(wildcard $(SDC_DIR)/*)
	$(if $(and $(COMPARE_OLD),$(COMPARE_NEW)),,$(error give COMPARE_OLD and COMPARE_NEW, two layout folders))
	@mkdir -p $(@D)
	LAYOUT_DIR=$(if $(filter old,$(*D)),$(COMPARE_OLD),$(COMPARE_NEW)) \
	    MODE=$(patsubst %_$(lastword $(subst _, ,$(*F))),%,$(*F)) CORNER=$(lastword $(subst _, ,$(*F))) \
	    COMPARE_DEF=$(COMPARE_DEF) COMPARE_SPEF=$(COMPARE_SPEF) SDC_DIR=$(SDC_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    COMPARE_SINKS='$(COMPARE_SINKS)' COMPARE_OUT=$(basename $@).tmp \
	    openroad -threads 2 -no_splash -exit scripts/release_compare.tcl > $(basename $@).log 2>&1 \
	    || { tail -5 $(basename $@).log; exit 1; }
	mv $(basename $@).tmp.rpt $(basename $@).rpt
	mv $(basename $@).tmp.tsv $@

# one row a clock or path group: old figures, then new
release-compare: $(foreach side,old new,$(foreach run,$(COMPARE_RUNS),$(COMPARE_DIR)/$(side)/$(run).tsv))
	@cat $(addprefix $(COMPARE_DIR)/old/,$(addsuffix .tsv,$(COMPARE_RUNS))) > $(COMPARE_DIR)/old.tsv
	@cat $(addprefix $(COMPARE_DIR)/new/,$(addsuffix .tsv,$(COMPARE_RUNS))) > $(COMPARE_DIR)/new.tsv
	@awk -F '\t' -v OFS='\t' '{ key = $$1 OFS $$2 OFS $$3 OFS $$4; line = ""; \
	    for (field = 5; field <= ($$1 == "clock" ? 9 : 5); field++) line = line OFS $$field } \
	    NR == FNR { old[key] = line; next } { print key old[key] line, $$NF }' \
	    $(COMPARE_DIR)/old.tsv $(COMPARE_DIR)/new.tsv | tee $(COMPARE_DIR)/compare.tsv
