# TESTBENCH
# The file lists and the runs come from design.json, so sign-off and make build the same bench.
BENCH_DIR     := build/bench
BENCH_SIM     := $(BENCH_DIR)/obj/rxv_tb
BENCH_PERIOD  := 1.0
BENCH_DESIGN  ?= design.json
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_MACROS  := $(wildcard tb/macros/*.v)
BENCH_CELLS   := $(BENCH_DIR)/cells.v

.PHONY: bench bench-build

bench-build: $(BENCH_SIM)

# The clock gate wrapper holds a kit cell, simulated here by the project's own model of it.
$(BENCH_CELLS): scripts/asap7_icg.v tb/bench.mk
	mkdir -p $(BENCH_DIR)
	sed 's/^module asap7_icg/module ICGx1_ASAP7_75t_L/' $< > $@

$(BENCH_SIM): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_DESIGN)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rxv_tb \
	  --Mdir $(BENCH_DIR)/obj -o rxv_tb $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_SIM)
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  timeout 120 $(BENCH_SIM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-28s %s\n' "$$name" "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	end=$$(date +%s.%N); \
	awk -v start=$$start -v end=$$end 'BEGIN { printf "bench runs took %.1f s\n", end - start }'; \
	exit $$failed

# BENCH AGAINST A FAULTY BLOCK
# Each fault of tests/cases/rxv_top_faulty.sv corrupts one output of the block, and every run must end in BENCH FAIL.
FAULT_DIR   := $(BENCH_DIR)/faults
FAULT_SIM   := $(FAULT_DIR)/obj/rxv_tb
FAULT_RTL   := $(filter-out rtl/rxv_top.sv,$(BENCH_RTL))
FAULT_COUNT := 10

.PHONY: bench-faults

$(FAULT_DIR)/rxv_top_real.sv: rtl/rxv_top.sv
	mkdir -p $(FAULT_DIR)
	sed 's/^module rxv_top\b/module rxv_top_real/' $< > $@

$(FAULT_SIM): $(FAULT_RTL) $(FAULT_DIR)/rxv_top_real.sv tests/cases/rxv_top_faulty.sv $(BENCH_FILES) $(BENCH_MACROS) $(BENCH_CELLS)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rxv_tb \
	  --Mdir $(FAULT_DIR)/obj -o rxv_tb $(FAULT_RTL) $(FAULT_DIR)/rxv_top_real.sv tests/cases/rxv_top_faulty.sv \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_FILES) > $(FAULT_DIR)/build.log 2>&1 \
	  || { tail -40 $(FAULT_DIR)/build.log; exit 1; }

bench-faults: $(FAULT_SIM)
	@failed=0; \
	for fault in $$(seq 0 $(FAULT_COUNT)); do \
	  log=$(FAULT_DIR)/fault$$fault.log; \
	  timeout 120 $(FAULT_SIM) +test=random +seed=3 +fault=$$fault +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  first=$$(grep -m1 MISMATCH $$log | cut -c1-110); \
	  printf 'fault %-3s %-11s %s\n' "$$fault" "$$last" "$$first"; \
	  if [ $$fault -eq 0 ] && [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	  if [ $$fault -gt 0 ] && [ "$$last" != "BENCH FAIL" ]; then failed=1; fi; \
	done; \
	exit $$failed

# BENCH AGAINST MUTANTS
# Each patch tests/cases/mutant_*.patch puts one mutant into a copy of the RTL, and some run must fail.
MUTANT_DIR     := build/bench-mut
MUTANT_PATCHES := $(sort $(wildcard tests/cases/mutant_*.patch))

.PHONY: bench-mutations

bench-mutations: $(BENCH_CELLS)
	@mkdir -p $(MUTANT_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(MUTANT_DIR)/runs.txt
	@failed=0; \
	for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  tree=$(MUTANT_DIR)/$$name; \
	  rm -rf $$tree; \
	  mkdir -p $$tree; \
	  cp -r rtl $$tree/; \
	  if ! patch -s -p1 -d $$tree < $$patch; then echo "$$name: patch does not apply"; failed=1; continue; fi; \
	  if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rxv_tb \
	         --Mdir $$tree/obj -o rxv_tb $(addprefix $$tree/,$(BENCH_RTL)) $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_FILES) \
	         > $$tree/build.log 2>&1; then echo "$$name: build failed"; failed=1; continue; fi; \
	  caught=""; \
	  while read -r args; do \
	    run=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$$tree/$$run.log; \
	    timeout 120 $$tree/obj/rxv_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	      caught="$$run: $$(grep -m1 MISMATCH $$log | cut -c1-120)"; \
	      break; \
	    fi; \
	  done < $(MUTANT_DIR)/runs.txt; \
	  if [ -n "$$caught" ]; then printf '%-42s caught by %s\n' "$$name" "$$caught"; \
	  else printf '%-42s SURVIVED\n' "$$name"; failed=1; fi; \
	done; \
	exit $$failed

# MACRO ACCESS COUNTS
# Sign-off's bench may not reach inside the block, so the probes that count each macro's reads and writes are
# bound in only here. Every run must pass on the RTL with +macro_access, and some run must fail on the case patch
# with a macro access mismatch.
ACCESS_DIR   := $(BENCH_DIR)/access
ACCESS_PROBE := tb/macro_access_probe.sv
ACCESS_CASE  := tests/cases/access_static_bank1_enabled.patch

.PHONY: bench-macros

bench-macros: $(BENCH_CELLS)
	@mkdir -p $(ACCESS_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(ACCESS_DIR)/runs.txt
	@failed=0; \
	for tree in rtl case; do \
	  work=$(ACCESS_DIR)/$$tree; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp -r rtl $$work/; \
	  if [ $$tree = case ] && ! patch -s -p1 -d $$work < $(ACCESS_CASE); then echo "$(ACCESS_CASE): patch does not apply"; failed=1; continue; fi; \
	  if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rxv_tb \
	         --Mdir $$work/obj -o rxv_tb $(addprefix $$work/,$(BENCH_RTL)) $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_FILES) \
	         $(ACCESS_PROBE) > $$work/build.log 2>&1; then echo "$$tree: build failed"; failed=1; continue; fi; \
	  caught=""; \
	  while read -r args; do \
	    run=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$$work/$$run.log; \
	    timeout 120 $$work/obj/rxv_tb $$args +macro_access +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$tree = rtl ]; then printf '%-28s %s\n' "$$run" "$$last"; fi; \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	      if [ $$tree = rtl ]; then grep -m1 MISMATCH $$log | cut -c1-160; failed=1; fi; \
	      if [ $$tree = case ] && [ -z "$$caught" ] && grep -q 'MISMATCH.*: macro ' $$log; then \
	        caught="$$run: $$(grep -m1 'MISMATCH.*: macro ' $$log | cut -c1-160)"; \
	      fi; \
	    fi; \
	  done < $(ACCESS_DIR)/runs.txt; \
	  if [ $$tree = case ]; then \
	    if [ -n "$$caught" ]; then echo "case patch caught by $$caught"; \
	    else echo "case patch SURVIVED"; failed=1; fi; \
	  fi; \
	done; \
	exit $$failed
