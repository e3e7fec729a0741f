SIGNOFF_CORES ?= 8

# SIGN-OFF RUNS
.PHONY: signoff-function signoff-full signoff-record

signoff-function:
	signoff run signoff/rxv.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/rxv.function

signoff-full:
	signoff run signoff/rxv.toml -j $(SIGNOFF_CORES) --out build/signoff/rxv

signoff-record:
	signoff run signoff/rxv.toml -j $(SIGNOFF_CORES) --record --out build/signoff/rxv

# CI
CI_STEPS := signoff-function flow-withdrawn-selftest flow-ci check-x-after-reset checks-selftest

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FULL REBUILD
.PHONY: signoff
signoff: finish checks signoff-full
