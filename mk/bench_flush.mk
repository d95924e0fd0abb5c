# sweep of the crossing flush phases over core reset pulse timing, on the bench of mk/bench.mk
# (runs/flush_after_core_reset.rst). design.json lists only a few fixed variants; this target runs
# FLUSH_SWEEP_SEEDS seeds of each crossing's phase and reports how many failed.
FLUSH_SWEEP_DIR := $(BUILD)/bench_flush_sweep
FLUSH_SWEEP_SEEDS ?= 150
FLUSH_SWEEP_FIRST ?= 1
FLUSH_SWEEP_JOBS ?= 4

.PHONY: bench-flush-sweep

bench-flush-sweep: $(BENCH_DIR)/$(BENCH_TOP)
	python3 scripts/bench_flush_sweep.py --bench $(BENCH_DIR)/$(BENCH_TOP) --out $(FLUSH_SWEEP_DIR) \
	  --period $(BENCH_PERIOD_NS) --seeds $(FLUSH_SWEEP_SEEDS) --first $(FLUSH_SWEEP_FIRST) --jobs $(FLUSH_SWEEP_JOBS)
