SIGNOFF_CORES ?= 8

# SIGN-OFF RUNS
.PHONY: signoff-function signoff-early signoff-full signoff-record

signoff-function:
	signoff run signoff/rxv.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff-function

signoff-early: $(FLOW_PLACED_ODB)
	signoff run signoff/rxv.toml -j $(SIGNOFF_CORES) --early $(FLOW_PLACED_ODB) --out build/signoff-early

signoff-full:
	signoff run signoff/rxv.toml -j $(SIGNOFF_CORES) --out build/signoff/rxv

signoff-record:
	signoff run signoff/rxv.toml -j $(SIGNOFF_CORES) --record --out build/signoff/rxv

# CI
ci: signoff-function place signoff-early check-floorplan checks-selftest

# FULL REBUILD
signoff: final checks signoff-full
