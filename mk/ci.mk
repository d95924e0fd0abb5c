# The steps of continuous integration; each runs to its end, and the summary
# counts them. Function sign-off and the early sign-off judge the 1.35 GHz
# grade.
CI_STEPS := check-selftest signoff-function bench-flush bench-directed bench-directed-selftest \
    bench-decoder-output check-flush-start check-flush-start-held check-flush-start-early \
    check-flush-start-early-selftest formal-handshake formal-handshake-late formal-handshake-start \
    formal-handshake-start-selftest formal-lane-buffer formal-lane-buffer-selftest model-test ci-flow \
    equivalence signoff-early
# steps made of independent proofs, run side by side
CI_PARALLEL_STEPS := formal-handshake formal-handshake-late formal-handshake-start formal-lane-buffer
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
signoff-function: $(GRADE_CONFIG_1350) $(GRADE_DESIGN_1350)
	signoff run $(GRADE_CONFIG_1350) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT)
