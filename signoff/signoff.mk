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
.PHONY: ci
ci: signoff-function flow-ci checks-selftest flow-withdrawn-selftest

# FULL REBUILD
.PHONY: signoff
signoff: finish checks signoff-full
