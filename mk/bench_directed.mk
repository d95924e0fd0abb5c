# The directed tests of tb/directed_tests.svh, built into a bench of their own
# (DIRECTED_TESTS) beside the one of design.json, whose runs they leave as
# they are. Each line of tb/directed_runs.txt is one run: the test name, then
# its plusargs. The design starts from random register values where a run
# asks for it (+verilator+rand+reset+2 with a seed), so the bench is built
# with unique initial values.
DIRECTED_RTL_FILES ?= rtl/files.f
DIRECTED_RUNS := tb/directed_runs.txt
DIRECTED_DIR ?= $(BUILD)/bench_directed
DIRECTED_BENCH = $(DIRECTED_DIR)/$(BENCH_TOP)
# release 3.0's RTL, on which every directed test must fail
RELEASE_3_0_COMMIT := cfff66c
RELEASE_3_0_RTL := $(BUILD)/release_3_0_rtl

.PHONY: bench-directed bench-directed-selftest

$(DIRECTED_DIR)/$(BENCH_TOP): $(DIRECTED_RTL_FILES) $(BENCH_MODELS) $(wildcard tb/*) design.json \
    $(shell sed '/^\s*$$/d' $(DIRECTED_RTL_FILES) 2>/dev/null)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps --Mdir $(@D) --top-module $(BENCH_TOP) \
	  +define+DIRECTED_TESTS +incdir+tb -f $(DIRECTED_RTL_FILES) $(BENCH_MODELS) \
	  $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' design.json) \
	  -o $(BENCH_TOP) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

bench-directed: $(DIRECTED_BENCH) $(DIRECTED_RUNS) scripts/bench_directed.py
	python3 scripts/bench_directed.py --bench $(DIRECTED_BENCH) --runs $(DIRECTED_RUNS) \
	  --out $(DIRECTED_DIR)/runs --period $(BENCH_PERIOD_NS) --expect pass

$(RELEASE_3_0_RTL)/rtl/files.f:
	rm -rf $(RELEASE_3_0_RTL)
	mkdir -p $(RELEASE_3_0_RTL)
	git archive $(RELEASE_3_0_COMMIT) rtl | tar -x -C $(RELEASE_3_0_RTL)
	sed -i -e '/^\s*$$/d' -e 's:^rtl/:$(abspath $(RELEASE_3_0_RTL))/rtl/:' $@

# every directed test fails on release 3.0's RTL through a check of the bench
bench-directed-selftest: $(RELEASE_3_0_RTL)/rtl/files.f
	$(MAKE) --no-print-directory $(BUILD)/bench_directed_release_3_0/$(BENCH_TOP) \
	  DIRECTED_RTL_FILES=$< DIRECTED_DIR=$(BUILD)/bench_directed_release_3_0
	python3 scripts/bench_directed.py --bench $(BUILD)/bench_directed_release_3_0/$(BENCH_TOP) \
	  --runs $(DIRECTED_RUNS) --out $(BUILD)/bench_directed_release_3_0/runs --period $(BENCH_PERIOD_NS) \
	  --expect fail
