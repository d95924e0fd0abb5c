# rate switch A to B to A on the gate-level netlist; the simulator command line stands in tools/rateswitch.mk

RATE_SWITCH_DIR ?= $(BUILD)/rate_switch
RATE_SWITCH_THREADS := 2
# the grade's clk_core period in the bench
RATE_SWITCH_PERIOD ?= $(GRADE_PERIOD_$(GRADE))

# the routed netlist once the back end writes it, else the synthesized one
RATE_SWITCH_NETLIST ?= $(firstword $(wildcard $(BUILD)/layout/6_final.v) $(BUILD)/synth/$(TOP).v)

RATE_SWITCH_BENCH := tb/ahb_lite_master.sv tb/chunk_scoreboard.sv tb/dp_monitor.sv tb/frl_source.sv \
    tests/rate_switch_tb.sv
RATE_SWITCH_CASE := $(wildcard tests/cases/rate_switch/*.hex)
RATE_SWITCH_LOG = $(RATE_SWITCH_DIR)/rate_switch.log
RATE_SWITCH_RESET_LOG = $(RATE_SWITCH_DIR)/rate_switch_reset.log
RATE_SWITCH_HELD_DIR = $(RATE_SWITCH_DIR)/held_handover

PROJECT_CHECKS += check-rate-switch check-rate-switch-reset

.PHONY: check-rate-switch check-rate-switch-reset check-rate-switch-selftest

# The kit's models of every cell that the netlist names, in each threshold
# flavour. Fill and tap cells have no function and get empty modules.
$(RATE_SWITCH_DIR)/cell_models.v: $(RATE_SWITCH_NETLIST) mk/kit_cells.awk
	@mkdir -p $(@D)
	grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_S?L\b' $< | sort -u > $@.cells
	cells="$$(grep -vE '^(FILLER|TAPCELL|DECAP)' $@.cells | sed -E 's/_S?L$$/_R/' | sort -u | tr '\n' ' ')"; \
	awk -v cells="$$cells" -f mk/kit_cells.awk $(STDCELL_MODELS) > $@.rvt
	{ sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.rvt; \
	  sed '/^primitive /,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.rvt; \
	  sed -nE '/^(FILLER|TAPCELL|DECAP)/ s/.*/module &;\nendmodule/p' $@.cells; } > $@.tmp
	rm $@.cells $@.rvt
	mv $@.tmp $@

# $(call rate_switch_run,NAME,PLUSARGS,LOG): a failed run names its first failed check
define rate_switch_run
	$(if $(rate_switch_simulate),,$(error no simulator command: tools/rateswitch.mk is not included))
	@$(call rate_switch_simulate,$(2) +core_period_ns=$(RATE_SWITCH_PERIOD) $(RATE_SWITCH_BENCH) $(RATE_SWITCH_NETLIST) $(RATE_SWITCH_DIR)/cell_models.v \
	    $(wildcard models/*.v),$(3)); status=$$?; \
	verdict="$$(grep -E '^(PASS|FAIL) $(1):' $(3) | tail -n 1)"; \
	first="$$(grep -m 1 'check failed: ' $(3) | sed 's/.*check failed: //')"; \
	if [ -z "$$verdict" ]; then verdict="FAIL $(1): no verdict, exit $$status"; \
	elif [ $$status -ne 0 ] && [ "$${verdict#PASS}" != "$$verdict" ]; then verdict="FAIL $(1): exit $$status"; fi; \
	if [ "$${verdict#PASS}" = "$$verdict" ]; then verdict="$$verdict; first: $${first:-none}; see $(3)"; fi; \
	echo "$$verdict"; \
	[ $$status -eq 0 ] && [ "$${verdict#PASS}" != "$$verdict" ]
endef

check-rate-switch: $(RATE_SWITCH_DIR)/cell_models.v $(RATE_SWITCH_NETLIST) $(RATE_SWITCH_BENCH) $(RATE_SWITCH_CASE)
	$(call rate_switch_run,rate_switch,,$(RATE_SWITCH_LOG))

# core resets at several phases of the core root in rate B and A, and one
# during a switch, each followed by traffic
check-rate-switch-reset: $(RATE_SWITCH_DIR)/cell_models.v $(RATE_SWITCH_NETLIST) $(RATE_SWITCH_BENCH) $(RATE_SWITCH_CASE)
	$(call rate_switch_run,rate_switch_reset,+core_resets,$(RATE_SWITCH_RESET_LOG))

# Gate A's synchronizer of gate B's enable is tied low in a copy of the
# netlist, so gate A opens while gate B still runs when rate A returns. The
# check must fail on the merged pulse at the core root.
$(RATE_SWITCH_HELD_DIR)/netlist.v: $(RATE_SWITCH_NETLIST)
	@mkdir -p $(@D)
	perl -0777 -pe '$$n = s/(\\u_clock_control\/u_enable_b_sync\/stage2\S*\s*\([^;]*?\.D\()[^)]*\)/$${1}1\x27b0)/g; \
	    die "no single D pin of u_enable_b_sync/stage2\n" unless $$n == 1' $< > $@.tmp
	mv $@.tmp $@

check-rate-switch-selftest: $(RATE_SWITCH_HELD_DIR)/netlist.v
	@if $(MAKE) --no-print-directory check-rate-switch RATE_SWITCH_NETLIST=$< RATE_SWITCH_DIR=$(RATE_SWITCH_HELD_DIR) \
	    > $(RATE_SWITCH_HELD_DIR)/make.log 2>&1; then \
	    echo "FAIL rate_switch selftest: the held hand-over register passed"; exit 1; fi
	@grep -q '^FAIL rate_switch: .*high phase of .* is no single pulse' $(RATE_SWITCH_HELD_DIR)/make.log \
	    || { echo "FAIL rate_switch selftest: failed without a merged pulse at the core root"; \
	         tail -n 3 $(RATE_SWITCH_HELD_DIR)/make.log; exit 1; }
	@echo "PASS rate_switch selftest: held hand-over register rejected, $$(grep -o 'first: .*high phase[^;]*' \
	    $(RATE_SWITCH_HELD_DIR)/make.log)"
