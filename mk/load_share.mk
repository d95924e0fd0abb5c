# register load share: the bench with a probe bound to every register group
# that could sit behind a clock gate, in the runs that sign-off's power check uses
LOAD_SHARE_DIR := $(BUILD)/load_share
LOAD_SHARE_PROBES := tests/power/load_share_probe.sv tests/power/load_share_bind.sv
LOAD_SHARE_TESTS := workload rate_b
LOAD_SHARE_PLUSARGS ?=
# the power check's window of each run: the whole workload run, and the rate_b run's sustained traffic
LOAD_SHARE_WINDOW_RATE_B := +load_share_from_ns=4000 +load_share_to_ns=51000

.PHONY: load-share

$(LOAD_SHARE_DIR)/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(LOAD_SHARE_PROBES) design.json
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --Mdir $(@D) --top-module $(BENCH_TOP) \
	  -f rtl/files.f $(BENCH_MODELS) $(BENCH_FILES) $(LOAD_SHARE_PROBES) -o $(BENCH_TOP) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# a group fails when it counted no cycle, loaded in no run, or changed while
# its enable was low and its value was in use
load-share: $(LOAD_SHARE_DIR)/$(BENCH_TOP)
	@for test in $(LOAD_SHARE_TESTS); do \
	  log=$(LOAD_SHARE_DIR)/$$test.log; \
	  window=""; [ $$test = rate_b ] && window="$(LOAD_SHARE_WINDOW_RATE_B)"; \
	  $(LOAD_SHARE_DIR)/$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD_NS) $$window $(LOAD_SHARE_PLUSARGS) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^LOAD_SHARE' $$log | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ] || ! grep -q '^LOAD_SHARE' $$log; then \
	    echo "FAIL $$test: $$last"; exit 1; \
	  fi; \
	done
	@awk -F'|' -v tests="$(LOAD_SHARE_TESTS)" ' \
	  BEGIN { count = split(tests, test, " ") } \
	  FNR == 1 { run++ } \
	  /^LOAD_SHARE/ { \
	    if (!($$2 in flops)) order[++groups] = $$2; \
	    flops[$$2] = $$3; cycles[$$2, run] = $$4; loads[$$2, run] = $$5; enables[$$2, run] = $$6; \
	    dropped[$$2] += $$7; missed[$$2] += $$8 } \
	  END { \
	    printf "%-28s %6s", "group", "flops"; \
	    for (r = 1; r <= count; r++) printf " %10s %10s", "load " test[r], "enable " test[r]; \
	    printf " %10s %8s\n", "dropped", "missed"; \
	    failed = 0; \
	    for (g = 1; g <= groups; g++) { \
	      name = order[g]; state = ""; \
	      printf "%-28s %6d", name, flops[name]; \
	      for (r = 1; r <= count; r++) { \
	        if (cycles[name, r] == 0) { state = state " no cycles in " test[r]; printf " %10s %10s", "-", "-"; continue } \
	        total_loads[name] += loads[name, r]; \
	        printf " %9.2f%% %9.2f%%", 100 * loads[name, r] / cycles[name, r], 100 * enables[name, r] / cycles[name, r] } \
	      if (total_loads[name] == 0) state = state " no load in any run"; \
	      if (missed[name] > 0) state = state " missed changes"; \
	      printf " %10d %8d%s\n", dropped[name], missed[name], state == "" ? "" : "  FAIL" state; \
	      if (state != "") failed++ } \
	    printf "%d groups, %d failed\n", groups, failed; \
	    exit failed != 0 }' \
	  $(foreach test,$(LOAD_SHARE_TESTS),$(LOAD_SHARE_DIR)/$(test).log)
