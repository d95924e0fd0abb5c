# the steps of continuous integration; each runs to its end, and the summary counts them
CI_STEPS := signoff-function signoff-function-1.1 bench-flush-1.1 check-flush-start-1.1 check-flush-start-held-1.1 \
    formal-handshake formal-handshake-late formal-lane-buffer-1.1 model-test ci-flow equivalence signoff-early
# steps made of independent proofs, run side by side
CI_PARALLEL_STEPS := formal-handshake formal-handshake-late formal-lane-buffer-1.1
SIGNOFF_FUNCTION_OUT := $(BUILD)/signoff/ci_function

.PHONY: ci signoff-function signoff-function-1.1 bench-flush-1.1 check-flush-start-1.1 check-flush-start-held-1.1

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  case " $(CI_PARALLEL_STEPS) " in *" $$step "*) jobs="-j $(THREADS)";; *) jobs="";; esac; \
	  if $(MAKE) --no-print-directory $$jobs $$step; then \
	    passed=$$((passed + 1)); echo "ci step $$step: PASS in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci step $$step: FAIL in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design, bench, coverage and mutants, in a folder of their own
signoff-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT)

# the same for release 1.1, on the patched copy of the RTL and bench
signoff-function-1.1: eco-src
	signoff run signoff/$(TOP)_1_1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT)_1_1

# the crossing flush checks of the probe build on release 1.1; on 1.0 two listed variants fail
bench-flush-1.1: eco-src
	$(MAKE) --no-print-directory FLUSH_RELEASE=1.1 bench-flush

# the four-state start with late FRL and DP clocks on release 1.1
check-flush-start-1.1: eco-src
	$(MAKE) --no-print-directory FLUSH_RELEASE=1.1 check-flush-start

# the same start with the shortest FRL and DP resets that the integration notes allow
check-flush-start-held-1.1: eco-src
	$(MAKE) --no-print-directory FLUSH_RELEASE=1.1 check-flush-start-held
