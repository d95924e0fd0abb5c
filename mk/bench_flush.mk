# The crossing flush checks look inside the design, so they are built into a
# bench of their own (FLUSH_PROBE) beside the one of design.json, whose runs
# stay on the ports (run record "Crossing flush after core reset pulses in
# rate B").
FLUSH_DESIGN := design.json
FLUSH_RTL_FILES := rtl/files.f
FLUSH_TB := tb
FLUSH_DIR := $(BUILD)/bench_flush
FLUSH_BENCH := $(FLUSH_DIR)/$(BENCH_TOP)
FLUSH_SWEEP_SEEDS ?= 150
FLUSH_SWEEP_FIRST ?= 1
FLUSH_SWEEP_JOBS ?= 4

# the variants of that run record: the closest lane-buffer variant and sweep seeds 127 and 15
FLUSH_RUNS := \
    "+test=flush_core_resets +starter=core +trigger=ack +starter_width=0.712 +offset=1.295 +width1=1.427 +gap=25.749 +width2=4.839 +lead=104.526" \
    "+test=flush_core_resets +starter=none +trigger=start +offset=24.718 +width1=1.475 +gap=12.453 +width2=0.426 +lead=227.756" \
    "+test=flush_core_resets_dp +starter=none +trigger=start +offset=11.210 +width1=25.209 +gap=20.005 +width2=2.383 +lead=385.591"

.PHONY: bench-flush bench-flush-sweep check-flush-start check-flush-start-early check-flush-start-held

# Built without optimization: the C++ compile then takes about a minute
# instead of eleven, and a run takes about 2.4 s instead of 0.5 s.
$(FLUSH_BENCH): $(FLUSH_DESIGN) $(FLUSH_RTL_FILES) $(BENCH_MODELS) $(wildcard $(FLUSH_TB)/*) $(wildcard rtl/*.sv)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --timescale 1ns/1ps --Mdir $(@D) --top-module $(BENCH_TOP) \
	  +define+FLUSH_PROBE +incdir+$(FLUSH_TB) -f $(FLUSH_RTL_FILES) $(BENCH_MODELS) \
	  $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(FLUSH_DESIGN)) \
	  $(FLUSH_TB)/flush_monitor.sv -o $(BENCH_TOP) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# the listed variants, judged as make bench judges its runs
bench-flush: $(FLUSH_BENCH)
	@passed=0; failed=0; \
	for args in $(FLUSH_RUNS); do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(FLUSH_DIR)/$$name.log; \
	  $(FLUSH_BENCH) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name: $$(grep -m1 'check failed' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-flush-sweep: $(FLUSH_BENCH)
	python3 scripts/bench_flush_sweep.py --bench $(FLUSH_BENCH) --out $(FLUSH_DIR)/sweep \
	  --period $(BENCH_PERIOD_NS) --seeds $(FLUSH_SWEEP_SEEDS) --first $(FLUSH_SWEEP_FIRST) --jobs $(FLUSH_SWEEP_JOBS)

# four-state start with the FRL and DP clocks late
check-flush-start: $(FLUSH_RTL_FILES) $(BUILD)/sim/kit_cells.v
	$(call run_bench,flush_start,flush_start_tb,tests/flush_start_tb.sv tests/xprop_tb.sv \
	    $$(sed '/^\s*$$/d' $(FLUSH_RTL_FILES)) $(KIT_CELLS) $(CHECK_MACRO_MODELS),$(FLUSH_DIR)/flush_start)

# The same start with the shortest FRL and DP resets of the integration
# notes after the clocks start, judged before any reset of one domain alone.
check-flush-start-held: $(FLUSH_RTL_FILES) $(BUILD)/sim/kit_cells.v
	$(call run_bench,flush_start_held,flush_start_held_tb,tests/flush_start_held_tb.sv tests/xprop_tb.sv \
	    $$(sed '/^\s*$$/d' $(FLUSH_RTL_FILES)) $(KIT_CELLS) $(CHECK_MACRO_MODELS),$(FLUSH_DIR)/flush_start_held)

# The same start judged before any reset of one domain alone. Release 2.1's
# RTL fails it, since its FRL and DP resets end before their clocks start
# (design review, F13).
check-flush-start-early: $(FLUSH_RTL_FILES) $(BUILD)/sim/kit_cells.v
	$(call run_bench,flush_start_early,flush_start_early_tb,tests/flush_start_early_tb.sv tests/xprop_tb.sv \
	    $$(sed '/^\s*$$/d' $(FLUSH_RTL_FILES)) $(KIT_CELLS) $(CHECK_MACRO_MODELS),$(FLUSH_DIR)/flush_start_early)

.PHONY: check-flush-start-early-selftest

check-flush-start-early-selftest: $(BUILD)/release_2_1_rtl/rtl/files.f
	$(call expect_failure,flush_start_early_release_2_1,$(MAKE) --no-print-directory check-flush-start-early \
	    FLUSH_RTL_FILES=$< FLUSH_DIR=$(SELFTEST_DIR)/flush_start_release_2_1,FAIL flush_start_early: at)
