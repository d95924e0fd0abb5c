# The steps of continuous integration; each runs to its end, and the summary
# counts them. The function checks run on the RTL that release 2.1.1 ships,
# the patched copy, and the flow, equivalence and early sign-off on the base
# RTL that release 2.1's layers hold.
CI_STEPS := check-selftest signoff-function bench-flush-patched bench-decoder-output check-flush-start-patched \
    check-flush-start-held-patched check-flush-start-early-patched formal-handshake-patched \
    formal-handshake-late-patched formal-handshake-start-patched formal-handshake-start-selftest \
    formal-lane-buffer-patched model-test ci-flow equivalence signoff-early
# steps made of independent proofs, run side by side
CI_PARALLEL_STEPS := formal-handshake-patched formal-handshake-late-patched formal-handshake-start-patched \
    formal-lane-buffer-patched
SIGNOFF_FUNCTION_OUT := $(BUILD)/signoff/ci_function

.PHONY: ci signoff-function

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
signoff-function: $(BUILD)/eco/release_2_1_1/src/rtl/files.f $(ECO_CONFIG_release_2_1_1)
	signoff run $(ECO_CONFIG_release_2_1_1) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT)
