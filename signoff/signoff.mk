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
# The compact derivative's flow through global placement stands in for release 1.0's, to keep CI near
# 20 minutes, and the release guard holds the files that releases 1.0 and 1.1 build from.
CI_STEPS := signoff-function ecn-signoff-function compact-signoff-function bench-macros flow-withdrawn-selftest \
  compact-ci release-guard release-guard-selftest check-x-after-reset checks-selftest check-spares-selftest \
  handoff-selftest
# The self-tests that time a placed database take that of CI's own flow, the derivative's, and its macro list,
# which a clean checkout has only from that flow.
CI_VARS = FLOW_RESULTS=$(COMPACT_FLOW_RESULTS) SHIFT_MACRO_LIST=$(COMPACT_WORK)/tech/macros.mk

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(CI_VARS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FULL REBUILD
# The flow to GDS first, since every later step reads its results. The project's own checks and the
# whole signoff run then go on past a failure, so that every miss of the run is known.
SIGNOFF_STEPS := final-timing flow-check flow-withdrawn checks signoff-full handoff reports

# Figures of the final database for the specification: clock insertion and skew, hold buffers by
# endpoint and power by group, the last from the sign-off run's own power table.
.PHONY: reports
reports:
	@failed=0; \
	for report in eco-wires report-clock-tree report-hold-buffers report-power-groups report-port-hold; do \
	  $(MAKE) --no-print-directory $$report || failed=1; \
	done; \
	exit $$failed

.PHONY: signoff
signoff: finish
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
