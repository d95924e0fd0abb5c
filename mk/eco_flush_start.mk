# the function checks of the RTL that release 2.1.1 ships, the copy of rtl/
# that its metal-only ECO patches (mk/eco.mk)

ECO_FLUSH_START_DIR := $(BUILD)/eco_flush_start
ECO_FLUSH_START_SRC := $(BUILD)/eco/release_2_1_1/src
ECO_FLUSH_START_FILES := $(ECO_FLUSH_START_SRC)/rtl/files.f
ECO_FLUSH_START_BENCH_DIR := $(ECO_FLUSH_START_DIR)/bench
ECO_FLUSH_START_BENCH := $(ECO_FLUSH_START_BENCH_DIR)/$(BENCH_TOP)
ECO_FLUSH_START_PROBE_DIR := $(ECO_FLUSH_START_DIR)/bench_flush
ECO_FLUSH_START_PROBE := $(ECO_FLUSH_START_PROBE_DIR)/$(BENCH_TOP)

.PHONY: eco-flush-start-src eco-flush-start-checks bench-patched

eco-flush-start-src: $(ECO_FLUSH_START_FILES)

# Both benches of the copy are built here at no more than 4 jobs. The makes
# of the runs below name these folders as their own and hold the benches as
# built, so these rules stay out of them.
ifneq ($(BENCH_DIR),$(ECO_FLUSH_START_BENCH_DIR))
$(ECO_FLUSH_START_BENCH): $(ECO_FLUSH_START_FILES) $(BENCH_MODELS) $(BENCH_FILES) design.json
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --Mdir $(@D) --top-module $(BENCH_TOP) \
	  -f $(ECO_FLUSH_START_FILES) $(BENCH_MODELS) $(BENCH_FILES) -o $(BENCH_TOP) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }
endif

ifneq ($(FLUSH_DIR),$(ECO_FLUSH_START_PROBE_DIR))
$(ECO_FLUSH_START_PROBE): $(ECO_FLUSH_START_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard $(FLUSH_TB)/*) design.json
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --timescale 1ns/1ps --Mdir $(@D) --top-module $(BENCH_TOP) \
	  +define+FLUSH_PROBE +incdir+$(FLUSH_TB) -f $(ECO_FLUSH_START_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
	  $(FLUSH_TB)/flush_monitor.sv -o $(BENCH_TOP) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }
endif

# every run of design.json, judged by the bench rule of mk/bench.mk
bench-patched: $(ECO_FLUSH_START_BENCH)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_FLUSH_START_BENCH_DIR) -o $<

# the crossing flush checks of mk/bench_flush.mk on the copy
ECO_FLUSH_START_RUNS := check-flush-start-early check-flush-start check-flush-start-held
ECO_FLUSH_START_PROBE_RUNS := bench-flush bench-flush-sweep
ECO_FLUSH_START_FLUSH_ARGS = FLUSH_RTL_FILES=$(ECO_FLUSH_START_FILES) FLUSH_DIR=$(ECO_FLUSH_START_PROBE_DIR)

.PHONY: $(addsuffix -patched,$(ECO_FLUSH_START_RUNS) $(ECO_FLUSH_START_PROBE_RUNS))

$(addsuffix -patched,$(ECO_FLUSH_START_RUNS)): %-patched: $(ECO_FLUSH_START_FILES)
	$(MAKE) --no-print-directory $* $(ECO_FLUSH_START_FLUSH_ARGS)

$(addsuffix -patched,$(ECO_FLUSH_START_PROBE_RUNS)): %-patched: $(ECO_FLUSH_START_PROBE)
	$(MAKE) --no-print-directory $* $(ECO_FLUSH_START_FLUSH_ARGS) -o $<

# the formal checks of mk/formal.mk that hold the flush modules
ECO_FLUSH_START_FORMAL := formal-handshake formal-handshake-late formal-handshake-start formal-lane-buffer formal-interleave-buffer

.PHONY: $(addsuffix -patched,$(ECO_FLUSH_START_FORMAL))

$(addsuffix -patched,$(ECO_FLUSH_START_FORMAL)): %-patched: $(ECO_FLUSH_START_FILES)
	$(MAKE) --no-print-directory $* FORMAL_RTL=$(ECO_FLUSH_START_SRC)/rtl FORMAL_DIR=$(ECO_FLUSH_START_DIR)/formal

# every check above on the copy
eco-flush-start-checks: $(addsuffix -patched,$(ECO_FLUSH_START_RUNS) $(ECO_FLUSH_START_PROBE_RUNS) \
    $(ECO_FLUSH_START_FORMAL)) bench-patched
